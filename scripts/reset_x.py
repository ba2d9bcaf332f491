#!/usr/bin/env python3
# Four-state reset check of elbert_tss in Icarus, on the RTL or a netlist
import argparse
import re
from pathlib import Path

from checks_lib import ROOT, CheckError, kit_liberty, kit_models, main, need, result, rtl_sources, run

NAME = "reset_x"
LIMIT = 0
BENCH = ROOT / "scripts" / "reset_x_tb.sv"

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--rtl", action="store_true")
source.add_argument("--netlist")
parser.add_argument("--patch")
parser.add_argument("--out", required=True)
parser.add_argument("--name", default=NAME)
options = parser.parse_args()


def check():
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # Design in plain Verilog
    # Icarus cannot elaborate the RTL as written (unpacked array slices and genvar expressions on ports, variables
    # on the pads' inout pins), so the RTL is read by Yosys and written back after proc, without optimisation.
    if options.rtl:
        sources = rtl_sources(out, options.patch)
        elaborated = out / "elbert_tss_rtl.v"
        script = out / "elaborate.ys"
        lines = [f"read_liberty -lib {path}" for path in kit_liberty()]
        lines += [
            "read_slang --top elbert_tss --ignore-assertions " + " ".join(str(path) for path in sources),
            "hierarchy -check -top elbert_tss",
            "proc",
            "simplemap t:$bwmux",
            "opt_clean",
            f"write_verilog -noattr {elaborated}",
        ]
        script.write_text("\n".join(lines) + "\n")
        run(["yosys", "-q", "-s", script], out / "elaborate.log", 600)
        design = [elaborated]
    else:
        if options.patch:
            raise CheckError("a patch applies to the RTL only")
        design = [need(options.netlist, "netlist")]

    # Simulation
    image = out / "reset_x.vvp"
    run(["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "reset_x_tb", "-o", image]
        + kit_models() + design + [BENCH], out / "compile.log", 900)
    log = run(["vvp", "-n", image], out / "simulation.log", 900)

    # Result
    for line in log.splitlines():
        if line.startswith("RESET_X"):
            print(line)
    summary = re.search(r"^RESET_X outputs (\d+) unknown (\d+) samples (\d+)", log, re.M)
    before = re.search(r"^RESET_X before reset (\d+) of", log, re.M)
    if summary is None or before is None:
        raise CheckError(f"no summary in {out / 'simulation.log'}")
    unknown = int(summary.group(2))
    samples = int(summary.group(3))
    if samples == 0:
        raise CheckError("no output was sampled")
    # Outputs that are already known before reset show a simulation that never started from X.
    if int(before.group(1)) == 0:
        raise CheckError("every output was known before reset, so the run did not start from unknown state")
    return result(options.name, unknown <= LIMIT, unknown, LIMIT)


main(options.name, LIMIT, check)
