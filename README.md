# Elbert-TSS

Elbert-TSS is an ad-insertion transport stream splicer on IHP SG13G2. It takes two
multi-program transport streams on 8-bit parallel TS ports (the network feed and the
insertion server's stream), replaces one network program by the insertion server's at
access unit boundaries when a cue arrives, puts the insertion's timestamps on the network's
timeline, paces the inserted video to keep the decoder buffer in bounds, and sends the
spliced stream on a third TS port. The core runs at 108 MHz with 12 SRAM macros inside a
70-site pad ring, and is controlled over SPI.

![placed layout of run flow12: pads, the twelve SRAMs and the cell density](doc/layout.png)

The design is **not signed off**. The latest complete sign-off run (flow12) was made on the
routed GDS with seal ring and fill of the flow at commit 088db8c and ended in SIGNOFF FAIL.
25 checks passed, drc failed on one Metal2 window (listed since), and mutants, slack and
electrical stayed open. Each miss stands in `signoff/pending` with its figure and cause, and
the record of the run is `runs/flow12.rst`. Figures marked "estimate" rest on the SRAMs' Liberty power.

The RTL was frozen at commit 5da9dff. Two changes followed, each for a timing report of
the flow7 tree stage: `scan_out` and `cue_irq` moved to the 16 mA output pad, whose 3.9 ns
into 5 pF at the slow corner replaces 5.6 ns, and BIST fail and `cue_irq` now come straight
from registers that hold each level for two core cycles, so that their pad paths can take
two core periods. The RTL is frozen again at commit 95bbea1, and a later RTL change needs
a reason from a report, a review or a failing test. The two power ratios are the only
misses that ask for RTL work, and they stay listed with their best figures after three
attempts (register-level enables, the restructured clock tree and the core clock gate).
The other misses are the flow's (one scan input path, one scan link and one TS input short
of hold, two long-wire buffers over their capacitance limit) or the testbench's (mutant
survivors).

| target | specification | measured | run |
|---|---|---|---|
| core clock at slow_1p08V_125C, 5% OCV | 9.259 ns, slack >= 0 | -0.470 ns at one endpoint (`scan_in[2]` to a scan input) | flow12 sign-off |
| hold, slow / typical / fast | >= 0 | -0.093 / -0.084 / -0.101 ns (2, 1, 1 endpoints) | flow12 sign-off |
| TS clock insertion from the pad, slow | <= 3.5 ns | 3.446 ns extracted (3.517 ns estimated at the tree) | flow12 checks |
| SRAM clock ahead of its wrapper flops | 0.6 to 1.0 ns | 0.600 to 0.991 ns, 59 hold buffers at macro pins | flow12 tree |
| square core at 53% utilization | 53% | 54.2% placed, 57.7% routed, core 2570.40 um | flow12 checks |
| flops behind a clock gate | >= 90% | 97.7% of 10,317 on the final netlist | flow12 checks |
| no SRAM selected without an access | 0 cycles | 0 in the workload on the final netlist | flow12 checks |
| idle / full standard-cell power | <= 15% | 27.6% (2.417 of 8.773 mW), estimate | power-flow12 |
| partial / full core power | <= 55% | 83.3% (7.885 of 9.466 mW), estimate | power-flow12 |
| static IR drop at full load | <= 1.6% (2% at 1.25 x) | 0.135% on VDD, 0.101% on VSS; sign-off ir passes | power-flow12, flow12 sign-off |
| workload input rate | 100% of one byte per TS clock | 100% | flow12 sign-off |
| scan | 4 chains balanced within one flop | 2580, 2579, 2579, 2579 flops; flush passes on the final netlist | flow12 checks |
| no control output unknown after reset | 0 | 0 on the RTL and the final netlist | flow12 checks |
| RTL coverage | 90% lines and branches | 98.3% lines, 98.2% branches | flow12 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 76.7% (23 of 30), 85% (17 of 20) | flow12 sign-off |
| DRC, LVS | clean | LVS clean, no open net; one 800 um Metal2 window at 24.89% against 25% (M2Fil.h); Metal2 41.26% of the die | flow12 sign-off |

The routed chip holds 66,360 standard cells in 1,240,915 um2 (fill left out) and 12 macros
in 2,571,214 um2, 57.7% of the present core of 2570.40 um. A square core at 53% would be
2681.92 um on a side, 2691.36 um on the 30.24 um row step (7,243,419 um2), in a die of
3417.12 um (11,676,709 um2) (`make outline`, run flow12).

Since flow7, the SRAM grid keeps the via stacks of the last core rail before each macro, and
the project's IR analysis reads the kit's layer resistances, which took its VSS drop from
2.108% to 0.101%. Two SRAMs that would overfill one clock tap share a lead chain, so no clock
net has more than 8 loads. After the whole-chip ECO route, one more ECO round repairs on that
route's own extraction and routes only the changed nets, which took hold from -0.122 to
-0.101 ns and the capacitance misses from 70 to 2 pins, while the clock check now passes. The
pads' free Metal2 is filled, and Metal2 reads 41.3% of the die. The one setup miss left sits
on the path from a `scan_in` pad to the far first flop of its chain, which every ECO round
repairs on estimates and the route then slows again (`runs/flow12.rst`).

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
| `make ci` | the CI test: sign-off of lock, design, bench, coverage and mutants; the flow through global placement with the floorplan check; the early sign-off of the placed database |
| `make bench` | every testbench run on the RTL |
| `make flow` | synthesis through placement and the placed timing report |
| `make checks` | the project's own checks, each printing `CHECK name PASS/FAIL` |
| `make signoff` | every stage from a clean checkout to GDS and the views, then `signoff`, the own checks, load-state power and the checks' failure cases |
| `make outline` | routed area and the square outline at 53% utilization |
