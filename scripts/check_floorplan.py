# Floorplan and scan rules of the placed chip, run as: openroad -python -exit scripts/check_floorplan.py PLACED.odb
import re
import sys
from pathlib import Path

from openroad import Design, Tech

UTILIZATION = 53.0
# One point either way, as the sign-off bound (52 to 54%)
UTILIZATION_TOLERANCE = 1.0
HALO = 40.0
CHAINS = 4
SCAN_MASTERS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
LATCH_MASTER = "sg13g2_dllrq_1"
MUX_MASTER = "sg13g2_mux2_1"


def bits(name, width):
    return [f"{name}_{i}" for i in range(width)]


# Signal pads of each edge, from its south end (west, east) or its west end (south, north)
EDGES = {
    "west": bits("ts_net_data", 8) + ["ts_net_valid", "ts_net_start"] + bits("ts_ins_data", 8)
    + ["ts_ins_valid", "ts_ins_start"],
    "east": bits("ts_out_data", 8) + ["ts_out_valid", "ts_out_start"],
    "south": ["test_mode", "scan_en", "mbist_en"] + bits("scan_in", 4) + ["core_clk", "ts_clk"] + bits("scan_out", 4),
    "north": ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "cue_irq", "rst_n"],
}
SUPPLY_PAIRS = {"west": 1, "east": 1, "south": 2, "north": 2}

# Macro groups: master and count
MACROS = {
    "la": ("RM_IHPSG13_1P_1024x64_c2_bm_bist", 8),
    "idx": ("RM_IHPSG13_1P_512x64_c2_bm_bist", 2),
    "trj": ("RM_IHPSG13_1P_512x32_c2_bm_bist", 2),
}

failures = []


def fail(message):
    failures.append(message)


if len(sys.argv) != 2:
    print("usage: openroad -python -exit scripts/check_floorplan.py PLACED.odb")
    sys.exit(2)
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax() and first.yMin() < second.yMax()
            and second.yMin() < first.yMax())


# Core square and utilization
if core.dx() != core.dy():
    fail(f"core is {um(core.dx()):.2f} by {um(core.dy()):.2f} um, not square")
insts = list(block.getInsts())
cells = [inst for inst in insts if inst.getMaster().isCore() and not inst.getMaster().isFiller()]
macros = [inst for inst in insts if inst.isBlock()]
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells + macros)
utilization = 100.0 * used / (core.dx() * core.dy())
# The outline holds the routed cells at 53%, and a placed chip still lacks the tree and the repair buffers (49.4%
# placed in run flow13), so only a routed database is judged.
routed = any(net.getWire() is not None for net in block.getNets() if not net.isSpecial())
if routed and abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
    fail(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {UTILIZATION}%")

# Macro keep-outs
for macro in macros:
    box = macro.getBBox()
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
            and box.yMax() <= core.yMax()):
        fail(f"macro {macro.getName()} lies outside the core")
    halo = macro.getHalo()
    if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < HALO * dbu:
        fail(f"macro {macro.getName()} has no {HALO:.0f} um halo")
    for other in macros:
        if other.getName() < macro.getName() and overlap(other.getBBox(), box):
            fail(f"macros {macro.getName()} and {other.getName()} overlap")
keep_outs = []
for macro in macros:
    box = macro.getBBox()
    margin = int(HALO * dbu)
    keep_outs.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin,
                      macro.getName()))
intruders = 0
for cell in cells:
    box = cell.getBBox()
    for x1, y1, x2, y2, name in keep_outs:
        if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
            intruders += 1
            if intruders <= 5:
                fail(f"cell {cell.getName()} lies within {HALO:.0f} um of macro {name}")
if intruders > 5:
    fail(f"{intruders} cells in all lie in macro keep-outs")

# Macro groups and orientation
groups = {}
for macro in macros:
    found = re.search(r"u_(la|idx|trj)_(net|ins)(?:_(\d))?/", macro.getName())
    if found is None or found.group(1) not in MACROS or MACROS[found.group(1)][0] != macro.getMaster().getName():
        fail(f"macro {macro.getName()} ({macro.getMaster().getName()}) fits no group")
        continue
    groups.setdefault((found.group(1), found.group(2)), []).append(macro)
for group, (master, count) in MACROS.items():
    found = sum(len(groups.get((group, side), [])) for side in ("net", "ins"))
    if found != count:
        fail(f"{found} {group} macros, {count} expected")
for side in ("net", "ins"):
    members = sorted(groups.get(("la", side), []), key=lambda inst: inst.getBBox().yMin())
    if len(members) != 4:
        continue
    lower, upper = members[:2], members[2:]
    for inst in upper:
        if inst.getOrient() != "R0":
            fail(f"{inst.getName()} is {inst.getOrient()}, the upper pair of a lookahead block is R0 (pins down)")
    for inst in lower:
        if inst.getOrient() != "MX":
            fail(f"{inst.getName()} is {inst.getOrient()}, the lower pair of a lookahead block is MX (pins up)")
    if side == "net" and max(inst.getBBox().yMax() for inst in upper) != core.yMax():
        fail("the network lookahead block is not flush with the north core edge")
    if side == "ins" and min(inst.getBBox().yMin() for inst in lower) != core.yMin():
        fail("the insertion lookahead block is not flush with the south core edge")
for group in ("idx", "trj"):
    for side, orient in (("net", "R0"), ("ins", "MX")):
        for inst in groups.get((group, side), []):
            if inst.getOrient() != orient:
                fail(f"{inst.getName()} is {inst.getOrient()}, {orient} expected")

# Pad sides and order
die_x1, die_y1, die_x2, die_y2 = die.xMin(), die.yMin(), die.xMax(), die.yMax()


def side_of(box):
    distances = {"west": box.xMin() - die_x1, "east": die_x2 - box.xMax(), "south": box.yMin() - die_y1,
                 "north": die_y2 - box.yMax()}
    return min(distances, key=distances.get)


pads = {inst.getName(): inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_IOPad")}
for edge, names in EDGES.items():
    along = []
    for name in names:
        inst = pads.get(f"u_pad_{name}")
        if inst is None:
            fail(f"pad u_pad_{name} is missing")
            continue
        if side_of(inst.getBBox()) != edge:
            fail(f"pad u_pad_{name} is on the {side_of(inst.getBBox())} edge, not {edge}")
            continue
        box = inst.getBBox()
        along.append((box.yMin() if edge in ("west", "east") else box.xMin(), name))
    if [name for _, name in sorted(along)] != [name for _, name in along]:
        fail(f"signal pads of the {edge} edge are out of order")
    if edge in ("west", "east") and along:
        middle = (die_y1 + die_y2) / 2
        if sum(position for position, _ in along) / len(along) > middle:
            fail(f"signal pads of the {edge} edge are not toward its south end")
clocks = [pads.get("u_pad_core_clk"), pads.get("u_pad_ts_clk")]
if all(clocks):
    centre = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in clocks) / 2
    if abs(centre - (die_x1 + die_x2) / 2) > 80 * dbu:
        fail("core_clk and ts_clk are not at the centre of the south edge")
for edge, pairs in SUPPLY_PAIRS.items():
    for kind in ("vdd", "vss"):
        found = [name for name, inst in pads.items() if re.match(rf"u_pad_{kind}_", name)
                 and side_of(inst.getBBox()) == edge]
        if len(found) != pairs:
            fail(f"{len(found)} {kind.upper()} pads on the {edge} edge, {pairs} expected")
    for kind in ("iovdd", "iovss"):
        inst = pads.get(f"u_pad_{kind}_{edge}")
        if inst is None or side_of(inst.getBBox()) != edge:
            fail(f"u_pad_{kind}_{edge} is not on the {edge} edge")
for name, inst in pads.items():
    if inst.getMaster().getType() != "PAD_POWER":
        continue
    box = inst.getBBox()
    for other in pads.values():
        if other is not inst and overlap(other.getBBox(), box):
            fail(f"supply pad {name} abuts {other.getName()}")

# Routing layers: the flow's settings and the port pins
for script in sorted((Path(__file__).resolve().parents[1] / "flow").glob("*.tcl")):
    for line in script.read_text().splitlines():
        found = re.match(r"\s*set_routing_layers\s.*-signal\s+(\S+)-(\S+)", line)
        if found and found.group(2) != "Metal5":
            fail(f"{script.name} routes signals up to {found.group(2)}, not Metal5")
order = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}
for port in block.getBTerms():
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in port.getBPins():
        for box in pin.getBoxes():
            if order.get(box.getTechLayer().getName(), 99) > order["Metal5"]:
                fail(f"port {port.getName()} has a pin on {box.getTechLayer().getName()}")

# Scan chains: from each scan_in pad through the scan data pins to the scan_out mux
def load_terms(net):
    # Antenna diodes hang on routed nets and load nothing
    return [term for term in net.getITerms() if term.isInputSignal()
            and not term.getInst().getMaster().getName().startswith("sg13g2_antenna")] if net is not None else []


def reached_terms(net):
    # Loads of a net, through the buffers and hold delay cells that repair put on it
    found = []
    for term in load_terms(net):
        if term.getInst().getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            found += reached_terms(term.getInst().findITerm("X").getNet())
        else:
            found.append(term)
    return found


def drives_pad(inst, pad):
    return [term.getInst().getName() for term in reached_terms(inst.findITerm("X").getNet())] == [pad]


def source_of(net):
    # The net that a chain of buffers starts from
    while net is not None:
        drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            return net
        net = drivers[0].findITerm("A").getNet()
    return None


def clock_port(net):
    # The clock port behind a clock pin, through buffers, delay cells, inverters and clock gates
    while net is not None:
        drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        master = drivers[0].getMaster().getName()
        if master == "sg13g2_IOPadIn":
            ports = list(drivers[0].findITerm("pad").getNet().getBTerms())
            return ports[0].getName() if ports else None
        pin = {"sg13g2_slgcp_1": "CLK"}.get(master, "A")
        if not (master == "sg13g2_slgcp_1" or re.match(r"sg13g2_(buf_|inv_|dlygate)", master)):
            return None
        net = drivers[0].findITerm(pin).getNet()
    return None


flops = {inst.getName() for inst in insts if inst.getMaster().getName() in SCAN_MASTERS}
scan_enable = pads["u_pad_scan_en"].findITerm("p2c").getNet() if "u_pad_scan_en" in pads else None
lengths = []
visited = set()
for index in range(CHAINS):
    pad_in = pads.get(f"u_pad_scan_in_{index}")
    net = pad_in.findITerm("p2c").getNet() if pad_in else None
    count = 0
    end = None
    clock = None
    latched = False
    while net is not None:
        steps = [term for term in reached_terms(net)
                 if (term.getInst().getName() in flops and term.getMTerm().getName() == "SCD")
                 or (term.getInst().getMaster().getName() == LATCH_MASTER and term.getMTerm().getName() == "D")
                 or (term.getInst().getMaster().getName() == MUX_MASTER and term.getMTerm().getName() == "A1"
                     and drives_pad(term.getInst(), f"u_pad_scan_out_{index}"))]
        if len(steps) != 1:
            fail(f"chain {index} branches or stops after {count} flops, at net {net.getName()}")
            break
        inst = steps[0].getInst()
        if inst.getMaster().getName() == MUX_MASTER:
            end = inst
            break
        if inst.getName() in flops:
            if inst.getName() in visited:
                fail(f"chain {index} passes {inst.getName()} twice")
                break
            visited.add(inst.getName())
            count += 1
            here = clock_port(inst.findITerm("CLK").getNet())
            if clock is not None and here != clock and not latched:
                fail(f"chain {index} goes from {clock} to {here} at {inst.getName()} without a lockup latch")
            clock = here
            latched = False
        else:
            latched = True
        net = inst.findITerm("Q").getNet()
    lengths.append(count)
    if end is not None:
        if scan_enable is None or source_of(end.findITerm("S").getNet()).getName() != scan_enable.getName():
            fail(f"chain {index} ends in a mux not selected by scan_en")
    elif net is not None:
        fail(f"chain {index} does not reach u_pad_scan_out_{index}")
if len(visited) != len(flops):
    fail(f"{len(flops) - len(visited)} of {len(flops)} scan flops are in no chain")
if lengths and max(lengths) - min(lengths) > 1:
    fail(f"chains of {lengths} flops are not balanced within one flop")

print(f"CHECK core {um(core.dx()):.2f} um square, utilization {utilization:.1f}% "
      f"({'routed' if routed else 'placed, judged only when routed'}), {len(macros)} macros, "
      f"{len(pads)} pads, chains {lengths}")
for failure in failures:
    print(f"CHECK FAIL {failure}")
print("CHECK FLOORPLAN " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
