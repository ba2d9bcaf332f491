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
