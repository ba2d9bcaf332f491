Design review
=============

The plan was read against the requirements before any design work, by working concrete
cases through it. Each finding below was shown with a failing case, and the plan was fixed
before the RTL was written. A second set of cases (S1 to S6) came from a later reading of
the plan; each was settled in the specification before the RTL was written. P1 was found while the pad ring was built. C1 to C12 came from working cases through the
changed clocking plan (side-level gates at the ``core_clk`` root) before its RTL was written. W1 to W4
came from working the same kind of cases through the splice side's event wake (Clock gating in the
specification) after its first RTL, against the requirements and the changed plan, with a monitor that
checked every free-running splice side flop at every closed edge of the twelve testbench runs. M1 to M6
came from reading the RTL of the splice, timestamp and output mends of release 1.6 against the
specification before their layout; they were reasoned from the RTL, and the state column says what has
been shown since. Severity:
high means the design would fail a target or not work, medium costs a unit or a floorplan
respin.

The state column says how far the fix has been shown: "specified" (in the specification
and the RTL), "tested" (the named testbench run or check passes on it, in bench run v3 or
the named flow run), or "open" (measured and still missed).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - Partial load against 55%. The output path, the lookahead reads and the always-on
       logic run in both partial and full load, so partial over full is (S + I) / (S + 2I).
       The SRAM energies alone give about 65%.
     - high
     - Splice machinery reacts only to events. An idle front end is gated. ``A_WEN`` and
       ``A_REN`` are low when ``A_MEN`` is low. S is budgeted under 10% of full load.
     - per-state power on the placed and the final netlist
     - open: partial 74.0% and idle 17.4% of full on the final netlist (estimate, run
       power-release2), after four attempts, the side-level gates the last; the bound with
       every idle unit at zero is 67.1% (C3)
   * - R2
     - Two independent pacers at a splice: the decoder holds the network's tail plus a
       large insertion I-frame and overflows, though each model stays in bounds.
     - high
     - One pacing engine with one buffer model for the spliced program, which carries the
       network's undecoded tail.
     - testbench run ``pacing``
     - tested
   * - R3
     - SPI reset released by ``spi_sclk`` eats the first two bits of the first frame after
       reset. A fast ``spi_cs_n`` rise clears a frame before the core takes it.
     - high
     - No synchronizer in the SPI domain; reset released at once by ``spi_cs_n`` falling,
       completed frame held until the core takes it.
     - testbench runs ``resets`` and ``spi``; recovery check in sign-off timing
     - tested; recovery and removal met on the routed chip (flow6, flow7 and flow12 sign-off)
   * - R4
     - A core or TS reset alone clears one side of the output path, so the FIFO level is
       wrong for good and stale bytes leave as a short packet.
     - high
     - The output path is always reset as one unit.
     - testbench run ``resets``
     - tested
   * - R5
     - SPI input budget counted from the falling edge leaves 2 ns before the next rising
       edge.
     - medium
     - ``spi_mosi`` and ``spi_cs_n`` are captured on the falling edge that ends the bit;
       ``spi_miso`` is launched on the rising edge. Both get a full period.
     - sign-off timing of the SPI ports; bench drives mode 0 edges
     - tested; the SPI port budgets met on the routed chip in every mode (flow6, flow7 and
       flow12 sign-off)
   * - R6
     - A PTS or DTS straddling two 64-bit words: the carry of the new value is not known
       when the earlier word is substituted.
     - medium
     - ``out_fifo`` accepts a byte-lane correction of the word written one cycle earlier.
     - testbench run ``pes_layouts``
     - tested
   * - R7
     - SRAM input hold at the slow corner would need about 3,000 delay cells with balanced
       clocks.
     - medium
     - Each macro is clocked 0.6 to 1.0 ns ahead of its wrapper flops.
     - clock tree run record; own check ``sram_lead`` on the final database
     - tested: the tree stage builds each lead inside the window on its placement estimate
       (flow12: 0.600 to 0.991 ns), and the closing ECO measures the leads again on the
       routed extraction and moves one outside the window by a delay cell
       (``flow/eco_lead.tcl``). On the final database of release run 7c, ``sram_lead``
       reads 0.613 to 0.911 ns at slow (run checks-release7c); release run 7b, before that
       step, had ``la_ins_1`` at 0.447 ns and ``la_net_2`` at 0.517 ns (run lead-release7b)
   * - R8
     - BIST entry and exit: an access next to an ``A_BIST_EN`` change, and slot state
       pointing at March data afterwards.
     - medium
     - ``mbist_en`` holds the datapath in reset until BIST has ended and the pin has fallen;
       ``sram_sp`` keeps its ports idle around each change.
     - testbench run ``bist``; assertion in ``sram_sp``; BIST on the final netlist
     - tested; the ``bist`` run passes on the final netlist (flow6 sign-off, gatesim), and
       BIST done and fail reach ``scan_out`` from registers that hold each level for two
       core cycles (bench assertion, flow7)
   * - R9
     - A one-cycle ``CTRL.ts_reset`` pulse is missed by a slower domain, and a synchronous
       core reset misses gated flops.
     - medium
     - The bits enter the asynchronous input of each domain's ``rst_sync`` and clear
       themselves only on acknowledgement.
     - testbench run ``resets`` at several ``ts_clk`` phases
     - tested
   * - R10
     - ``bist`` case analysis left ``test_mode`` free, so the reset bypass passed raw
       ``rst_n`` everywhere.
     - low
     - Every mode holds all three mode pins.
     - sign-off crossings and constraints in all modes
     - tested; constraints and crossings judged in every mode on the routed chip, and the
       crossings pass (flow7 sign-off)
   * - R11
     - A whole-bank map swap at the video out-point cuts audio mid-frame, because audio is
       muxed ahead of video.
     - high
     - Each entry of the program is armed with the event PTS and switches at its own first
       access unit boundary at or after it.
     - testbench run ``pes_layouts``
     - tested
   * - R12
     - The host programs the standby bank while a stream cue reaches its out-point, and the
       switch takes a half-written bank.
     - low
     - Each bank has a ready bit set by the host; the switch takes only a ready bank,
       clears the bit, and standby writes are refused while an event is armed.
     - testbench run ``cue_register``
     - tested
   * - S1
     - With PCR taken from the departure count and no offset outside a splice, a network
       PCR of 4,000,000,000 leaves as about 90,000, so a picture is due 12 hours late.
       Passing PCR unchanged instead errs by up to 7 us.
     - high
     - Every PCR leaves as grant time plus the program's own measured offset, at all
       times. Network PTS and DTS pass unchanged, so they keep their relation to PCR.
     - testbench run ``passthrough`` (PCR against departure within 500 ns)
     - tested
   * - S2
     - One offset per input cannot serve two network programs with different time bases.
     - high
     - Offsets are kept per program slot of each input, and each map entry names its
       program.
     - testbench run ``passthrough`` with two programs on different time bases
     - tested
   * - S3
     - A buffer model that starts at the cue knows nothing of the data already in the
       decoder, and sends insertion data early.
     - high
     - Access units are logged at all times and the fullness is kept at all times, so the
       network's tail is in the model when a break starts.
     - testbench run ``pacing`` with a cue shortly before the out-point
     - tested
   * - S4
     - A TS reset in the middle of a read leaves the assembler writing the rest of a
       packet into the emptied FIFO.
     - high
     - The output path reset also covers ``out_sched`` and ``assembler``; a grant in
       flight is cancelled and no grant is made until both sides have left reset.
     - testbench run ``resets`` with the reset inside the read window
     - tested
   * - S5
     - Bank handover undefined while components switch at different times; a component
       that stops before the event PTS keeps the event armed for ever.
     - medium
     - The event stays armed until every armed entry has switched. A boundary at or after
       ``S + DEADLINE`` on the input forces the rest over; ``CTRL.cue_force`` ends it at once.
     - testbench run ``pes_layouts`` with a component that stops early
     - tested
   * - S6
     - ``spi_cs_n`` rising right after the last falling edge clears the SPI state while the
       last bit is being stored.
     - medium
     - The clear is asserted only after ``spi_cs_n`` has been high for two ``core_clk``
       edges, at least 9 ns after the last edge.
     - testbench run ``spi`` with ``spi_cs_n`` rising at the last falling edge
     - tested
   * - S7
     - The specification does not say when the program offsets behind the PTS delta are
       sampled. The reference model applies them at arrival and the RTL at grant, so an
       insertion packet that waits in the lookahead across a time-base jump would leave with
       a different PTS in each.
     - medium
     - The offsets are sampled at the grant, as the RTL does, in the specification (Timestamps)
       and in the model. A model that samples at arrival fails the ``timebase`` run on the
       waiting packet's PTS.
     - testbench run ``timebase``, whose insertion burst holds a packet without PCR in the
       lookahead while the next packet's PCR jumps the time base by 7 base units
     - tested
   * - S8
     - The arrival stamp is not a fixed time after the sync byte at the pins. The parser takes a
       sync byte only once the writer has closed the previous packet of its input, and that time
       varies by a core cycle with the previous packet's handling and the lookahead traffic. A
       trial outside the repository recorded the stamps of the ``workload`` run, and 102 of its
       330 network stamps came one tick later than the others. A stream cue is likewise taken one
       cycle earlier when another request already holds the input's clock gate open as its last
       byte arrives, and its path to ``cue_irq`` is a cycle longer than a register cue's.
     - low
     - The specification keeps the input latency free (Timestamps), and the bench checks every
       PCR against its departure within 13 ticks. It fixes the register cue's latency and the
       cycle in which standby writes start to be refused (Splicing). The bench finds a stream
       cue's acceptance cycle by racing register cues against stream cues on a quiet input, and
       then places one standby write in that cycle and one in the next.
     - testbench runs ``passthrough`` and ``workload`` (PCR against departure), ``cue_stream``
       (standby writes around a stream cue)
     - tested
   * - R13
     - Idle power with every unit gate closed. The free ``core_clk`` trunk to the 428 clock
       gates, its balancing delay cells, the gates' own clock pins, the SRAM clock lead chains
       and 97 free-running flops drew 48.8% of full-load standard-cell power (estimate, run
       flow3-cts), against 15%.
     - high
     - A core-level gate (``u_core_gate``) at the ``core_clk`` pad stops the whole gated tree
       in idle. Its enable is the OR of every unit gate enable behind it and of each event
       that can wake a unit, held for seven cycles. Weaknesses: the hold length is a margin,
       not derived for every path; the SRAM wrappers' own gate enables are not in the OR and
       rest on the requesting unit and the hold; a pacer record or output FIFO words waiting
       after a disable keep the gate open.
     - every testbench run (pins and unit handshakes equal cycle by cycle to the design
       without the gate); assertion in ``tss_core``; per-state power
     - open: idle 27.6% of full with the core gate (run power-flow12), 17.4% with the
       side-level gates that replaced it (run power-release2, see C1 to C13)
   * - P1
     - The plan counts 50 signal pads and 14 on the south edge, but its own list has 13 south
       signals and 49 in all, so the 70-pad ring cannot be filled with the listed pads.
     - low
     - The ring holds 49 signal pads, six ``VDD`` and six ``VSS`` pads, four I/O supply
       pairs and one more ``IOVSS`` pad between the two clock inputs on the south edge
       (70 pads), so no site is left to an I/O filler.
     - ``scripts/check_floorplan.py`` (pad count and sides)
     - tested

   * - C1
     - With stream cues off, no splice side reason holds while the
       network front end writes index records and the back end grants paced packets, so
       the pacer would miss them and its decoder model would lose the network's tail.
     - high
     - The splice side opens while either front end's or the back end's unit gate is open,
       and an input side stays open while the pacer holds unread records of that input.
       The splice side then runs through the whole partial state.
     - testbench case ``partial_cue`` in the ``pacing`` run; assertions on index records,
       acknowledgements and paced grants in ``tss_core``
     - tested (bench of this release, 12 runs)
   * - C2
     - A TS reset request while an input port's ``ts_clk`` gate is closed. If the reset
       report came through gated flops, the request would never clear.
     - high
     - The reset synchronizers and their reports stay on the free ``ts_clk`` in
       ``tss_core``. A port gate is open while its port is held in reset.
     - testbench case ``port_reset`` in the ``resets`` run
     - tested (bench of this release, 12 runs)
   * - C3
     - Partial against 55% with the side gates. The network input and the output run at
       full rate in both states, so gating the idle units cannot reach the target.
     - high
     - Measured before the change. With the insertion side and the splice machinery at
       zero, partial is 73.5% of full (``runs/power-units-flow12.txt``). The pass-through
       path sets the bound: the shared tree, the network front end, its lookahead SRAMs and
       the output FIFO.
     - per-state power on the final netlist
     - open
   * - C4
     - Clearing ``out_enable`` with packets committed in the lookahead would keep an input
       side open for good through the slots-held reason.
     - medium
     - Slots held open an input side only while the back end's unit gate is open.
     - testbench case ``output_hold`` in the ``cue_register`` run
     - tested (bench of this release, 12 runs)
   * - C5
     - The splice side never closes in partial, and each pacer wake reopened the insertion
       side.
     - medium
     - Accepted for the splice side (C1). The input sides follow only requests addressed to
       them, so the insertion side stays closed in partial (0 edges outside host accesses
       in the ``passthrough`` run).
     - edge counts of the side clocks in ``passthrough`` and ``idle``
     - tested (run power-flow14cts: insertion side tree 0.000 mW in partial)
   * - C6
     - A byte frozen in a port's pad flops at disable would be pushed when the input is
       enabled again, with a stray start in the middle of a packet.
     - medium
     - The write logic takes the synchronized enable one edge after the port gate opens, so
       the pad flops hold a fresh byte by then. An input starts and stops one ``ts_clk``
       cycle later than before.
     - testbench case ``enable_toggle`` in the ``errors`` run
     - tested (bench of this release, 12 runs)
   * - C7
     - BIST started with some sides closed: the controller would run an edge before the
       closed sides' SRAMs.
     - medium
     - The synchronized ``mbist_en`` opens every side gate directly, beside its enable flop.
     - testbench case ``bist_busy`` in the ``bist`` run; assertion on the BIST port signals
     - tested (bench of this release, 12 runs)
   * - C8
     - A pulse sent from one side to another is missed unless the receiving side opened a
       cycle earlier, and senders in the always-on group are not covered by a unit gate.
     - medium
     - Every signal that crosses into a side has an assertion that the side's gate was open
       at its edge, host requests and writes included.
     - assertions ``a_*_clocked`` in ``tss_core`` in every testbench run
     - tested (bench of this release, assertions compiled in)
   * - C9
     - The always-on group is spread over the floorplan, so the free tree still spans the
       core, and paths between sides share little clock path.
     - medium
     - Free groups carry no delay cells. Paths from the free group into the sides are
       repaired for hold. The group is not constrained to a region near the pad.
     - tree stage and sign-off timing at every mode and corner
     - open
   * - C10
     - Host accesses that reach a stopped side, such as counters cleared on read.
     - low
     - Every host request, and the cycle before it, opens every side.
     - ``spi`` and ``idle`` runs; assertions on host requests and writes
     - tested (bench of this release, assertions compiled in)
   * - C11
     - The port gates add insertion delay to ``ts_clk``.
     - low
     - Counted in the 3.5 ns insertion limit and the port budgets.
     - TS insertion check on the final netlist
     - specified
   * - C12
     - An enabled but silent input keeps its side open.
     - low
     - Accepted: an enabled input keeps its side open so that its latency does not change.
       Idle is defined with every enable clear.
     - ``idle`` run
     - specified
   * - C13
     - The network sync error bit in STATUS was found set after a core reset in the
       ``port_reset`` case, while the network input carried traffic. The specification said
       that an input drops bytes until the next packet start after a reset, and that a
       disabled input does so without counting errors, but not whether a reset release counts
       one.
     - low
     - The bit came from the TS reset before the core reset. A TS reset clears ``ts_rx`` and
       the input FIFO but not the parser, so a packet that the parser had begun is still open
       at the next packet start, which counts a sync error. A core reset, the BIST hold and
       ``rst_n`` put the parser back between packets and count none. Both rules are in the
       specification (Resets) and in the model. A model that counts no error at a TS reset fails
       ``resets`` (op 85) and ``port_reset`` (op 22), and one that counts an error for every cut
       packet fails ``resets`` (op 23) and ``port_reset`` (op 27).
     - ``resets`` (no sync error after the first core reset, both sync bits at the end) and
       ``port_reset`` (the network bit after the TS reset, cleared, and still clear after the
       core reset), all exact, and the model test ``test_sync_error_after_reset``
     - tested
   * - W1
     - A pacer head whose removal falls while the splice side is closed. The first wake opened
       the side for a whole time base unit (1,200 cycles) before each removal, which in the
       pass-through run was 8,400 of the 9,560 cycles in which the side was open.
     - low
     - The wake waits for the last system time tick before the time base reaches the removal
       time (``time_ext`` at 299), four cycles.
     - pin traces of all twelve runs equal to the release RTL's (run wake8), splice side open
       in 1,240 of 135,873 pass-through cycles
     - tested
   * - W2
     - The specification still named either front end's gate and the back end's gate as
       reasons of the splice side.
     - low
     - The side's reasons are given again in the specification (Clock gating).
     - none (document)
     - specified
   * - W3
     - No check covered the one reason that rests on timing rather than on a pulse: the
       registered removal compare must change only at an open splice side edge.
     - low
     - Assertion ``a_removal_clocked`` in ``tss_core``. A design whose wake omits the last tick
       before the removal fails it in the ``passthrough`` and ``pacing`` runs (run wake8).
     - every testbench run
     - tested
   * - W4
     - The new wake terms come from logic one or two gates after flops in the network front end,
       about 2.9 mm from the side enable flops at the ``core_clk`` pad, and from the scheduler
       in the east strip. About 2.5 ns of slack was estimated on the worst of them.
     - low
     - On the tree-stage netlist of the first form (run flow8-cts), the removal wake missed by
       0.046 ns at slow, from ``head_removal`` through the 20-bit lateness to
       ``side_enable[2]``, launched from the gated tree at 5.1 ns and captured at 2.1 ns. The
       wake now compares the head for equality with the next time value, and a head already
       reached holds the side through its registered compare. Pins are equal in all twelve
       runs (run wake8). At release run 8's tree stage the equality form read -0.332 ns into
       ``side_enable[2]``, of which 1.96 ns was a chain of 17 ``rebuffer`` cells that repair had
       strung on ``time_base[0]`` (run release-8-cts). The ECO stages remove such chains,
       and on the routed chip the worst slow setup is +0.104 ns from ``time_base[0]`` into
       ``side_hold[5]`` and +0.140 ns into ``side_enable[2]`` (run signoff-8).
     - sign-off timing of release run 8 (run signoff-8, ``runs/worst-paths-release8.txt``)
     - tested
   * - M1
     - The scheduler took an in-point mark or an armed report's fall for the event armed when it
       arrived. A forced break with a duration could deliver the insertion's mark after the
       automatic return had armed the network, or keep the network's report high across both
       events while a commit waited, and the two in-points then waited on each other with only
       null packets leaving until a core reset.
     - high
     - The mark goes out with the first switch on air itself, a force included, and an event
       completes only once the packets decided before each input's last switch are committed,
       so the scheduler always sees the fall between two events.
     - every testbench run with the hold assertions; no case reaches the race
     - specified
   * - M2
     - An input keeps one in-point hold. An in-point marked while an earlier hold of the same
       input is still open is not held again.
     - low
     - The in-point hold is gone. Each output PID is held by the going input's entry on that PID,
       and every head of the other input is judged against it, so no hold is ever skipped.
     - testbench cases ``splice_return``, ``splice_return_ahead``, ``splice_return_behind`` and
       ``splice_lead``
     - tested
   * - M3
     - At a return, an insertion source that stopped in the middle of a packet kept the
       insertion's arm waiting, which blocked the cut and ``CTRL.cue_force``, so the network's
       in-point and every network program behind it waited with only null packets leaving.
     - high
     - A boundary past the deadline on either input switches what the other input has armed and
       takes its pending arm as done. The return's cut that mended this in release 1.6 dropped
       insertion units before the return and is gone.
     - testbench cases ``return_stopped`` and ``out_stopped`` stop a source between packets; no
       case stops one in a packet, so a pending arm taken as done is shown only by the model test
     - specified
   * - M4
     - An input that was disabled kept its entries' last continuity counters, so the first
       payload packet of each entry after the enable returned counted a continuity error, or in
       one case of 16 was dropped as a duplicate. The cue PID's counter could lose a real cue
       the same way.
     - medium
     - A disabled input forgets the counters of its map and of the cue PID (specification,
       Resets and Packets).
     - ``input_reenable`` and ``enable_toggle`` (both failed on the RTL before the fix)
     - tested
   * - M5
     - The cue PID's counter was kept with its PID but not forgotten on a change of
       ``CUE_PID``, so a change from A to B and back to A with no packet of B compared A's first
       packet with a stale counter.
     - low
     - The counter is forgotten whenever ``CUE_PID`` names another PID or its enable is clear.
     - model test; the ``duplicates`` case changes ``CUE_PID`` once
     - specified
   * - M6
     - The return's cut reached the insertion map a few core cycles after the network's
       decision, where the specification said that insertion packets decided after the
       decision are dropped.
     - low
     - The cut is now the deadline of the other input, and the specification states the same
       window for it: packets decided before it belong to the state before it.
     - none (document)
     - specified
