Elbert-TSS board integration
============================

Elbert-TSS is a single die in a ring of 80 um wide I/O pads on IHP SG13G2. It takes two
8-bit TS inputs and drives one TS output, all on a 27 MHz TS clock, runs its core on a
108 MHz clock, and is set up and cued by the card's microcontroller over SPI. This note
gives what the card needs: pads, supplies, clocks, resets, the SPI and cue sequences, the
test procedures, the loads we assumed and the power. Behaviour is in the Elbert-TSS
specification and the registers in the Elbert-TSS interface description.

Figures come from release run 11 (the routed chip of release 1.8, judged SIGNOFF OPEN by
``make signoff`` in run signoff-11 and by the project's own checks in run checks11) and run power-release11
(load-state power and IR drop on its final netlist), except where a section names another run.
Release 1.9 (RTL of commit 7116ba8) changes only the output scheduler's splice holds (see
Start-up and cue sequence below). Its layout, release run 13 of commit a96eefe, reached the final
GDS, on which the sign-off's drc and lvs pass and nothing else has run, so release run 11 of commit
1d190dd is the last layout that was signed off (SIGNOFF OPEN), and the release 1.9 mend is not in it.

Pads
----

The die is the square core plus 362.88 um on each side, and the core is sized at the
floorplan for 53% utilization of the netlist being laid out. Release run 10's die is
3477.60 um square (12.09 mm2). Each edge holds one row of pads, 180 um deep, whose order
comes from ``flow/pad_ring.py``. Every supply pad keeps a 10 um filled gap to
its neighbours, and I/O filler cells close every other gap, so the pad ring's rails are
continuous. The ring holds 70 pads. The 70th is an ``IOVSS`` pad between ``core_clk`` and
``ts_clk``, which gives both clock inputs a quiet ground return.

``make gls-pads FLOW_OUT=build/flowN`` writes the list of that run's final database, with
every pad's edge, position, cell and centre, to ``build/gls/flowN/pads.txt``. The short
table gives the order from the south end of the west and east edges and from the west end
of the south and north edges.

=====  ====  ============================================================================
edge   pads  order
=====  ====  ============================================================================
west   24    ``ts_net_data[0..7]``, ``ts_net_valid``, ``ts_net_start``, ``iovdd_west``,
             ``iovss_west``, ``ts_ins_data[0..7]``, ``ts_ins_valid``, ``ts_ins_start``,
             ``vdd_west0``, ``vss_west0``
north  12    ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``cue_irq``, ``rst_n``,
             ``iovdd_north``, ``iovss_north``, ``vdd_north0``, ``vss_north0``,
             ``vdd_north1``, ``vss_north1``
east   14    ``ts_out_data[0..4]``, ``iovdd_east``, ``iovss_east``, ``ts_out_data[5..7]``,
             ``ts_out_valid``, ``ts_out_start``, ``vdd_east0``, ``vss_east0``
south  20    ``vdd_south0``, ``vss_south0``, ``test_mode``, ``scan_en``, ``mbist_en``,
             ``scan_in[0..3]``, ``core_clk``, ``iovss_clock``, ``ts_clk``,
             ``scan_out[0..3]``, ``iovdd_south``, ``iovss_south``, ``vdd_south1``,
             ``vss_south1``
=====  ====  ============================================================================

Inputs use the kit's ``IOPadIn``. ``spi_miso`` has the 4 mA output pad, and the TS outputs,
``cue_irq`` and ``scan_out[3:0]`` have the 16 mA pad. No pad is bidirectional. The board
must drive every input to a defined level, the test pins included.

Supplies
--------

==========  ====================  =====  ===============================================
supply      pads                  count  use
==========  ====================  =====  ===============================================
``VDD``     ``vdd_*``             6      core and SRAMs, 1.2 V (1.08 to 1.32 V)
``VSS``     ``vss_*``             6      core ground
``IOVDD``   ``iovdd_*``           4      pad drivers and receivers, 3.3 V
``IOVSS``   ``iovss_*``           5      pad ground
==========  ====================  =====  ===============================================

The core supply pads come in adjacent ``vdd``/``vss`` pairs, at least one pair on each edge,
and feed a core ring on the two top metals. Each edge also has one ``iovdd``/``iovss``
pair, and the south edge a second ``iovss`` pad between the clock inputs. Timing was
analysed at 1.08 V and 125 C (slow), 1.2 V and 25 C (typical) and 1.32 V and -40 C (fast).

Clocks
------

==============  ===================  ==================================================
clock           frequency            source
==============  ===================  ==================================================
``core_clk``    108 MHz (9.259 ns)   four times the card's 27 MHz reference
``ts_clk``      27 MHz (37.037 ns)   the TS interface of the card, for all three ports
``spi_sclk``    up to 25 MHz         the microcontroller, only inside frames, mode 0
==============  ===================  ==================================================

The three clocks are asynchronous to each other inside the chip, so the board needs no
phase relation between them. ``core_clk`` must run whenever the chip is out of reset,
because system time, the reset synchronizers and the SPI hand-over all sit on it. In scan
shift every clock pin is driven at 25 MHz and in phase (see Scan).

Resets
------

Power up with ``rst_n`` low, then start ``core_clk`` and ``ts_clk`` and keep ``rst_n`` low
for at least 20 ``core_clk`` cycles (five ``ts_clk`` cycles), which is what the gate-level
runs used. ``rst_n`` is asynchronous and enters a synchronizer in each domain, so its rising
edge may come at any time. SPI frames are ignored while ``rst_n`` is low, and the first
frame can follow 40 ``core_clk`` cycles after release. Keep ``test_mode``, ``scan_en`` and
``mbist_en`` low in normal operation.

Two soft resets are started over SPI, and the chip clears each bit once every domain it
reaches has seen it, which takes at least two cycles of the slower clock. The host polls
``CTRL`` until the bit reads 0.

=================  =============  ======================================================
reset              register bit   resets
=================  =============  ======================================================
core datapath      ``CTRL[4]``    parsers, map on-air and armed bits, lookahead writers,
                                  index, splice controller and ``CUE_EVENT_ID``, pacer,
                                  restamper offsets and the output path
TS ports           ``CTRL[5]``    both TS receivers, both input FIFOs and the output path
=================  =============  ======================================================

Neither touches the SPI domain. A reset cuts a packet on the output, and the output
restarts with a whole packet.

SPI access
----------

A frame is 56 bits, most significant bit first, with ``spi_cs_n`` low for the whole frame
and high for at least 40 ns between frames. The host changes ``spi_mosi`` on the falling
edge of ``spi_sclk``, and the chip samples it on the next falling edge. The chip launches
each ``spi_miso`` bit on a rising edge and drives it valid no later than 21 ns after it, and
the host samples it on the next rising edge (bit 31 is launched on the 24th).

===========  ================================================================
bits         content
===========  ================================================================
55           1 for a write, 0 for a read
54 to 48     0
47 to 40     register address
39 to 32     turnaround, ``spi_miso`` low
31 to 0      write data, while ``spi_miso`` returns the register's value
===========  ================================================================

For example, a read of ``ID`` sends ``00 00 00 00 00 00 00`` and returns 0x45545353 in the
last four bytes, and a write of 0x3 to ``CUE_CMD`` (0x0E) sends ``80 0E 00 00 00 00 03``.
A write takes effect after the 56th bit, and a frame cut short has no effect.

Start-up and cue sequence
-------------------------

After reset the host loads the maps, enables the ports and then cues breaks. Each step is
one frame.

#. Read ``ID`` (0x00) and check 0x45545353.
#. Write the standby network entries ``NET_MAP[e]`` (0x40 + e) and insertion entries
   ``INS_MAP[e]`` (0x50 + e), packed as ``[31:19] in_pid``, ``[18:6] out_pid``,
   ``[5:4] class``, ``[3] keep``, ``[2] splice``, ``[1:0] program``.
#. Set both ready bits in ``BANK`` (0x04, value 0x3), then pulse ``CTRL.swap_net`` and
   ``CTRL.swap_ins`` (0x01, bits 8 and 9). Read ``NET_ACTIVE`` and ``INS_ACTIVE``
   (0x60 + e, 0x70 + e) to confirm.
#. Write ``SPLICE`` (0x06) with the network program to replace and the insertion program
   that replaces it, and ``CUE_PID`` (0x05) with the SCTE-35 PID and bit 16 if the
   network stream carries its own cues.
#. Write ``IRQ_ENABLE`` (0x03) with the ``STATUS`` bits that should raise ``cue_irq``,
   for example 0x00000700 for ``cue_received``, ``break_started`` and ``break_ended``.
#. Write ``CTRL`` with ``out_enable``, ``net_enable`` and ``ins_enable`` (0x7).

A register cue then takes three writes of the event and one of the command.

#. ``CUE_PTS_LO`` (0x0A) and ``CUE_PTS_HI`` (0x0B) with the event PTS on the network's
   90 kHz timeline.
#. ``CUE_DURATION_LO`` (0x0C) and ``CUE_DURATION_HI`` (0x0D) with the break length, if
   the break should end by itself.
#. ``CUE_CMD`` (0x0E) with bit 0 set for out of network and bit 1 if the duration is
   valid. The write issues the cue.

``STATUS[1:0]`` moves from IDLE to OUT_ARMED and to BREAK once every armed component has
switched at its first access unit at or after the event PTS. A return cue (``CUE_CMD``
with bit 0 clear, in BREAK) brings the network program back the same way. If a component
never reaches the event, the ``DEADLINE`` register (0x09, 1 s by default) forces the
switch and sets ``STATUS.forced``, and ``CTRL.cue_force`` does the same at once. Sticky
``STATUS`` bits are cleared by writing 1 to them, and ``cue_irq`` falls once no enabled
sticky bit is left.

On an output PID that both programs use, the coming program's first packets wait until the
going program's last packets on that PID before the event have left, so the insertion server
may send ahead. Each output PID waits only for its own going component, also when a map swaps
at the cue, and the waiting input's later packets wait behind it. From release 1.9 this also
holds when an entry switches off again, after a swap, while the packets of its earlier switch
are still queued: each input keeps up to 16 such earlier switches at once (specification,
Splicing). A 17th is not kept, and then the input's due packets can wait behind the other
input's hold and the two inputs' packets can interleave on the old output PID. Each out event
that follows a return with a swap onto new output PIDs takes one for each spliced entry whose
``out_pid`` changed, and each counts for about DELAY, so the host should let at most 16 entries
of an input switch off again under a new ``out_pid`` within DELAY. That is a known fault of
release 1.9, not a rule of the specification. Release 1.8, the chip of release run 11, keeps only the latest switch of each entry,
so on that chip the host should not let a swapped entry switch off again while the packets
queued before its earlier switch are still waiting, about the lookahead time (DELAY) after that
switch. Its lookahead holds 168 packets, about 1.2 ms at full
rate, so while a going component that has stopped before the event holds its PID until the
deadline, packets of the waiting input beyond that are dropped and counted in ``DROPS``. A
short ``DEADLINE`` or ``CTRL.cue_force`` ends such a wait. A deadline reached on either input
ends the event on both, so a source that stops altogether holds nothing past it.
Force a break only once both programs have sent a PCR, because the insertion's timestamps are
moved with the program offsets.

Scan
----

Scan shift runs every clock pin at 25 MHz with the mode pins held static. Capture and
pattern generation are not part of this hand-off.

==================  ===================================================================
pin                 shift
==================  ===================================================================
``test_mode``       1, opens every clock gate and holds every reset inactive
``scan_en``         1
``mbist_en``        0
``core_clk``        40 ns period, in phase with ``ts_clk`` and ``spi_sclk``
``scan_in[3:0]``    changed at the falling clock edge, 20 ns ahead of the shifting edge
``scan_out[3:0]``   strobed at the falling clock edge, 20 ns after the shifting edge
``rst_n``           1
==================  ===================================================================

The four chains hold 2733, 2732, 2732 and 2732 flops (release run 11). Each starts at the
flop nearest its ``scan_in`` pad and ends at the one nearest its ``scan_out`` pad. Chain 3
crosses clock domains through three lockup latches and returns a bit after 2651 shift edges,
the others after as many edges as they have flops. ``build/flow/scan_chains.txt`` lists the
chains of a run. Hold ``test_mode`` and ``scan_en`` high for four shift cycles before the
first bit that counts, because the clock gates' latches take ``test_mode`` on the clock's
first low phases.

Memory BIST
-----------

The BIST runs one March C- pass over all twelve SRAMs in parallel at the full core clock.

#. Release ``rst_n`` with ``test_mode`` and ``scan_en`` low and ``core_clk`` at 108 MHz.
#. Raise ``mbist_en``. It is synchronized inside, so it needs no timing to the clock. The
   datapath is held in reset from then on.
#. Wait for ``scan_out[0]`` (done). ``scan_out[1]`` (fail) is high if any macro failed,
   and ``scan_out[3:2]`` stay low.
#. Read ``BIST_STATUS`` (0x1B) over SPI for the failing macros in bits 15 to 4.
#. Lower ``mbist_en``. Done, fail and ``BIST_STATUS`` clear, and the datapath leaves its
   hold.

Done and fail change at most once in two core cycles, and each reaches its pad within two
core periods less 1 ns of the ``core_clk`` edge that sets it, so the tester can strobe
them against ``core_clk`` or simply after the run.

=====  ============  =====  ============  =====  ============
bit    macro         bit    macro         bit    macro
=====  ============  =====  ============  =====  ============
4      ``la_net_0``  8      ``la_ins_0``  12     ``idx_net``
5      ``la_net_1``  9      ``la_ins_1``  13     ``idx_ins``
6      ``la_net_2``  10     ``la_ins_2``  14     ``trj_net``
7      ``la_net_3``  11     ``la_ins_3``  15     ``trj_ins``
=====  ============  =====  ============  =====  ============

Gate-level runs
---------------

``make gls FLOW_OUT=build/flowN`` simulates the final netlist of a run with its routed
delays in Icarus Verilog and prints one ``CHECK`` line for each case. The SDF of each
corner and mode is written by OpenROAD from the final database, that corner's Liberty and
extracted SPEF and the mode's constraints. The slow corner takes the late value of each
delay and the fast corner the early one. Each case has its own target, and
``make gls-fails`` shows that the BIST check fails on a run with a stuck macro bit when it
expects a pass, and that the scan check fails on a corrupted expected pattern. A case also
fails on any SDF annotation message, so a delay that Icarus could not place never passes
unseen.

========================  ============================================================
case                      run
========================  ============================================================
``gls-bist-slow``         BIST at 108 MHz to done, fail low and ``BIST_STATUS`` 0x1
``gls-bist-stuck-slow``   the same with read bit 5 of ``la_ins_2`` stuck at 0, which
                          must end with fail high and only ``la_ins_2`` named
``gls-scan-slow``         a walking 1 and a 0011 pattern through all four chains at
                          25 MHz, returned after each chain's listed shift count
``gls-*-fast``            the same cases with the fast corner's SDF
========================  ============================================================

Run gls-release9 ran every case on the final netlist of release run 9, all six side by side,
and all passed. Each took 3,909 to 4,158 s of simulation, nearly all of it in the SDF
annotation (see Open items). Run gls-release8 had passed the same six cases on the netlist of
release run 8, and ``make gls-fails`` ran on that netlist, where both checks failed as they
must. Run gls-release11 ran the cases on the final netlist of release run 11, four side by
side, and all six passed: BIST done after 10273 core cycles at slow with ``BIST_STATUS`` 0x1,
the stuck bit named ``la_ins_2``, and every scan chain returning its pattern. Each took 4,305 to
5,542 s. ``make gls-fails`` ran on that netlist, and both checks failed as they must.

==========================  ======  =======================================================
case                        result  figures
==========================  ======  =======================================================
``gls-bist-slow``           PASS    done 10,273 core cycles after ``mbist_en``, fail low,
                                    ``BIST_STATUS`` 0x00000001
``gls-bist-fast``           PASS    done after 10,272 cycles, the same status
``gls-bist-stuck-slow``     PASS    fail rose after 3,093 cycles, ``BIST_STATUS``
                                    0x00000403 naming ``la_ins_2``
``gls-bist-stuck-fast``     PASS    fail rose after 3,092 cycles, done after 10,272,
                                    ``BIST_STATUS`` 0x00000403 naming ``la_ins_2``
``gls-scan-slow``           PASS    every chain returned its walking 1 and 0011 after 2653,
                                    2653, 2653 and 2651 shift edges
``gls-scan-fast``           PASS    the same
``gls-bist-stuck-fails``    passes  ``CHECK gls_bist_slow FAIL la_ins_2 none`` (gls-release8)
``gls-scan-fails``          passes  ``CHECK gls_scan_slow FAIL 1 0`` (gls-release8)
==========================  ======  =======================================================

Every BIST run read ``ID`` as 0x45545353 over SPI, and ``spi_miso`` changed 9.254 ns
(slow) and 3.852 ns (fast) after the rising ``spi_sclk``, which shows that the pad and tree
delays were annotated. The scan runs shift four preamble cycles before the pattern, which
the check does not judge (see Scan).

Icarus has no timing checks, so a setup or hold miss shows only as a wrong value in these
runs. Its SDF reader also needs the netlist and SDF in a form of their own, which
``scripts/gls/plain_names.py`` produces. Escaped instance names become plain identifiers
and the per-bit SRAM output delays become one bus delay. Wires onto the SRAM data pins are
left out, the longest being 0.023 ns in release run 8. Wires onto the macros' BIST pins
are written after those onto their functional twins, since Icarus adds a delay to a net
that drives both only in that order.

Board loads
-----------

Timing was closed with these loads and drives at the pins.

==========================================  ========================================
pins                                        assumed
==========================================  ========================================
``ts_out_*``                                10 pF
``spi_miso``, ``cue_irq``, ``scan_out*``    5 pF (one CMOS input and a short trace)
every input                                 1.0 ns transition
==========================================  ========================================

The chip drives the TS outputs valid no later than 12.1 ns after the rising ``ts_clk`` edge
at the pin into 10 pF, which leaves the modulator 24 ns of the period, and the TS inputs must
be valid from 24 ns after one edge until 2 ns after the next. These
loads are above the pads' Liberty capacitance limits but inside their delay tables. A
heavier trace needs the timing rerun.

Power and IR drop
-----------------

Run power-release11 analysed the three load states of the specification at the slow corner
(1.08 V, 125 C), where the targets are judged, from the testbench runs on the final netlist of
release run 11 with its slow SPEF. The SRAM figures come from the macros' Liberty tables and
access counts only, so every figure that includes them is an estimate. The IR drop is static,
on the routed grid, and the 1.25 x rows scale it to 1.25 times each state's power, against 2%.
``make power-typ`` gives the typical figures from the same activity: 11.463, 7.176 and
1.422 mW of core power (62.6% and 13.1% of full, run power-typ-release11).

==========================  ==============  ==============  ==============
figure, slow corner         full            partial         idle
==========================  ==============  ==============  ==============
standard cells              8.958 mW        5.631 mW        1.254 mW
SRAMs (estimate)            0.572 mW        0.393 mW        0.051 mW
core (estimate)             9.530 mW        6.024 mW        1.306 mW
pads                        4.492 mW        2.976 mW        0.037 mW
total (estimate)            14.022 mW       8.999 mW        1.343 mW
IR drop VDD                 0.144%          0.102%          0.051%
IR drop VSS                 0.127%          0.081%          0.035%
IR drop at 1.25 x, VDD      0.180%          0.128%          0.064%
IR drop at 1.25 x, VSS      0.159%          0.101%          0.044%
==========================  ==============  ==============  ==============

Full load is both inputs at full rate through a splice, partial is the network alone
passing through, and idle has no traffic with the output disabled. The static IR limit is
1.6% at full load, which is 2% at 1.25 times the full load's power.

Open items
----------

The chip is not signed off. These items are open at release run 11, with their figures, and
``signoff/pending`` gives each cause and the attempts made. Setup, hold, slew, capacitance,
clock slew and port skew are met at every mode and corner, and DRC, LVS, IR drop, gatesim
(24 of 24) and the RTL checks pass. ``make signoff`` gave SIGNOFF OPEN with mutants open (run
signoff-11).

==========================  ====================================================================
item                        state
==========================  ====================================================================
partial / full core power   63.2% against 55% at slow (estimate), bound 62.1% by the
                            pass-through path
mutants                     23 of 30 caught (26 needed), 16 of 20 in control logic (14 needed)
                            on the RTL of release 1.9 (run fn19); 21 of 30 and 17 of 20 on
                            release 1.8 (run fn15)
release 1.9 layout          release run 12 has not finished; the chip of these notes is release
                            1.8 (release run 11), without the release 1.9 mend
gate-level timing checks    Icarus evaluates no setup or hold checks, and each case spends
                            about 40 minutes annotating, because Icarus finds every SDF cell by
                            a linear search of the flat top scope
==========================  ====================================================================
