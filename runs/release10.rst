Release run 10: splice order per output PID, and the core at 53%
================================================================

Testing release 1.6 (RTL 50c4eb6, release run 9) against the requirements, ISO/IEC 13818-1
and the specification showed that the mends of the interleave lost packets of inputs that
needed no hold at all. The inputs were aligned on every output PID, with video sent further
ahead of its PTS than audio, as encoders normally send it. Separately, the routed core was at
54.8% where the requirements ask for 53%. The RTL of commit 4fe8129 and the floorplan of
commit 6a79310 mend both, and release run 10 lays them out from synthesis in a clean clone.

What went wrong and what changed
--------------------------------

=====================================  ==================================================  =========================================
fault on release 1.6                   cause                                               mend
=====================================  ==================================================  =========================================
at a return, insertion audio units     the network's first switch on air switched off      no cut; insertion entries switch off at
before ``S`` are dropped, and a video  every insertion entry with ``splice`` set           their own boundaries, like the network's
unit still arriving is cut short       (``event_cut[INS] = on_air_first[NET]``)            at an out event
at an out event with a large lead,     the coming input's in-point, and every packet       the going input holds each output PID
the insertion lookahead overflows      behind it, waited until every armed entry of the    only until its own entry on that PID has
                                       going input had switched, so the insertion waited   switched and the packets committed
                                       for the network's audio, 3.2 ms behind its video    before that switch have left
a going source that stops altogether   the deadline was judged on each input's own         a boundary past the deadline on either
held the coming input until            boundaries only, and the cut covered the return     input switches what the other input
``CTRL.cue_force``                     alone                                               has armed, a pending arm included
the core routed at 54.8%               the floorplan fixed the core at 2691.36 um, the     the square core is sized at the
                                       53% square of release 1.0's netlist, under the      floorplan for 53% of the netlist laid
                                       old die area limit                                  out, on the nearest 30.24 um step
=====================================  ==================================================  =========================================

The map reports to the scheduler which of its entries are armed to go off air, which
switched off in the cycle, and which carry a PID that the scheduler asks about. The scheduler
keeps, for each entry of each input, the count of that input's packets committed before the
entry switched off and not yet granted, and a head whose PID an entry of the other input
still holds is not due (``rtl/out_sched.sv``). The first bench run of that RTL stopped the
output in ``cue_stream``: an automatic return armed while the network's packets from before
the out event were still queued, so the network's own old packets on 0x100 waited for the
insertion's hold on 0x100, and the insertion's in-point waited for that same network tail
(both inputs owning the other's head PID, seen in a trace of the scheduler). A head inside
its own input's count for its PID was committed before that input went off air on the PID,
so no hold applies to it (commit 4fe8129, specification, Splicing). The in-point mark, the
one-hold limit (design review M2) and the return's cut (M3, M6) are gone.

Cases
-----

Each case fails on release 1.6 and passes on the mended RTL. They are chained behind
existing runs, so the bench keeps twelve runs. The cases send video, audio and data on both
inputs, each stream the same distance ahead of its PTS on both, so that on each output PID
the going input's last unit before ``S`` arrives together with the coming input's first.
Besides the model's expected output, the case generator checks that the model sends every
unit whole and in order on both timed PIDs with ``DROPS`` zero and ``STATUS.forced`` clear
(``whole_units_check``), and the testbench fails on any non-zero ``DROPS`` read in a case
that allows no loss.

========================  ==========================================================  ===================================
case                      first failing line on release 1.6                           what it sends
========================  ==========================================================  ===================================
``splice_return``         PID 0x100 packet 8 left at tick 11088, later than 9213      out and return, inputs aligned
``splice_return_ahead``   PID 0x100 packet 8 left at tick 11088, later than 10982     the insertion one video unit ahead
``splice_return_behind``  PID 0x100 packet 15 (insertion, due at tick 13614) never    the insertion one video unit behind
                          left, packet 20 came instead
``splice_lead``           PID 0x100 packet 10 left at tick 47996, later than 7957     out event, video sent far ahead of
                                                                                      audio, units of many packets
``return_stopped``        PID 0x101 packet 10 (insertion, due at tick 13738) never    the insertion source stops before
                          left, packet 13 came instead                                the return's ``S``
``out_stopped``           output still missing packets after 60000 ticks              the network source stops before
                                                                                      the out event's ``S``
========================  ==========================================================  ===================================

``splice_return`` and ``splice_return_ahead`` first fail at the out event on release 1.6,
where the whole-input hold makes the insertion wait for the network's audio. With the
departure windows opened in a scratch copy of the bench, release 1.6 then drops insertion
audio on 0x101 from packet 10 on at the return. The existing interleave case
(``splice_order``, an insertion sent several units ahead) still passes its check, with two
network video packets between the two inputs' video switches in every corner.

``whole_units_check`` fails with the release 1.6 model (``splice_return`` three audio packets
short, ``splice_lead`` 18 insertion drops). The check of the two stopped cases
(``stopped_check``: the event ends at the deadline with ``STATUS.forced``, nothing dropped,
every packet leaves) fails with the release 1.6 model on ``return_stopped`` (``STATUS``
0x100100, forced clear, because the return's cut ended the event).

Not covered by a case: a quick return with the network's old tail still queued is covered by
a model test and by ``cue_stream``'s automatic return, not by a dedicated case, and no case
puts a packet of the other input within a few core cycles of a deadline cut, where the model
applies the cut at once and the RTL a few cycles later.

The bench now takes about 49 s of CPU in the 12 runs on a loaded machine, against 34 s idle
and 44 s loaded before.

Layout
------

Release run 10 builds the RTL of commit 8c33804 from synthesis in a clean clone, by the flow of
that commit, with the closing ECO of commit 6a65f28. Its first three starts stopped, each on a
cause that the next one mends:

==============  ================================================================  ====================================
start           what stopped it                                                   mend
==============  ================================================================  ====================================
release-10a     the route stage's repair ended with GRT-0232: a pile of cells     the tree stage takes out the delay
                in the centre band, where the tree stage's setup repair had       chains that its setup repair strings,
                strung rebuffer chains of about 10 and 30 cells on the            as the ECO rounds do
                insertion timeline's subtract (-0.444 ns at the tree stage)       (commit 95f482c)
release-10b     -11.1 ns at the tree stage: ``remove_buffers`` matched none of    each chain buffer is found by object,
                the 69 chain buffers (the backslash of ``g_input\[1\]`` doubled   and a name that finds nothing stops
                on the way to ``get_cells``) and so stripped every buffer, the    the stage (commit a04ad8e)
                clock tree's too
release-10c     the route stage's repair left -1.038 ns on the insertion          ``delta`` written as one adder with
                timeline's ``delta`` and its incremental global route ended       the borrow as carry in, 1.04 ns
                with congestion (GRT-0116); synthesis had built the subtraction   shorter before placement
                as two carry chains in series                                     (commit 8c33804)
==============  ================================================================  ====================================

The fourth start ran through every stage in 7,930 s (the route stage 1,396 s, the three ECO
stages 4,756 s). Sign-off of that database without drc (run quick10) failed one check, clocks,
on port skew in func and bist at slow and typical: bist_fail 1.08 ns after the mean clock
arrival of 4.95 ns, bist_done and cue_irq 0.74 ns, against 0.5 ns. The ECO rounds had judged
port registers against the mean of the port registers alone, which the late BIST status
registers pulled up, so cue_irq and four scan chain tails took delay cells as well. The
closing ECO now moves a late port register to the latest net of its own clock path that the
clock reaches by the mean of all registers, and removes what is left driving nothing
(commit f0e5775). Its first run walked through the BIST controller's group gate and clocked
bist_fail and bist_done ahead of it, which would drop their enables, and was stopped in its
first round (release-10e). The walk now stops at a clock gate (commit 6a65f28). The closing
ECO ran again on the same ECO database, followed by the final stage and the views.

Its first run moved the four scan chain tails onto a split buffer's net, which then drove 12
pins against the kit's limit of 8 (electrical failed in every mode, run quick10b). The walk now
stops below a net that would go over eight pins (commit 3a8095f). The closing ECO then ran a
third time on the same ECO database: round 1 moved all seven port registers and met setup
(-0.867 ns routed, 0.000 after sizing), round 2 gave ``bist_done`` three delay cells, and the
final stage and the views followed. This is release run 10's final database.

Results
-------

======================================  ===============================================  ==========
check                                   release run 10                                   run
======================================  ===============================================  ==========
setup, every mode and corner            met (slack 57 of 57), worst flop +0.302 ns       quick10c
                                        (slow, ``out_sched`` ``due[1]``)
hold                                    worst +0.109 ns (fast, ``u_idx_ins`` address)    quick10c
electrical                              28 of 28                                         quick10c
clocks                                  30 of 33: port skew met; ``bist_fail``'s clock   quick10c
                                        pin at 228.9 ps against 150 ps at typical, in
                                        func, shift and bist
TS insertion, SRAM leads                3.035 ns; 0.655 to 0.967 ns                      checks10
utilization                             52.5% of a 2751.84 um core (76,434 cells in      checks10
                                        1,407,998 um2 and the macros)
clock gating, scan                      98.3%; chains of 2680, 2679, 2679, 2679 flops,   checks10
                                        flush passes
partial / idle power, slow              67.0% (6.532 of 9.752 mW), missed; 12.6%         power-release10
IR drop, full load                      0.142% VDD, 0.134% VSS of 1.08 V                 power-release10
own checks' failure cases               every one failed as it must, the routed          checks10-fails
                                        utilization check among them (71.9% in a
                                        2351.84 um core)
======================================  ===============================================  ==========

The partial-load ratio went from 65.2% to 67.0%. The unit table (``runs/power-units-release10.txt``)
puts the difference in the output scheduler, 0.972 mW in partial load against 0.739 mW in
release run 9: the per-entry tail counts and the PID compares of the per-PID hold sit on the
output side's clock, which runs in both states.

Not run on release run 10: ``make signoff`` (the sign-off's drc check takes about 3.5 hours
on this die), the gate-level BIST and scan cases, ``make gls-fails`` and ``make power-typ``.
The bist_fail clock slew is mended in the closing ECO of commit 2ef8d12 (a buf_8 beside a
driver weaker than a buf_4), which has not yet been laid out in a run that sign-off judged.

Release run 10g runs the closing ECO of commit 2ef8d12 again on the same ECO database, in a
copy of release run 10's build: a moved port register whose new net is driven by a cell
weaker than a buf_4 takes a buf_8 beside that driver. ``bist_fail`` now hangs behind a buf_8
beside its group gate, and sign-off of slack, clocks and electrical passes on it (run clk10g:
57 of 57, 33 of 33 and 28 of 28). No other check has run on release run 10g.
