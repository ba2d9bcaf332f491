#!/usr/bin/env python3
"""Turn a Verilator SAIF from the activity wrapper into pin activities for OpenSTA.

Verilator opens the SAIF at $dumpvars but counts DURATION and T0 from time zero, so we take the window from
the run log and use only TC and T1, which start at the window (a net that is high at the start gains one
toggle, which we leave). OpenSTA's SAIF reader cannot take the flat names of the placed netlist, which hold
the divider, so the activities go to a plain table that the power script applies pin by pin.

Gate-level runs: in a cell's scope the nets are its pins, and the scope path joined with the divider is the
cell's name in the flattened netlist, for the placed netlist (one flat scope) and the hierarchical synthesized
one alike. RTL runs: every net is kept under the name it would have in the flattened netlist, where registers
name their flops' outputs.
"""

import argparse
import re
import sys

RECORD = re.compile(r"\s*\(([^\s()]+)\s+((?:\(\w+ \d+\)\s*)+)\)\s*$")
FIELD = re.compile(r"\((\w+) (\d+)\)")
UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def window_from_log(log_path):
    start_ns = end_ns = None
    with open(log_path) as log:
        for line in log:
            found = re.match(r"POWER window start tick (\d+) at ([\d.]+) ns", line)
            if found:
                start_ns = float(found.group(2))
            found = re.match(r"POWER window end tick (\d+) at ([\d.]+) ns", line)
            if found:
                end_ns = float(found.group(2))
    if start_ns is None or end_ns is None or end_ns <= start_ns:
        sys.exit("saif_window: %s has no POWER window start and end" % log_path)
    return start_ns, end_ns


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def netlist_name(scopes, name):
    """RTL path to the flattened netlist's name: a generate scope (g_*) joins the next scope with a dot."""
    text = ""
    for scope in scopes:
        text += scope + ("." if scope.startswith("g_") else "/")
    return text + name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="design scope, such as power_top/bench/dut")
    parser.add_argument("--kind", choices=("gate", "rtl"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_ns, end_ns = window_from_log(args.log)
    window_ns = end_ns - start_ns
    scope = args.scope.split("/")
    unit_ns = None
    duration = None
    path = []
    opened = []
    records = 0
    toggles = 0

    with open(args.saif) as saif, open(args.out, "w") as table:
        table.write("# pin activities from %s, window %.3f to %.3f ns\n" % (args.saif, start_ns, end_ns))
        table.write("window_ns %.3f\n" % window_ns)
        for line in saif:
            found = re.match(r"\s*\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", line)
            if found:
                unit_ns = int(found.group(1)) * UNITS_NS[found.group(2)]
                continue
            found = re.match(r"\s*\(DURATION (\d+)\)", line)
            if found:
                duration = int(found.group(1))
                if unit_ns is None or abs(duration * unit_ns - end_ns) > 1.0:
                    sys.exit("saif_window: DURATION %d does not end at the window end %.3f ns" % (duration, end_ns))
                continue
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                path.append(unescape(stripped.split()[1]))
                opened.append("instance")
                continue
            if stripped == "(NET" or stripped == "(PORT":
                opened.append("list")
                continue
            if stripped == ")":
                if opened and opened.pop() == "instance":
                    path.pop()
                continue
            found = RECORD.match(line)
            if not found:
                if line.strip().startswith("(") and "(T" in line:
                    sys.exit("saif_window: unparsed line: %s" % line.strip())
                continue
            if path[:len(scope)] != scope:
                continue
            inner = path[len(scope):]
            fields = dict((key, int(value)) for key, value in FIELD.findall(found.group(2)))
            name = unescape(found.group(1))
            high_ns = fields.get("T1", 0) * unit_ns
            count = fields.get("TC", 0)
            density = count / (window_ns * 1e-9)
            duty = min(max(high_ns / window_ns, 0.0), 1.0)
            if not inner:
                table.write("top %s %.6g %.6g\n" % (name, density, duty))
            elif args.kind == "gate":
                table.write("pin %s %.6g %.6g\n" % ("/".join(inner + [name]), density, duty))
            else:
                table.write("net %s %.6g %.6g\n" % (netlist_name(inner, name), density, duty))
            records += 1
            toggles += count
    if duration is None or records == 0:
        sys.exit("saif_window: %s has no DURATION or nothing under %s" % (args.saif, args.scope))
    print("SAIF %s: window %.3f to %.3f ns, %d records, %d toggles" % (args.saif, start_ns, end_ns, records, toggles))


if __name__ == "__main__":
    main()
