# Elbert-TSS

Elbert-TSS is an ad-insertion transport stream splicer on IHP SG13G2. It takes two
multi-program transport streams on 8-bit parallel TS ports (the network feed and the
insertion server's stream), replaces one network program by the insertion server's at
access unit boundaries when a cue arrives, puts the insertion's timestamps on the network's
timeline, paces the inserted video to keep the decoder buffer in bounds, and sends the
spliced stream on a third TS port. The core runs at 108 MHz with 12 SRAM macros inside a
70-site pad ring, and is controlled over SPI.

![placed layout](doc/layout.png)

The design is **not signed off**. The table below gives each target against the latest
measured figure and the run that made it.

| target | specification | measured | run |
|---|---|---|---|
| core clock at slow_1p08V_125C, 5% OCV | 9.259 ns, slack >= 0 | open | |
| TS input / output budget | 24 ns against the pin | open | |
| SPI budget | 18 ns against the pin | open | |
| TS clock insertion from the pad | <= 3.5 ns | open | |
| square core at 53% utilization | 53% | open | |
| clock gating | >= 90% of flops | open | |
| no SRAM selected without an access | 0 cycles | open | |
| idle / full standard-cell power | <= 15% | open | |
| partial / full core power | <= 55% | open | |
| static IR drop at full load | <= 1.6% (2% at 1.25 x) | open | |
| workload input rate | 100% of one byte per TS clock | open | |
| scan | 4 chains balanced within one flop | open | |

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
