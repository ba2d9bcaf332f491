Release run 11: holds that survive a map swap, the deadline of its own event, and a gated hold
==============================================================================================

Testing release 1.7 (RTL 8c33804, release run 10) showed three faults. A map swap while an
input's earlier packets were still queued made the scheduler hold the other input on every
output PID, a cue whose arm met a boundary past the previous event's ``S + DEADLINE`` was cut
at once, and the per-PID hold had raised pass-through power from 65.2% to 67.0% of full load.
The RTL of commit feb7ad4 mends all three, and release run 11 lays it out from synthesis.

What went wrong and what changed
--------------------------------

=====================================  ==================================================  =========================================
fault on release 1.7                   cause                                               mend
=====================================  ==================================================  =========================================
a map swap while that input's          the off counts were kept by entry number and        each count keeps the ``out_pid`` of its
earlier packets are queued holds the   their PIDs found through the active bank, which     entry as it was at the switch
other input on every output PID, and   the swap renames, so the scheduler fell back to     (``off_pid``), and the hold and the tail
loses the tail exemption of the        holding every PID (``off_any``)                     exemption compare heads against those;
packets counted before it                                                                  ``off_any`` and ``tail_match`` are gone
a cue whose arm meets a boundary       ``deadline_reached`` of a decision in the arm's     both maps flip an event phase at each
past the previous event's              cycle or the one before reached the other map       arm, the report carries the phase it
``S + DEADLINE`` is cut at once, with  after its arm had cleared ``cut_pending``, and      was decided in, and a cut of another
``STATUS.forced``                      cut the new arm                                     phase is dropped
partial load at 67.0% against 65.2%    the hold counts and flags were clocked every        the hold state sits behind a gate of its
before the per-PID hold                cycle on the output side                            own (``u_hold_gate``), open only with an
                                                                                           entry switching off or a count running
=====================================  ==================================================  =========================================

The map now also reports an entry switching off only if its ``keep`` bit is set, which is what
the old compare through the active bank checked, so an entry that forwards nothing holds no
PID.

The sign-off bench list in ``design.json`` had stayed at the chains before release 1.7, so
the sign-off's bench, gatesim and mutants checks had never played the six cases of release
1.7. It now names the twelve chains of ``tb/Makefile`` (commit fcc205e).

Cases
-----

Each case fails on release 1.7 and passes on the mended RTL. Both are chained behind existing
runs, so the bench keeps twelve runs.

========================  ==========================================================  ===================================
case                      first failing line on release 1.7                           what it sends
========================  ==========================================================  ===================================
``splice_swap``           PID 0x100 packet 28 (from ins input, due at tick 36850)     an out event and a return with no
                          never left; packet 76 came instead                          swap, then an out cue that swaps the
                                                                                      insertion map while its tail from the
                                                                                      return is queued, then in the break a
                                                                                      return cue that swaps the network map
                                                                                      while its tail is queued
``deadline_cue``          register 0x02 reads 00002703, expected 00000003 under      seven events with ``DEADLINE`` 34;
                          mask 00002003                                               each later ``CUE_CMD`` frame ends 0 to
                                                                                      5 core cycles after the last byte of
                                                                                      a boundary packet of the other input
                                                                                      past the previous ``S + DEADLINE``
========================  ==========================================================  ===================================

``splice_swap`` first fails in its second event on release 1.7, where the insertion's swap
loses its tail. Its third event fails on release 1.7 on its own as well: in a scratch variant
with only that event, with the insertion on the network's PIDs or on its own, the first
insertion packet left at tick 77516 against 65865 at the latest, because ``off_any`` of the
network rose at the swap and held every insertion head until the network's old tail had left.
The case reads ``PACER_FULLNESS`` only after the last removal, because the pacer removes a unit
on the 90 kHz step after its removal time, up to 300 ticks after the model.

``deadline_cue`` was swept on release 1.7 from 4 cycles before to 6 cycles after the boundary
byte in a scratch variant: the cut hit at +2 and +3 for both the out and the return cue
(``STATUS`` 0x2701 and 0x2303), and every other step passed. The committed case tries each cue
kind at every second cycle, so a window two cycles wide falls on one of its steps. A window one
cycle wide could fall between them. ``DEADLINE`` is 34 rather than the default, to keep the
case at about 4 s of CPU, and the fault does not depend on its value.

The bench now takes about 51 s of CPU in the 12 runs (run fn15), over the 40 s that the
sign-off's note asks for, which makes its gatesim and mutants checks slower.

Layout
------

Release run 11 builds the RTL of commit feb7ad4 from synthesis in the project's own build
folder, by the flow of commit 8410084. Synthesis gave 45,674 cells, and the floorplan kept
release run 10's outline (core 2751.84 um, 53.14% estimated). The closing ECO stopped twice
before the run went through:

==============  ================================================================  ====================================
start           what stopped it                                                   mend
==============  ================================================================  ====================================
release-11a     the closing ECO's first round left -0.399 ns of slow setup on     a register-level gate with more than
                63 ``write_data`` endpoints of the assembler: their launch        0.9 ns of output slew gets a buf_8
                group ``head_word`` hung behind its gate (slgcp_1), which drove   beside it, as a slow balancing delay
                154 fF with 0.97 ns of slew and 0.82 ns of delay, so the group's  cell already did (commit d4f5eca)
                clock came at 6.09 ns against 4.69 ns for ``write_data``
release-11b     four nets without wires after the first round's route: three of   the incremental global route starts
                the new gate buffers' nets and the lead trim's new net on         ahead of the round's edits
                ``la_net_0``, made before ``global_route -start_incremental``     (commit 8a98b33)
                and never taken by it
==============  ================================================================  ====================================

The stages before the closing ECO are those of the first start. Their slow setup at each step:

==========================  ==============  ==============
step                        setup, slow     hold, slow
==========================  ==============  ==============
tree stage                  -0.407 ns       +0.030 ns
global route, repaired      -0.563 ns       -0.021 ns
first ECO, routed           -0.819 ns       -0.676 ns
first ECO, repaired         -0.191 ns       +0.082 ns
ECO round 1, routed         -0.684 ns       -0.083 ns
ECO round 1, repaired       -0.479 ns       +0.160 ns
closing round 1, routed     -0.723 ns       +0.077 ns
closing round 2, routed     -0.465 ns       -0.511 ns
closing round 3, routed     -0.158 ns       -0.124 ns
closing round 3, repaired   -0.040 ns       +0.094 ns
==========================  ==============  ==============

The first closing round put a buf_8 beside five register-level gates (two in the assembler, one
in the insertion map, two in the insertion writer) and three balancing delay cells, and the
second beside one more writer gate. Those groups then took their clock up to 0.7 ns earlier,
which opened hold misses into them (-0.511 ns routed in round 2) that the round's hold repair
mended. Two rounds were not enough, so the stage now takes up to three (commit 8410084). The
third round of release run 11 was run by hand on the second round's database with the stage's
own commands, and its database became the stage's output, since rerunning the first two rounds
at the same thread count gives the same databases. The stage's log of that run was lost when a
make call rebuilt the stage's key; the figures above are from the console output of the make
runs and of the third round. The whole run took about 11,600 s.

Results
-------

======================================  ===============================================  ==============
check                                   release run 11                                   run
======================================  ===============================================  ==============
verdict of ``make signoff``             SIGNOFF OPEN: 28 checks passed, mutants open     signoff-11
setup, every mode and corner            met (slack 57 of 57), worst flop +0.086 ns       signoff-11
                                        (slow, assembler ``write_data``)
hold                                    worst +0.086 ns (fast, insertion writer)         signoff-11
clocks, electrical                      33 of 33; 28 of 28                               signoff-11
DRC, LVS                                3 of 3 (10,953 s); 26 of 26                      signoff-11
gatesim, RTL checks                     24 of 24; 6 of 6                                 signoff-11
mutants                                 21 of 30 and 17 of 20 in control (listed)        signoff-11
TS insertion, SRAM leads                2.966 ns; 0.617 to 0.992 ns                      checks11
utilization                             53.0% of a 2751.84 um core (78,644 cells in      checks11
                                        1,443,658 um2 and the macros)
clock gating, scan                      98.3%; chains of 2733, 2732, 2732, 2732 flops,   checks11
                                        flush passes
partial / idle power, slow              63.2% (6.024 of 9.530 mW), missed; 14.0%        power-release11
IR drop, full load                      0.144% VDD, 0.127% VSS of 1.08 V                 power-release11
gate-level BIST and scan                all six cases pass; ``gls-fails`` fails as it    gls-release11
                                        must
own checks' failure cases               every one failed as it must                      checks11-fails
======================================  ===============================================  ==============

The partial-load ratio went from 67.0% to 63.2%, below release run 9's 65.2%. The unit table
(``runs/power-units-release11.txt``) puts the output scheduler at 0.415 mW in partial load,
against 0.972 mW in release run 10 and 0.739 mW in release run 9. Idle rose from 12.6% to 14.0%,
within its 15%: the free ``core_clk`` trunk draws 0.537 mW in every state against 0.445 mW, a
difference of the tree that the tree stage built, since the always-on group's RTL did not change.

The sign-off's record wrote its 17 figures to ``runs/signoff.csv``. The steps of ``make signoff``
after the sign-off command (own checks, load-state power and the failure cases) were also run
beside it, with the results above; the make run repeats them after the command.
