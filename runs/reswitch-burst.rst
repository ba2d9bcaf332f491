Case splice_reswitch_burst on release 1.9 (runs bench-burst, burst-noassert, burst-24 and fn20)
===============================================================================================

The case (commit fc99c43) plays six forced out events within about half a millisecond, each
but the last followed by a forced return at which the network's standby bank swaps in. DELAY
is 1 ms, VBV_SIZE 4095, DEADLINE at its reset value, and both inputs send the programs of
``splice_reswitch`` at full rate. The network's map has its video, audio and data on 0x100 to
0x102, the cue PID 0x1F0 with splice clear on entry 5, and four spliced data entries (3, 4, 6
and 7, input PIDs 0x110 to 0x113) that carry no packets. The bank loaded in the break of out
event k maps those four onto 0x400 + 0x10 k to 0x403 + 0x10 k, and the bank of the fifth
break also maps the video and audio onto 0x6B3 and 0x7B3. The insertion maps 0x300 to 0x302
onto 0x100 to 0x102.

The reference model, which keeps every switch's hold as long as the specification (section
Splicing) asks, gives in each timing corner:

.. code-block:: text

   forces at 1500, 1545, 1600, 1668, 1723, 1769, 1823, 1869, 1949, 1995, 2050 us after the enables
   53 packets on 4 output PIDs, none optional, none lost or late by more than 139 ticks
   network tail ahead of the insertion on 0x100 and 0x101, at most 3 changes of source on a PID
   earlier switches of the network counting at out events 1 to 6: 0, 4, 8, 12, 16, 22
   the last of them counting until 883 us after the sixth out event

The generator stops the case when these figures are not met. On the same sequence with the
video and audio swap of the fifth break left out it stops with 20 earlier switches counting at
the sixth out event, where the check asks for 22.

=================  =================================================  ===========================
run                what ran                                           result
=================  =================================================  ===========================
bench-burst        ``make bench``, RTL 7116ba8, bench fc99c43         the twelve runs of the
                                                                      sign-off's bench pass;
                                                                      ``splice_reswitch_burst``
                                                                      fails: ``a_prior_record_free``
                                                                      at 2095.691 us, the sixth
                                                                      out event
burst-noassert     the same, with that one assertion taken out of a   BENCH FAIL: the network's
                   copy of ``out_sched.sv``                           packet 8 on 0x101 (due at
                                                                      tick 58572) never leaves;
                                                                      packet 11 comes instead
burst-24           the same, with 24 prior records in place of 16 in  passes (5.14 s of CPU)
                   a copy of ``out_sched.sv``
fn20               ``signoff run --only lock,design,bench,coverage,   bench fails on that run;
                   mutants`` with the case as the last of the second  coverage stops on it;
                   sign-off run                                       mutants open and unmeasured,
                                                                      since a run fails with no
                                                                      mutant on
=================  =================================================  ===========================

After fn20 the case runs as a thirteenth run of ``make bench`` (``tb/Makefile``) and not in the
sign-off's twelve (``design.json``), where it would leave coverage and the mutants figure
unmeasured. The RTL is unchanged.

Why the design has no mend (reasoning, not shown by a run)
---------------------------------------------------------

By the rules of the specification (Splicing), whether a packet of one input on output PID Q
is due can depend on whether the other input switched off an entry under ``out_pid`` Q after
that input's oldest queued packet was committed, through any number of events back. The host
chooses those PIDs: each out event after a return with a swap switches every spliced entry
off under the ``out_pid`` that the swap gave it, and in this case one event pair with its bank
load takes about 100 us, against a count that runs for up to DELAY (below 55,925 base units,
0.62 s). Within one count the network can therefore switch off entries under thousands of
distinct output PIDs, all still counting while its packets from before the first switch are
queued, and the host can then load any one of them into the insertion's map.

That hold decides the output, for example, when the network's oldest packet is one of an
entry with splice clear (a cue or table PID) held by the insertion's pending arm at a return
whose insertion source stopped inside a packet (a pending arm holds every output PID until it
takes effect). The rules then hold the insertion's due packet on Q, since the network's tail on
Q waits behind that held packet, and let the insertion's packets on other PIDs leave. The same
holds for the insertion's tail kept back by the pacing rule while the network's packet on the
old PID is due. A design that grants as the rules ask must know, for any PID that the host may
choose, whether it is among those switched off within the count: up to all 8192 output PIDs
of each input, each with its count.

So no fixed number of records can be shown to suffice from the design, since legal input
bounds them only by the number of events that fit in DELAY. A hold with no record per earlier
switch needs state per output PID instead: a table of 8192 entries per input, several times
the design's flops, while its twelve SRAM macros are taken by the lookaheads, the index logs and
the trajectories. The
design keeps its 16 prior records, the case fails, and the fault is listed as open.
