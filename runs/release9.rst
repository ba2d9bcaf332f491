Release run 9: splice, timestamp and output mends
==================================================

Testing release 1.5 against the requirements, ISO/IEC 13818-1 and the specification found
eight inputs, each legal, that the chip handled wrongly, and one place where the load-state
targets were judged at a weaker corner than the requirements name. The RTL of commit c82e3e7
mends all of them, and release run 9 lays it out from synthesis in a clean clone.

What went wrong and what changed
--------------------------------

=====================================  ==================================================  =========================================
fault on release 1.5                   cause                                               mend
=====================================  ==================================================  =========================================
both inputs interleave on an output    each map entry switched on its own boundary and     the coming input's in-point waits for the
PID at a splice                        each input left by its own stamps                   going input's switch and its tail
                                                                                           (``out_sched``); at a return the
                                                                                           network's first switch cuts the
                                                                                           insertion's armed entries (``pid_map``)
an insertion time base jump after the  ``splice_ctrl`` mapped ``S`` onto the insertion     every compare on the network timeline with
cue moves the in-point                 timeline once, at launch                            the offsets at the boundary packet's end,
                                                                                           a PCR in that packet included; nothing
                                                                                           switches before both offsets are known
duplicate packets leave as new data    every payload packet took the next output counter   a repeat of an entry's counter is dropped
                                                                                           as unmapped; the cue PID keeps its own
                                                                                           counter
a pause before byte 10 moves the       ``t_arrival`` at the sync byte entered the offset   the offset takes the time of byte 10
output PCR
an OUT_GAP write steps every later     the gap lay between grant and departure but not     the gap is taken at each grant, sent to
PCR                                    in the PCR                                          ``ts_tx`` and added to the PCR
clearing ``out_enable`` loses the      ``ts_tx`` popped and dropped while disabled         ``ts_tx`` sends every granted packet
granted packet
the pacer's ``F`` leaves the decoder   the removal took the offset at the next boundary    ``au_index`` keeps the offset of the
buffer after a discontinuity                                                               unit's own boundary
re-enabling an input counts a sync     stale bytes stayed in the input FIFO                the parser drops what reaches it while
error                                                                                      disabled and for 32 cycles after
power and IR judged at typical         the analysis read the typical views                 slow views and slow SPEF; typical figures
                                                                                           stay as information
=====================================  ==================================================  =========================================

The scheduler counts the tail of the going input from the fall of that input's armed report,
so the report to the scheduler also waits for every packet decided before the fall to be
committed (commit 79592da). Without it, a force or a cut that landed between a forwarded
decision and its commit left that packet out of the tail.

Cases
-----

Each mend has a case in the testbench that fails on release 1.5 and passes on the mended
RTL, chained behind an existing run so that the bench keeps twelve runs. Besides the
reference model's expected output, the testbench now checks properties that need no model:
every PCR within 13 ticks (500 ns) of the departure of its own byte 10, at most one change of
input per splice on each tagged output PID, no duplicate under a new counter, clear sync
bits where a case says so, and ``PACER_FULLNESS`` against the decoder buffer rebuilt from the
output. The failing line of each case on release 1.5 (the generic PCR lead check first fails
by 10 ticks everywhere, because 1.5 takes the offset at the sync byte, so these were taken
with ``+lead_tolerance_ticks=60``):

====================  =======================================================================================
case                  first failing line on release 1.5
====================  =======================================================================================
splice_order          ``PID 0x100 packet 6 (from net input, due at tick 13704) never left; packet 8 came instead``
insertion_timebase    ``PID 0x100 packet 8 (from ins input): byte 5 is 90, expected 10``
duplicates            ``packet sent at tick 6384 repeats the one before it with continuity counter 4 after 3``;
                      the duplicated cue: ``register 0x02 reads 00000901, expected 00000101`` (on e34570b)
pcr_pauses            ``PCR of the packet sent at tick 8076 is 100 ticks off the departure of its byte 10``
gap_change            ``PCR ... tick 6168 is 40 ticks off the departure of its byte 10``
output_stop           ``PID 0x100 packet 20 (from net input, due at tick 9944) never left; packet 21 came instead``
input_reenable        ``op 10: register 0x02 reads 00004000, expected 00000000 under mask 0000c003``
pacer_discontinuity   ``op 8: PACER_FULLNESS reads 0, the decoder buffer ... holds 6 to 6 packets``
====================  =======================================================================================

The later part of a case runs only if the earlier part passed, so the core reset part of
insertion_timebase and the backward jump of pacer_discontinuity were shown failing on 1.5 in
variants of those cases. The tag check of splice_order fires first only against the old
model's expected output, because the model comparison catches the wrong order one packet
earlier. input_reenable relies on the three-tick window in which 1.5 left a stale sync byte;
a design with another latency would pass it without reaching that path.

All twelve runs pass on commit c82e3e7 (33.6 s of CPU on an idle machine, 44 s beside the
route of this run). The front-end sign-off of the mended RTL (run fn9) passed lock, design,
bench and coverage (98.3% of lines, 98.0% of branches). Mutants stayed at 21 of 30 and 17 of
20 in control, with the survivors of release 1.5. CI on a clean clone of commit 2916395,
which adds the cue PID rule, passed in 366 s with 22 of 30 (run ci-11).

Review of the mends
-------------------

A reading of the changed RTL against the specification before the layout found six points
(design review M1 to M6). Two would have stopped the output: a forced break with an automatic
return could leave the two in-points waiting on each other, and at a return an insertion
source stopped in the middle of a packet held the network. Commit 50c4eb6 marks an in-point
at the switch itself, completes an event only once the decided packets are committed, lets
the return's cut take a pending arm, and makes a disabled input forget its continuity
counters. The last of these showed in the bench at once: ``input_reenable`` and
``enable_toggle`` had expected a continuity error after a re-enable, and fail on the RTL
before the fix (``register 0x02 reads 00010000, expected 00000000 under mask 0003c003``).
All twelve runs pass on commit 443c6cf.

Outline
-------

The new RTL synthesizes to 42,977 cells against 40,801, and the floorplan's 53% square would
have grown to a core of 2721.60 um, outside the die area limit. The floorplan now keeps the
outline that the limit fixes (core 2691.36 um, die 3417.12 um) and fails if the routed
estimate leaves 53% by more than the floorplan check's 2.5 points. It estimates 53.4%.

Tree stage
----------

A trial at the tree stage (run trial9-cts) met fast setup, with -0.095 ns of slow setup against
-0.358 ns for release run 8's RTL rebuilt the same way. A first build of release run 9 at commit d9445a4 was stopped in its ECO stage when the cue
PID's duplicate rule was added, and a second at commit c82e3e7 (tree stage with slow setup
met, hold +0.030 ns, ``ts_clk`` insertion 3.295 ns) was stopped in its ECO stage for the
review's fixes. The run started again from synthesis at commit 50c4eb6 (43,082 cells).

Routing, ECO stages and the closing ECO
---------------------------------------

From the tree stage the run took route 1,103 s (no violation), ECO 665 s and 1,817 s, ECO
round 1,564 s, closing ECO 1,867 s (two rounds), final 142 s and views 216 s, so the whole
flow from synthesis ran in about two hours and 15 minutes.

The ECO round left -0.513 ns of slow setup after its repair, and the closing ECO's first round
read -0.559 ns on its route. Every miss ended in a splice side enable flop: the pacer's removal
compare is launched from system time on the gated tree about 5.5 ns after the ``core_clk``
pad, and its wake reaches the side flops, which sit beside their gates at the pad and take
their clock at about 2.2 ns (design review W4). Sizing could not take that back. The closing
ECO now gives such a flop delay cells in front of its clock pin when its own output, which
only reaches its side gate's enable, has time to spare (commit 5c03ba3). Tried first on the
ECO stage's database, five cells on each of the four splice side flops took their setup from
-0.61 to +0.30 ns, with 4.3 ns left at the gate's enable and hold unchanged.

=====================================  =================  =================
closing ECO, slow corner               setup              hold
=====================================  =================  =================
round 1 routed                         -0.559 ns          +0.076 ns
round 1 after the side flop delays     0.000 ns           -0.400 ns
round 1 repaired                       0.000 ns           +0.081 ns
round 2 routed                         -0.235 ns          -0.441 ns
round 2 repaired                       0.000 ns           +0.088 ns
=====================================  =================  =================

The hold misses after the delays were scan hops into the delayed flops and into the
restamper's new offset-known flops (``SCD`` pins), mended by delay buffers. As in release run
8, the route after round 2's repair is not measured by the flow, only by sign-off.

Checks on the final database
----------------------------

Sign-off without the front-end checks, drc and gatesim (run quick9, ``signoff run --only``
with 5 jobs in the release clone) passed all 21 checks it ran: size, structure, antenna,
placement, crossings, equiv, grid, parasitics, electrical (28 of 28), macros, slack (57 of 57),
corners, exceptions, clocks (33 of 33), constrained, sdc, power, routing, ir, rtl and lvs (26
of 26, 3,374 s). Frozen did not apply. The worst flop or macro endpoint has +0.015 ns of setup
at slow, from the insertion writer's bank select into ``la_ins_1``'s wrapper, and hold is
+0.107 ns at fast (``runs/worst-paths-release9.txt``).

The project's own checks (``make checks outline``, run checks9) all pass: TS insertion
2.830 ns, SRAM leads 0.607 to 0.948 ns, utilization 54.8% in the fixed outline, clock gating
98.3%, reset and SRAM selects on the RTL and the final netlist, and the scan flush of chains of
2653, 2653, 2653 and 2652 flops. ``make checks-fails`` failed every check as it must.

Power at the slow corner on the final netlist with its slow SPEF (run power-release9,
``runs/power-units-release9.txt``):

=========================  =============  =============
slow corner                release run 9  limit
=========================  =============  =============
partial / full core        65.2%          55%
idle / full cells          13.4%          15%
IR drop at full load       0.162%         1.6%
=========================  =============  =============

The same activity at the typical corner gives 64.7% and 12.6%. The partial ratio misses, and
its bound with the insertion side and the splice machinery at zero is 64.2%.

The six gate-level cases (``make gls``, run gls-release9, all six side by side beside the sign-off run and CI) pass
on the final netlist with routed SDF, each in 3,909 to 4,158 s of simulation: BIST done after
10,273 core cycles at slow and 10,272 at fast with ``BIST_STATUS`` 0x1, the stuck bit in
``la_ins_2`` raising fail and naming it at both corners, and every scan chain returning its
patterns after 2653, 2653, 2653 and 2651 shift edges at both corners.

Not run on release run 9: the drc and gatesim checks of ``make signoff``, and ``make
gls-fails``.
