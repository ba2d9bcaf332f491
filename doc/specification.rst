Elbert-TSS specification
========================

Elbert-TSS splices advertisements into a live MPEG transport stream. Two multi-program
transport streams enter on 8-bit parallel TS ports: the network feed (``net``) and the
insertion server's stream (``ins``). The spliced stream leaves on a third port (``out``).
Between breaks the chip passes the network feed through, with its timestamps corrected for
the time each packet spent inside. At a cue it replaces the components of one network
program by the insertion server's, each component at an access unit boundary, and puts
them on the network's timeline. A pacing engine holds back insertion video where the
decoder buffer of the spliced program would otherwise overflow.

The chip runs its datapath on a 108 MHz core clock, holds about 30,000 standard cells and
12 SRAM macros, and sits in a 70-pad ring on IHP SG13G2. It is controlled over SPI by the
line card's microcontroller. Register and pin details are in the Elbert-TSS interface
description. This document covers behaviour, clocking, floorplan and budgets.

Data flow
---------

.. code-block:: text

   ts_net_* -> ts_rx -> cdc_fifo -> ts_parser -> pid_map/splice -> la_writer -> 4 x 1024x64 lookahead
                                                                -> au_index  -> 512x64 index -> pacer -> 512x32 trajectory
   ts_ins_* -> (the same, second copy)
   lookahead (both) -> out_sched grant -> assembler + restamper -> out_fifo -> cdc_fifo -> ts_tx -> ts_out_*

Each input accepts one byte per ``ts_clk`` cycle. The parser aligns packets, reads the
headers, and looks the PID up in the input's PID map. A packet that the map forwards is
written with a 4-byte stamp word into the next free slot of the input's lookahead. The
output scheduler grants one packet per output slot, the oldest due packet first, or a null
packet when nothing is due. The assembler reads the granted slot, rewrites PID, continuity
counter and timestamps, and writes the output FIFO, from which the TS transmitter sends
one byte per ``ts_clk`` cycle.

Packets
-------

A packet starts with a byte for which ``ts_X_start`` and ``ts_X_valid`` are high and whose
value is 0x47, and has 188 bytes. Bytes are counted only in cycles with ``ts_X_valid``
high, so a source can pause between any two bytes.

Valid bytes without a start flag outside a packet are dropped and count no error.
Alignment errors are handled as follows.

* A start flag inside a packet ends that packet, which is discarded, and counts a sync
  error. The flagged byte begins a new packet if it is 0x47.
* A start flag on a byte other than 0x47 counts a sync error, and bytes are dropped until
  the next valid start.
* A byte lost in the input FIFO (the FIFO was full) discards the packet it belongs to and
  counts an overflow.
* A packet with ``transport_error_indicator`` set is discarded and counts a sync error.

For each packet the parser extracts the PID, ``payload_unit_start_indicator`` (PUSI),
``adaptation_field_control``, the continuity counter, the PCR when the adaptation field
carries one, and the PES header fields when the packet starts a PES packet.

A packet starts a PES packet when PUSI is set, it has a payload, and the payload begins
with 00 00 01 followed by a ``stream_id`` of 0xBD or 0xC0 to 0xEF. Such a packet is an
**access unit boundary** when its PES header carries a PTS. We treat every PES packet of
video and audio as one access unit, which is how broadcast encoders send them. The decode
time of an access unit is its DTS if present, else its PTS. In video packets the parser
also looks for an MPEG-2 picture start code (00 00 01 00), within one packet, and marks the
access unit as a key unit when the picture coding type is 1 (I picture).

Continuity is checked per map entry on packets with a payload. A counter that is not the
last one plus one (modulo 16), and not a repeat of it, counts a continuity error. The
packet is still forwarded, because the output counter is regenerated.

A payload packet whose counter repeats the last one of its entry is a duplicate
(ISO/IEC 13818-1, 2.4.3.3). It carries no new data, so it is dropped as though its PID had
no map entry. It counts no error, its PCR is not taken, and it is neither a boundary for the
switch rules, the deadline or the access unit records nor part of a unit's size. The first
payload packet of an entry after a reset, a bank swap or a time with its input disabled has
no last counter, so it is neither a duplicate nor a continuity error.

PID map
-------

Each input has a PID map of ``PID_MAP_DEPTH`` entries in two banks,
active and standby. Lookups use the active bank. The host writes only the standby bank,
and the two banks change roles at a **bank swap**. An entry holds:

============  =====  =====================================================================
field         bits   meaning
============  =====  =====================================================================
in_pid        13     PID on the input
out_pid       13     PID on the output
class         2      0 data, 1 video, 2 audio, 3 reserved (treated as data)
keep          1      the PID may be forwarded at all
splice        1      the entry is a component of the spliced program
program       2      program slot of the entry, selects its timestamp offset
============  =====  =====================================================================

``PID_MAP_DEPTH`` is 8. The depth moves the size most and leaves throughput alone, and 8 is
the depth in the accepted range of 8 to 32 that brings the cell count nearest the planned
30,000 (run ``synth-1`` in the run table).

The lowest-numbered entry whose ``in_pid`` matches and whose ``keep`` bit is set wins. A
packet with no such entry is dropped.

Every entry of the active bank also has an **on-air** bit and an **armed** bit, which the
chip keeps. After reset and after a bank swap, network entries are on air and insertion
entries are off air, and no entry is armed.

A packet is forwarded when its entry is on air after the packet's own switch decision
(see below). Network entries with ``splice`` clear are therefore forwarded at all times.
Insertion entries with ``splice`` clear are never forwarded.

A bank swap of an input happens at once when no packet of that input is in progress, and
otherwise when the packet in progress ends. After a swap, the entries with ``splice`` set
take the on-air state that the old bank's spliced entries had (outside an armed event they
all share one state), and the other entries take the reset state above. A network swap at
a return cue thus keeps the program off air until its return point. A swap of an input
discards its open access unit record. It is requested by the host through ``CTRL.swap_net`` or ``CTRL.swap_ins`` while
no event is armed, or by the splice controller when it arms an event (see below). Either
way it happens only if the standby bank's ready bit is set, and it clears that bit.

Splicing
--------

A **cue** gives an event PTS ``S`` on the network's timeline (33 bits, 90 kHz) and a
direction: out of network (a break starts) or back to the network (the break ends). An out
cue may also give a break duration. Cues come from two places.

* An SCTE-35 ``splice_insert`` on the network input's cue PID (register ``CUE_PID``). The
  section must start in the packet (pointer field 0), be unencrypted, and have
  ``program_splice_flag`` 1, ``splice_immediate_flag`` 0 and ``time_specified_flag`` 1.
  ``S`` is ``pts_time`` plus ``pts_adjustment``. ``out_of_network_indicator`` gives the
  direction, and ``break_duration`` gives the duration when ``duration_flag`` is set.
  ``splice_event_cancel_indicator`` set, or any other command, is ignored. The CRC is
  not checked. A payload packet on the cue PID that repeats that PID's last counter is a
  duplicate, as on a mapped PID (see Packets), and its section is not taken again. The
  counter is forgotten whenever ``CUE_PID`` names another PID or its enable is clear, and
  while the network input is disabled.
* A write of ``CUE_CMD`` after ``CUE_PTS`` and ``CUE_DURATION``.

The splice controller has four states.

=============  ================================  ============================================
state          left by                           then
=============  ================================  ============================================
IDLE           an out cue                        OUT_ARMED
OUT_ARMED      every armed entry has switched    BREAK, or RETURN_ARMED with ``S + duration``
BREAK          a return cue                      RETURN_ARMED
RETURN_ARMED   every armed entry has switched    IDLE
=============  ================================  ============================================

A cue that does not fit the state (an out cue outside IDLE, a return cue outside BREAK) is
discarded and counted in ``STATUS.cue_dropped``. When a register cue and a stream cue
arrive in the same cycle, the register cue is taken and the stream cue is discarded.

On an out cue the controller first swaps the insertion map if its standby bank is ready,
and then arms every entry with ``splice`` set on both inputs. On a return cue it swaps the
network map if its standby bank is ready, and then arms the same way. Arming an input waits,
like its swap, for the end of a packet of that input in progress. The automatic return
at ``S + duration`` swaps the network map as a return cue does, so a ready bit set while an
event is armed acts at the next event. While an event is
armed, host writes to either standby bank are refused and flagged in
``STATUS.standby_refused``. The refusal starts in the core cycle after the cue is accepted,
one cycle before the state changes. A register cue reaches the splice controller one core
cycle after its ``CUE_CMD`` write reaches the register file, while a standby write is judged
in the cycle it reaches the register file.

An armed entry switches at its first access unit boundary whose PTS is at or after the
event PTS. Every compare of the switch rules is made on the network's timeline, with ``S``
and ``S + DEADLINE`` as given. A network boundary's PTS is used as it is. An insertion
boundary's PTS is first moved by ``delta`` (see Timestamps), with the offsets as they stand
when the parser takes the boundary packet's last byte, so a PCR in the boundary packet
itself counts, and a time base jump of the insertion program after the cue moves its
in-point with it. A network PCR counts when the parser took the last byte of its packet at
least six ``core_clk`` cycles earlier. An offset is known once its program on its input has
had a PCR since the last reset that clears the offsets (see Resets). Until the offsets of
both ``SPLICE.net_program`` and ``SPLICE.ins_program`` are known, an insertion boundary is
treated as before ``S``: it switches no entry and does not trigger the deadline. An
insertion entry that ``CTRL.cue_force`` puts on air before then has its timestamps moved
with the offsets as they stand (0 for an offset not yet known), so the host should force a
break only once both programs have sent a PCR. The boundary packet
itself belongs to the new state, so

* at an out event a network entry goes off air and the boundary packet is dropped, and an
  insertion entry goes on air and the boundary packet is forwarded,
* at a return event the reverse happens.

Data-class entries have no access units. An armed data entry switches together with the
first video entry of its input that switches, or at the deadline.

A component that stops before the event PTS would keep the event armed for ever, so each
event has a **deadline**. When an access unit boundary of any entry with ``splice`` set, on
either input and armed or not, has a PTS at or after ``S + DEADLINE``, every entry still armed
on both inputs switches at once and ``STATUS.forced`` is set. An arm of the other input that
still waits for the end of a packet whose source has stopped is taken as done, and its entries
switch with the rest. The deadline reaches the other input's map a few core cycles after the
decision, and that input's packets decided in between belong to the state before it. A deadline
belongs to its own event. A boundary decided against the previous event's deadline, in the
cycles just before or at a new arm, switches nothing of the new event and sets no
``STATUS.forced``, whenever its report reaches the other map. The host
can also end the armed event at once with ``CTRL.cue_force``, which switches every armed entry
on both inputs. ``CTRL.cue_force`` waits for pending arms, so it acts on an input whose source
has stopped in a packet only once that input's enable is cleared.

PTS comparisons are modulo 2^33: ``a`` is at or after ``b`` when ``(a - b) mod 2^33`` is
below 2^32.

On an output PID that both inputs use, the packets of the input that goes off air must all
leave before those of the input that comes on. The two inputs reach their boundaries at
different times (an insertion server typically sends several units ahead of the network),
so the coming input's first packets on a PID can be in its lookahead while the going input
still sends units before ``S`` on that PID. The going input (the network at an out event, the
insertion at a return) therefore **holds** each output PID from its arm until

* its entry with that ``out_pid`` has switched, at its own boundary, at the deadline or by
  ``CTRL.cue_force``, and
* every packet that the going input committed to its lookahead before that switch has been
  granted.

While the going input holds an output PID, a packet of the other input with that ``out_pid``
is not due, unless it belongs to its own input's tail on that PID from an earlier event (it was
committed before its own entry with that ``out_pid`` switched off and has not yet left). After
a quick return the network's packets from before the out event therefore still leave ahead of
the insertion's. A pending arm of the going input holds every output PID until it takes effect. Each input
keeps the ``out_pid`` that an entry had when it switched off, together with its count of
packets committed before the switch, so a later bank swap of either input changes no hold and
no tail. A swap therefore never makes one input wait on an output PID that the other does not
hold. Each switch keeps its ``out_pid`` and count until that count has run out, also when its
entry switches off again before then with another ``out_pid`` (after a swap between two of its
input's events): the earlier switch then moves, one core cycle later, to one of 16 prior records
of its input, while the new switch holds and counts from a one-cycle stage. A switch
with the ``out_pid`` that the entry already holds renews the count, which covers the earlier one.
At most 16 such earlier switches of one input can count at once; a 17th is not kept, and its
hold and its tail exemption are lost. Legal input can need more: each out event that follows
a return with a swap onto new output PIDs takes one for each spliced entry whose ``out_pid``
changed, and each counts for about ``DELAY``, so events of that kind faster than ``DELAY``
run out of them (the testbench case ``splice_reswitch_burst`` needs 22 at its sixth out
event). This is a known fault of the design and breaks the rules above for such input.
The packets behind a held packet wait with it, since each input's packets leave in arrival
order, and packets ahead of it are not held. Each output PID waits only for the going
component on that PID, so when the two inputs are aligned on every output PID, nothing waits
for another component and no packet is lost. A going component that stops before ``S`` holds
its output PID, and the coming input's packets behind it, until the deadline or
``CTRL.cue_force``. At a return the insertion's entries switch off at their own boundaries
like the network's at an out event, so every insertion unit before ``S`` leaves whole.

Only one network program is spliced at a time. Its program slot is ``SPLICE.net_program``,
and the insertion program that replaces it is ``SPLICE.ins_program``.

Timestamps
----------

System time counts the 27 MHz station clock, advancing on every fourth ``core_clk`` cycle.
It is kept twice: as a 32-bit tick count, and in PCR form (33-bit base at 90 kHz and a
9-bit extension modulo 300). Both are cleared by the chip reset only.

When a packet with a PCR arrives, the restamper records the offset of that entry's program
on that input as ``off[input][program] = PCR - t_pcr`` in PCR form, where ``t_pcr`` is the
system time at which the parser took byte 10 of the packet (the sync byte is byte 0), the
byte that holds the last bit of ``program_clock_reference_base``. A pause of the source
before that byte therefore does not enter the offset. The parser takes byte 10 about 70 ns
after it is at the pins (one ``ts_clk`` cycle into the input FIFO and two or three
``core_clk`` cycles for its pointer), and the time is truncated to the tick.

The lookahead's arrival stamp, on which a packet's due time rests, is taken at the sync
byte instead. The parser takes a sync byte only once the previous packet of its input has
been closed in the lookahead, which can take a core cycle longer after one packet than after
another, so an arrival stamp can move by one tick (37 ns). PCRs do not move with it,
because bytes 1 to 10 are taken as they arrive.

Every forwarded packet that carries a PCR leaves with

``PCR_out = t_grant + g + off_net[p] + PCR_LEAD - DELAY``

where ``t_grant`` is the system time at which the packet was granted, ``g`` is the gap
taken at that grant (see Departure and pacing) in ticks, one per ``ts_clk`` cycle, ``p`` is
the packet's own program for network packets and ``SPLICE.net_program`` for insertion
packets, ``DELAY`` is the fixed delay register (in 90 kHz units), and ``PCR_LEAD`` is the
design constant of 900 ticks (three base units). The gap is added to the extension with its
carry into the base. Apart from the gap, the real time from grant to byte 10 at the pins is
about 60 ticks (measured in the testbench). We keep the lead in whole base units, and the
difference is a constant: every output
program's clock runs about 840 ticks (31 us) ahead of the input's timing, which costs the
decoder 31 us of its buffer delay and is the same for every packet. What matters for the 500 ns limit of ISO/IEC
13818-1 is that the PCR follows the time each packet actually leaves. A network packet's
PCR thus changes only by the jitter of its output slot.

Network PTS and DTS pass unchanged. The PTS and DTS of every forwarded insertion packet are
moved onto the network's timeline:

``PTS_out = PTS_in + delta``, with ``delta = base(off_net[n] - off_ins[i])`` modulo 2^33

where ``n`` and ``i`` are the two splice program slots and ``base`` is the 90 kHz part of a
PCR-form difference (the base difference less one when the extension difference borrows).
Marker bits are kept.

Both ``PCR_out`` and ``delta`` take the offsets as they stand at the packet's grant, not at its
arrival. A PCR counts for a grant when the parser has passed it to the restamper at least two
``core_clk`` cycles before the grant. For example, an insertion packet that waits in the
lookahead while a later packet of its program jumps the time base leaves with a PTS on the new
offset, as does every packet granted after it.

Departure and pacing
--------------------

Outside the pacing rule below, a packet is due ``DELAY`` after its arrival stamp, that is
when the low 24 bits of the tick count, less the stamp, modulo 2^24, reach ``DELAY`` x 300.
``DELAY`` must therefore stay below 55,925. The
output scheduler grants when the output FIFO holds 60 bytes or fewer. It grants the due
packet with the older stamp, the network's on a tie, and a null packet (PID 0x1FFF, payload
of 0xFF bytes) when no packet is due. The PCR of a packet assumes that it leaves behind 60
bytes, so while the FIFO holds fewer than 52 bytes (after the output starts, or when it has
run dry) the grant is a null packet whatever is due. Each input's packets leave in arrival
order, so a held packet also holds the packets of its input behind it.

Each grant, null grants included, takes the gap from ``OUT_GAP`` as it stands at the grant,
and the port leaves exactly that many idle ``ts_clk`` cycles between the packet ahead and the
packet granted. A write of ``OUT_GAP`` thus takes effect from the next grant, and every PCR
follows it. Only a null packet granted when the output FIFO was nearly empty can follow the
previous gap.

Clearing ``CTRL.out_enable`` stops the grants. Every packet granted before the scheduler saw
the bit clear leaves whole, right after the packet ahead and with its PCR as for any packet,
and nothing else leaves until the bit is set again. Each input keeps at most 168 packets. A forwarded packet that finds no
free slot is dropped and counted in ``DROPS``.

The pacing engine keeps one decoder buffer model for the video of the spliced program, in
units of whole packets. ``F`` rises by one for each granted packet whose stamp word marks it
as paced (a forwarded packet of an entry with ``splice`` set and class video), on either
input. It falls by the size of each on-air video access unit of those entries when that
unit's removal time is reached. The removal time in system time is the unit's decode time
less the base of its input's program offset as it stood at the end of the unit's own
boundary packet (a PCR in that packet counts), plus ``DELAY``. The index logger takes the
offset when the boundary is decided and keeps it with the unit, so a unit decoded on the
old time base keeps it across a flagged discontinuity at the next boundary, in either
direction. ``F`` is kept at all times, so
the network's undecoded tail is in the model when a break starts. ``F`` is a 13-bit two's
complement count without saturation. A removal that takes ``F`` below zero sets
``STATUS.pacer_underflow``. A trajectory record that finds its SRAM full is dropped. While the controller is
in OUT_ARMED, BREAK or RETURN_ARMED, an insertion paced packet is due only while
``F < VBV_SIZE``. Network packets are held only while the insertion holds their output PID
(see Splicing).

Access unit records
-------------------

For each input, ``au_index`` logs every access unit of the lowest-numbered entry that has
``splice`` set and class video. A unit ends at the next boundary of the same entry, and its
record is then written to the next word of the input's index SRAM (512 records, circular).
The host can read the records, for example to choose the PTS of a register cue.

================  =====  ===============================================================
index field       bits   meaning
================  =====  ===============================================================
[63:31]           33     decode time (DTS, else PTS)
[30:19]           12     size in packets, boundary packet included
[18:11]           8      slot of the boundary packet (the write slot if it was dropped)
[10:6]            5      map entry
[5:4]             2      program
[3]               1      on air (the boundary packet was forwarded)
[2]               1      key unit (an I picture start code was seen)
[1:0]             2      0
================  =====  ===============================================================

The pacer reads each new record. For on-air records it writes a trajectory record to its
input's trajectory SRAM (512 words, circular, holding at most 511 waiting records): removal
time in 90 kHz units in bits [31:12] (20 bits, modulo 2^20) and size in packets in bits
[11:0]. It reads the oldest trajectory record back when its removal time is reached and
takes its size off ``F``. A removal time is reached when (system time base - removal time)
mod 2^20 is below 2^19. The 512th record to wait is dropped.

Lookahead
---------

Each input has four 1024x64 banks. Slot ``s`` (0 to 167) lies in bank ``s mod 4`` at words
``24 * (s div 4)`` to ``24 * (s div 4) + 23``, so consecutive slots use different banks.
Slot byte ``b`` (0 to 191) is byte ``b mod 8`` of word ``b div 8``, byte 0 in bits [63:56].
Slot bytes 0 to 3 are the stamp word and bytes 4 to 191 the packet, whose PID field already
holds ``out_pid``.

==========  ==================================================================
stamp byte  content
==========  ==================================================================
0           [7:6] program, [5] paced, [4] input (0 net, 1 ins), [3:0] 0
1 to 3      arrival time, low 24 bits of the tick count
==========  ==================================================================

A bank is read or written one word a cycle. When the writer and the reader want the same
bank in the same cycle the reader wins, and the writer holds the word in its own buffer of
two words. The reader never reads a slot that the writer has not completed.

Read pipeline
-------------

The time from grant to output FIFO write is fixed, so ``t_grant`` fixes each PCR:

====  ====================================================================================
edge  stage
====  ====================================================================================
0     grant registered (input, slot, ``t_grant``)
1     bank select and word address in the wrapper input flops
2     macro samples the address, data out 7.6 ns later at the slow corner
3     ``A_DOUT`` in the wrapper capture flops
4     bank mux (4 to 1) flop at the east end of the input's macro channel
5     input select (2 to 1), PID, continuity counter and timestamp substitution
6     output FIFO write of word 0, then one word a cycle
====  ====================================================================================

A PTS or DTS field can straddle two 64-bit words (for example, with a 4-byte adaptation
field PTS[32:15] lies in word 2 and PTS[14:0] in word 3). The high part is written with the
carry of the low part assumed zero. When the low part in the next word carries, the
assembler sends a byte-lane correction with that next word, and ``out_fifo`` rewrites the
affected bytes of the word it wrote one cycle earlier. The correction reaches the port
hundreds of cycles before the word leaves.

The output continuity counter is regenerated per output PID, in a table of 32 output PIDs
(null packets included). A new output PID takes the lowest free entry, and once all 32 are
in use, entries are replaced in turn from entry 0. The first packet
with a payload on an output PID leaves with 0, each later one with the last value plus one,
and a packet without a payload repeats the last value. Until an output PID has had a payload
packet, its packets without payload carry 15. Each output PID is therefore
continuous across splices.

A PCR is replaced only when the adaptation field is present, its length is at least 7 and
its ``PCR_flag`` is set. PTS and DTS are moved only in a packet that starts a PES packet
(start code and a ``stream_id`` as above) whose ``PTS_DTS_flags`` announce them and whose
fields lie wholly inside the packet.

Clocks
------

=============  ===================  ======================  =========================  ======================================
clock          func and bist        shift                   setup / hold uncertainty   domain
=============  ===================  ======================  =========================  ======================================
``core_clk``   9.259 ns (108 MHz)   40 ns                   0.3 / 0.05 ns              everything but the two below
``ts_clk``     37.037 ns (27 MHz)   40 ns                   0.9 / 0.05 ns              TS port registers, TS side of FIFOs
``spi_sclk``   40 ns (25 MHz)       40 ns                   1.0 / 0.05 ns              SPI shift register, count and decode
=============  ===================  ======================  =========================  ======================================

The three clocks are asynchronous. Every crossing is a ``sync_2ff`` on a single bit or a
Gray pointer, or data held stable and qualified by such a bit. The gap of the last grant
crosses into ``ts_clk`` bit by bit and is taken once two samples agree. It changes only at a
grant, at least 128 byte times apart, and ``ts_tx`` uses it at the end of the packet ahead,
at least 49 byte times after the change, so it has settled. The three sign-off modes
are ``func``, ``shift`` (scan shift, every clock at 25 MHz) and ``bist`` (memory BIST at
speed on ``core_clk``). Every mode holds all three mode pins by case analysis.

========  ===========  =========  ==========
mode      test_mode    scan_en    mbist_en
========  ===========  =========  ==========
func      0            0          0
shift     1            1          0
bist      0            0          1
========  ===========  =========  ==========

The ``core_clk`` tree has a unit-level clock gate at the root of each unit's branch, with
its enable registered one cycle ahead beside the gate, and register-level gates below.
Units that only react to events (pacer, splice controller, au_index, restamper offsets,
output scheduler and assembler between packets, an input front end with its input
disabled) have their unit gate closed when idle. The output scheduler's splice holds (the
``out_pid`` and packet count of each switched entry and of its earlier switches still counting)
have a gate of their own, open only in a
cycle with an entry switching off and while a count runs, so they draw no clock power while no
event is in progress. ``test_mode`` opens every clock gate.

A closed unit gate still leaves the trunk above it toggling, with its buffers, the gates'
own clock pins, the SRAM clock lead chains and the flops that notice new work. The root of
``core_clk`` is therefore split into four sides, each behind a gate of its own beside the
``core_clk`` pad, and only a small always-on group stays on the free clock. Each SRAM takes
its clock from its side, ahead of its wrapper flops as before.

==============  ======================  =====================  ====================================================
side            gate                    clock                  units
==============  ======================  =====================  ====================================================
network input   ``u_net_side_gate``     ``core_clk_net``       network front end, ``u_la_net_0`` to ``u_la_net_3``,
                                                               ``u_idx_net``, read side of the network input FIFO
insertion       ``u_ins_side_gate``     ``core_clk_ins``       insertion front end, ``u_la_ins_0`` to
input                                                          ``u_la_ins_3``, ``u_idx_ins``, read side of the
                                                               insertion input FIFO
splice          ``u_splice_side_gate``  ``core_clk_splice``    splice controller, pacer, ``u_trj_net``,
                                                               ``u_trj_ins``
output          ``u_out_side_gate``     ``core_clk_out``       back end (output scheduler, assembler, output FIFO),
                                                               restamper, BIST controller, write side of the output
                                                               FIFO
always on       none                    ``core_clk``           register file, system time, ``core_clk`` side of the
                                                               SPI slave, reset synchronizers, the ``mbist_en``,
                                                               reset acknowledgement and output-ready synchronizers,
                                                               the side gates' enable flops and hold counters
==============  ======================  =====================  ====================================================

A side's enable is a flop beside its gate, set one cycle ahead like the unit gates'. It is
high while any of its reasons holds, and for seven cycles after the last of them. Every side
has these reasons:

* a host request about to reach the register file or just handed to it, and an index record
  fetch in progress
* a core or TS reset request
* the BIST hold on the datapath, or the BIST controller's gate open.

Each side adds its own:

==========  ========================================================================================
side        further reasons
==========  ========================================================================================
input       its enable in CTRL, its front end's unit gate, a lookahead slot of this input committed and
            not yet freed while the back end's gate is open, the splice controller's gate, a splice
            state other than IDLE, an index record of this input that the pacer has not yet read
splice      the splice controller's and pacer's gates, a splice state other than IDLE, a pacer head
            record from the last tick before its removal time until it is removed, and in the
            cycle before it is sent, a network stream cue, an index record or map swap completion of
            either input and a paced grant
output      ``out_enable``, the back end's, restamper's and BIST controller's gates, words in the
            output FIFO that the ``core_clk`` side has not yet seen read, either front end's gate, the
            splice controller's or pacer's gate
==========  ========================================================================================

Requests and reports between sides leave a unit's gated flops, and a unit gate enable is
registered one cycle before the edge that changes them. A sending unit's gate, taken as a
reason of the receiving side, therefore opens the receiver in time for the edge that samples
the pulse. The splice side is the exception, because in the partial state the network
front end and the back end are busy nearly all the time and the splice machinery has
little to do. Its reasons are the reports themselves, each taken from the sending unit's
logic one cycle before the edge that sends it (the parser's cue, the index logger's record
write, the PID map's bank swap and the scheduler's last word of a paced packet), so the
side opens for exactly the edge that samples the report. A pacer head wakes the side in the
last system time tick (four cycles) before the time base reaches its removal time, so the
registered compare sees every edge from the one at which system time reaches it. Swap completions after an armed event,
forced entries and arming flags arise only in a splice state other than IDLE, and pacer
read acknowledgements only while the pacer's own gate is open. In the pass-through testbench
run the splice side is open in 0.9% of the cycles (run wake8). An input side follows only the pacer's
reads of that input and not the pacer's gate, because the pacer reads network records all
the time in the partial state.

With ``ins_enable`` clear, no insertion slot held, no unread insertion record and no splice,
the insertion side stops with its front end, its five SRAM wrappers and their lead chains.
With every CTRL enable clear, all four sides close seven cycles after the last reason. A
unit that wakes on a free-clock input (a host write, for example) takes its first edge
before its own enable reaches its side's flop, and the hold covers that edge. The
synchronized ``mbist_en`` opens every side directly, beside the flops, because the BIST
controller starts on the first edge after it rises. After its input is disabled, the front end
runs until 32 cycles have passed and its input FIFO is empty, dropping the bytes, and the
side then closes.

Assertions check, outside ``test_mode``, that no unit gate enable is high while its side is
closed, and that every request, report and pulse sent from one side to another, every
register write and every BIST access arrives at an open side.

Each input has a ``ts_clk`` gate of its own (``u_gate`` in ``ts_rx``), in front of its pad
flops, its write logic and the write side of its input FIFO with the FIFO's pointer
synchronizer. It opens on the port's enable, synchronized into ``ts_clk``, and stays open
three cycles after a disable and while the port is held in reset. Only the enable
synchronizer and the hold count see the free ``ts_clk``. The write logic takes the enable
one cycle after the gate opens, when the pad flops hold a fresh byte, so an input starts and
stops one ``ts_clk`` cycle later than the synchronizer alone would give. The read side of
the output FIFO stays on the free ``ts_clk`` beside the ``ts_tx`` gate, because that gate
wakes on the FIFO's empty flag, which comes from the FIFO's write pointer synchronizer.

Resets
------

=================  =====================================  =====================================================
reset              source                                 what it resets
=================  =====================================  =====================================================
chip               ``rst_n`` pad                          every register of every domain
core datapath      ``CTRL.core_reset``                    parsers, map on-air and armed bits, writers,
                                                          au_index, splice controller and
                                                          ``CUE_EVENT_ID``, pacer, restamper offsets,
                                                          and the whole output path
TS ports           ``CTRL.ts_reset``                      both ``ts_rx``, both input FIFOs, and the whole
                                                          output path
SPI frame          ``spi_cs_n`` high                      SPI shift register, bit count and frame decode
BIST hold          rising ``mbist_en``                    as core datapath, until BIST is done and
                                                          ``mbist_en`` is low
=================  =====================================  =====================================================

The **output path** is ``out_sched``, ``assembler``, ``out_fifo``, the output FIFO and
``ts_tx``. It is always reset as one unit, so that the written and sent byte counts restart
together. A core or TS reset clears the table of 32 output PIDs, so every output PID starts
again at 0. A grant in flight is cancelled, and no grant is made until both clock sides of
the output path have left reset.

Each reset enters the asynchronous input of the ``rst_sync`` of every domain it reaches,
together with ``rst_n``, so it reaches gated flops without a clock edge. The register
bits ``core_reset`` and ``ts_reset`` each clear themselves once every domain they reach
reports its reset asserted, so each lasts at least two cycles of the slower clock.
``test_mode`` holds every reset inactive.

While a reset is held the ports behave as follows.

* An input whose parser or ``ts_rx`` is in reset accepts nothing. After release it drops
  bytes until the next packet start, and takes the packet that this start begins.
* An input whose enable bit is clear drops every byte that reaches its parser from the
  input FIFO, counts nothing, holds no packet open and forgets the last continuity counter
  of every map entry (see Packets). The parser goes on dropping for 32
  ``core_clk`` cycles after the bit clears, so that the bytes the port wrote before it saw
  the disable are not left in the FIFO. After the bit is set, the parser begins at the next
  byte flagged as a start, and bytes before it are dropped without an error.
* A core reset, the BIST hold and ``rst_n`` put the parser back between packets, so they
  never count a sync error. A TS reset clears ``ts_rx`` and the input FIFO but not the
  parser. If the parser has taken the sync byte of a packet and not yet its last byte, the
  rest of that packet is lost and the parser is still inside it at the next packet start,
  which counts one sync error on that input (a start flag inside a packet, see Packets). A
  TS reset between two packets, or on a disabled input, counts none. For example, a TS
  reset that lands on byte 60 of a network packet, with packets sent back to back, sets the
  network sync error bit 128 ``ts_clk`` cycles later, when the next packet starts, and that
  packet is taken.
* The parser takes a byte a few ``ts_clk`` cycles after it is at the pins, and a sync byte
  later still while the previous packet is being closed (see Timestamps). Whether a TS reset
  that lands within a few cycles after a sync byte or a last byte at the pins cuts that
  packet is therefore left open, and a check must accept either outcome there.
* The output stops at once (the packet in flight is cut, ``ts_out_valid`` low) and
  restarts with a whole packet. Packets already read into the output FIFO (the one
  leaving and at most one behind it) are lost. A packet whose read was cut short by the
  reset stays at the head of its queue and is sent whole later, because the slot state
  belongs to the datapath reset.
  Clearing ``CTRL.out_enable`` lets every granted packet finish.
* SPI frames are ignored while ``rst_n`` is low.

The SPI domain has no synchronizer, because ``spi_sclk`` runs only inside frames. Its
flops are cleared while ``rst_n`` is low or ``spi_cs_n`` is high. The clear is released at
once when ``spi_cs_n`` falls (timed as recovery against ``spi_sclk``). It is asserted only
after ``spi_cs_n`` has been high for two ``core_clk`` edges, which gives at least 9 ns
after the last falling edge of ``spi_sclk`` for the frame to be stored. A completed frame
is held in a register that ``spi_cs_n`` does not clear until the core has taken it.

Test
----

Scan replaces every flop, with four chains balanced within one flop, stitched by
placement and shifted at 25 MHz from ``scan_in[3:0]`` to ``scan_out[3:0]``. A chain
changes clock domain only through a lockup latch and never ends on a synchronizer's first
stage. In the RTL, ``scan_out[3:2]`` are low and ``scan_out[1:0]`` carry BIST done and
fail while ``mbist_en`` is high. The chain ends are muxed in by ``scan_en``.

``mbist_en`` is a static test pin, synchronized into ``core_clk``. Its rising edge holds the
datapath in reset and starts one March C- pass on all 12 macros in parallel at 108 MHz.
Each ``sram_sp`` keeps both of its ports idle for one cycle before and one cycle after
every change of ``A_BIST_EN``. BIST done and fail stay on ``scan_out[1:0]`` and in
``BIST_STATUS`` until ``mbist_en`` falls, and the datapath leaves reset only then, so no
slot state points at March data. ``mbist_en`` falling before done ends the run, and the
datapath leaves its hold with done low. ``rst_n`` also ends a run, and a new run starts after
release while ``mbist_en`` is high.

SRAM use
--------

``A_MEN`` is high only in a cycle with a read or a write, and ``A_WEN`` and ``A_REN`` are
low whenever ``A_MEN`` is low, because the macro draws clock power from them even when
deselected. ``A_DLY`` is tied high. Every macro input comes from a wrapper flop placed at
the pin, and ``A_DOUT`` is captured in a wrapper flop loaded only in the cycle after a
read.

=============  ========================  =====  ==============================================
memory         macro                     count  use
=============  ========================  =====  ==============================================
lookahead      RM_IHPSG13_1P_1024x64     8      42 slots of 24 words each (1008 words used)
index          RM_IHPSG13_1P_512x64      2      one access unit record a word
trajectory     RM_IHPSG13_1P_512x32      2      one removal record a word
=============  ========================  =====  ==============================================

Sizes and margins
-----------------

The main figures follow from the packet rate. A full-rate input delivers one byte per
``ts_clk`` cycle, so one 188-byte packet every 188 x 37.037 ns = 6.96 us, which is 752
``core_clk`` cycles. A lookahead bank moves a packet in 24 cycles, so the read and write
traffic of one input uses about 6% of its banks' cycles.

=========================================  =======================================================
figure                                     derivation
=========================================  =======================================================
lookahead per input                        168 slots = 168 x 6.96 us = 1.17 ms of full-rate input
``DELAY`` default                          9 x 11.1 us = 100 us, well inside the lookahead
grant to output FIFO                       6 ``core_clk`` cycles = 55.6 ns, fixed
output grant threshold                     60 bytes = 2.2 us of output, against 6 cycles to the first word
output FIFO                                32 words = 256 bytes, which holds 60 bytes plus one 188-byte
                                           packet (24 words) plus the output FIFO crossing
PCR error                                  grant to departure varies only by the output FIFO crossing,
                                           a few ``ts_clk`` cycles (about 150 ns), against 500 ns
macro area                                 8 x 784.5 x 336.5 + 2 x 784.5 x 191.3 + 2 x 416.6 x 191.3
                                           um2 = 2.571 mm2
core outline                               (2.571 mm2 of macros + routed cell area) / 0.53, square,
                                           sized at the floorplan for the netlist being laid out,
                                           side rounded to the nearest 30.24 um row step
die outline                                core plus 362.88 um for the pad ring and its clearance on
                                           each side (3477.60 um in release run 11)
busiest pad edge                           west: 20 signal, 2 core supply and 2 I/O supply pads of
                                           80 um, 1.92 mm of about 2.9 mm
=========================================  =======================================================

Timing budgets
--------------

Targets hold at the slow corner (1.08 V, 125 C) with 5% OCV on cells and nets, and hold is
also checked at the fast corner.

==================  ==========================================================================
path                budget
==================  ==========================================================================
SRAM read           9.259 - 0.3 - 1.05 x 7.58 (access at the slow corner) leaves about 1.0 ns
                    for the ``A_DOUT`` wire and the capture setup, plus the lead of the macro clock
SRAM inputs         setup (up to 0.97 ns) has several ns to spare. Hold (up to 1.0 ns at the
                    slow corner, against 0.4 ns clock to Q) binds, and is met by clocking each
                    macro 0.6 to 1.0 ns ahead of its wrapper flops
TS input            37.037 - 24 - 0.9 = 12.1 ns, plus the capture clock's insertion, for pad,
                    wire and setup
TS output           37.037 - 24 - 0.9 = 12.1 ns for clock insertion (at most 3.5 ns), clock to Q,
                    wire and the 16 mA pad into 10 pF (about 4.7 ns)
SPI                 40 - 18 - 1 = 21 ns each way, on full-period paths
pacer fullness      one 13-bit add, compare and select in 8.9 ns, with the operands summed a
                    cycle earlier
==================  ==========================================================================

Load states and power
---------------------

=========  ====================================================  ===============================================
state      traffic                                               target
=========  ====================================================  ===============================================
full       both inputs at full rate through a splice, output at  reference. Static IR drop within 2% per rail at
           full rate                                             1.25 times this power, so 1.6% at this power
partial    network at full rate passing through, insertion       core power (cells and SRAMs, pads left out) at
           input idle                                            most 55% of full
idle       no traffic, output disabled, configuration loaded,    standard-cell power at most 15% of the full
           core and TS clocks running, no register access        load's standard-cell power
=========  ====================================================  ===============================================

Partial over full is (S + I) / (S + 2I + X), where S is what runs in both states, I one
input path and X the splice machinery. We aim at it by keeping S small (output path gated
per word and per packet), by stopping the insertion side as a whole when its input is
idle, and by letting the splice machinery react only to events. In idle every side gate
and both input port gates are closed.

The target cannot be met by gating alone. At the slow corner the final netlist of release
run 11 gives 63.2% against a bound of 62.1%, in which the insertion side and the splice
machinery draw nothing in partial, because the network input and the output run at full rate
in both states. The pass-through path sets that bound: the network front end (1.40 mW), the
network lookahead SRAMs (0.61 mW), the output FIFO (0.60 mW), the output scheduler (0.42 mW),
the output crossing FIFO (0.39 mW), the network input FIFO (0.33 mW), and the shared clock
tree (1.20 mW) (run power-release11, ``runs/power-units-release11.txt``). The same analysis
bounds idle at 10.4% of full, with only the always-on group and its clock left running. At least 90% of flops sit behind a clock gate.

Each state is its own analysis case on the one core rail, at the slow corner (1.08 V, 125 C)
with the slow extraction, where the targets are judged, from the testbench run of that state
on the final netlist. The same activity at the typical corner gives figures for information
only (``make power-typ``). Every net takes its activity from the simulation, clock nets too, so
``spi_sclk`` counts only where the host sends frames.

Floorplan
---------

Data flows from west to east. The core is square and holds the macros and the cells at
53% utilization.

* West strip: both front ends, network in the north half and insertion in the south half.
  The TS input registers of both inputs form one cluster near the south end of the west
  edge, next to their pads.
* Lookahead blocks: four 1024x64 macros per input in two columns, the upper pair in R0
  (pins down) and the lower pair in MX (pins up), facing a 220 um channel that holds the
  wrapper flops and the bank mux. The two columns stand 80 um apart. The network block is flush with the north edge of the core and
  the insertion block with the south edge.
* Middle band: the index macros face the band from its top (network, R0) and bottom
  (insertion, MX) at the west end, and the trajectory macros likewise at the east end.
  The splice controller, register file, pacing engine and BIST controller sit between.
* East strip: scheduler, assembler, restamper and output FIFO, with the output TS
  registers near the south end of the east edge.
* SPI logic sits at the north edge next to its pads. Macros keep 40 um halos.

``core_clk`` and ``ts_clk`` enter at the centre of the south edge. ``ts_clk`` runs as a
buffered trunk west and east to the two TS register clusters, with its insertion delay
within 3.5 ns from the pad at the slow corner. ``spi_sclk`` has a small tree at the north
edge. The grid has Metal1 followpins, Metal5 straps that cross every macro's Metal4 supply
pins, TopMetal1 and TopMetal2 straps, and a core ring on the top metals fed by six
``VDD`` and six ``VSS`` pads, at least one pair on each edge. An ``IOVSS`` pad between
``core_clk`` and ``ts_clk`` fills the ring's 70th site and gives both clock inputs a quiet
ground return. Signals route on Metal1 to
Metal5 only.
