# Elbert-TSS

Elbert-TSS is an ad-insertion transport stream splicer on IHP SG13G2. It takes two
multi-program transport streams on 8-bit parallel TS ports (the network feed and the
insertion server's stream), replaces one network program by the insertion server's at
access unit boundaries when a cue arrives, puts the insertion's timestamps on the network's
timeline, paces the inserted video to keep the decoder buffer in bounds, and sends the
spliced stream on a third TS port. The core runs at 108 MHz with 12 SRAM macros inside a
70-pad ring, and is controlled over SPI.

![routed chip: pads, the twelve SRAMs and the routing on Metal2 to TopMetal2](doc/layout.png)

## Release 1.9 (laid out; sign-off not run to the end)

Release 1.9 is the RTL of commit 7116ba8. Each switch of a map entry now keeps its output PID
and its count of packets committed before it until that count runs out, also when the entry
switches off again, with another output PID after a bank swap, before then: the earlier switch
moves, one cycle later, to one of 16 prior records of its input. On release 1.8 the second
switch wrote over the first, so the input's packets from before the first switch waited while
due, behind the other input's hold, and the two PES streams interleaved on the old PID. Case
`splice_reswitch` fails on release 1.8 and passes now; case `splice_reswitch_wide` moves the
records of eight entries of each input through all 16 prior records (`runs/release12.rst`).

Release run 12 started the layout with the flow of commit 53a5384 and was stopped in its first
ECO stage (`runs/release12.rst`). Release run 13 ran the same flow from synthesis to the final
GDS in an empty build folder, with the same figures at every step that both reached
(`runs/release13.rst`): the first ECO repaired slow setup to -1.174 ns, and the closing ECO's
third round routed at -0.043 ns and repaired to 0.000 ns on the flow's own estimate. The routed
slack of the final database is the sign-off's to judge, and that check has not run on it.

The fill of that flow left two 800 um Metal3 windows of the core's west strip below the 25% of
the kit's density rule M3Fil.h, centred at (800, 1600) and (800, 2000) um: 23.56% and 24.80% on a
trial fill of the routed database (run fill-13a). The final stage now adds a narrow metal fill on
Metal2 to Metal4 between the routes (commit 19fc4e5), and the same windows read 27.86% and 28.99%
(run fill-13b). On release run 13's final GDS the kit's density deck finds no violation (run
den-13), and the sign-off's drc passes 3 of 3, with the density deck and the extra rules (run
drc13), as does its lvs, 26 of 26 (run lvs13).

Release 1.9's prior records do not cover all legal input. An input keeps at most 16 earlier
switches counting, and legal input can need more: each out event that follows a return with a
swap onto new output PIDs takes one for each spliced entry whose output PID changed, and each
counts for about DELAY. Case `splice_reswitch_burst` (commit fc99c43) makes six such out events
within half a millisecond and needs 22 at the sixth. It fails on release 1.9:
`a_prior_record_free` fires there, and without that assertion a network packet on 0x101 is held
while due and an insertion packet goes first (runs bench-burst and burst-noassert). With 24
records the case passes (run burst-24), but a larger fixed number is no mend, since nothing
bounds how many such events the host makes within DELAY. A hold with no record per earlier
switch needs state for each of the 8192 output PIDs of each input, which the design has no room
for (`runs/reswitch-burst.rst`). The RTL is unchanged, and the fault is open.

So no layout of release 1.9 has been signed off. The last finished layout is release run 13 (RTL
of commit 7116ba8, with the final stage of commit 19fc4e5), and the last that was signed off is
release run 11 of commit 1d190dd (release 1.8, SIGNOFF OPEN), which does not hold release 1.9's
prior records; neither holds a mend of the fault above, since none has been made. The targets
table below is release run 11's. On release 1.9's RTL the sign-off's lock, design, bench and coverage
checks pass and mutants stay open at 23 of 30 and 16 of 20 in control (run fn19), the own reset
and SRAM select checks pass (run rtlchecks12), and CI passes (runs ci-17 and, with case
`splice_reswitch_burst` in `make bench` only, ci-18).

## Release 1.8 (not signed off)

Release 1.8 is the RTL of commit feb7ad4. Each splice hold now keeps the output PID that its entry
had when it switched off, so a map swap at a cue no longer makes one input wait for the other on
every output PID, nor loses the tail exemption of the packets counted before the swap. A deadline
report carries the phase of the event that it was decided in, so a cut from the previous event's
deadline no longer switches a new event at once. The hold state has a clock gate of its own, open
only with an entry switching off or a count running. Two testbench cases (`splice_swap`,
`deadline_cue`) fail on release 1.7 and pass now (`runs/release11.rst`).

Release run 11 built this RTL from synthesis through every stage, the GDS with seal ring and fill
and the views, with the flow of commit 8410084 (`runs/release11.rst`). `make signoff` ran on it
(run signoff-11) and gave SIGNOFF OPEN: 28 checks passed, drc (3 of 3, with the extra decks),
LVS, slack, clocks, electrical, IR and gatesim (24 of 24) among them, and only mutants is open,
on its listed miss. The project's own checks pass but the partial-load power ratio, which is
listed too. The checks are in the table below, each with its run.
Figures marked "estimate" rest on the SRAMs' Liberty power.

| target | specification | release run 11 | run |
|---|---|---|---|
| core clock at slow_1p08V_125C, 5% OCV | 9.259 ns, slack >= 0 | met in func, shift and bist at all three corners (slack 57 of 57); worst flop or macro endpoint +0.086 ns (slow, assembler `write_data`), the scan lockup latches at 0 by time borrowing | signoff-11 |
| hold, slow / typical / fast | >= 0 | worst +0.086 ns (fast) | signoff-11 |
| clock skew and slew | port skew <= 0.5 ns, slew <= 150 ps | met (clocks 33 of 33) | signoff-11 |
| capacitance, slew, fanout of signal nets | kit limits | met (electrical 28 of 28) | signoff-11 |
| TS clock insertion from the pad, slow | <= 3.5 ns | 2.966 ns extracted | checks11 (`make checks`) |
| SRAM clock ahead of its wrapper flops, slow | 0.6 to 1.0 ns | 0.617 to 0.992 ns extracted, all 12 macros inside | checks11 (`make checks`) |
| square core at 53% utilization | 52 to 54% | 53.0% routed, core 2751.84 um, die 3477.60 um | checks11 (`make checks`) |
| flops behind a clock gate | >= 90% | 98.3% on the final netlist | checks11 (`make checks`) |
| no SRAM selected without an access | 0 cycles | 0 in the workload on the RTL and the final netlist | checks11 (`make checks`) |
| no control output unknown after reset | 0 | 0 on the RTL and the final netlist | checks11 (`make checks`) |
| scan | 4 chains balanced within one flop | 2733, 2732, 2732, 2732 flops; flush passes on the final netlist | checks11 (`make checks`) |
| workload input rate | 100% of one byte per TS clock | 100% | signoff-11 |
| RTL coverage | 90% lines and branches | 98.4% lines (2148 of 2183), 98.1% branches (989 of 1008) | signoff-11, cov16 |
| mutants | 85% of 30, 70% of 20 in control | 70% (21 of 30), 85% (17 of 20), missed (listed) | signoff-11 |
| idle / full standard-cell power, slow | <= 15% | 14.0% (1.254 of 8.958 mW) | power-release11 |
| partial / full core power, slow | <= 55% | **63.2% (6.024 of 9.530 mW), missed**, estimate; 67.0% in release run 10 | power-release11 |
| static IR drop at slow, every state and rail at 1.25 x its power | <= 2% (1.6% at full load) | 0.180% VDD, 0.159% VSS at full load (0.144% and 0.127% of 1.08 V at 1.0 x); ir 2 of 2 | signoff-11, power-release11 |
| LVS | clean | clean (26 of 26) | signoff-11 |
| DRC | clean | clean (3 of 3, main and extra rules, 10,953 s) | signoff-11 |
| memory BIST and scan shift at gate level with routed SDF | done, no fail; every chain returns its pattern | all six cases pass: BIST slow and fast done with BIST_STATUS 0x1 (10273 cycles slow), stuck bit named la_ins_2 slow and fast, scan slow and fast with every chain returning its pattern (2733, 2732, 2732, 2731 edges); `make gls-fails` failed as it must | gls-release11 |

The routed chip of release run 11 holds 78,644 standard cells in 1,443,658 um2 (fill left out)
and the 12 macros in 2,571,214 um2, 53.0% of its 2751.84 um core in a die of 3477.60 um
(`make outline`, run checks11). The core is the 53% square of the netlist on the nearest
30.24 um row step (2752.31 um exact).

No ECO script or patch lies outside the flow. Release run 11 runs every stage from synthesis,
and the closing ECO runs of release runs 10b to 10g were the flow's own closing ECO stage at
commit 2ef8d12, whose changes the stage still contains.

### Release notes

What changed for release 1.9, each for a measured reason (its layout is release run 13, which
has not been signed off):

- RTL (commits 3b01376, 38be7af and 7116ba8): prior records for the earlier switch of an entry
  that switches off again while it counts. The first form chose the records in the switch's own
  cycle and read -2.974 ns at the tree stage (run release-12a); the second, through a one-cycle
  stage, read -0.889 ns placed from the queue count into the records (run release-12b); the
  third moves the record as it stands (run release-12c: tree stage -0.233 ns).
- Bench (commits 08129ee, 8f365cc, e3a9783 and 4fb18eb): cases `splice_reswitch` and
  `splice_reswitch_wide`; the second was extended twice to catch the mutants that the draw
  places in the prior records (runs fn17 to fn19).
- Route stage (commit 53a5384): the repair at global route runs on the first global route's
  parasitics and a second whole global route follows. Inside an incremental global route the
  router stopped with GRT-0228 (an edge usage of 65533 against 3400) in release run 12.
- Final stage (commit 19fc4e5): narrow Metal2, Metal3 and Metal4 fill in the GDS, 1 and 1.5 um
  wide and up to 5 um long, 0.5 um from other metal, where the database's fill finds no clear
  3.2 um square. Two Metal3 windows of the core's west strip read 23.56% and 24.80% against the
  25% of M3Fil.h without it and 27.86% and 28.99% with it (runs fill-13a and fill-13b). The
  stage took 1602 s in release run 13.

What changed for release 1.8 (release run 11), each for a measured reason:

- RTL (commit feb7ad4): each splice hold keeps its entry's output PID as it was at the switch,
  a deadline cut carries the phase of its event, and the hold state has a clock gate of its
  own. On release 1.7 a map swap at a cue held the other input on every output PID until the
  swapping input's old tail had left, and overflowed both lookaheads in one case; a cue whose
  arm met a boundary past the previous event's deadline was cut at once with `STATUS.forced`;
  and partial load had risen to 67.0%. Cases `splice_swap` and `deadline_cue` fail on release
  1.7 and pass now, and partial load is 63.2% (runs power-release10 and power-release11).
- Bench list (commit fcc205e): `design.json` names the same twelve chains as `tb/Makefile`.
  The sign-off's bench, gatesim and mutants checks had not played the six cases of release 1.7.
- Closing ECO (commits d4f5eca, 8a98b33 and 8410084): a register-level clock gate with more
  than 0.9 ns of output slew gets a buf_8 beside it, the incremental global route starts ahead
  of the round's edits, and the stage takes up to three rounds. The assembler's `head_word`
  group hung behind a gate with 0.97 ns of slew, and its paths into `write_data` missed by
  0.723 ns routed; release run 11's sign-off reads +0.086 ns there (run signoff-11).

What changed for release 1.7 (release run 10), each for a measured reason:

- RTL (commits 1833b6e and 4fe8129): the per-PID hold, no cut at a return, and the deadline on
  both inputs. Release 1.6 dropped insertion audio units before a return and cut a video unit
  short, and at an out event with video sent far ahead of audio the insertion lookahead
  overflowed. Six testbench cases (`splice_return`, `splice_return_ahead`, `splice_return_behind`,
  `splice_lead`, `return_stopped`, `out_stopped`) fail on release 1.6 and pass now
  (`runs/release10.rst`).
- RTL (commit 8c33804): the insertion timeline's `delta` is one adder with the borrow as carry in.
  Synthesis had built the two subtractions as two carry chains in series, and its repair
  overflowed the global route (release run 10's third start).
- Floorplan (commits 9fdedfc and 6a79310): the square core is sized for 53% of the netlist being
  laid out, on the nearest 30.24 um step, and the stage fails if its estimate leaves 52.4 to
  53.6%. Release run 9 routed at 54.8% in the core that the old die area limit fixed.
- Tree stage (commits 95f482c and a04ad8e): the delay chains that its setup repair strings are
  taken out, and the chain buffers are found one by one, since a name that matched nothing made
  `remove_buffers` strip every buffer of the chip.
- Closing ECO (commits f0e5775, 6a65f28 and 3a8095f): port registers are held to the mean
  clock arrival of all core_clk registers, the reference that sign-off uses. A late one moves
  up its own clock path, never past a clock gate nor onto a net that would drive more than
  eight pins. Port skew went from 1.08 ns over the mean to met (runs quick10 and quick10c),
  and one moved register was left with a clock pin over the slew limit.

What changed for release 1.6 (release run 9), each for a measured reason:

- RTL (commits 7da6ecd to 50c4eb6): eight mends. The two PES streams on an output PID no
  longer interleave at a splice. The insertion's in-point and deadline follow its offsets on
  the network timeline. Duplicate packets are dropped. The PCR offset takes the time of byte
  10, and the gap is taken at each grant and added to the PCR. Clearing out_enable loses no
  granted packet. A pacer removal keeps the offset of its unit's own boundary, and a disabled
  input forgets its continuity counters. Each has a testbench case that
  fails on release 1.5 and passes now, with checks that need no model: every PCR within 500 ns
  of the departure of its own byte 10, no change of input within a splice on a tagged output
  PID, no duplicate under a new counter, clear sync and continuity bits after a re-enable, and
  `PACER_FULLNESS` against the decoder buffer rebuilt from the output (`runs/release9.rst`).
- A review of the changed RTL before its layout found a deadlock of two in-points after a
  forced break with an automatic return, and a stalled insertion source holding the network
  at a return. Both are mended (design review M1 to M6).
- Floorplan (commit d9445a4): the outline stays at the one that the die area limit fixes,
  since the new RTL's 53% square would exceed it. The floorplan fails if the routed estimate
  leaves 53% by more than 2.5 points.
- Closing ECO (commit 5c03ba3): a side enable flop late for its own wake takes delay cells in
  front of its clock pin. The splice side's flops missed by 0.56 ns through the pacer's removal
  compare, and the closing ECO met slow setup with them (run release-9).
- Power (commit 511b59f): the three load states and their IR drop are judged at the slow
  corner with the slow SPEF, as the requirements name the slow corner for every target.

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

- Sign-off: `make signoff` on release run 11 gives SIGNOFF OPEN (run signoff-11), not SIGNOFF
  PASS, because of the two listed misses below (mutants, and partial power in the project's own
  checks). Release 1.9's layout (release run 13) reached the final GDS, but of its sign-off only
  drc (3 of 3, run drc13) and lvs (26 of 26, run lvs13) have run, each on its own, and both pass;
  the rest of `make signoff` has not run on it. Release run 11 does not hold the release 1.9
  mend.
- The narrow metal fill stands 0.5 um from signal wires and the database's fill 0.6 um, and
  neither is in the parasitics that the flow and the sign-off extract, so the coupling of the fill
  to the routes is in no timing figure.
- Partial power 63.2% against 55% at the slow corner (power-release11), from 67.0% in release
  run 10. Its bound with every idle unit at zero is 62.1%, set by the pass-through path (network
  front end, network lookahead SRAMs, output FIFO, output scheduler, output crossing FIFO,
  network input FIFO and the shared clock tree). A saving there counts in full load too, so 55%
  needs about 1.7 mW off that path, which is an RTL change that has not been made.
- Idle stays within its limit at 14.0% but rose from 12.6% in release run 10: the free
  `core_clk` trunk draws 0.537 mW in every state against 0.445 mW, a difference of the tree that
  release run 11's tree stage built (`runs/power-units-release11.txt`), not of the RTL.
- Mutants on release 1.9's RTL: 23 of 30 against 26, and 16 of 20 in control logic, which passes
  its 14 (run fn19); release 1.8 gave 21 of 30 and 17 of 20 (runs signoff-11 and fn15). The prior
  records brought six new mutants into the draw. The bench catches five of them; the sixth (98,
  control) sits in a branch that no legal input is known to reach (a record moved while its
  switch is still open). So the control figure is one below release 1.8's 17. The older
  survivors change no pin (`signoff/pending`).
- Release 1.9's load-state power, IR drop, gate-level cases and own layout checks have not run on
  release run 13's final netlist, so it is not shown that release 1.9 keeps partial load at or
  below release run 11's 63.2% of full.
- Each input keeps at most 16 earlier switches counting at once; a 17th is not kept
  (specification, Splicing), and the assertion `a_prior_record_free` flags it in simulation.
  Legal input needs more: case `splice_reswitch_burst` needs 22 and fails, as the thirteenth run
  of `make bench`; the sign-off's bench holds the other twelve, since a failing run there leaves
  coverage and the mutants figure unmeasured (run fn20). The rules of the specification need
  state per output PID to hold for all input (`runs/reswitch-burst.rst`), and the design has
  none.
- The scheduler exempts a head from the other input's hold whenever the head lies inside a
  count of its own input on its PID, while the reference model exempts it only when that count
  comes from an event before the hold's, as the specification (Splicing) says. Found by reading
  the two, not by a run: no case shows a difference, and neither has been changed.
- A going component that stops before the event's PTS holds its output PID, and the coming
  input's packets behind it, until the deadline or `CTRL.cue_force` (specification,
  Splicing).
- The testbench's twelve runs take 128 s in the sign-off's bench (run fn18) and 171 s of CPU
  with `make bench` beside a layout run (run bench12), over the 40 s that the sign-off asks for
  to keep its gatesim and mutants checks short.
- The case `deadline_cue` sweeps the cue in steps of two core cycles, so a race window one
  cycle wide could fall between its steps.
- Not met either: a tree under 5 ns (the latest `core_clk` flop at 6.024 ns at the tree stage
  of release run 11), and fixed arrival-stamp and stream-cue latencies (review finding S8,
  which the specification leaves free). The arrival stamp sets only the due time, since the
  PCR offset takes the time of byte 10.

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
| `make bench` | every testbench run on the RTL; it fails on its last run, `splice_reswitch_burst`, a listed miss |
| `make flow` | synthesis through placement and the placed timing report |
| `scripts/trace/traces.sh OUT` | pin traces of every testbench run, and `scripts/trace/compare.sh A B` to compare two such folders cycle by cycle |
| `make checks` | the project's own checks, each printing `CHECK name PASS/FAIL` |
| `make signoff` | every stage from a clean checkout to GDS and the views, then `signoff`, the own checks, load-state power and the checks' failure cases |
| `make outline` | routed area, the square outline at 53% utilization and the present core within one point of it |
| `make views` | the hand-off views of the final chip into `build/views/` |
| `make gls` | gate-level BIST and scan shift on the final netlist with routed SDF, slow and fast (each case about 90 to 120 minutes, three side by side, runs gls-release7b, gls-release7c and gls-release8); `make gls-fails` shows both checks failing on broken inputs |
| `make power` | load-state power and IR drop on the final netlist at the slow corner, where the targets are judged; `make power-typ` gives the typical figures from the same activity without a verdict, `make power-units` the table per unit and clock branch, `make power-ir-map` the IR map |
| `make image` | the layout picture of the routed chip |
