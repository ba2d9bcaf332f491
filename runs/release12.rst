Release run 12: every switch keeps its output PID and count until the count runs out
=====================================================================================

Testing release 1.8 (RTL feb7ad4, release run 11) showed one more fault of the hold state. The
output scheduler kept one hold record per map entry and loaded it at each switch of that entry,
also while the count of the entry's earlier switch still ran. After a map swap between two of an
input's events, the entry's second switch wrote its new output PID over the old one. The
input's packets from before the first switch then no longer counted as its tail on the old PID,
so the other input's count held them while they were due, and the input's own hold of that PID
was gone, so the two inputs' PES streams interleaved on it. Release 1.9 (RTL of commit 7116ba8)
mends it, and release run 12 lays it out from synthesis.

What went wrong and what changed
--------------------------------

=====================================  ==================================================  =========================================
fault on release 1.8                   cause                                               mend
=====================================  ==================================================  =========================================
an entry that switches off again,      one record per entry (``off_pid``, ``off_count``)   the record of an entry that switches off
with a new ``out_pid`` after a swap,   loaded at every switch of the entry, also while     again with another PID while it counts
while its earlier switch still         its count ran                                       moves, one cycle later, to one of 16
counts, loses that switch's tail and                                                       prior records of its input, which keep
hold: the input's old packets wait                                                         the PID and count until the count runs
while due and the two PES streams                                                          out; the new switch holds and counts from
interleave on the old PID                                                                  a one-cycle stage meanwhile
=====================================  ==================================================  =========================================

A switch with the PID that the entry's record already holds renews the count, as before, since
the later count covers the earlier one. The records of one input all count down on the same
queue. The prior records sit behind the hold state's own clock gate, which stays open while one
of them counts. The specification (Splicing) states their number, and that a 17th earlier switch
counting at once in one input is not kept. An assertion (``a_prior_record_free``) flags that
case; with one prior record in place of 16, ``splice_reswitch`` trips it (run prior1).

The mend took three forms of RTL, judged at the tree stage and at placement:

==============  ================================================================  ====================================
run             what the tools reported                                           what followed
==============  ================================================================  ====================================
release-12a     commit 3b01376 chose a free prior record for each entry in the    commit 38be7af: the moving record
                switch's own cycle, through a chain of sixteen lowest-free-bit    goes on one cycle in its entry, the
                picks behind the map's late switch decision: the tree stage's     new switch stands in a one-flop stage
                repair started from -2.974 ns on 888 endpoints (worst             per entry, and the n-th staged entry
                ``prior_pid``); stopped                                           takes the n-th free record (population
                                                                                  counts), from flops
release-12b     placed, func slow, ideal clocks: -0.889 ns from the writer's      commit 7116ba8: the moving record
                commit flag through the queue's next count, each entry's next     enters the multiplexer as it stands,
                count and a sixteen-way multiplexer into ``prior_count``;         and its prior record moves it on by
                stopped                                                           the same one-cycle rule
release-12c     placed -1.098 ns (``due[1]`` behind the head PID compares and     route stage: the repair runs on the
                ``prior_count`` behind the stage ranks, both unbuffered); tree    first global route's parasitics and
                stage -0.233 ns (hold +0.032 ns); global route without overflow   a second whole global route follows
                at -0.845 ns; the repair inside the incremental global route      (commit 53a5384)
                stopped with GRT-0228, an edge usage of 65533 against 3400, in
                its first setup pass
==============  ================================================================  ====================================

Cases
-----

==========================  ==========================================================  ===================================
case                        result                                                      what it sends
==========================  ==========================================================  ===================================
``splice_reswitch``         fails on release 1.8: network packet 6 on 0x100 left at     two rounds of a forced out event
(commit 08129ee)            tick 52392 against a window ending at 44598 (run case-18);  while 1 ms of network packets is
                            passes on release 1.9                                       queued, a network bank that maps
                                                                                        0x100 and 0x101 onto v and v + 0x100,
                                                                                        a forced return that swaps it in,
                                                                                        and a second forced out event
``splice_reswitch_wide``    passes on release 1.9; written to catch the mutants that    30 forced out events and 29 returns
(commits 8f365cc, e3a9783   the draw now places in the prior records                    on eight spliced entries per input,
and 4fb18eb)                                                                            each input's PIDs in a pattern of
                                                                                        its own that changes at every swap,
                                                                                        so that all 16 prior records of
                                                                                        both inputs are used, and network
                                                                                        entries 1 and 7 switch off under an
                                                                                        even PID and then the next odd one
==========================  ==========================================================  ===================================

Both cases check every packet against the model's order and departure window, no loss
(``DROPS`` 0), and in the generator one change of source per output PID and event, whole units,
and no packet more than two slot margins late.

Both cases pass on release 1.9, and the whole bench passes (run bench12). With one prior record
in place of 16, ``splice_reswitch`` trips ``a_prior_record_free`` (run prior1).

Mutants
-------

The prior records add logic that the sign-off's draw now reaches: six of the 50 mutants fell in
them (runs fn16 and fn17), and all six survived the bench of release 1.8. The first form of
``splice_reswitch_wide`` caught one (run fn17); its extension, with thirty out events and a PID
pattern of each input's own, caught three more (run fn18), and a second extension, with network
entries 1 and 7 switching off under an even PID and then under the next odd one, the fifth (run
fn19):

==============  ======================  ============  ============  ================================
run             bench                   over all      in control    survivors in the prior records
==============  ======================  ============  ============  ================================
fn15            release 1.8             21 of 30      17 of 20      none drawn
fn16            ``splice_reswitch``     20 of 30      14 of 20      27, 28, 31, 96, 98, 110
fn17            first wide case         21 of 30      14 of 20      27, 28, 96, 98, 110
fn18            extended wide case      22 of 30      16 of 20      28, 98
fn19            even and odd PID pair   23 of 30      16 of 20      98
==============  ======================  ============  ============  ================================

Mutant 98 keeps network prior record 2 out of its branch for a record moved while its switch
is still open. An earlier switch stays open only until its packet in flight is written, and
switching the same entry off again needs a return first, whose arm and bank swap wait for the
end of that packet, so no legal input is known to reach it (reasoning, not shown by a run).
The control figure is therefore one below release 1.8's 17 of 20, while it
passes the 14 that the limit needs.

Layout
------

Release run 12 started from synthesis on the RTL of commit 7116ba8 with the flow of commit
53a5384, at the thread counts of the flow (4, and 8 for routing):

==========================  ==============  ==============  ==========================================
step                        setup, slow     hold, slow      worst endpoint
==========================  ==============  ==============  ==========================================
placed (func, ideal)        -1.098 ns       -0.609 ns       ``u_out_sched/due[1]``
tree stage                  -0.233 ns       +0.032 ns
global route                -0.845 ns       -0.499 ns       ``u_assembler/write_data``
global route, repaired      -0.218 ns       -0.285 ns
first ECO, routed           -1.627 ns       -0.473 ns       ``u_out_sched/due[1]`` (499 endpoints)
first ECO, repaired         -1.174 ns       +0.080 ns       ``u_assembler/correct`` (97 endpoints)
==========================  ==============  ==============  ==========================================

The stages took 146 s (synthesis), 584 s (placement), 1674 s (tree), 4632 s (route, with its
second global route and detailed routing to no violation) and 2974 s (first ECO). The global
route had no overflow. The run was stopped in the stage that routes the first ECO's edits (its
detailed router at 29,702 violations after the first pass), since it could not reach the end
and the sign-off in the time left, and its closing stages would start from -1.174 ns.

The routed extraction puts the due flag of the insertion head behind the head PID compares,
which release 1.9 widened: each head's PID is compared with every entry record, stage flop and
prior record of both inputs, so every bit of ``head_pid`` drives over fifty compares, and the
or-trees of the hold and the tail follow before ``due``. The first ECO's repair took that path
from -1.627 ns to above -1.174 ns, and left the assembler's straddle correction (``correct``,
101 endpoints) as the worst. Release run 11's first ECO had repaired to -0.191 ns. A layout of
release 1.9 that can close needs the hold and tail matches registered, one cycle after the head
PID is taken, with the stamp fetch waiting one cycle more before the due flag is trusted; that
is an RTL change, and it has not been made.

Release run 13 later ran the same flow to the end and its closing stages repaired that setup on
the flow's own estimate (``runs/release13.rst``); registering the matches has not been needed to
reach the final GDS, and whether the final database meets setup is for the sign-off to judge.
