Elbert-TSS interface
====================

This is what the chip shows at its pins and registers. Behaviour behind them is in the
Elbert-TSS specification.

Pins
----

=====================  =====  =========  =========================================================
pin                    dir    clock      function
=====================  =====  =========  =========================================================
``ts_net_data[7:0]``   in     ts_clk     network stream byte
``ts_net_valid``       in     ts_clk     byte valid
``ts_net_start``       in     ts_clk     first byte of a packet
``ts_ins_data[7:0]``   in     ts_clk     insertion stream byte
``ts_ins_valid``       in     ts_clk     byte valid
``ts_ins_start``       in     ts_clk     first byte of a packet
``ts_out_data[7:0]``   out    ts_clk     output byte
``ts_out_valid``       out    ts_clk     byte valid
``ts_out_start``       out    ts_clk     first byte of a packet
``core_clk``           in     .          108 MHz core clock, four times the 27 MHz reference
``ts_clk``             in     .          27 MHz TS port clock
``spi_sclk``           in     .          SPI clock, up to 25 MHz, mode 0
``spi_cs_n``           in     spi_sclk   frame select, low active
``spi_mosi``           in     spi_sclk   host to chip, sampled on the falling edge
``spi_miso``           out    spi_sclk   chip to host, launched on the rising edge
``cue_irq``            out    core_clk   interrupt, high while any enabled sticky status bit is set
``rst_n``              in     async      chip reset, low active
``test_mode``          in     static     scan test: opens clock gates, holds resets off
``scan_en``            in     static     scan shift enable
``mbist_en``           in     static     memory BIST run
``scan_in[3:0]``       in     core_clk   scan chain inputs (shift mode)
``scan_out[3:0]``      out    core_clk   scan chain outputs; ``[0]`` BIST done and ``[1]`` BIST fail in bist mode
=====================  =====  =========  =========================================================

TS port timing is taken at the pins against the rising edge of ``ts_clk``. Inputs must be
valid from 24 ns after one edge until 2 ns after the next. The chip drives ``ts_out_*``
valid no later than 12.1 ns after the rising edge, into 10 pF, which leaves the receiver the
24 ns it needs of the 37.037 ns period after 0.9 ns of clock uncertainty. SPI inputs must be
valid from 18 ns after the falling edge that launches them until that same edge one period
later. The chip drives ``spi_miso`` valid no later than 21 ns after the rising edge of
``spi_sclk`` (40 ns less the host's 18 ns and 1 ns of uncertainty). Each output holds its
value until the next rising edge of its clock.

The output sends one byte every ``ts_clk`` cycle while it is enabled, with ``OUT_GAP`` idle
cycles before each packet, taken at its grant. Null packets fill the slots in which nothing is due.

SPI frames
----------

A frame is 56 bits, most significant bit first, in SPI mode 0 (``spi_sclk`` idle low,
``spi_mosi`` changed on the falling edge and sampled by the chip on the falling edge that
ends the bit). The host samples ``spi_miso`` on the rising edge that begins each bit, and
the chip launches each bit on the rising edge before that one (bit 31 on the 24th rising
edge).

=========  ==============================================================
bits       content
=========  ==============================================================
55         1 for a write, 0 for a read
54 to 48   0
47 to 40   register address
39 to 32   turnaround, ignored; ``spi_miso`` is low
31 to 0    write data; for reads and writes ``spi_miso`` returns the
           register's value as it was after the address byte
=========  ==============================================================

A write takes effect after the 56th bit. A frame that ends early has no effect, and bits
after the 56th are ignored. Between frames ``spi_cs_n`` must be high for at least 40 ns.
Reads have no side effects.

Registers
---------

All registers are 32 bits. Unlisted bits read 0 and ignore writes. Reset values are 0
unless listed. "W1C" bits are cleared by writing 1. "Pulse" bits read 0 and act when
written with 1.

=======  ==================  ======  =========================================================================
address  name                access  content
=======  ==================  ======  =========================================================================
0x00     ID                  R       0x45545353
0x01     CTRL                RW      [0] out_enable, [1] net_enable, [2] ins_enable,
                                     [4] core_reset (set by host, cleared by the chip),
                                     [5] ts_reset (likewise), [8] swap_net (pulse),
                                     [9] swap_ins (pulse), [12] cue_force (pulse). A swap pulse acts only if
                                     that input's ready bit is set when it is written
0x02     STATUS              R/W1C   [1:0] splice state (0 IDLE, 1 OUT_ARMED, 2 BREAK, 3 RETURN_ARMED), R;
                                     sticky W1C: [8] cue_received, [9] break_started, [10] break_ended,
                                     [11] cue_dropped, [12] standby_refused, [13] forced,
                                     [14] net_sync_error, [15] ins_sync_error, [16] net_cc_error,
                                     [17] ins_cc_error, [18] net_overflow, [19] ins_overflow,
                                     [20] pacer_underflow, [21] out_underrun
0x03     IRQ_ENABLE          RW      enables for STATUS[31:8] into ``cue_irq``
0x04     BANK                RW      [0] net_ready, [1] ins_ready (set by host, cleared by the swap);
                                     [4] net_active, [5] ins_active (R)
0x05     CUE_PID             RW      [12:0] PID of SCTE-35 sections on the network input, [16] enable
0x06     SPLICE              RW      [1:0] net_program, [5:4] ins_program
0x07     DELAY               RW      [15:0] fixed delay in 90 kHz units, reset 9 (100 us)
0x08     VBV_SIZE            RW      [11:0] decoder buffer of the spliced video in packets, reset 1224
0x09     DEADLINE            RW      [23:0] event deadline after ``S`` in 90 kHz units, reset 90000
0x0A     CUE_PTS_LO          RW      [31:0] event PTS bits 31 to 0
0x0B     CUE_PTS_HI          RW      [0] event PTS bit 32
0x0C     CUE_DURATION_LO     RW      [31:0] break duration bits 31 to 0
0x0D     CUE_DURATION_HI     RW      [0] break duration bit 32
0x0E     CUE_CMD             W       [0] out of network, [1] duration valid; any write issues the cue.
                                     Reads 0
0x0F     OUT_GAP             RW      [7:0] idle ``ts_clk`` cycles before each output packet, taken at its grant
0x10     NET_PACKETS         R/W     packets written to the network lookahead (drops not counted)
0x11     INS_PACKETS         R/W     packets written to the insertion lookahead (drops not counted)
0x12     OUT_PACKETS         R/W     packets granted, null packets included
0x13     NULL_PACKETS        R/W     null packets granted
0x14     DROPS               R/W     [15:0] network, [31:16] insertion packets dropped for want of a slot
0x15     CUE_EVENT_ID        R       splice_event_id of the last accepted stream cue
0x16     INDEX_SELECT        RW      [8:0] record address, [16] input (0 net, 1 ins)
0x17     INDEX_DATA_LO       R       bits 31 to 0 of the selected record, fetched when the address byte of the read arrives
0x18     INDEX_DATA_HI       R       bits 63 to 32 of the selected record
0x19     INDEX_WRITE         R       [8:0] next network record address, [24:16] next insertion record address
0x1A     PACER_FULLNESS      R       [12:0] ``F`` in packets, two's complement
0x1B     BIST_STATUS         R       [0] done, [1] fail, [15:4] failing macros (bit per macro)
0x40+e   NET_MAP[e]          RW      standby network entry ``e`` (see below); reads return the standby bank.
                                     ``e`` runs to ``PID_MAP_DEPTH`` - 1 (7); higher entries read 0
                                     and ignore writes
0x50+e   INS_MAP[e]          RW      standby insertion entry ``e``
0x60+e   NET_ACTIVE[e]       R       active network entry ``e``
0x70+e   INS_ACTIVE[e]       R       active insertion entry ``e``
=======  ==================  ======  =========================================================================

Counters (0x10 to 0x14) wrap, and a write sets them to the written value.

Sticky status bits are set as follows: ``cue_received`` by an accepted cue only,
``break_started`` when the splice state leaves OUT_ARMED (to BREAK or to RETURN_ARMED),
``break_ended`` when it leaves RETURN_ARMED, ``forced`` whenever a boundary at or after
``S + DEADLINE`` of the event in progress switches an armed entry (its own entry included) or
``CTRL.cue_force``
switches at least one, ``pacer_underflow`` by a removal that takes the pacer's ``F`` below
zero. ``BIST_STATUS``
holds done and fail from the end of a BIST run until ``mbist_en`` falls.

A map entry is packed as ``[31:19] in_pid``, ``[18:6] out_pid``, ``[5:4] class``,
``[3] keep``, ``[2] splice``, ``[1:0] program``.

``CUE_PID`` packets are parsed only on the network input, whether or not a map entry forwards
that PID. The index record layout and the
rules for cues, banks, deadlines and pacing are in the specification.

Requests that meet
------------------

==========================================================  =========================================================
case                                                        outcome
==========================================================  =========================================================
SPI write and hardware update of one register, same cycle   Sticky STATUS bits: the hardware set wins. BANK ready: the
                                                            swap's clear wins, so the host writes the bit again.
                                                            Counters: the host's value wins and that increment is lost.
                                                            ``core_reset``/``ts_reset``: a write of 0 has no effect.
Register cue and stream cue in the same cycle               The register cue is taken; the stream cue is dropped
                                                            and counted in ``cue_dropped``.
Host write to a standby entry while an event is armed       Refused; ``standby_refused`` is set. The entry keeps its
                                                            old value.
Host write to a standby entry while the bank swaps          The swap happens at a packet boundary; a write in the
                                                            same cycle goes to the bank that is standby after the
                                                            swap, the old active bank.
PID map write during a lookup                               No interaction: lookups read only the active bank.
Writer and reader on one lookahead bank, same cycle         The reader wins; the writer retries from its buffer.
Two inputs due in the same grant                            The older stamp wins, the network on a tie.
Reset during an SPI frame                                   ``rst_n`` low discards the frame. ``core_reset`` and
                                                            ``ts_reset`` do not touch the SPI domain.
Reset during a packet on an input                           The packet is discarded; bytes are dropped until the
                                                            next start after release.
Reset during a packet on the output                         The packet is cut; the output restarts with a whole
                                                            packet.
``CTRL.swap_*`` while an event is armed                     Ignored.
A second swap pulse while a swap of that input waits for    The same swap. It happens once, at the end of the
its packet to end                                           packet.
Ready bit written 0 while a swap waits                      The swap is not cancelled.
Write to an entry at or above ``PID_MAP_DEPTH`` while an    Ignored, as at any other time. ``standby_refused`` is
event is armed                                              not set.
``CUE_CMD`` in the same frame as a ``CUE_PTS`` write        Not possible: one register per frame.
==========================================================  =========================================================
