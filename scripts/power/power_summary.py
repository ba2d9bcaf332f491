#!/usr/bin/env python3
"""Load-state power figures, the two ratio checks and the IR check, from the reports of state_power.tcl."""

import argparse
import json
import re
import sys
from collections import defaultdict

STATES = (("full", "workload"), ("partial", "passthrough"), ("idle", "idle"))
PARTIAL_LIMIT_PCT = 55.0
IDLE_LIMIT_PCT = 15.0
IR_LIMIT_PCT = 1.6
SUPPLY_V = {"slow": 1.08, "typ": 1.2}
# transitions per second of a flop clock pin on every edge of core_clk, less 1%
FREE_RUNNING_DENSITY = 0.99 * 2 / 9.259e-9
UNITS_SHOWN = 8
UNANNOTATED = (", the rest propagated by OpenSTA from the annotated pins, with 0.1 transitions per core clock"
               " period and duty 0.5 where nothing is annotated upstream")


def milliwatts(groups, names):
    return sum(groups[name]["total"] for name in names) * 1e3


def unit_of(instance):
    """u_core and its direct blocks; generate scopes stay with their block (u_core/g_input[0].u_front_end)."""
    parts = instance.split("/")
    if len(parts) == 1:
        return "top"
    return "/".join(parts[:2]) if len(parts) > 2 else parts[0]


def family_of(unit):
    """Copies of one block share a line: u_core/u_la_* stands for the eight lookahead wrappers."""
    family = re.sub(r"\[\d+\]", "[*]", unit)
    return re.sub(r"_(net|ins)(_\d+)?$", "_*", family)


def read_state(directory, test, corner):
    with open("%s/%s.power.json" % (directory, test)) as report:
        groups = json.load(report)
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if name not in groups:
            sys.exit("power_summary: %s.power.json has no %s group" % (test, name))
    with open("%s/%s.analysis.log" % (directory, test)) as analysis_log:
        log = analysis_log.read()
    annotation = re.search(r"^ANNOTATION \S+ (\d+) of (\d+) pins \(([\d.]+)%\), (\d+) rows without a pin", log, re.M)
    analysis = re.search(r"^ANALYSIS \S+ (routed|estimate) (\S+)$", log, re.M)
    if not annotation or not analysis:
        sys.exit("power_summary: %s.analysis.log has no ANNOTATION or ANALYSIS line" % test)
    if analysis.group(2) != corner:
        sys.exit("power_summary: %s.analysis.log is at %s, not %s" % (test, analysis.group(2), corner))
    drops = {}
    for net, worst in re.findall(r"^Net\s+: (\S+)$[^#]*?^Worstcase IR drop: (\S+) V", log, re.M):
        drops[net] = float(worst)
    # flops whose clock pin sees every edge of a clock, and the gate cells, which always do
    clock_density = {}
    with open("%s/%s.activity" % (directory, test)) as activity:
        for line in activity:
            fields = line.split()
            if fields[0] == "pin" and fields[1].endswith("/CLK"):
                clock_density[fields[1][:-len("/CLK")]] = float(fields[2])
    # SRAM macros from the counted clock edges, in place of OpenSTA's macro group
    macros_file = "%s/%s.macros.json" % (directory, test)
    try:
        with open(macros_file) as report:
            macros = json.load(report)["macros"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit("power_summary: no SRAM macro figures in %s (%s)" % (macros_file, error))
    free_running = [0, 0, 0.0]
    counted = set()
    gates = [0, 0.0]
    units = defaultdict(lambda: [0.0, 0.0])
    with open("%s/%s.instances.tsv" % (directory, test)) as table:
        next(table)
        for line in table:
            name, cell, _, _, _, total = line.rstrip("\n").split("\t")
            if re.match(r"sg13g2_s?df", cell):
                free_running[0] += 1
                if clock_density.get(name, 0.0) >= FREE_RUNNING_DENSITY:
                    free_running[1] += 1
                    free_running[2] += float(total) * 1e3
            elif re.match(r"sg13g2_s?l?gcp", cell):
                gates[0] += 1
                gates[1] += float(total) * 1e3
            if cell.startswith("sg13g2_IOPad") or cell in ("sg13g2_Corner",) or cell.startswith("sg13g2_Filler"):
                continue
            if cell.startswith("RM_IHPSG13"):
                if name not in macros:
                    sys.exit("power_summary: %s has no edge-count figure in %s" % (name, macros_file))
                counted.add(name)
                units[unit_of(name)][1] += macros[name]["total_mw"]
                continue
            units[unit_of(name)][0] += float(total) * 1e3
    if counted != set(macros):
        sys.exit("power_summary: %s names macros the netlist does not hold" % macros_file)
    macros_mw = sum(row["total_mw"] for row in macros.values())
    return {
        "cells_mw": milliwatts(groups, ("Sequential", "Combinational", "Clock")),
        "sequential_mw": milliwatts(groups, ("Sequential",)),
        "combinational_mw": milliwatts(groups, ("Combinational",)),
        "clock_mw": milliwatts(groups, ("Clock",)),
        "macros_mw": macros_mw,
        "opensta_macros_mw": milliwatts(groups, ("Macro",)),
        "macros": macros,
        "pads_mw": milliwatts(groups, ("Pad",)),
        "total_mw": milliwatts(groups, ("Total",)) - milliwatts(groups, ("Macro",)) + macros_mw,
        "annotated_pct": float(annotation.group(3)),
        "annotated": annotation.group(1),
        "pins": annotation.group(2),
        "routed": analysis.group(1) == "routed",
        "drops": drops,
        "units": units,
        "free_running": free_running,
        "gates": gates,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--design", required=True, choices=("placed", "synth"), help="what was analysed")
    parser.add_argument("--sim", required=True, choices=("netlist", "rtl"), help="what the bench ran on")
    parser.add_argument("--corner", required=True, choices=("slow", "typ"),
                        help="the targets are judged at slow; typical figures are printed without checks")
    args = parser.parse_args()
    supply = SUPPLY_V[args.corner]

    figures = {}
    for state, test in STATES:
        figures[state] = read_state(args.directory, test, args.corner)
        figures[state]["core_mw"] = figures[state]["cells_mw"] + figures[state]["macros_mw"]

    estimate = args.design != "placed" or args.sim != "netlist" or not all(figures[state]["routed"]
                                                                               for state, _ in STATES)
    note = (" estimate" if estimate else "") + " at %s" % args.corner
    for state, test in STATES:
        row = figures[state]
        print("POWER %s cells_mw %.3f macros_mw %.3f core_mw %.3f pads_mw %.3f total_mw %.3f "
              "(sequential %.3f, combinational %.3f, clock %.3f)%s"
              % (state, row["cells_mw"], row["macros_mw"], row["core_mw"], row["pads_mw"], row["total_mw"],
                 row["sequential_mw"], row["combinational_mw"], row["clock_mw"], note))
    for state, test in STATES:
        row = figures[state]
        print("MACROS %s macros_mw %.3f from the edge counts, %.3f from OpenSTA" % (state, row["macros_mw"],
                                                                                   row["opensta_macros_mw"]))
    for state, test in STATES:
        for name, macro in sorted(figures[state]["macros"].items()):
            seconds = macro["window_ns"] * 1e-9
            print("MACRO %s %s writes_per_s %.3g reads_per_s %.3g clock_mw %.3f pins_mw %.3f leakage_mw %.3f "
                  "total_mw %.3f opensta_mw %.3f" % (state, name, macro["writes"] / seconds, macro["reads"] / seconds,
                                                     macro["clock_mw"], macro["pins_mw"], macro["leakage_mw"],
                                                     macro["total_mw"], macro["opensta_mw"]))
    for state, test in STATES:
        row = figures[state]
        print("ACTIVITY %s from the %s run on the %s: %s of %s pins annotated (%.1f%%)%s"
              % (state, test, "RTL" if args.sim == "rtl" else "%s netlist" % args.design, row["annotated"],
                 row["pins"], row["annotated_pct"], UNANNOTATED if row["annotated_pct"] < 99.0 else ""))

    for state, test in STATES:
        if args.sim == "rtl":
            break
        flops, free, free_mw = figures[state]["free_running"]
        gates, gates_mw = figures[state]["gates"]
        print("CLOCK %s %d of %d flops clocked on every core_clk edge (%.3f mW), %d clock gate cells (%.3f mW)"
              % (state, free, flops, free_mw, gates, gates_mw))
    for state, test in STATES:
        for net, drop in sorted(figures[state]["drops"].items()):
            print("IR %s %s worst_mv %.3f pct %.3f of %g V" % (state, net, drop * 1e3, 100.0 * drop / supply, supply))

    full = figures["full"]
    partial_pct = 100.0 * figures["partial"]["core_mw"] / full["core_mw"]
    idle_pct = 100.0 * figures["idle"]["cells_mw"] / full["cells_mw"]
    checks = (
        ("power_partial_ratio", partial_pct, PARTIAL_LIMIT_PCT),
        ("power_idle_ratio", idle_pct, IDLE_LIMIT_PCT),
    )
    rails = figures["full"]["drops"]
    if set(rails) == {"VDD", "VSS"}:
        checks += (("ir_drop_full", 100.0 * max(rails.values()) / supply, IR_LIMIT_PCT),)
    else:
        checks += (("ir_drop_full", None, IR_LIMIT_PCT),)
    failed = set()
    for name, value, limit in checks:
        if value is None:
            failed.add(name)
            print("CHECK %s FAIL - %g (no IR result for VDD and VSS: %s)"
                  % (name, limit, "no placed database" if args.design != "placed" else "see the analysis logs"))
            continue
        verdict = "PASS" if value <= limit else "FAIL"
        if args.corner != "slow":
            verdict = "INFO"
        elif verdict == "FAIL":
            failed.add(name)
        print("CHECK %s %s %s %s%s" % (name, verdict, "%.3f" % value if value < 10 else "%.1f" % value,
                                      "%g" % limit, note))

    # largest units of every state when a ratio fails
    if failed & {"power_partial_ratio", "power_idle_ratio"}:
        for state, _ in STATES:
            units = figures[state]["units"]
            core = sum(cells + macros for cells, macros in units.values())
            families = defaultdict(lambda: [0.0, 0.0, 0])
            for unit, (cells, macros) in units.items():
                family = families[family_of(unit)]
                family[0] += cells
                family[1] += macros
                family[2] += 1
            ranked = sorted(families.items(), key=lambda item: -(item[1][0] + item[1][1]))[:UNITS_SHOWN]
            for family, (cells, macros, count) in ranked:
                print("UNIT %s %s cells_mw %.3f macros_mw %.3f share %.1f%%%s"
                      % (state, family, cells, macros, 100.0 * (cells + macros) / core,
                         " (%d copies)" % count if count > 1 else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
