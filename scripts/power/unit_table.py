#!/usr/bin/env python3
"""Load-state power per unit and per clock tree branch, with checks of the activity and the macro figures.

usage: unit_table.py [--dir build/power] [--out FILE] [--run NAME]
       unit_table.py --fault saif|macros|summary    (must report FAIL: a toggle forced onto a gated net in a
                                             copy of idle.saif, one macro figure doubled in a copy of its json,
                                             or the partial core total raised in a copy of summary.txt)
"""

import argparse
import json
import os
import re
import shutil
import sys
import tempfile
from collections import defaultdict

STATES = (("full", "workload"), ("partial", "passthrough"), ("idle", "idle"))
PERIOD_NS = {"core_clk": 9.259, "ts_clk": 37.037, "spi_sclk": 40.0}
CLOCK_PORTS = ("core_clk", "ts_clk", "spi_sclk")
SCOPE = ["power_top", "bench", "dut"]
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C"), "typ": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C")}
CELL_LIB = KIT + "/sg13g2_stdcell/lib/sg13g2_stdcell_%s.lib"
IO_LIB = KIT + "/sg13g2_io/lib/sg13g2_io_%s.lib"
MACRO_LIB = KIT + "/sg13g2_sram/lib/%s_%s.lib"
CORNER = "slow"
MACRO_TOLERANCE = 0.01

# Units in table order: name, instance prefixes below u_core/, side
UNITS = (
    ("front end, network", ("g_input[0].u_front_end",), "network"),
    ("front end, insertion", ("g_input[1].u_front_end",), "insertion"),
    ("lookahead SRAM, network (u_la_net_*)", ("u_la_net_",), "network"),
    ("lookahead SRAM, insertion (u_la_ins_*)", ("u_la_ins_",), "insertion"),
    ("index SRAM, network (u_idx_net)", ("u_idx_net",), "network"),
    ("index SRAM, insertion (u_idx_ins)", ("u_idx_ins",), "insertion"),
    ("trajectory SRAM, network (u_trj_net)", ("u_trj_net",), "splice"),
    ("trajectory SRAM, insertion (u_trj_ins)", ("u_trj_ins",), "splice"),
    ("splice_ctrl", ("u_splice_ctrl",), "splice"),
    ("pacer", ("u_pacer",), "splice"),
    ("out_sched", ("u_back_end/u_out_sched",), "output"),
    ("assembler", ("u_back_end/u_assembler",), "output"),
    ("out_fifo", ("u_back_end/u_out_fifo",), "output"),
    ("back end glue", ("u_back_end",), "output"),
    ("restamper", ("u_restamper",), "output"),
    ("output CDC FIFO", ("u_output_fifo",), "output"),
    ("input CDC FIFO, network", ("g_input[0].u_input_fifo",), "network"),
    ("input CDC FIFO, insertion", ("g_input[1].u_input_fifo",), "insertion"),
    ("ts_rx, network", ("g_input[0].u_ts_rx",), "network"),
    ("ts_rx, insertion", ("g_input[1].u_ts_rx",), "insertion"),
    ("ts_tx", ("u_ts_tx",), "output"),
    ("register file", ("u_regfile",), "always-on"),
    ("SPI slave, core side", ("u_spi_slave",), "always-on"),
    ("SPI slave, spi_sclk side", (), "spi"),
    ("sys_time", ("u_sys_time",), "always-on"),
    ("BIST controller", ("u_mbist_ctrl",), "bist"),
    ("reset and synchronizers", ("u_rst_", "u_reset_seen", "u_ts_reset_seen", "u_output_ts_ready",
                                 "u_mbist_en_sync"), "always-on"),
    ("root gates and gate enables", ("u_core_gate", "u_net_side_gate", "u_ins_side_gate", "u_splice_side_gate",
                                     "u_out_side_gate", ""), "always-on"),
    ("top level (scan muxes, lockups, ties)", None, "top"),
    ("scan_en and test_mode fanout", None, "test"),
)
UNIT_SIDE = dict((name, side) for name, _, side in UNITS)
SIDES = ("network", "insertion", "splice", "output", "always-on", "spi", "bist", "top", "test", "mixed")
ROOT_UNIT = "root gates and gate enables"

# Root gates of core_clk: the single core gate of the older netlists, or one gate per side
ROOT_GATES = (
    ("u_core/u_core_gate/u_cell", "core_clk_active", "mixed"),
    ("u_core/u_net_side_gate/u_cell", "core_clk_net", "network"),
    ("u_core/u_ins_side_gate/u_cell", "core_clk_ins", "insertion"),
    ("u_core/u_splice_side_gate/u_cell", "core_clk_splice", "splice"),
    ("u_core/u_out_side_gate/u_cell", "core_clk_out", "output"),
)
ROOT_CLOCK = dict((gate, clock) for gate, clock, _ in ROOT_GATES)
ROOT_SIDE = dict((gate, side) for gate, _, side in ROOT_GATES)
UNIT_GATE = re.compile(r"/u_(clock|capture|control)_gate/u_cell$|^u_core/u_ts_tx/u_gate/u_cell$")
PORT_GATE = re.compile(r"^u_core/g_input\[\d\]\.u_ts_rx/u_gate/u_cell$")


def fail(message):
    sys.exit("unit_table: " + message)


def output_pins(path):
    """Output pin and bus names of every cell of a Liberty file."""
    outputs = defaultdict(set)
    cell = group = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell, group = found.group(1), None
                outputs[cell]
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
            if found:
                group = re.sub(r"\[.*", "", found.group(2))
                continue
            if cell and group and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(group)
    if not outputs:
        fail("%s: no output pins found" % path)
    return outputs


def read_netlist(path):
    """Instances with their pin connections, each net's driver and its loads."""
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    cells = {}
    connections = {}
    for statement in body.split(";"):
        found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("input", "output", "wire", "inout", "assign"):
            if "(" in statement and found is None and statement.strip() and not statement.strip().startswith(
                    ("input", "output", "wire", "endmodule")):
                fail("unparsed netlist statement: %s" % statement.strip()[:120])
            continue
        name = found.group(2).lstrip("\\")
        cells[name] = found.group(1)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", found.group(3)):
            value = value.strip().strip("{}")
            nets = [net.strip().lstrip("\\").strip() for net in value.split(",") if net.strip()]
            pins[pin] = [net for net in nets if not re.match(r"\d+'b", net)]
        connections[name] = pins
    return cells, connections


def unit_of(instance):
    if not instance.startswith("u_core/"):
        return "top level (scan muxes, lockups, ties)" if not re.match(
            r"(FILLER|ANTENNA|sram_antenna|place|wire|hold|fanout|max_length|load_slew|clk|clock|u_core_u_|ts_clk_"
            r"|u_iofill|u_pad)", instance) else None
    rest = instance[len("u_core/"):]
    best = None
    for unit, prefixes, _ in UNITS:
        for prefix in prefixes or ():
            if prefix and (rest.startswith(prefix + "/") or (prefix.endswith("_") and rest.startswith(prefix))):
                if best is None or len(prefix) > best[1]:
                    best = (unit, len(prefix))
    if best:
        return best[0]
    if "/" not in rest and not re.match(r"(place|wire|hold|fanout|max_length|load_slew|clk)", rest):
        return ROOT_UNIT
    return None


class Design:
    def __init__(self, directory):
        outputs = output_pins(CELL_LIB % CORNERS[CORNER][0])
        outputs.update(output_pins(IO_LIB % CORNERS[CORNER][1]))
        for macro in ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
                      "RM_IHPSG13_1P_512x32_c2_bm_bist"):
            outputs.update(output_pins(MACRO_LIB % (macro, CORNERS[CORNER][0])))
        self.cells, self.connections = read_netlist(os.path.join(directory, "netlist.v"))
        self.driver = {}
        self.loads = defaultdict(list)
        self.out_nets = defaultdict(list)
        self.in_nets = defaultdict(list)
        for instance, pins in self.connections.items():
            cell = self.cells[instance]
            if cell not in outputs:
                fail("%s is a %s, which no Liberty names" % (instance, cell))
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs[cell]:
                        self.driver[net] = (instance, pin)
                        self.out_nets[instance].append(net)
                    else:
                        self.loads[net].append((instance, pin))
                        self.in_nets[instance].append(net)
        self.types = {}
        with open(os.path.join(directory, "workload.instances.tsv")) as table:
            next(table)
            for line in table:
                fields = line.split("\t", 2)
                self.types[fields[0]] = fields[1]
        self.trace_clocks()
        self.roots = [gate for gate, _, _ in ROOT_GATES if gate in self.tree]
        if not self.roots:
            fail("no root gate of core_clk in the clock tree (%s)" % ", ".join(gate for gate, _, _ in ROOT_GATES))
        if any(self.tree[gate]["port"] != "core_clk" or self.tree[gate]["gates"] for gate in self.roots):
            fail("a root gate is not on the free core_clk trunk")
        self.root_cells = "core gate cell" if self.roots == [ROOT_GATES[0][0]] else "side gate cells"
        self.labels = {ROOT_UNIT: "core gate and gate enables" if self.roots == [ROOT_GATES[0][0]]
                       else "side gates and gate enables"}
        self.categories = ["free core_clk trunk"]
        self.categories += ["gated %s tree to the gates" % ROOT_CLOCK[gate] for gate in self.roots]
        self.categories += ["subtrees below unit and register gates", self.root_cells, "unit gate cells",
                            "ts port gate cells", "register gate cells", "delay cells", "SRAM lead chains",
                            "ts_clk tree", "spi_sclk tree"]
        self.assign_units()

    def is_macro(self, instance):
        return self.cells[instance].startswith("RM_IHPSG13")

    def trace_clocks(self):
        """Clock tree cells from each clock pad: buffers, inverters, delay cells and gates, down to the sinks."""
        self.tree = {}
        self.clock_nets = {}
        self.net_gates = {}
        self.sinks = defaultdict(set)
        self.children = defaultdict(list)
        self.data_loads = []
        for port in CLOCK_PORTS:
            pads = [instance for instance, _ in self.loads.get(port, []) if self.cells[instance].startswith("sg13g2_IOPad")]
            if len(pads) != 1:
                fail("clock port %s reaches no single pad" % port)
            start = self.connections[pads[0]]["p2c"][0]
            self.clock_nets[start] = (port, None, None)
            self.net_gates[start] = []
            stack = [(start, None, [])]
            while stack:
                net, parent, gates = stack.pop()
                for instance, pin in self.loads.get(net, []):
                    cell = self.cells[instance]
                    buffer = re.match(r"sg13g2_(buf|inv|dlygate|dlyb)", cell) and pin == "A"
                    gate = re.match(r"sg13g2_s?l?gcp", cell) and pin == "CLK"
                    if buffer or gate:
                        if instance in self.tree:
                            fail("%s is reached twice by the clock trace" % instance)
                        self.tree[instance] = {"port": port, "parent": parent, "gates": list(gates), "net": net}
                        if parent:
                            self.children[parent].append(instance)
                        output = self.out_nets[instance]
                        below = gates + [instance] if gate else gates
                        for out_net in output:
                            self.clock_nets[out_net] = (port, instance, below[-1] if below else None)
                            self.net_gates[out_net] = below
                            stack.append((out_net, instance, below))
                    else:
                        if pin not in ("CLK", "A_CLK", "A_BIST_CLK", "GATE_N") and not re.match(r"sg13g2_s?dl", cell):
                            self.data_loads.append((port, net, instance, pin))
                        self.sinks[parent].add((instance, pin))
        self.sink_gates = {}
        for net, (port, driver, gate) in self.clock_nets.items():
            for instance, pin in self.loads.get(net, []):
                if instance not in self.tree:
                    self.sink_gates[(instance, pin)] = (port, gate)

    def subtree_sinks(self, instance, memo):
        if instance in memo:
            return memo[instance]
        found = set(self.sinks.get(instance, ()))
        for child in self.children.get(instance, ()):
            found |= self.subtree_sinks(child, memo)
        memo[instance] = found
        return found

    def assign_units(self):
        """Unit of every cell: its hierarchy, else for loose repair buffers the unit their loads or driver lie in."""
        self.unit = {}
        for instance in self.cells:
            if instance in self.tree or self.cells[instance].startswith(("sg13g2_IOPad", "sg13g2_Filler",
                                                                          "sg13g2_Corner")):
                continue
            self.unit[instance] = unit_of(instance)
        # SPI flops on spi_sclk
        for (instance, pin), (port, _) in self.sink_gates.items():
            if port == "spi_sclk" and self.unit.get(instance) == "SPI slave, core side":
                self.unit[instance] = "SPI slave, spi_sclk side"
        memo = {}

        def forward(instance, seen):
            if instance in memo:
                return memo[instance]
            if self.unit.get(instance):
                return {self.unit[instance]}
            if instance in seen:
                return set()
            seen.add(instance)
            units = set()
            for net in self.out_nets[instance]:
                for load, _ in self.loads.get(net, []):
                    if load in self.unit:
                        units |= forward(load, seen)
            memo[instance] = units
            return units

        def backward(instance, seen):
            if self.unit.get(instance):
                return self.unit[instance]
            if instance in seen:
                return None
            seen.add(instance)
            for net in self.in_nets[instance]:
                driver = self.driver.get(net)
                if driver and driver[0] in self.unit:
                    return backward(driver[0], seen)
                if driver and self.cells[driver[0]].startswith("sg13g2_IOPad"):
                    return "scan_en and test_mode fanout"
            return None

        loose = [instance for instance, unit in self.unit.items() if unit is None]
        self.loose_counts = defaultdict(int)
        for instance in loose:
            if self.cells[instance] in ("sg13g2_antennanp",) or self.cells[instance].startswith("sg13g2_fill"):
                self.unit[instance] = "physical cells"
                continue
            units = forward(instance, set()) - {None, "physical cells"}
            if len(units) == 1:
                self.unit[instance] = units.pop()
                self.loose_counts["by load"] += 1
                continue
            unit = backward(instance, set())
            if unit and unit != "physical cells":
                self.unit[instance] = unit
                self.loose_counts["by driver"] += 1
            else:
                self.unit[instance] = "unassigned repair buffers"
                self.loose_counts["unassigned"] += 1

    def classify_tree(self):
        """Category and side of every clock tree cell."""
        memo = {}
        self.category = {}
        self.side = {}
        self.tree_unit = {}
        for instance, node in self.tree.items():
            cell = self.cells[instance]
            sinks = self.subtree_sinks(instance, memo)
            if not sinks and node["parent"]:
                sinks = self.subtree_sinks(node["parent"], memo)
            units = set(self.unit.get(sink, "top level (scan muxes, lockups, ties)") for sink, _ in sinks)
            sides = set(UNIT_SIDE.get(unit, "mixed") for unit in units)
            if instance in self.roots:
                sides = {ROOT_SIDE[instance]}
            if re.match(r"sg13g2_s?l?gcp", cell):
                if instance in self.roots:
                    category = self.root_cells
                elif UNIT_GATE.search(instance):
                    category = "unit gate cells"
                elif PORT_GATE.search(instance):
                    category = "ts port gate cells"
                else:
                    category = "register gate cells"
            elif sinks and all(self.is_macro(sink) for sink, _ in sinks):
                category = "SRAM lead chains"
            elif node["port"] == "ts_clk":
                category = "ts_clk tree"
            elif node["port"] == "spi_sclk":
                category = "spi_sclk tree"
            elif cell.startswith("sg13g2_dly"):
                category = "delay cells"
            elif not node["gates"]:
                category = "free core_clk trunk"
            elif len(node["gates"]) == 1 and node["gates"][0] in self.roots:
                category = "gated %s tree to the gates" % ROOT_CLOCK[node["gates"][0]]
            else:
                category = "subtrees below unit and register gates"
            self.category[instance] = category
            self.side[instance] = sides.pop() if len(sides) == 1 else "mixed"
            self.tree_unit[instance] = units.pop() if len(units) == 1 else None
            node["sink_units"] = units


def read_power(directory, test):
    power = {}
    with open(os.path.join(directory, test + ".instances.tsv")) as table:
        header = next(table).rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail("%s.instances.tsv has an unexpected header" % test)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[-1]) * 1e3
    with open(os.path.join(directory, test + ".macros.json")) as report:
        macros = json.load(report)
    with open(os.path.join(directory, test + ".power.json")) as report:
        groups = json.load(report)
    return power, macros, groups


def read_saif(path, wanted_nets, wanted_pins):
    """TC and T1 of the listed dut-level nets and cell pins."""
    nets = {}
    pins = {}
    path_stack = []
    opened = []
    unit_ps = None
    record = re.compile(r"\s*\(([^\s()]+)\s+((?:\(\w+ \d+\)\s*)+)\)\s*$")
    with open(path) as saif:
        for line in saif:
            stripped = line.strip()
            if stripped.startswith("(TIMESCALE"):
                found = re.match(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", stripped)
                unit_ps = int(found.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[found.group(2)]
                continue
            if stripped.startswith("(INSTANCE "):
                path_stack.append(re.sub(r"\\(.)", r"\1", stripped.split()[1]))
                opened.append(True)
                continue
            if stripped in ("(NET", "(PORT"):
                opened.append(False)
                continue
            if stripped == ")":
                if opened and opened.pop():
                    path_stack.pop()
                continue
            if path_stack[:3] != SCOPE:
                continue
            found = record.match(line)
            if not found:
                continue
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            inner = path_stack[3:]
            fields = dict((key, int(value)) for key, value in re.findall(r"\((\w+) (\d+)\)", found.group(2)))
            if not inner:
                if name in wanted_nets:
                    nets[name] = (fields.get("TC", 0), fields.get("T1", 0) * unit_ps * 1e-3)
            else:
                pin = "/".join(inner + [name])
                if pin in wanted_pins:
                    pins[pin] = (fields.get("TC", 0), fields.get("T1", 0) * unit_ps * 1e-3)
    if unit_ps is None:
        fail("%s has no TIMESCALE" % path)
    return nets, pins


def window_ns(directory, test):
    with open(os.path.join(directory, test + ".activity")) as activity:
        for line in activity:
            if line.startswith("window_ns "):
                return float(line.split()[1])
    fail("%s.activity has no window" % test)


def check_gated_nets(design, directory, lines):
    """Idle: clock nets below the root gates and below closed gates carry only simulated toggles."""
    gated = {}
    for net, (port, driver, gate) in design.clock_nets.items():
        if gate is not None:
            gated[net] = (driver, design.net_gates[net])
    gates = sorted(instance for instance in design.tree if re.match(r"sg13g2_s?l?gcp", design.cells[instance]))
    pins = set()
    for net in gated:
        pins.add("%s/%s" % design.driver[net])
        for instance, pin in design.loads.get(net, []):
            pins.add("%s/%s" % (instance, pin))
    for gate in gates:
        pins.update("%s/%s" % (gate, pin) for pin in ("GATE", "SCE", "CLK", "GCLK"))
    saif_nets, saif_pins = read_saif(os.path.join(directory, "idle.saif"), set(gated), pins)
    window = window_ns(directory, "idle")
    with open(os.path.join(directory, "idle.unannotated.txt")) as listing:
        unannotated = set(line.strip() for line in listing if line.strip())
    annotated = {}
    with open(os.path.join(directory, "idle.activity")) as activity:
        for line in activity:
            fields = line.split()
            if fields[0] == "pin" and fields[1] in pins:
                annotated[fields[1]] = float(fields[2])

    problems = []
    missing = sorted(pin for pin in pins if pin not in saif_pins)
    missing_nets = sorted(net for net in gated if net not in saif_nets)
    default = sorted(pin for pin in pins if pin in unannotated or pin not in annotated)
    mismatched = sorted(pin for pin in pins if pin in annotated and pin in saif_pins
                        and abs(annotated[pin] - saif_pins[pin][0] / (window * 1e-9)) > 1e-3 * max(annotated[pin], 1.0))

    # A gate is closed when its enable never rose in the window or its own clock never toggled.
    closed = {}
    for gate in gates:
        enable = saif_pins.get(gate + "/GATE", (None, None))
        test = saif_pins.get(gate + "/SCE", (None, None))
        clock = saif_pins.get(gate + "/CLK", (None, None))
        closed[gate] = (enable[0] == 0 and enable[1] == 0 and test[1] == 0) or clock[0] == 0

    # Each root gate's output toggles twice for every cycle its enable is high.
    roots = {}
    for root in design.roots:
        enable = saif_pins.get(root + "/GATE", (0, 0.0))
        output = saif_nets.get(design.connections[root]["GCLK"][0], (None,))[0]
        roots[root] = {"enable": enable, "toggles": output, "expected": 2 * round(enable[1] / PERIOD_NS["core_clk"]),
                       "nets": 0, "below": 0, "most": (0, None)}
    below_closed = [0, 0]
    opening = []
    for net, (driver, chain) in sorted(gated.items()):
        toggles, high_ns = saif_nets.get(net, (0, 0.0))
        pin_toggles = saif_pins.get("%s/%s" % design.driver[net], (0,))[0]
        if toggles != pin_toggles:
            problems.append("net %s has %d toggles and its driver pin %d" % (net, toggles, pin_toggles))
        if any(closed[gate] for gate in chain):
            # Verilator counts one toggle on a net that is high when the window opens.
            if toggles == 1 and abs(high_ns - window) < 1e-3:
                opening.append(net)
                toggles = 0
            else:
                below_closed[1] += toggles
                if toggles:
                    problems.append("net %s below closed gate %s has %d toggles"
                                    % (net, [gate for gate in chain if closed[gate]][0], toggles))
            below_closed[0] += 1
        for root in set(chain) & set(roots):
            record = roots[root]
            record["nets"] += 1
            record["below"] += toggles
            if toggles > record["most"][0]:
                record["most"] = (toggles, net)
            if record["toggles"] is None or toggles > record["toggles"]:
                problems.append("net %s has %d toggles, more than the output of %s with %s"
                                % (net, toggles, root, record["toggles"]))
    unit_gates = [gate for gate in gates if UNIT_GATE.search(gate) and design.tree[gate]["port"] == "core_clk"]
    closed_units = [gate for gate in unit_gates if closed[gate]]
    if missing or missing_nets:
        problems.append("%d pins and %d nets not in idle.saif (first: %s)"
                        % (len(missing), len(missing_nets), (missing + missing_nets)[0]))
    if default:
        problems.append("%d pins without a simulated activity (first: %s)" % (len(default), default[0]))
    if mismatched:
        problems.append("%d pins whose annotated density differs from the SAIF (first: %s)"
                        % (len(mismatched), mismatched[0]))
    for root, record in roots.items():
        if record["toggles"] != record["expected"]:
            problems.append("%s output has %s toggles for %d enabled cycles"
                            % (root, record["toggles"], record["expected"] // 2))

    kinds = defaultdict(int)
    for pin in unannotated:
        instance = pin.rsplit("/", 1)[0] if "/" in pin else ""
        kinds[design.types.get(instance, "port")] += 1
    powered = [pin for pin in unannotated
               if "/" in pin and design.types.get(pin.rsplit("/", 1)[0]) not in ("sg13g2_antennanp",)]
    powered_ports = [pin for pin in unannotated if "/" not in pin and pin not in ("VDD", "VSS", "IOVDD", "IOVSS")]

    lines.append("Check A, idle clock nets below the gates (idle.saif, window %.3f ns)" % window)
    for root, record in roots.items():
        name = root[:-len("/u_cell")]
        enable = record["enable"]
        state = "never closes" if abs(enable[1] - window) < PERIOD_NS["core_clk"] else (
            "closed" if record["toggles"] == 0 else "open at times")
        lines.append("  %s (%s) enable high %.0f ns (%d cycles), %s, its output %s toggles (expected %d)"
                     % (name, ROOT_CLOCK[root], enable[1], record["expected"] // 2, state, record["toggles"],
                        record["expected"]))
        lines.append("    %d clock nets below it, %d toggles in all, most %d on %s"
                     % (record["nets"], record["below"], record["most"][0], record["most"][1]))
    lines.append("  %d of %d unit gates closed in the window, %d of %d gates closed in all, %d nets below them, "
                 "%d toggles on those nets" % (len(closed_units), len(unit_gates), sum(closed.values()), len(gates),
                                               below_closed[0], below_closed[1]))
    for net in opening:
        lines.append("  constant high below a closed gate, with the one toggle of the window opening: %s" % net)
    open_units = sorted(set(unit_gates) - set(closed_units))
    for gate in open_units:
        enable = saif_pins.get(gate + "/GATE", (0, 0.0))
        lines.append("  open at times: %s, enable high %.0f ns, output %d toggles"
                     % (gate, enable[1], saif_pins.get(gate + "/GCLK", (0,))[0]))
    for gate in sorted(gate for gate in gates if PORT_GATE.search(gate)):
        enable = saif_pins.get(gate + "/GATE", (0, 0.0))
        lines.append("  ts port gate %s: %s, enable high %.0f ns, clock %d and output %d toggles"
                     % (gate[:-len("/u_cell")], "closed" if closed[gate] else "open at times", enable[1],
                        saif_pins.get(gate + "/CLK", (0,))[0], saif_pins.get(gate + "/GCLK", (0,))[0]))
    lines.append("  %d pins on those nets and gates, %d without a simulated activity, %d whose density differs "
                 "from the SAIF" % (len(pins), len(default), len(mismatched)))
    lines.append("  pins left at the default activity in the analysis: %d (%s), of them on powered cells %d, "
                 "ports %d" % (len(unannotated), ", ".join("%s %d" % item for item in sorted(kinds.items())),
                               len(powered), len(powered_ports)))
    if powered or powered_ports:
        problems.append("%d powered pins at the default activity (first: %s)" % (len(powered) + len(powered_ports),
                                                                                 (powered + powered_ports)[0]))
    for problem in problems[:10]:
        lines.append("  problem: " + problem)
    verdict = "FAIL" if problems else "PASS"
    lines.append("CHECK idle_gated_nets %s %d toggles below closed gates, %d pins at the default activity on powered "
                 "cells, root gates %s" % (verdict, below_closed[1], len(powered) + len(powered_ports),
                                           ", ".join("%s of %d toggles" % (record["toggles"], record["expected"])
                                                     for record in roots.values())))
    return verdict == "PASS"


def access_energy(cell):
    """Read and write energy per A_CLK edge in pJ from the corner's Liberty, by its `when` groups."""
    path = MACRO_LIB % (cell, CORNERS[CORNER][0])
    with open(path) as liberty:
        text = liberty.read()
    found = re.search(r"pin\s*\(\s*A_CLK\s*\)\s*\{(.*?)\n\s*pin\s*\(", text, re.S)
    if not found:
        fail("%s: no A_CLK pin" % path)
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or not re.search(
            r"voltage_unit\s*:\s*\"1V\"", text):
        fail("%s: energy unit is not pF V2" % path)
    energies = {}
    for when, value in re.findall(r"when\s*:\s*\"([^\"]*)\"\s*;\s*rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*"
                                  r"values\s*\(\s*\"?([\d.eE+-]+)", found.group(1)):
        state = tuple(not re.search(r"!\s*%s\b" % pin, when) for pin in ("A_MEN", "A_WEN", "A_REN"))
        energies[state] = float(value)
    if (True, True, False) not in energies or (True, False, True) not in energies:
        fail("%s: no read or write energy on A_CLK" % path)
    return energies[(True, False, True)], energies[(True, True, False)], energies


def check_macros(directory, lines):
    lines.append("Check B, SRAM macro power against access counts times the %s Liberty energy" % CORNER)
    lines.append("  %-7s %-36s %10s %10s %9s %9s %9s %7s" % ("state", "macro", "reads/s", "writes/s", "access",
                                                            "reported", "total", "ratio"))
    problems = []
    ratios = []
    reports = {}
    for state, test in STATES:
        with open(os.path.join(directory, test + ".macros.json")) as report:
            macros = json.load(report)["macros"]
        reports[state] = macros
        if len(macros) != 12:
            problems.append("%s has %d macros" % (test, len(macros)))
        for name, row in sorted(macros.items()):
            read_pj, write_pj, energies = access_energy(row["cell"])
            seconds = row["window_ns"] * 1e-9
            access_mw = (row["reads"] * read_pj + row["writes"] * write_pj) * 1e-12 / seconds * 1e3
            reported = max(row["total_mw"] - row["pins_mw"] - row["leakage_mw"], 0.0)
            idle_pj = energies.get((False, False, False), None)
            if idle_pj is None or idle_pj != 0.0:
                problems.append("%s: deselected edges cost %s pJ, which the access count misses" % (row["cell"], idle_pj))
            if access_mw > 0:
                ratio = reported / access_mw
                ratios.append(ratio)
                if abs(ratio - 1.0) > MACRO_TOLERANCE:
                    problems.append("%s %s reports %.4f mW for %.4f mW of accesses" % (state, name, reported, access_mw))
                ratio_text = "%.4f" % ratio
            else:
                ratio_text = "-"
                if reported > 1e-6:
                    problems.append("%s %s reports %.4f mW without an access" % (state, name, reported))
            if abs(reported - row["clock_mw"]) > 1e-6:
                problems.append("%s %s total less pins and leakage %.4f differs from clock %.4f"
                                % (state, name, reported, row["clock_mw"]))
            lines.append("  %-7s %-36s %10.3g %10.3g %9.4f %9.4f %9.4f %7s"
                         % (state, name.replace("/g_", " ").replace(".u_macro", ""), row["reads"] / seconds,
                            row["writes"] / seconds, access_mw, reported, row["total_mw"], ratio_text))
    for cell in sorted(set(row["cell"] for rows in reports.values() for row in rows.values())):
        read_pj, write_pj, _ = access_energy(cell)
        lines.append("  %s: read %.4f pJ, write %.4f pJ, deselected edge 0 pJ" % (cell, read_pj, write_pj))

    # the same macros as summary.txt prints them
    printed = 0
    with open(os.path.join(directory, "summary.txt")) as summary:
        for line in summary:
            found = re.match(r"MACRO (\w+) (\S+) writes_per_s (\S+) reads_per_s (\S+) .* total_mw (\S+) opensta_mw", line)
            if not found:
                continue
            printed += 1
            state, name = found.group(1), found.group(2)
            row = reports[state].get(name)
            if row is None:
                problems.append("summary.txt names %s in %s, which %s.macros.json lacks" % (name, state, state))
                continue
            seconds = row["window_ns"] * 1e-9
            for label, value, own in (("writes", float(found.group(3)), row["writes"] / seconds),
                                      ("reads", float(found.group(4)), row["reads"] / seconds)):
                if abs(value - own) > 0.005 * own + 1e-9:
                    problems.append("summary.txt %s %s %s %.3g, json %.3g" % (state, name, label, value, own))
            if abs(float(found.group(5)) - row["total_mw"]) > 0.0005:
                problems.append("summary.txt %s %s total %s mW, json %.4f" % (state, name, found.group(5), row["total_mw"]))
    if printed != sum(len(rows) for rows in reports.values()):
        problems.append("summary.txt prints %d MACRO lines for %d macro states" % (printed, sum(len(rows) for rows in reports.values())))
    lines.append("  summary.txt: %d MACRO lines compared with the json figures" % printed)

    for problem in problems[:10]:
        lines.append("  problem: " + problem)
    verdict = "FAIL" if problems or not ratios else "PASS"
    lines.append("CHECK macro_energy %s ratio %.4f to %.4f over %d macro states with accesses, tolerance %g"
                 % (verdict, min(ratios) if ratios else 0, max(ratios) if ratios else 0, len(ratios), MACRO_TOLERANCE))
    return verdict == "PASS"


def unit_table(design, directory, lines):
    design.classify_tree()
    states = {}
    for state, test in STATES:
        states[state] = read_power(directory, test)
    names = [name for name, _, _ in UNITS] + ["unassigned repair buffers", "physical cells", "clock tree, shared"]
    table = dict((state, defaultdict(lambda: [0.0, 0.0, 0.0])) for state, _ in STATES)
    counts = defaultdict(lambda: [0, 0])
    tree = dict((state, defaultdict(lambda: [0, 0.0])) for state, _ in STATES)
    opensta_clock = {}
    for state, test in STATES:
        power, macros, groups = states[state]
        opensta_clock[state] = groups["Clock"]["total"] * 1e3
        rows = table[state]
        missing = set(design.cells) - set(power)
        if missing:
            fail("%s has no row in %s.instances.tsv" % (sorted(missing)[0], test))
        for instance, cell in design.types.items():
            if cell.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
                continue
            if instance not in design.cells:
                rows["physical cells"][0] += power[instance]
                if state == "full":
                    counts["physical cells"][0] += 1
                continue
            if instance in design.tree:
                unit = design.tree_unit[instance] or "clock tree, shared"
                rows[unit][1] += power[instance]
                tree[state][(design.category[instance], design.side[instance])][0] += 1
                tree[state][(design.category[instance], design.side[instance])][1] += power[instance]
                if state == "full":
                    counts[unit][1] += 1
            elif design.is_macro(instance):
                rows[design.unit[instance]][2] += macros["macros"][instance]["total_mw"]
                if state == "full":
                    counts[design.unit[instance]][0] += 1
            else:
                rows[design.unit[instance]][0] += power[instance]
                if state == "full":
                    counts[design.unit[instance]][0] += 1
    summary = {}
    for state, test in STATES:
        power, macros, groups = states[state]
        cells_mw = sum(groups[name]["total"] for name in ("Sequential", "Combinational", "Clock")) * 1e3
        macros_mw = sum(row["total_mw"] for row in macros["macros"].values())
        summary[state] = {"cells": cells_mw, "core": cells_mw + macros_mw, "printed": None}
    with open(os.path.join(directory, "summary.txt")) as report:
        for line in report:
            found = re.match(r"POWER (\w+) cells_mw \S+ macros_mw \S+ core_mw (\S+) ", line)
            if found and found.group(1) in summary:
                summary[found.group(1)]["printed"] = float(found.group(2))

    lines.append("Units (mW, " + CORNER + " corner). Cells are the unit's own cells and the repair buffers on its nets,")
    lines.append("flops included with their clock pins. Clock is the tree cells and gates whose sinks all lie in the")
    lines.append("unit. Macros are the SRAM figures from the edge counts.")
    header = "%-40s %6s %5s" % ("unit", "cells", "clock") + "".join(
        " | %-5s %6s %6s %6s %6s" % (state, "cells", "clock", "macro", "total") for state, _ in STATES)
    lines.append(header)
    lines.append("-" * len(header))
    totals = dict((state, [0.0, 0.0, 0.0]) for state, _ in STATES)
    for name in names:
        if all(sum(table[state][name]) == 0 for state, _ in STATES) and counts[name] == [0, 0]:
            continue
        text = "%-40s %6d %5d" % (design.labels.get(name, name), counts[name][0], counts[name][1])
        for state, _ in STATES:
            row = table[state][name]
            text += " | %-5s %6.3f %6.3f %6.3f %6.3f" % ("", row[0], row[1], row[2], sum(row))
            for index in range(3):
                totals[state][index] += row[index]
        lines.append(text)
    lines.append("-" * len(header))
    text = "%-40s %6d %5d" % ("core", sum(count[0] for count in counts.values()), sum(count[1] for count in counts.values()))
    for state, _ in STATES:
        text += " | %-5s %6.3f %6.3f %6.3f %6.3f" % ("", totals[state][0], totals[state][1], totals[state][2],
                                                     sum(totals[state]))
    lines.append(text)
    # summary.txt rounds to three decimals, so a difference up to 1.5 uW is allowed.
    matched = True
    for state, _ in STATES:
        tree_mw = sum(value[1] for value in tree[state].values())
        printed = summary[state]["printed"]
        agrees = printed is not None and abs(sum(totals[state]) - printed) <= 0.0015
        matched = matched and agrees
        lines.append("  %s: core %.3f mW against %s in summary.txt, traced clock tree %.3f mW against OpenSTA's "
                     "clock group %.3f mW%s" % (state, sum(totals[state]), "no POWER line" if printed is None
                                               else "%.3f" % printed, tree_mw, opensta_clock[state],
                                               "" if agrees else ", MISMATCH"))
    lines.append("  loose repair buffers assigned: %s" % ", ".join("%s %d" % item for item in sorted(design.loose_counts.items())))
    lines.append("  clock pins reached as data: %d%s" % (len(design.data_loads), "".join(
        " (%s %s/%s)" % (port, instance, pin) for port, _, instance, pin in design.data_loads[:4])))
    lines.append("")

    # clock tree by category and side
    lines.append("Clock tree by category and by the side its sinks lie on (cells, mW full / partial / idle)")
    header = "%-42s %-10s %6s %8s %8s %8s" % ("category", "side", "cells", "full", "partial", "idle")
    lines.append(header)
    lines.append("-" * len(header))
    for category in design.categories:
        keys = sorted(key for key in tree["full"] if key[0] == category)
        subtotal = [0, 0.0, 0.0, 0.0]
        for key in sorted(keys, key=lambda item: SIDES.index(item[1]) if item[1] in SIDES else 99):
            values = [tree[state][key][1] for state, _ in STATES]
            lines.append("%-42s %-10s %6d %8.3f %8.3f %8.3f" % (category, key[1], tree["full"][key][0], *values))
            subtotal[0] += tree["full"][key][0]
            for index in range(3):
                subtotal[index + 1] += values[index]
        if len(keys) > 1:
            lines.append("%-42s %-10s %6d %8.3f %8.3f %8.3f" % (category, "all", *subtotal))
    lines.append("-" * len(header))
    by_side = dict((side, [0, 0.0, 0.0, 0.0]) for side in SIDES)
    for key, (count, _) in tree["full"].items():
        side = key[1]
        by_side.setdefault(side, [0, 0.0, 0.0, 0.0])
        by_side[side][0] += count
        for index, (state, _) in enumerate(STATES):
            by_side[side][index + 1] += tree[state][key][1]
    for side, values in by_side.items():
        if values[0]:
            lines.append("%-42s %-10s %6d %8.3f %8.3f %8.3f" % ("every category", side, *values))
    lines.append("")
    return table, tree, summary, counts, matched


def bounds(design, table, tree, summary, lines):
    """Partial with the insertion side and the splice machinery at zero, idle with only the always-on group."""
    full_core = summary["full"]["core"]
    partial = table["partial"]
    kept = 0.0
    removed = 0.0
    for name, row in partial.items():
        side = UNIT_SIDE.get(name)
        if name == "clock tree, shared":
            continue
        if side in ("insertion", "splice"):
            removed += sum(row)
        else:
            kept += sum(row)
    shared_kept = shared_removed = 0.0
    for instance, node in design.tree.items():
        if design.tree_unit[instance]:
            continue
        sides = set(UNIT_SIDE.get(unit, "mixed") for unit in node["sink_units"])
        mw = POWER["partial"][instance]
        if sides and sides <= {"insertion", "splice"}:
            shared_removed += mw
        else:
            shared_kept += mw
    partial_bound = (kept + shared_kept) / full_core
    lines.append("Bounds")
    lines.append("  partial: %.3f mW of %.3f mW kept, insertion side and splice machinery %.3f mW, their shared "
                 "clock subtrees %.3f mW" % (kept + shared_kept, summary["partial"]["core"], removed, shared_removed))
    lines.append("BOUND partial %.1f%% of full core %.3f mW (now %.1f%%, limit 55%%)"
                 % (100.0 * partial_bound, full_core, 100.0 * summary["partial"]["core"] / full_core))
    idle = table["idle"]
    kept = sum(idle[name][0] + idle[name][1] for name in idle if UNIT_SIDE.get(name) == "always-on")
    shared = 0.0
    for instance, node in design.tree.items():
        if design.tree_unit[instance]:
            continue
        if any(UNIT_SIDE.get(unit) == "always-on" for unit in node["sink_units"]):
            shared += POWER["idle"][instance]
    full_cells = summary["full"]["cells"]
    lines.append("  idle: always-on cells and own clock %.3f mW, shared clock cells that reach them %.3f mW"
                 % (kept, shared))
    lines.append("BOUND idle %.1f%% of full cells %.3f mW (now %.1f%%, limit 15%%)"
                 % (100.0 * (kept + shared) / full_cells, full_cells, 100.0 * summary["idle"]["cells"] / full_cells))

    # units that set the partial bound
    ranked = []
    for name, row in partial.items():
        if UNIT_SIDE.get(name) in ("insertion", "splice") or name == "clock tree, shared":
            continue
        ranked.append((sum(row), name, row, sum(table["full"][name])))
    ranked.sort(reverse=True)
    lines.append("  largest units kept in the partial bound (partial cells / clock / macros, full total):")
    for total, name, row, full_total in ranked[:10]:
        lines.append("    %-40s %6.3f = %6.3f + %6.3f + %6.3f mW, full %6.3f mW (%3.0f%%)"
                     % (design.labels.get(name, name), total, row[0], row[1], row[2], full_total,
                        100.0 * total / full_total if full_total else 0))
    shared_rows = defaultdict(float)
    for instance, node in design.tree.items():
        if design.tree_unit[instance]:
            continue
        sides = set(UNIT_SIDE.get(unit, "mixed") for unit in node["sink_units"])
        if not (sides and sides <= {"insertion", "splice"}):
            shared_rows[design.category[instance]] += POWER["partial"][instance]
    lines.append("    shared clock tree kept: %s" % ", ".join("%s %.3f" % (key, value) for key, value in
                                                        sorted(shared_rows.items(), key=lambda item: -item[1])))
    lines.append("")


REGISTER_UNITS = (
    ("front end, network: parser", "u_core/g_input[0].u_front_end/u_parser/"),
    ("front end, network: writer", "u_core/g_input[0].u_front_end/u_writer/"),
    ("front end, network: PID map", "u_core/g_input[0].u_front_end/u_map/"),
    ("out_fifo", "u_core/u_back_end/u_out_fifo/"),
    ("output CDC FIFO", "u_core/u_output_fifo/"),
    ("assembler", "u_core/u_back_end/u_assembler/"),
    ("restamper", "u_core/u_restamper/"),
    ("input CDC FIFO, insertion", "u_core/g_input[1].u_input_fifo/"),
)


def register_name(instance, prefix):
    name = instance[len(prefix):]
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"_reg$", "", name)


def read_activity(directory, test, wanted):
    found = {}
    with open(os.path.join(directory, test + ".activity")) as activity:
        for line in activity:
            fields = line.split()
            if fields[0] == "pin" and wanted(fields[1]):
                found[fields[1]] = float(fields[2])
    return found


def passthrough_detail(design, directory, lines):
    """Where the kept units spend partial power: blocks, registers, and the SRAM pins."""
    lines.append("Pass-through detail (partial, with full in parentheses)")
    full = POWER["full"]
    partial = POWER["partial"]

    # blocks of the network front end
    blocks = defaultdict(lambda: [0.0, 0.0, 0])
    for instance, unit in design.unit.items():
        if unit == "front end, network":
            parts = instance.split("/")
            block = parts[2] if len(parts) > 3 else "own cells and repair buffers"
            blocks[block][0] += partial[instance]
            blocks[block][1] += full[instance]
            blocks[block][2] += 1
    lines.append("  front end, network, by block (cells, without its clock subtree):")
    for block, (value, reference, count) in sorted(blocks.items(), key=lambda item: -item[1][0]):
        lines.append("    %-34s %6d cells %7.3f mW (%.3f)" % (block, count, value, reference))

    # registers, with the share of clock edges that reach them
    clocks = read_activity(directory, "passthrough", lambda pin: pin.endswith("/CLK"))
    for label, prefix in REGISTER_UNITS:
        groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        total = [0, 0.0]
        for instance, cell in design.cells.items():
            if not instance.startswith(prefix) or not re.match(r"sg13g2_s?df", cell):
                continue
            port = design.sink_gates.get((instance, "CLK"), ("core_clk", None))[0]
            edges = 2.0 / (PERIOD_NS[port] * 1e-9)
            group = groups[register_name(instance, prefix)]
            group[0] += 1
            group[1] += partial[instance]
            group[2] += full[instance]
            group[3] += clocks.get(instance + "/CLK", 0.0) / edges
            total[0] += 1
            total[1] += partial[instance]
        ranked = sorted(groups.items(), key=lambda item: -item[1][1])[:5]
        lines.append("  %s: %d flops %.3f mW, largest registers (flops, mW, share of own clock edges):"
                     % (label, total[0], total[1]))
        lines.append("    " + ", ".join("%s %d %.4f (%.4f) %.2f" % (name, count, value, reference, share / count)
                                       for name, (count, value, reference, share) in ranked))

    # SRAM data pins and the read buses into the assembler
    for test, state in (("passthrough", "partial"), ("workload", "full")):
        with open(os.path.join(directory, test + ".macros.json")) as report:
            macros = json.load(report)["macros"]
        pins = read_activity(directory, test, lambda pin: "u_macro/A_DIN" in pin or "u_macro/A_DOUT" in pin)
        for group in ("u_la_net_", "u_la_ins_"):
            names = [name for name in macros if "/%s" % group in name]
            seconds = macros[names[0]]["window_ns"] * 1e-9
            writes = sum(macros[name]["writes"] for name in names) / seconds
            reads = sum(macros[name]["reads"] for name in names) / seconds
            din = sum(value for pin, value in pins.items() if any(pin.startswith(name + "/A_DIN") for name in names))
            dout = sum(value for pin, value in pins.items() if any(pin.startswith(name + "/A_DOUT") for name in names))
            pins_mw = sum(macros[name]["pins_mw"] for name in names)
            loads = set()
            for name in names:
                for pin, nets in design.connections[name].items():
                    if pin.startswith("A_DOUT"):
                        for net in nets:
                            loads.update(load for load, _ in design.loads.get(net, []))
            load_mw = sum(POWER[state][load] for load in loads)
            lines.append("  %s %s*: %.3g writes/s with %.3g A_DIN toggles/s (%.1f a write), pins %.4f mW; %.3g reads/s "
                         "with %.3g A_DOUT toggles/s, %d cells on the read buses %.4f mW"
                         % (state, group, writes, din, din / writes if writes else 0.0, pins_mw, reads, dout,
                            len(loads), load_mw))
    lines.append("")


POWER = {}


def make_fault(kind, source):
    """A copy of the results with one input corrupted: a toggle on a gated net in idle, one macro doubled, or
    the partial core total in summary.txt raised by 0.1 mW."""
    work = tempfile.mkdtemp(prefix="unit_table_fault_")
    for name in os.listdir(source):
        if os.path.isfile(os.path.join(source, name)):
            os.symlink(os.path.join(source, name), os.path.join(work, name))
    if kind == "saif":
        os.unlink(os.path.join(work, "idle.saif"))
        with open(os.path.join(source, "netlist.v")) as netlist:
            found = re.search(r"u_out_fifo/u_clock_gate/u_cell\s*\(.*?\.GCLK\(\\?(\S+?)\s*\)", netlist.read(), re.S)
        gclk = found.group(1)

        # the gate's GCLK pin and the dut-level record of its net
        scope = None
        forced = 0
        with open(os.path.join(source, "idle.saif")) as saif, open(os.path.join(work, "idle.saif"), "w") as out:
            for line in saif:
                stripped = line.strip()
                if stripped.startswith("(INSTANCE "):
                    scope = stripped.split()[1]
                elif (scope and scope.endswith("u_out_fifo/u_clock_gate/u_cell") and stripped.startswith("(GCLK ")) \
                        or (scope == "dut" and stripped.startswith("(%s " % gclk)):
                    line = re.sub(r"\(TC \d+\)", "(TC 500)", line)
                    forced += 1
                out.write(line)
        if forced != 2:
            fail("fault: could not force the toggle (%d records)" % forced)
        print("fault: 500 toggles forced onto %s, the output of u_back_end/u_out_fifo/u_clock_gate, in idle.saif" % gclk)
    elif kind == "summary":
        os.unlink(os.path.join(work, "summary.txt"))
        with open(os.path.join(source, "summary.txt")) as summary:
            text = summary.read()
        found = re.search(r"^(POWER partial cells_mw \S+ macros_mw \S+ core_mw )(\S+)", text, re.M)
        if not found:
            fail("fault: summary.txt has no POWER partial line")
        raised = "%.3f" % (float(found.group(2)) + 0.1)
        with open(os.path.join(work, "summary.txt"), "w") as out:
            out.write(text[:found.start(2)] + raised + text[found.end(2):])
        print("fault: partial core_mw %s raised to %s in summary.txt" % (found.group(2), raised))
    else:
        os.unlink(os.path.join(work, "passthrough.macros.json"))
        with open(os.path.join(source, "passthrough.macros.json")) as report:
            data = json.load(report)
        name = "u_core/u_la_net_0/g_1024x64.u_macro"
        for key in ("clock_mw", "pins_mw", "leakage_mw", "total_mw"):
            data["macros"][name][key] *= 2
        with open(os.path.join(work, "passthrough.macros.json"), "w") as out:
            json.dump(data, out, indent=1)
        print("fault: %s doubled in passthrough.macros.json" % name)
    return work


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../build/power"))
    parser.add_argument("--out")
    parser.add_argument("--fault", choices=("saif", "macros", "summary"))
    parser.add_argument("--corner", choices=tuple(CORNERS), default="slow")
    parser.add_argument("--run", help="name of the power run, else taken from design.key")
    args = parser.parse_args()
    global CORNER
    CORNER = args.corner
    directory = os.path.abspath(args.dir)

    if args.fault:
        work = make_fault(args.fault, directory)
        try:
            lines = []
            if args.fault == "saif":
                design = Design(work)
                passed = check_gated_nets(design, work, lines)
            elif args.fault == "summary":
                design = Design(work)
                for state, test in STATES:
                    POWER[state] = read_power(work, test)[0]
                passed = unit_table(design, work, lines)[-1]
                lines = [line for line in lines if "MISMATCH" in line]
            else:
                passed = check_macros(work, lines)
        finally:
            shutil.rmtree(work)
        print("\n".join(line for line in lines if line.startswith(("CHECK", "  problem")) or "MISMATCH" in line))
        print("fault %s: %s" % (args.fault, "did not fail as it must" if passed else "failed as it must"))
        return 1 if passed else 0

    design = Design(directory)
    with open(os.path.join(directory, "design.key")) as key:
        fields = key.read().split()
    if len(fields) < 3:
        fail("design.key names no design file")
    stage = {"final.odb": "final netlist", "cts.odb": "clock tree stage netlist"}.get(
        os.path.basename(fields[2]), "netlist of %s" % os.path.basename(fields[2]))

    # The run is named after the flow folder of the frozen design, as in the run records.
    run = args.run or "power-" + os.path.basename(os.path.dirname(fields[2]))
    lines = ["Generated by scripts/power/unit_table.py from run %s" % run]
    lines += ["Unit power of the %s, load states full (workload), partial (passthrough), idle" % stage, ""]
    for state, test in STATES:
        POWER[state] = read_power(directory, test)[0]
    table, tree, summary, counts, matched = unit_table(design, directory, lines)
    bounds(design, table, tree, summary, lines)
    passthrough_detail(design, directory, lines)
    checks = [matched, check_gated_nets(design, directory, lines)]
    lines.append("")
    checks.append(check_macros(directory, lines))
    text = "\n".join(lines) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 0 if all(checks) else 1


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
