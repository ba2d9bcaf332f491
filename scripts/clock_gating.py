#!/usr/bin/env python3
# Share of flops clocked through a clock gate, from a netlist (python3) or a placed database (openroad -python)
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checks_lib import CheckError, kit_liberty, main, need, result, run

NAME = "clock_gating"
LIMIT = 90.0
GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
UNIT_GATE_MODULE = "clk_gate"

parser = argparse.ArgumentParser()
parser.add_argument("design", help="a gate-level netlist (.v) or a placed database (.odb)")
parser.add_argument("--out", required=True)
parser.add_argument("--name", default=NAME)
options = parser.parse_args()


def base_module(name):
    # clk_gate, $paramod\clk_gate\..., clk_gate$elbert_tss.u_core... all name the module clk_gate
    name = name.lstrip("\\")
    if name.startswith("$paramod"):
        parts = name.split("\\")
        name = parts[1] if len(parts) > 1 else name
    return name.split("$")[0]


def flop_cells():
    # Flip-flops and their clock pins, from the kit's Liberty
    text = need(kit_liberty()[0], "kit Liberty").read_text()
    flops = {}
    for body in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'\s*"?(\w+)"?\s*\)', body).group(1)
        if not re.search(r"\bff\s*\(", body):
            continue
        clocks = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?clock\s*:\s*"?true', body)
        if len(clocks) != 1:
            raise CheckError(f"flop {name} has clock pins {clocks} in the Liberty")
        flops[name] = clocks[0]
    if not flops:
        raise CheckError("no flip-flop found in the kit Liberty")
    return flops


class Graph:
    """Leaf cells with their pins' nets, each net's driver, and the module each cell sits in."""

    def __init__(self):
        self.cells = {}
        self.driver = {}
        self.ports = set()

    def add(self, name, master, module, pins):
        # pins: {pin: (direction, net)}
        self.cells[name] = (master, module, pins)
        for pin, (direction, net) in pins.items():
            if direction == "output" and net is not None:
                self.driver[net] = (name, pin)


def netlist_graph(path, out):
    # Yosys writes the netlist with its hierarchy as JSON, and the hierarchy is flattened here.
    out.mkdir(parents=True, exist_ok=True)
    netlist_json = out / "netlist.json"
    script = out / "read_netlist.ys"
    lines = [f"read_liberty -lib {lib}" for lib in kit_liberty()]
    lines += [f"read_verilog {path}", "hierarchy -check -top elbert_tss", f"write_json {netlist_json}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", script], out / "read_netlist.log", 900)
    modules = json.loads(netlist_json.read_text())["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise CheckError(f"the netlist has tops {tops}")
    graph = Graph()
    counter = [0]

    def walk(module_name, path, bound):
        module = modules[module_name]
        local = {}

        def net(bit):
            if isinstance(bit, str):
                return None
            if bit in bound:
                return bound[bit]
            if bit not in local:
                counter[0] += 1
                local[bit] = counter[0]
            return local[bit]

        for cell_name, cell in module.get("cells", {}).items():
            full = f"{path}/{cell_name}" if path else cell_name
            child = modules.get(cell["type"])
            if child is not None and not child.get("attributes", {}).get("blackbox") and "cells" in child:
                binding = {}
                for port, info in child["ports"].items():
                    for bit, parent_bit in zip(info["bits"], cell["connections"].get(port, [])):
                        mapped = net(parent_bit)
                        if mapped is not None:
                            binding[bit] = mapped
                walk(cell["type"], full, binding)
                continue
            directions = cell.get("port_directions", {})
            pins = {}
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    pin = port if len(bits) == 1 else f"{port}[{index}]"
                    pins[pin] = (directions.get(port, "unknown"), net(bit))
            graph.add(full, cell["type"], module_name, pins)
        return local

    top_bits = {}
    for port, info in modules[tops[0]]["ports"].items():
        for bit in info["bits"]:
            if not isinstance(bit, str):
                counter[0] += 1
                top_bits[bit] = counter[0]
                if info["direction"] == "input":
                    graph.driver[counter[0]] = (None, port)
    walk(tops[0], "", top_bits)
    return graph


def odb_graph(path):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(str(path))
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{path} holds no design")
    graph = Graph()
    for inst in block.getInsts():
        module = inst.getModule()
        pins = {}
        for term in inst.getITerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            signal_net = term.getNet()
            direction = "output" if term.isOutputSignal() else "input" if term.isInputSignal() else "unknown"
            pins[term.getMTerm().getName()] = (direction, signal_net.getName() if signal_net else None)
        graph.add(inst.getName(), inst.getMaster().getName(), module.getName() if module else "", pins)
    for port in block.getBTerms():
        if port.getIoType() == "INPUT" and port.getNet() is not None:
            graph.driver[port.getNet().getName()] = (None, port.getName())
    return graph


def trace(graph, net):
    # Walks up a clock net through single-input cells and gates: the gates passed, and where the walk stopped
    gates = []
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = graph.driver.get(net)
        if driver is None:
            return gates, "undriven net"
        cell, pin = driver
        if cell is None:
            return gates, f"port {pin}"
        master, _, pins = graph.cells[cell]
        inputs = [value for value in pins.values() if value[0] == "input"]
        if master.startswith("sg13g2_IOPad"):
            return gates, f"pad {cell}"
        if master in GATES:
            gates.append(cell)
            net = pins.get("CLK", (None, None))[1]
        elif len(inputs) == 1:
            net = inputs[0][1]
        else:
            return gates, f"cell {master}"
    return gates, "loop" if net is not None else "unconnected pin"


def check():
    path = Path(options.design)
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    flops = flop_cells()
    need(path, "design")
    if path.suffix == ".odb":
        graph = odb_graph(path)
    else:
        graph = netlist_graph(path, out)

    # Gates by kind
    unit_gates = {name for name, (master, module, _) in graph.cells.items()
                  if master in GATES and base_module(module) == UNIT_GATE_MODULE}
    register_gates = {name for name, (master, _, _) in graph.cells.items() if master in GATES} - unit_gates

    # Flops by the gates on their clock path
    total = 0
    gated = 0
    behind = Counter()
    roots = Counter()
    ungated = []
    for name, (master, _, pins) in graph.cells.items():
        if master not in flops:
            continue
        total += 1
        clock = pins.get(flops[master], (None, None))[1]
        gates, stop = trace(graph, clock)
        roots[stop] += 1
        if not gates:
            ungated.append(f"{name} ({stop})")
            continue
        gated += 1
        kinds = {"unit" if gate in unit_gates else "register" for gate in gates}
        behind[" and ".join(sorted(kinds))] += 1
    if total == 0:
        raise CheckError(f"no flip-flop in {path}")

    share = 100.0 * gated / total
    (out / "ungated_flops.txt").write_text("".join(f"{line}\n" for line in sorted(ungated)))
    print(f"CLOCK_GATING {path}: {total} flops, {gated} behind a clock gate ({share:.1f}%)")
    print(f"CLOCK_GATING gates: {len(unit_gates)} unit-level (module {UNIT_GATE_MODULE}), "
          f"{len(register_gates)} register-level")
    for kinds, count in sorted(behind.items()):
        print(f"CLOCK_GATING flops behind {kinds}-level gates: {count}")
    for stop, count in roots.most_common():
        print(f"CLOCK_GATING flops whose clock starts at {stop}: {count}")
    print(f"CLOCK_GATING {len(ungated)} ungated flops are listed in {out / 'ungated_flops.txt'}")
    return result(options.name, share >= LIMIT, f"{share:.1f}", f"{LIMIT:.0f}")


main(options.name, f"{LIMIT:.0f}", check)
