# Elbert-TSS

Elbert-TSS is an ad-insertion transport stream splicer on IHP SG13G2. It takes two
multi-program transport streams on 8-bit parallel TS ports (the network feed and the
insertion server's stream), replaces one network program by the insertion server's at
access unit boundaries when a cue arrives, puts the insertion's timestamps on the network's
timeline, paces the inserted video to keep the decoder buffer in bounds, and sends the
spliced stream on a third TS port. The core runs at 108 MHz with 12 SRAM macros inside a
70-pad ring, and is controlled over SPI.

![routed chip: pads, the twelve SRAMs and the routing on Metal2 to TopMetal2](doc/layout.png)

## Release 1.5

Release 1.5 is the chip of release run 8: the RTL frozen at commit 69d201d (the splice side
of the core clock opens only for its own events), built from a clean clone with an empty
build folder by the flow of commit 1eaaed1 through every stage, the GDS with seal ring and
fill and the views. `make signoff` at commit 1eaaed1 in that clone found every stage's key
equal to its committed inputs and judged that build (run signoff-8, `runs/release8.rst`).
The sign-off command gives **SIGNOFF OPEN (28 checks passed; open: mutants), so the chip is
not signed off**. Every timing, electrical, clock, DRC and LVS item passes at every mode
and corner. The one open check is mutants (21 of 30 caught, 26 needed). Of the project's
own checks, the partial load power ratio misses (65.7% of full against 55%); every other
own check passes. Each miss stands in `signoff/pending` with its figure, its cause and the
attempts made. Figures marked "estimate" rest on the SRAMs' Liberty power. A later RTL
change needs a reason from a report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| core clock at slow_1p08V_125C, 5% OCV | 9.259 ns, slack >= 0 | met in func, shift and bist at all three corners; worst flop or macro endpoint +0.104 ns (slow), the scan lockup latches at 0 by time borrowing | signoff-8 |
| hold, slow / typical / fast | >= 0 | worst +0.100 ns (fast) | signoff-8 |
| clock skew and slew | port skew <= 0.5 ns, slew <= 150 ps | met (clocks 33 of 33) | signoff-8 |
| capacitance, slew, fanout of signal nets | kit limits | met (electrical 28 of 28) | signoff-8 |
| TS clock insertion from the pad, slow | <= 3.5 ns | 3.174 ns extracted, over 485 registers | signoff-8 (`make checks`) |
| SRAM clock ahead of its wrapper flops, slow | 0.6 to 1.0 ns | 0.693 to 0.985 ns extracted, all 12 macros inside | signoff-8 (`make sram_lead`) |
| square core at 53% utilization | 53% | 54.1% routed, core 2691.36 um, die 3417.12 um (11,676,709 um2) | signoff-8 (`make checks`) |
| flops behind a clock gate | >= 90% | 98.2% of 10,335 on the final netlist | signoff-8 (`make checks`) |
| no SRAM selected without an access | 0 cycles | 0 in the workload on the RTL and the final netlist | signoff-8 (`make checks`) |
| idle / full standard-cell power | <= 15% | 13.2% (1.230 of 9.318 mW), estimate | power-release8 |
| partial / full core power | <= 55% | 65.7% (6.575 of 10.010 mW), estimate | power-release8 |
| static IR drop, every state and rail at 1.25 x its power | <= 2% (1.6% at full load) | 0.161% VDD, 0.148% VSS at full load (0.129% and 0.118% at 1.0 x) | power-release8 |
| workload input rate | 100% of one byte per TS clock | 100% | signoff-8 |
| scan | 4 chains balanced within one flop | 2584, 2584, 2584, 2583 flops; flush passes on the final netlist | signoff-8 (`make checks`) |
| no control output unknown after reset | 0 | 0 on the RTL and the final netlist | signoff-8 (`make checks`) |
| RTL coverage | 90% lines and branches | 98.4% lines (2029 of 2063), 98.2% branches (939 of 956) | signoff-8 |
| mutants | 85% of 30, 70% of 20 in control | 70% (21 of 30), 80% (16 of 20) | signoff-8 |
| DRC, LVS | clean | DRC clean (863 KLayout rules and the density deck pass; the GDS holds every shape and cell of the database), LVS clean (26 of 26) | signoff-8 |
| memory BIST at 108 MHz, gate level with routed SDF | done, no fail, all 12 macros | done after 10,273 cycles at slow and 10,272 at fast, `BIST_STATUS` 0x1; a stuck bit in `la_ins_2` raises fail and names it at slow and fast | gls-release8 |
| scan shift at 25 MHz, gate level with routed SDF | every chain returns its pattern | passes at slow and fast: every chain returns after 2584, 2584, 2584 and 2582 shift edges | gls-release8 |

The routed chip holds 72,083 standard cells in 1,345,267 um2 (fill left out) and the 12
macros in 2,571,214 um2, 54.1% of the 2691.36 um core in a die of 3417.12 um
(11,676,709 um2, the outline of the locked goal). The routed cell area is more than a row
above flow12's, so a square core at exactly 53% would now be 2721.60 um on the row step,
in a die of 3447.36 um (11,884,291 um2) (`make outline`, run signoff-8).

### Release notes

What changed for release 1.5 (release run 8), each for a measured reason:

- RTL (commits 1992233 to 69d201d): the splice side of the core clock wakes one cycle ahead
  of each report that it samples (a stream cue, an access unit record, a map swap, a paced
  grant, and a head's removal in the last tick before it is due) instead of whenever the
  network front end or the back end runs. In the pass-through testbench run the side is
  open in 0.9% of the cycles instead of 93%, and every output pin is equal to release
  1.4's in every core cycle of all twelve testbench runs (run wake8, `scripts/trace`).
  Partial load went from 71.6% to 65.7% of full (runs power-release7c and power-release8).
  Design review findings W1 to W4 cover the change.
- Tree stage (commit 1eaaed1): the `ts_tx` clock gate drives its subtree through a `buf_8`
  beside it. Without it the first build put the `ts_tx` counters 3.995 ns after the
  `ts_clk` pad at the tree stage; with it, 3.467 ns there and 3.174 ns on the routed chip
  (runs release-8-cts and signoff-8).

What changed for release 1.4 (release run 7c, judged SIGNOFF OPEN with mutants open in run signoff-7c), for a measured reason:

- Closing ECO (commit f0c8ba4, release run 7c): each round measures every SRAM's clock lead
  on the routed extraction, and a lead outside 0.6 to 1.0 ns at slow loses or gains a delay
  cell beside its lead buffer (`flow/eco_lead.tcl`). Round 1 took one cell out of the chains
  of `la_ins_1` and `la_net_2` (0.421 and 0.525 ns routed), round 2 gave `la_net_0` one
  (1.001 ns). The final database reads 0.613 to 0.911 ns, where release run 7b had 0.447 to
  0.990 ns with two leads under the window (runs checks-release7c and lead-release7b).

What changed for release 1.3 (release runs 6, 7 and 7b), each for a measured reason:

- Clock tree (commit bf0ef79, release run 6): the four side gates are held at the
  `core_clk` pad while the tree is built, and the free `core_clk` tree takes `buf_2` and
  `buf_4` where slew allows. Idle went from 17.3% to 13.9% of full (runs power-release5 and
  power-release6), and meets its target since.
- Tree stage (commit 151a1e9, release run 7): a `buf_8` beside each root gate drives the
  gate's subtree (the network side gate had driven 439.5 fF against 300 fF), and the free
  tree is sized one level at a time on a fresh estimate, since `replace_cell` had dropped
  the wires of the nets that the earlier sizing read (0.034 ns read for 0.56 ns). A second
  hold pass mends what the first leaves (RSZ-0064). Electrical and clocks went from failing
  to 28 of 28 and 33 of 33 (runs quick6 and quick7).
- Closing ECO (commit 2119d8d, release run 7b): a balancing delay cell with more than 1.0 ns
  of output slew gets a `buf_8` beside it for its wire. The assembler's `head_word` group's
  cell drove 225 fF with 1.17 ns of delay and left -0.384 ns of setup in release run 7;
  the buffer took the routed slow setup from -0.864 to -0.277 ns and the round met
  (run quick7b, then signoff-7b).

What changed for release 1.2 (release run 5), each for a measured reason:

- Closing ECO (`make close`, `flow/eco_close.tcl`): after the ECO round, only the cells on
  the remaining misses change, on the routed chip's own extraction. Drivers over the slew
  or capacitance limit take a stronger cell of their kind (four `buf_1` to `buf_8`), setup
  is repaired by sizing in place first (16 cells, then 2 buffers) and hold by delay buffers
  (14), and the 36 changed cells are routed incrementally. Setup went from -0.225 ns at 29 endpoints to
  met, hold from -0.032 ns to +0.121 ns, and the slew and capacitance misses were cleared
  (release runs 4 and 5). The stage took 21 minutes.

What changed for release 1.1 (release run 4), each for a measured reason:

- ECO: the nets that repair changes are timed on placement estimates under the extracted
  parasitics, where they had no wire before. The first ECO's route then left -0.225 ns of
  setup instead of -1.770 ns (release runs 4 and 2). Delay chains of `rebuffer` cells are
  taken out, no `buf_1` goes in, and setup keeps a 0.5 ns margin. One ECO round follows.
- Clocks: slow clock nets get a `buf_8` driver or a buffer of their own for their far
  loads, and early `core_clk` port registers get delay cells in front of their clock pins.
  The clocks check now meets every item (release run 4).
- Metal1 fill between the rails of fill-cell rows: the lowest 800 um Metal1 window went
  from 22.97% to 40.34% (release runs 2 and 4, the project's own reading).

What changed for release 1.0, each for a measured reason:

- Clocking: four side-level gates at the `core_clk` root (network input, insertion input,
  splice machinery, output) replace the one core gate, with an always-on group on the free
  clock and a `ts_clk` gate in each input port. Partial load went from 83.3% to 74.0% of
  full and idle from 27.6% to 17.4% (runs power-flow12 and power-release2). The change was
  reviewed against the requirements by working cases through it (design review C1 to C13),
  and each serious finding has a testbench case.
- Outline: the core is 2691.36 um for 53% of flow12's routed area, with 40 um more in each
  lookahead channel and between the lookahead columns. A 70th pad (`IOVSS`) sits between the
  clock inputs.
- Scan: each chain starts at the flop nearest its `scan_in` pad and ends at the one nearest
  its `scan_out` pad, which removed the `scan_in` setup miss of flow12.
- Clock tree on `buf_8`, no delay cell on a free branch, balance capped at 5.4 ns.
- ECO: repair to 70% of the electrical limits with 0.15 ns of hold margin. Capacitance and
  slew now pass.
- Metal2 fill at 0.45 um spacing: the 800 um window that failed in flow12 passes (28.1% on
  the project's own reading of release run 2).
- Bench: twelve runs, five of them with a second case after a reset, the RTL assertions
  compiled in, S7 (offsets sampled at grant) fixed in the specification and the model.
- Hand-off: gate-level BIST and scan shift on the final netlist with routed SDF
  (`make gls`), a netlist view without physical cells, integration notes
  (`doc/integration.rst`), the IR map of the full load (`doc/ir_full_vdd.png`).

### Open items

Each row of `signoff/pending` gives the figure, the cause and the attempts. In short:

- Partial power 65.7% against 55% (power-release8). Its bound with every idle unit at
  zero is 65.0%, set by the pass-through path (network front end, network lookahead SRAMs,
  output FIFO, output crossing FIFO, the free trunk). A saving there counts in full load
  too, so 55% needs about 2.4 mW off a path that the bound keeps at 6.5 mW in partial load,
  which is an RTL change that has not been made. A next, smaller saving is measured on
  branch `study/out-fifo-read-side` (the output FIFO's read side on the output side clock:
  65.1% against 65.9% at the tree stage, run study9) and is not in release 1.5.
- Mutants 21 of 30 against 26 (run signoff-8). Nine survivors change no pin. Tests at the
  ports were tried for the output FIFO take (7) and the host swap term (29), and neither can
  be seen there. In control logic 16 of 20 pass the 14 needed; mutant 108 counts as a
  survivor because its equivalence proof, which finished in run fn8, stopped at the
  command's CPU limit in signoff-8.
- Not met either: a tree under 5 ns (the front ends' deepest gated groups come at up to
  6.4 ns at the tree stage of release run 8, run release-8-cts), and fixed arrival-stamp and
  stream-cue latencies (review finding S8, which the specification leaves free, since the
  stamp varies by a core cycle with the previous packet's handling).

## Hand-off views

`make views` builds them from a clean checkout into `build/views/`. Nothing built is
committed.

| view | file |
|---|---|
| GDS with seal ring and fill | `elbert_tss.gds` |
| LEF abstract of the chip | `elbert_tss.lef` |
| Liberty timing models, slow, typical and fast | `elbert_tss_slow.lib`, `elbert_tss_typ.lib`, `elbert_tss_fast.lib` |
| final Verilog netlist with physical cells | `elbert_tss.v` |
| final Verilog netlist without physical cells | `elbert_tss_no_physical.v` |
| SPEF at each corner | `elbert_tss_slow.spef`, `elbert_tss_typ.spef`, `elbert_tss_fast.spef` |
| SDC for `func`, `shift` and `bist` | `elbert_tss_func.sdc`, `elbert_tss_shift.sdc`, `elbert_tss_bist.sdc` |

The card-level notes (pads, supplies, clocks, resets, SPI and cue sequences, scan and BIST
procedures, loads, power and open items) are in `doc/integration.rst`.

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
with `read_slang`, Verilator, Icarus Verilog, KLayout, ImageMagick (`convert`, for the
layout picture) and Python 3, and the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, bench, coverage and mutants; the flow through global placement with the floorplan check; the early sign-off of the placed database |
| `make bench` | every testbench run on the RTL |
| `make flow` | synthesis through placement and the placed timing report |
| `scripts/trace/traces.sh OUT` | pin traces of every testbench run, and `scripts/trace/compare.sh A B` to compare two such folders cycle by cycle |
| `make checks` | the project's own checks, each printing `CHECK name PASS/FAIL` |
| `make signoff` | every stage from a clean checkout to GDS and the views, then `signoff`, the own checks, load-state power and the checks' failure cases |
| `make outline` | routed area and the square outline at 53% utilization |
| `make views` | the hand-off views of the final chip into `build/views/` |
| `make gls` | gate-level BIST and scan shift on the final netlist with routed SDF, slow and fast (each case about 90 to 120 minutes, three side by side, runs gls-release7b, gls-release7c and gls-release8); `make gls-fails` shows both checks failing on broken inputs |
| `make power` | load-state power and IR drop on the final netlist at the slow corner, where the targets are judged; `make power-typ` gives the typical figures from the same activity without a verdict, `make power-units` the table per unit and clock branch, `make power-ir-map` the IR map |
| `make image` | the layout picture of the routed chip |
