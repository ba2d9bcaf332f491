# Elbert-TSS

Elbert-TSS is an ad-insertion transport stream splicer on IHP SG13G2. It takes two
multi-program transport streams on 8-bit parallel TS ports (the network feed and the
insertion server's stream), replaces one network program by the insertion server's at
access unit boundaries when a cue arrives, puts the insertion's timestamps on the network's
timeline, paces the inserted video to keep the decoder buffer in bounds, and sends the
spliced stream on a third TS port. The core runs at 108 MHz with 12 SRAM macros inside a
70-site pad ring, and is controlled over SPI.

![placed layout of run flow6: pads, the twelve SRAMs and the cell density](doc/layout.png)

The design is **not signed off**. The latest complete sign-off run (flow6) was made on the
routed GDS with seal ring and fill of commit 71eaf93 and ended in SIGNOFF FAIL with 18
checks passed. Each miss stands in `signoff/pending` with its figure and cause, and the
record of the run is `runs/flow6.rst`. Figures marked "estimate" rest on the SRAMs'
Liberty power or on wires without extraction.

The RTL is frozen at commit 5da9dff (the `rtl/` folder has not changed since). From here an
RTL change needs a reason from a report, a review or a failing test. The two power ratios
are the only misses that ask for RTL work, and they stay listed with their best figures
after three attempts (register-level enables, the restructured clock tree and the core
clock gate). The other misses are the flow's (opens left by the ECO route, metal density,
the last setup and hold paths) or the testbench's (mutant survivors).

| target | specification | measured | run |
|---|---|---|---|
| core clock at slow_1p08V_125C, 5% OCV | 9.259 ns, slack >= 0 | -0.223 ns, 6 of 22,736 endpoints | flow6 sign-off |
| hold, slow / typical / fast | >= 0 | -0.270 / -0.117 / -0.044 ns (32, 13, 7 endpoints) | flow6 sign-off |
| TS clock insertion from the pad, slow | <= 3.5 ns | 3.413 ns extracted (3.553 ns estimated at the tree) | flow6 checks |
| SRAM clock ahead of its wrapper flops | 0.6 to 1.0 ns | 0.804 to 0.985 ns, 16 hold buffers at macro pins | flow6 tree |
| square core at 53% utilization | 53% | 54.2% placed, 56.2% routed, core 2570.40 um | flow6 |
| flops behind a clock gate | >= 90% | 97.7% of 10,315 on the final netlist | flow6 checks |
| no SRAM selected without an access | 0 cycles | 0 in the workload on the final netlist | flow6 checks |
| idle / full standard-cell power | <= 15% | 25.8% (2.084 of 8.076 mW), estimate | power-flow6 |
| partial / full core power | <= 55% | 83.0% (7.277 of 8.769 mW), estimate | power-flow6 |
| static IR drop at full load | <= 1.6% (2% at 1.25 x) | 0.23% in sign-off; 2.017% on VSS in the project's own analysis | flow6 sign-off, power-flow6 |
| workload input rate | 100% of one byte per TS clock | 100% | flow6 sign-off |
| scan | 4 chains balanced within one flop | 2579, 2579, 2579, 2578 flops; flush passes on the final netlist | flow6 checks |
| no control output unknown after reset | 0 | 0 on the RTL and the final netlist | flow6 checks |
| RTL coverage | 90% lines and branches | 98.3% lines, 98.2% branches | flow6 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 73% (22 of 30), 85% (17 of 20) | mut-1 (70%, 21 of 30, in flow6 sign-off) |
| DRC, LVS | clean | metal density (M2.j, M2Fil.h, M3Fil.h); 44 open nets | flow6 sign-off |

The routed chip holds 59,533 standard cells in 1,139,189 um2 (fill left out) and 12 macros
in 2,571,214 um2. A square core at 53% would be 2645.89 um on a side, 2661.12 um on the
30.24 um row step (7,081,560 um2), in a die of 3386.88 um (11,470,956 um2), against the
present core of 2570.40 um (`make outline`, run flow6).

Four changes came after flow6 and have not been through routing: the scan and
interrupt budgets count from the core_clk pad (the lock fixes pin timing at pads), the
scan stitch ends no domain's run on a synchronizer, `make signoff` records its
figures in `runs/signoff.csv`, which the sign-off command asks for, and a buffered trunk from
the ts_clk pad to the `ts_tx` unit gate takes the tree's TS insertion from 3.553 to 3.430 ns
at the clock tree stage (runs/cts-ts.rst). The project's own IR
analysis and the sign-off command's disagree on VSS, and the cause is not yet known.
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
| `make ci` | the CI test: sign-off of lock, design, bench, coverage and mutants; the flow through global placement with the floorplan check; the early sign-off of the placed database |
| `make bench` | every testbench run on the RTL |
| `make flow` | synthesis through placement and the placed timing report |
| `make checks` | the project's own checks, each printing `CHECK name PASS/FAIL` |
| `make signoff` | every stage from a clean checkout to GDS and the views, then `signoff`, the own checks, load-state power and the checks' failure cases |
| `make outline` | routed area and the square outline at 53% utilization |
