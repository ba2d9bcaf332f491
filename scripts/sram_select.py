#!/usr/bin/env python3
# Macro select rule over the workload run of the testbench, on the RTL or a netlist, in Verilator
import argparse
import re
from pathlib import Path

from checks_lib import ROOT, CheckError, design, kit_liberty, kit_models, main, need, result, rtl_sources, run

NAME = "sram_select"
LIMIT = 0
MACRO_COUNT = 12
WRAPPER = ROOT / "scripts" / "sram_select_top.sv"
GATE_MODELS = ROOT / "scripts" / "clock_gate_cells.v"

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--rtl", action="store_true")
source.add_argument("--netlist")
parser.add_argument("--patch")
parser.add_argument("--out", required=True)
parser.add_argument("--name", default=NAME)
parser.add_argument("--test", default="workload")
options = parser.parse_args()


def check():
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    bench = design()["bench"]
    period_ns = design()["clocks"][0]["period_ns"]
    if options.rtl:
        sources = kit_models() + rtl_sources(out, options.patch)
    else:
        if options.patch:
            raise CheckError("a patch applies to the RTL only")
        # Verilator mishandles the kit's flip-flop primitives, so standard cells come from the Liberty functions
        # through Yosys, and the clock gates, which have none, from our own models.
        cells = out / "cells_from_liberty.v"
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {kit_liberty()[0]}; write_verilog -noattr {cells}"],
            out / "cells.log", 600)
        pads_and_macros = [model for model in kit_models() if "sg13g2_stdcell" not in str(model)]
        sources = pads_and_macros + [cells, need(GATE_MODELS, "clock gate models"), need(options.netlist, "netlist")]
    bench_files = [need(ROOT / name, "testbench file") for name in bench["files"]]

    # Build
    # The kit's pad models drive the top's ports through inout pins, which Verilator takes for assignments to
    # inputs, so ASSIGNIN is waived. Assertion failures are reported without stopping, so that the count still
    # comes out, and they fail the check.
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4", "-O1", "--no-stop-fail",
         "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
         "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-ASSIGNIN", "-DFUNCTIONAL", "-DUNIT_DELAY=",
         "--top-module", "sram_select_top", "--Mdir", out / "obj", "-o", "sram_select_sim"]
        + sources + bench_files + [WRAPPER], out / "build.log", 3600)

    # Workload run, from the project root as the testbench expects
    log = run([out / "obj" / "sram_select_sim", f"+test={options.test}", f"+period_ns={period_ns}"],
              out / "simulation.log", 3600)

    # Result
    macros = re.findall(r"^SRAM_SELECT macro (\S+) cycles (\d+) accesses (\d+) idle_selects (\d+) stray_enables (\d+)",
                        log, re.M)
    total = re.search(r"^SRAM_SELECT bad_cycles (\d+)", log, re.M)
    if total is None or not macros:
        raise CheckError(f"no select counts in {out / 'simulation.log'}")
    for name, cycles, accesses, idle, stray in macros:
        print(f"SRAM_SELECT {name.rsplit('.u_select_monitor', 1)[0]}: {accesses} accesses in {cycles} cycles, "
              f"{idle} selects without access, {stray} enables without select")
    bad = int(total.group(1))
    print(f"SRAM_SELECT {bad} cycles break the select rule on some macro")
    problems = []
    if len(macros) != MACRO_COUNT:
        problems.append(f"{len(macros)} macros monitored, {MACRO_COUNT} expected")
    if sum(int(macro[2]) for macro in macros) == 0:
        problems.append("no macro was accessed")
    assertions = len(re.findall(r"Assertion failed", log))
    if assertions:
        first = re.search(r"^.*Assertion failed.*$", log, re.M).group(0)
        problems.append(f"{assertions} assertion failures, the first: {first.strip()}")
    bench_fail = re.search(r"^BENCH FAIL.*$", log, re.M)
    if bench_fail:
        problems.append(f"the testbench failed: {bench_fail.group(0)}")
    elif not re.search(r"^BENCH PASS$", log, re.M):
        problems.append("the testbench did not pass")
    for problem in problems:
        print(f"SRAM_SELECT run not clean: {problem}")
    return result(options.name, bad <= LIMIT and not problems, bad, LIMIT)


main(options.name, LIMIT, check)
