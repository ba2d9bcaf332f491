# Elbert-TSS

Elbert-TSS is an ad-insertion transport stream splicer on IHP SG13G2. It takes two
multi-program transport streams on 8-bit parallel TS ports (the network feed and the
insertion server's stream), replaces one network program by the insertion server's at
access unit boundaries when a cue arrives, puts the insertion's timestamps on the network's
timeline, paces the inserted video to keep the decoder buffer in bounds, and sends the
spliced stream on a third TS port. The core runs at 108 MHz with 12 SRAM macros inside a
70-site pad ring, and is controlled over SPI.

![placed layout of run flow7: pads, the twelve SRAMs and the cell density](doc/layout.png)

The design is **not signed off**. The latest complete sign-off run (flow7) was made on the
routed GDS with seal ring and fill of commit 9b23a1d and ended in SIGNOFF FAIL. Each miss
stands in `signoff/pending` with its figure and cause, and the record of the run is
`runs/flow7.rst`. Figures marked "estimate" rest on the SRAMs' Liberty power.

The RTL was frozen at commit 5da9dff. Two changes followed, each for a timing report of
the flow7 tree stage: `scan_out` and `cue_irq` moved to the 16 mA output pad, whose 3.9 ns
into 5 pF at the slow corner replaces 5.6 ns, and BIST fail and `cue_irq` now come straight
from registers that hold each level for two core cycles, so that their pad paths can take
two core periods. The RTL is frozen again at commit 95bbea1, and a later RTL change needs
a reason from a report, a review or a failing test. The two power ratios are the only
misses that ask for RTL work, and they stay listed with their best figures after three
attempts (register-level enables, the restructured clock tree and the core clock gate).
The other misses are the flow's (the last setup and hold paths, long wires, clock-pin slew,
Metal2 density) or the testbench's (mutant survivors).

| target | specification | measured | run |
|---|---|---|---|
| core clock at slow_1p08V_125C, 5% OCV | 9.259 ns, slack >= 0 | -0.040 ns, 11 of 22,737 endpoints | flow7 sign-off |
| hold, slow / typical / fast | >= 0 | -0.122 / -0.030 / met (4, 1, 0 endpoints) | flow7 sign-off |
| TS clock insertion from the pad, slow | <= 3.5 ns | 3.210 ns extracted (3.517 ns estimated at the tree) | flow7 checks |
| SRAM clock ahead of its wrapper flops | 0.6 to 1.0 ns | 0.778 to 0.992 ns, 48 hold buffers at macro pins | flow7 tree |
| square core at 53% utilization | 53% | 54.2% placed, 56.7% routed, core 2570.40 um | flow7 |
| flops behind a clock gate | >= 90% | 97.7% of 10,317 on the final netlist | flow7 checks |
| no SRAM selected without an access | 0 cycles | 0 in the workload on the final netlist | flow7 checks |
| idle / full standard-cell power | <= 15% | 27.3% (2.198 of 8.054 mW), estimate | power-flow7 |
| partial / full core power | <= 55% | 82.8% (7.241 of 8.746 mW), estimate | power-flow7 |
| static IR drop at full load | <= 1.6% (2% at 1.25 x) | passes in sign-off; 2.108% on VSS in the project's own analysis | flow7 sign-off, power-flow7 |
| workload input rate | 100% of one byte per TS clock | 100% | flow7 sign-off |
| scan | 4 chains balanced within one flop | 2580, 2579, 2579, 2579 flops; flush passes on the final netlist | flow7 checks |
| no control output unknown after reset | 0 | 0 on the RTL and the final netlist | flow7 checks |
| RTL coverage | 90% lines and branches | 98.3% lines, 98.2% branches | flow7 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 73% (22 of 30), 80% (16 of 20) | flow7 sign-off |
| DRC, LVS | clean | LVS clean, no open net; Metal2 density 32.2% against 35% (M2.j) and 3 windows (M2Fil.h) | flow7 sign-off |

The routed chip holds 61,983 standard cells in 1,178,186 um2 (fill left out) and 12 macros
in 2,571,214 um2. A square core at 53% would be 2659.76 um on a side, 2661.12 um on the
30.24 um row step (7,081,560 um2), in a die of 3386.88 um (11,470,956 um2), against the
present core of 2570.40 um (`make outline`, run flow7).

Changes after flow7: the tree stage groups the far sinks of a leaf net behind buffers of
their own, and the tree and ECO repairs buffer every wire over 400 um. With them, and with a regrouping of the SRAM lead chains since taken out, the trial
run flow8, judged for slack, electrical and clocks only, passed the clock check and cut
the electrical misses from 93 to 30 pins. The `scan_in` budget outside shift reads
4.629 ns (half a core period, which the SDC gives as 4.6295 ns), and sdc then passed on
flow7. The bench's two-cycle assertion waits for the end of the chip reset, and gatesim
then passed on flow7's netlists (24 of 24). The project's own IR analysis
and the sign-off command's disagree on VSS, and the cause is not yet known. Antenna diodes
are in place at the SRAM pins; no bond pads are drawn.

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
