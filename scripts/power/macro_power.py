#!/usr/bin/env python3
"""SRAM macro power of one load state from the bench's clock-edge counts and the macros' Liberty of the corner."""

import argparse
import itertools
import json
import re
import sys

STATE_PINS = {
    "A_CLK": ("A_MEN", "A_WEN", "A_REN"),
    "A_BIST_CLK": ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"),
}
COUNT_FIELDS = {"A_CLK": "functional", "A_BIST_CLK": "bist"}
UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def fail(message):
    sys.exit("macro_power: " + message)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    for found in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield found.group(0)


def parse_liberty(path):
    root = Group("file", [])
    stack = [root]
    pending = []
    stream = tokens(open(path).read())
    for token in stream:
        if token == "(":
            args = [""]
            for item in stream:
                if item == ")":
                    break
                if item == ",":
                    args.append("")
                else:
                    args[-1] += item.strip('"')
            pending.append([arg for arg in args if arg])
        elif token == "{":
            if not pending or not isinstance(pending[0], str):
                fail("%s: group without a name" % path)
            group = Group(pending[0], pending[1] if len(pending) > 1 else [])
            stack[-1].children.append(group)
            stack.append(group)
            pending = []
        elif token == "}":
            stack.pop()
            pending = []
        elif token == ";":
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1].attributes[pending[0]] = " ".join(pending[2:]).strip('"')
            elif len(pending) == 2 and isinstance(pending[1], list):
                stack[-1].attributes[pending[0]] = pending[1]
            pending = []
        else:
            pending.append(token)
    libraries = root.groups("library")
    if len(stack) != 1 or len(libraries) != 1:
        fail("%s: unbalanced groups or not one library" % path)
    return libraries[0]


def when_function(text, names):
    """A Liberty `when` string as a function of a dictionary of pin values, naming only the given pins."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()]|\s+|.", text)
    items = [item for item in items if not item.isspace()]
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def factor():
        item = take() if peek() is not None else None
        if item == "!":
            inner = factor()
            result = lambda values: not inner(values)
        elif item == "(":
            result = disjunction()
            if peek() != ")":
                raise ValueError("unbalanced parenthesis")
            take()
        elif item in ("0", "1"):
            result = lambda values, constant=item == "1": constant
        elif item is not None and re.match(r"[A-Za-z_]", item):
            if item not in names:
                raise ValueError("names %s, which the counts do not hold" % item)
            result = lambda values, name=item: values[name]
        else:
            raise ValueError("unexpected %r" % item)
        while peek() == "'":
            take()
            result = lambda values, inner=result: not inner(values)
        return result

    def exclusive():
        result = factor()
        while peek() == "^":
            take()
            right = factor()
            result = lambda values, left=result, right=right: left(values) != right(values)
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            right = exclusive()
            result = lambda values, left=result, right=right: left(values) and right(values)
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("|", "+"):
            take()
            right = conjunction()
            result = lambda values, left=result, right=right: left(values) or right(values)
        return result

    try:
        function = disjunction()
        if peek() is not None:
            raise ValueError("unexpected %r" % peek())
    except (ValueError, IndexError) as error:
        raise ValueError("unparsed when \"%s\": %s" % (text, error))
    return function


def scalar(group, kind, where):
    tables = group.groups(kind)
    if not tables:
        return 0.0
    values = tables[0].attributes.get("values")
    if not isinstance(values, list) or len(values) != 1 or "," in values[0]:
        fail("%s: %s is not a single value" % (where, kind))
    return float(values[0])


def bits(name):
    found = re.match(r"(\w+)\[(\d+):(\d+)\]$", name)
    if not found:
        return [name]
    high, low = int(found.group(2)), int(found.group(3))
    return ["%s[%d]" % (found.group(1), index) for index in range(min(high, low), max(high, low) + 1)]


def read_cell(path):
    library = parse_liberty(path)
    cells = library.groups("cell")
    if len(cells) != 1:
        fail("%s: not one cell" % path)
    cell = cells[0]
    name = cell.args[0]
    capacitance = library.attributes.get("capacitive_load_unit")
    voltage = re.match(r"([\d.]+)\s*V$", library.attributes.get("voltage_unit", ""))
    leakage = re.match(r"([\d.]+)\s*([fpnum]?)W$", library.attributes.get("leakage_power_unit", ""))
    if not capacitance or not voltage or not leakage or capacitance[1][-1:] != "f":
        fail("%s: capacitive_load_unit, voltage_unit or leakage_power_unit missing" % path)
    # internal energy comes in capacitance unit times voltage unit squared
    energy_unit = float(capacitance[0]) * UNITS[capacitance[1][:-1]] * float(voltage.group(1)) ** 2
    if "cell_leakage_power" not in cell.attributes:
        fail("%s: no cell_leakage_power" % path)
    model = {
        "cell": name,
        "leakage_w": float(cell.attributes["cell_leakage_power"]) * float(leakage.group(1)) * UNITS[leakage.group(2)],
        "clocks": {},
        "pins": [],
    }

    pins = []
    for child in cell.children:
        if child.kind == "pin":
            pins.append(child)
        elif child.kind == "bus":
            pins += child.groups("pin")
    for pin in pins:
        pin_name = pin.args[0]
        where = "%s pin %s" % (name, pin_name)
        for group in pin.groups("internal_power"):
            when = group.attributes.get("when", "1")
            rise = scalar(group, "rise_power", where) * energy_unit
            fall = scalar(group, "fall_power", where) * energy_unit
            if pin_name in STATE_PINS:
                try:
                    function = when_function(when, STATE_PINS[pin_name])
                except ValueError as error:
                    fail("%s: %s" % (where, error))
                if fall != 0.0:
                    fail("%s: falling clock energy, which the edge counts do not price" % where)
                model["clocks"].setdefault(pin_name, []).append((when, function, rise))
            elif "related_pin" in group.attributes:
                if rise != 0.0 or fall != 0.0:
                    fail("%s: energy related to %s, which is not priced" % (where, group.attributes["related_pin"]))
            else:
                named = sorted(set(re.findall(r"[A-Za-z_]\w*", when)))
                try:
                    function = when_function(when, named)
                except ValueError as error:
                    fail("%s: %s" % (where, error))
                for bit in bits(pin_name):
                    model["pins"].append((bit, named, function, rise, fall))
    for clock in STATE_PINS:
        if clock not in model["clocks"]:
            fail("%s: no internal_power on %s" % (name, clock))
    return model


def edge_energy(model, clock, counts, instance):
    """Energy of the counted edges, each priced by the one `when` group its state satisfies."""
    pins = STATE_PINS[clock]
    energy = 0.0
    for index, count in enumerate(counts):
        state = dict(zip(pins, ((index >> 2) & 1 == 1, (index >> 1) & 1 == 1, index & 1 == 1)))
        matches = [rise for _, function, rise in model["clocks"][clock] if function(state)]
        if count and len(matches) != 1:
            fail("%s: %d %s edges with %s, which %d when groups cover"
                 % (instance, count, clock, " ".join("%s=%d" % (pin, state[pin]) for pin in pins), len(matches)))
        energy += count * sum(matches)
    return energy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--state", required=True)
    parser.add_argument("--log", required=True, help="bench run log with the SRAM_EDGES lines")
    parser.add_argument("--activity", required=True, help="pin activities of the same window")
    parser.add_argument("--instances", required=True, help="instance table of state_power.tcl")
    parser.add_argument("--scope", default="power_top.bench.dut.")
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    models = {}
    for path in args.liberty:
        model = read_cell(path)
        models[model["cell"]] = model

    # edge counts over the window
    counts = {}
    with open(args.log) as log:
        text = log.read()
    start = re.search(r"^POWER window start tick \d+ at ([\d.]+) ns", text, re.M)
    end = re.search(r"^POWER window end tick \d+ at ([\d.]+) ns", text, re.M)
    if not start or not end or float(end.group(1)) <= float(start.group(1)):
        fail("%s has no POWER window start and end" % args.log)
    window_ns = float(end.group(1)) - float(start.group(1))
    for line in text.splitlines():
        if not line.startswith("SRAM_EDGES"):
            continue
        found = re.match(r"SRAM_EDGES (\S+)\.edge_count functional((?: \d+){8}) bist((?: \d+){8}) deselected (\d+)$",
                         line)
        if not found or not found.group(1).startswith(args.scope):
            fail("unparsed line in %s: %s" % (args.log, line))
        instance = found.group(1)[len(args.scope):].lstrip("\\").rstrip()
        counts[instance] = {
            "functional": [int(value) for value in found.group(2).split()],
            "bist": [int(value) for value in found.group(3).split()],
            "deselected": int(found.group(4)),
        }

    # macros of the netlist, with OpenSTA's figure for comparison
    macros = {}
    with open(args.instances) as table:
        next(table)
        for line in table:
            name, cell, internal, _, leakage, _ = line.rstrip("\n").split("\t")
            if cell.startswith("RM_IHPSG13"):
                macros[name] = (cell, float(internal) + float(leakage))
    if not macros:
        fail("%s holds no SRAM macro" % args.instances)

    # pin activities of the macros
    activity = {}
    wanted = tuple(name + "/" for name in macros)
    with open(args.activity) as table:
        for line in table:
            fields = line.split()
            if fields[0] == "pin" and fields[1].startswith(wanted):
                activity[fields[1]] = (float(fields[2]), float(fields[3]))

    # The Liberty gives each clock edge's energy under a `when` on the enables, and OpenSTA weighs it by the
    # product of the enables' duties, which is far too low for short, correlated accesses. We price every
    # counted edge by its own state instead. The other pins keep the duty weighting, because their groups only
    # split on the macro enable and the two branches differ little.
    results = {}
    for instance, (cell, opensta_w) in sorted(macros.items()):
        if cell not in models:
            fail("%s is a %s, and no Liberty of that cell was given" % (instance, cell))
        if instance not in counts:
            fail("%s has no SRAM_EDGES line in %s" % (instance, args.log))
        model = models[cell]
        seconds = window_ns * 1e-9
        clock_j = 0.0
        for clock, field in COUNT_FIELDS.items():
            clock_j += edge_energy(model, clock, counts[instance][field], instance)
        pins_w = 0.0
        for bit, named, function, rise, fall in model["pins"]:
            if rise == 0.0 and fall == 0.0:
                continue
            for pin in [bit] + named:
                if "%s/%s" % (instance, pin) not in activity:
                    fail("%s/%s has no activity" % (instance, pin))
            density = activity["%s/%s" % (instance, bit)][0]
            duties = [activity["%s/%s" % (instance, pin)][1] for pin in named]
            probability = 0.0
            for values in itertools.product((False, True), repeat=len(named)):
                if function(dict(zip(named, values))):
                    weight = 1.0
                    for value, duty in zip(values, duties):
                        weight *= duty if value else 1.0 - duty
                    probability += weight
            pins_w += probability * density / 2 * (rise + fall)
        functional = counts[instance]["functional"]
        bist = counts[instance]["bist"]
        clock_w = clock_j / seconds
        results[instance] = {
            "cell": cell,
            "window_ns": window_ns,
            "writes": functional[6] + functional[7] + bist[6] + bist[7],
            "reads": functional[5] + functional[7] + bist[5] + bist[7],
            "edges": sum(functional) + sum(bist),
            "deselected": counts[instance]["deselected"],
            "clock_mw": clock_w * 1e3,
            "pins_mw": pins_w * 1e3,
            "leakage_mw": model["leakage_w"] * 1e3,
            "total_mw": (clock_w + pins_w + model["leakage_w"]) * 1e3,
            "opensta_mw": opensta_w * 1e3,
        }
    extra = sorted(set(counts) - set(macros))
    if extra:
        fail("SRAM_EDGES lines for instances the netlist does not hold: %s" % " ".join(extra))

    with open(args.out, "w") as out:
        json.dump({"state": args.state, "window_ns": window_ns, "macros": results}, out, indent=1)
    total = sum(row["total_mw"] for row in results.values())
    opensta = sum(row["opensta_mw"] for row in results.values())
    print("MACROS %s %d macros %.3f mW from edge counts, %.3f mW from OpenSTA" % (args.state, len(results), total,
                                                                                  opensta))


if __name__ == "__main__":
    main()
