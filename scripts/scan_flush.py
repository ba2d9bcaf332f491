#!/usr/bin/env python3
# Scan shift through every chain of the stitched chip netlist, in Verilator
import argparse
import re
from pathlib import Path

from checks_lib import ROOT, CheckError, kit_liberty, kit_models, main, need, result, run

NAME = "scan_flush"
LIMIT = 0
CHAIN_COUNT = 4
MAX_IMBALANCE = 1
MARGIN = 64
WALKING_SPACING = 5
PATTERN = [0, 0, 1, 1]
BENCH = ROOT / "scripts" / "scan_flush_tb.sv"
GATE_MODELS = ROOT / "scripts" / "clock_gate_cells.v"
LOCKUP_MODEL = ROOT / "scripts" / "scan_lockup_cells.v"
LOCKUP_CELL = "sg13g2_dllrq_1"
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdfrbpq?_\d+\s", re.M)

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--db")
source.add_argument("--netlist")
parser.add_argument("--chains", required=True)
parser.add_argument("--fault")
parser.add_argument("--out", required=True)
parser.add_argument("--name", default=NAME)
parser.add_argument("--domain-lag-ps", type=int, default=0)
options = parser.parse_args()


def chain_list(path):
    chains = {}
    for line in need(path, "chain list").read_text().splitlines():
        if not line.strip():
            continue
        found = re.match(r"chain (\d+) length (\d+) shift (\d+) lockups (\d+)", line)
        if found is None:
            raise CheckError(f"unexpected line in {path}: {line}")
        chains[int(found.group(1))] = (int(found.group(2)), int(found.group(4)), int(found.group(3)))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    lengths = [chains[index][0] for index in range(CHAIN_COUNT)]
    shifts = [chains[index][2] for index in range(CHAIN_COUNT)]
    return lengths, shifts, sum(chains[index][1] for index in range(CHAIN_COUNT))


def stimulus(window):
    # A walking 1 in zeros, a little later on each chain so that swapped chains show, then 0011 repeated and zeros
    chains = []
    for index in range(CHAIN_COUNT):
        walking = [0] * window
        walking[WALKING_SPACING * index] = 1
        pattern = [PATTERN[(cycle + index) % len(PATTERN)] for cycle in range(window)]
        chains.append(walking + pattern + [0] * window)
    return chains


def returned(sent, seen, delay):
    # The bit sent before shift edge n leaves the last flop at edge n + delay - 1.
    return all(seen[cycle] == sent[cycle - delay + 1] for cycle in range(delay - 1, len(seen)))


def check():
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    lengths, shifts, lockups = chain_list(options.chains)

    # Netlist
    if options.db:
        netlist = out / "elbert_tss.v"
        script = out / "write_netlist.tcl"
        script.write_text(f"read_db {need(options.db, 'database')}\nwrite_verilog {netlist}\n")
        run(["openroad", "-threads", "4", "-no_splash", "-exit", script], out / "write_netlist.log", 600)
        need(netlist, "netlist")
    else:
        netlist = need(options.netlist, "netlist")
    if options.fault:
        broken = out / "elbert_tss_fault.v"
        print(run(["python3", need(options.fault, "fault script"), netlist, broken], out / "fault.log", 300).strip())
        netlist = need(broken, "faulty netlist")
    text = netlist.read_text()
    flops = len(SCAN_FLOP.findall(text))
    latches = len(re.findall(rf"^\s*{LOCKUP_CELL}\s", text, re.M))
    print(f"SCAN_FLUSH {flops} scan flops and {latches} lockup latches in {netlist}")
    print(f"SCAN_FLUSH {options.chains} lists chains of {', '.join(map(str, lengths))} flops and {lockups} "
          f"lockup latches")

    # Cells
    # Verilator mishandles the kit's flip-flop primitives, so standard cells come from the Liberty functions
    # through Yosys. The clock gates have no function there and the lockup latch needs a delay, so both come
    # from our own models.
    cells = out / "cells_from_liberty.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {kit_liberty()[0]}; delete {LOCKUP_CELL}; "
         f"write_verilog -noattr {cells}"], out / "cells.log", 600)
    pads_and_macros = [model for model in kit_models() if "sg13g2_stdcell" not in str(model)]

    # Build
    # The C++ is compiled without optimisation: that saves about two minutes and costs ten seconds of shift.
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4", "-O1",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
         "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
         "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-ASSIGNIN", "-DFUNCTIONAL", "-DUNIT_DELAY=",
         "--top-module", "scan_flush_tb", "--Mdir", out / "obj", "-o", "scan_flush_sim"]
        + pads_and_macros + [cells, need(GATE_MODELS, "clock gate models"), need(LOCKUP_MODEL, "lockup latch model"),
                             netlist, need(BENCH, "testbench")], out / "build.log", 3600)

    # Shift
    window = max(lengths + [-(-flops // CHAIN_COUNT)]) + MARGIN
    sent = stimulus(window)
    cycles = len(sent[0])
    if options.domain_lag_ps:
        print(f"SCAN_FLUSH ts_clk and spi_sclk {options.domain_lag_ps} ps behind core_clk")
    stimulus_file = out / "stimulus.hex"
    stimulus_file.write_text("".join(f"{sum(sent[index][cycle] << index for index in range(CHAIN_COUNT)):x}\n"
                                     for cycle in range(cycles)))
    log = run([out / "obj" / "scan_flush_sim", f"+stimulus={stimulus_file}", f"+cycles={cycles}",
               f"+domain_lag_ps={options.domain_lag_ps}", "+verilator+seed+7", "+verilator+rand+reset+2"],
              out / "simulation.log", 1800)
    response = re.search(r"^SCAN_FLUSH response ([0-9a-fA-FxXzZ]+)$", log, re.M)
    if response is None or len(response.group(1)) != cycles:
        raise CheckError(f"no response of {cycles} cycles in {out / 'simulation.log'}")
    samples = response.group(1).lower()

    # Result
    problems = []
    delays = []
    for index in range(CHAIN_COUNT):
        seen = [None if sample in "xz" else (int(sample, 16) >> index) & 1 for sample in samples]
        found = [delay for delay in range(1, window + 1) if returned(sent[index], seen, delay)]
        if found == [shifts[index]]:
            print(f"SCAN_FLUSH chain {index}: {lengths[index]} flops listed, walking 1 and 0011 returned after "
                  f"{found[0]} cycles as listed")
        elif found:
            problems.append(f"chain {index} returns the stimulus after {' or '.join(map(str, found))} cycles, "
                            f"{shifts[index]} listed")
        else:
            problems.append(f"chain {index} returns no stimulus within {window} cycles, {shifts[index]} listed")
        delays.append(found[0] if len(found) == 1 else None)
    if flops != sum(lengths):
        problems.append(f"{flops} scan flops in the netlist, {sum(lengths)} in the chains")
    if latches != lockups:
        problems.append(f"{latches} lockup latches in the netlist, {lockups} in the chains")
    if max(lengths) - min(lengths) > MAX_IMBALANCE:
        problems.append(f"chains of {min(lengths)} to {max(lengths)} flops differ by more than {MAX_IMBALANCE}")
    for problem in problems:
        print(f"SCAN_FLUSH {problem}")
    bad_chains = sum(1 for index in range(CHAIN_COUNT) if delays[index] != shifts[index])
    figure = max(bad_chains, 1) if problems else 0
    return result(options.name, figure <= LIMIT, figure, LIMIT)


main(options.name, LIMIT, check)
