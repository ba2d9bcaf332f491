# Elbert-TSS

Elbert-TSS is an ad-insertion transport stream splicer on IHP SG13G2. It takes two
multi-program transport streams on 8-bit parallel TS ports (the network feed and the
insertion server's stream), replaces one network program by the insertion server's at
access unit boundaries when a cue arrives, puts the insertion's timestamps on the network's
timeline, paces the inserted video to keep the decoder buffer in bounds, and sends the
spliced stream on a third TS port. The core runs at 108 MHz with 12 SRAM macros inside a
70-site pad ring, and is controlled over SPI.

![placed layout](doc/layout.png)

The design is **not signed off**. The RTL is not frozen. The table gives each target
against the latest measured figure and the run that made it (runs/runs.csv and the
records beside it). Figures marked "estimate" come from a placed or clock-tree database
without extracted parasitics, or rest on the SRAMs' Liberty power, which the analysis
reads only through the macros' pin states.

| target | specification | measured | run |
|---|---|---|---|
| core clock at slow_1p08V_125C, 5% OCV | 9.259 ns, slack >= 0 | +0.299 ns placed; +0.120 ns after the tree; -3.182 ns in sign-off on the routed chip | synth-2, flow2-r2-cts, flow2-canonical |
| hold, slow and fast corners | >= 0 | +0.031 / +0.027 ns after the tree; -0.544 / -0.161 ns in sign-off | flow2-r2-cts, flow2-canonical |
| TS clock insertion from the pad | <= 3.5 ns | 2.800 ns | flow3-cts |
| SRAM clock ahead of its wrapper flops | 0.6 to 1.0 ns | 0.641 to 0.859 ns, 16 hold buffers at macro pins | flow3-cts |
| square core at 53% utilization | 53% | 53.7%, core 2570.40 um | synth-2 |
| flops behind a clock gate | >= 90% | 95.4% | checks on synth-1 |
| no SRAM selected without an access | 0 cycles | 0 in the workload, RTL and netlist | checks on synth-1 |
| idle / full standard-cell power | <= 15% | 48.8%, estimate | flow3-cts |
| partial / full core power | <= 55% | 83.3%, estimate | flow3-cts |
| static IR drop at full load | <= 1.6% (2% at 1.25 x) | 0.44%, estimate | power-cts |
| workload input rate | 100% of one byte per TS clock | 100% | bench v3 |
| scan | 4 chains balanced within one flop | 2579, 2578, 2578, 2578 flops; flush passes | synth-2, scan-flush |
| RTL coverage | 90% lines and branches | 98.3% lines, 98.2% branches | bench v3 |
| mutants | 85% of 30, 70% of 20 in control | 67% (20 of 30), 85% (17 of 20) | CI on 850764e |

Open items with their figures stand in `signoff/pending`. The routed chip and its sign-off
run (flow2-canonical) are of the RTL at commit 2cc41b7 with the eight-entry maps; the
power round (850764e) and the clock tree change (flow3-cts) came after it and have not
been routed. The sign-off run judged 20 checks before it ran out of memory. A second run
passed routing, power and ir on the routed chip, and lvs passed on the trial routing of
the same flow. drc, gatesim and rtl have no verdict yet (runs/flow2-signoff.rst).
Antenna diodes are in place at the SRAM pins; no bond pads are drawn.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `elbert_tss` (pads) and `tss_core` |
| `tb/` | self-checking top-level testbench and its Makefile |
| `model/` | reference model (Python) |
| `tests/` | case generator, generated cases, deliberately broken inputs for the checks |
| `constraints/` | SDC for the modes `func`, `shift`, `bist`, and the flow's own SDC |
| `flow/` | OpenROAD Tcl stages and OpenDB scripts under make |
| `scripts/` | the project's own checks, power, CI steps |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, design review, layout picture |
| `runs/` | run table and run records |

## Tools

The project needs the installed tools: `signoff` (the sign-off command), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3, and the IHP SG13G2 PDK
at `$PDK_ROOT/ihp-sg13g2`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, bench and mutants; the flow through global placement with the floorplan check; the early sign-off of the placed database |
| `make bench` | every testbench run on the RTL |
| `make flow` | synthesis through placement and the placed timing report |
| `make checks` | the project's own checks, each printing `CHECK name PASS/FAIL` |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff` and the own checks |
