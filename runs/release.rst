Release run 2: the release 1.0 chip
===================================

Release run 2 built commit ea4b785 from a clean clone (``git clone``, an empty build
folder, ``make final views``), with the RTL of the side-level clock gates (frozen at commit
ccab4c8), the 53% outline and the tree balanced up to 5.4 ns. ``make signoff`` then ran at
commit a784eb2, whose later changes touch only the bench, the documents and the
project's own scripts, so every flow stage was reused by its key. Stage times:

.. code-block:: text

   synth: 34 s   place: 194 s   cts: 177 s   route: 876 s   eco_placed: 199 s
   eco: 1020 s   eco2: 1540 s   final: 60 s   views: 154 s

Outline and tree
----------------

The routed chip holds 70,340 standard cells in 1,306,823 um2 (fill left out) and the 12
macros in 2,571,214 um2, 53.5% of the 2691.36 um core. The routed cell area grew by 65,908
um2 over flow12, which is more than a row (10,173 um2), so ``make outline`` now gives a
square core of 2705.00 um at 53%, 2721.60 um on the row step, in a die of 3447.36 um
(11,884,291 um2). The present die of 3417.12 um (11,676,709 um2) is the one the locked goal
holds.

.. code-block:: text

   CTS free core_clk tree: 571 flops from 2.944 to 4.450 ns, gated 9199 flops from 2.458 to 6.705 ns
   CTS core_clk arrivals min 2.458, median 4.346, 95th percentile 5.871, max 6.705 ns
   CTS core_clk groups 477, target 5.400 ns, 945 delay cells
   CTS ts_clk insertion 3.418 ns

Every SRAM leads its wrapper flops by 0.642 to 0.984 ns at the tree stage.

Timing
------

The ECO stages repaired the routed chip twice, and each time the route took the repaired
paths back:

==========================  ===========  ==========
stage                       slow setup   slow hold
==========================  ===========  ==========
first route, extracted      -1.462       -0.457
whole-chip ECO, estimate    0.000        0.091
whole-chip ECO, extracted   -1.770       -0.056
ECO round, estimate         0.000        0.153
ECO round, final            -1.711       -0.105
==========================  ===========  ==========

These figures come from the flow's own analysis in func mode. The sign-off figures follow
below. The worst paths run from the assembler's ``head_word`` flops to its ``write_data``
flops, about 25 logic levels, with a ``buf_1`` wire buffer of 1.36 ns once routed. The
``head_word`` flops are loaded from the lookahead SRAMs and sit between them and the
assembler logic in the east strip. After the first route the worst path ran instead from
the insertion front end's writer (clock at 6.96 ns) into the gate enable of a lookahead
wrapper's register gate (clock pin at 3.35 ns), which the ECO fixed.

A further ECO round (trial eco3b, on the first round's database of this run, outside the
repository) kept ``buf_1`` out of the repair and raised its setup margin from 0.1 to
0.5 ns. It changed 732 cells and routed clean, and took the slow corner from -1.711 to
-0.800 ns of setup (TNS -89.7 to -24.3 ns) and its hold from -0.105 to +0.154 ns, on the
flow's own analysis of its extraction. Its route ran at 4 threads rather than the flow's 8,
so it is not yet a stage of the flow. It is the next step for the setup miss, together with
a placement that keeps ``head_word`` beside the assembler.

Power and IR drop (power-release2)
----------------------------------

The three load states ran on the final netlist with the typical-corner SPEF of this run
(``runs/power-units-release2.txt`` has the table per unit and clock branch).

=======================  ===============  ==================  ==================
figure                   power-flow12     power-flow14cts     power-release2
=======================  ===============  ==================  ==================
full, core               9.466 mW         9.230 mW            9.773 mW
partial, core            7.885 mW         6.802 mW            7.227 mW
idle, standard cells     2.417 mW         1.527 mW            1.580 mW
clock network, full      5.542 mW         5.233 mW            5.717 mW
clock network, partial   4.933 mW         4.011 mW            4.402 mW
clock network, idle      1.589 mW         0.972 mW            1.015 mW
partial / full           83.3%            73.7%               74.0%
idle / full (cells)      27.6%            17.9%               17.4%
IR drop, full, VDD       0.135%           0.359% (estimate)   0.119%
IR drop, full, VSS       0.101%           n/a                 0.115%
=======================  ===============  ==================  ==================

The tree stage's figures had no routed wires, and the power-flow14cts IR figure came from
the placement estimate. In partial the insertion side's gated tree draws 0.000 mW, and in
idle every side gate closes after its hold, with no toggle below a closed gate. The bounds
of this netlist are 67.1% for partial (the network input, the output path and the free
trunk run at full rate) and 12.0% for idle (the always-on group and the free trunk that
reaches it, 0.585 and 0.503 mW). The free ``core_clk`` trunk draws 0.668 mW in every state,
because the always-on group is spread over the core. The worst IR drop of the full state
at VDD is mapped in ``doc/ir_full_vdd.png`` (1.430 mV worst).

Sign-off
--------

``make signoff`` at commit a784eb2 ran ``signoff run signoff/elbert_tss.toml -j 8
--record`` on the final database and GDS (about 100 minutes, DRC the longest at 5819 s),
then the project's own checks, the outline, the load-state power and the checks' failure
cases:

.. code-block:: text

   SIGNOFF FAIL elbert_tss (not signed off): 25 passed; failed: drc, clocks; open: mutants,
   slack; not applicable: frozen, rebuilt, levels, faults, record

======================  =========================================================================
check                   result
======================  =========================================================================
slack                   setup -1.537 ns in func and bist at slow, 80 endpoints (TNS -68.6 ns);
                        hold -0.037 ns at slow in every mode, 3 endpoints; typical and fast meet
                        hold
clocks                  port skew 0.503 ns (0.5 allowed) at ``bist_done``; clock slew 196.7 ps
                        (150 allowed) at 4 pins at typical; listed after the run
drc                     3 of 4: three Metal1 windows (M1Fil.h) at 22.97, 23.29 and 23.68%; the
                        Metal2 window of flow12 passes; listed after the run
mutants                 21 of 30 (70%), control 17 of 20 (85%)
passed                  lock, design, size, bench, structure, placement, antenna, crossings,
                        coverage (98.4% lines, 98.2% branches), equiv, parasitics, electrical,
                        corners, grid, constrained, exceptions, sdc, power, macros, routing, ir,
                        lvs, gatesim (24 of 24), rtl, goals (die 11,676,709 um2)
======================  =========================================================================

The electrical check passes for the first time, so its pending row was removed before the
run, as was the DRC row on the Metal2 evidence. The clocks and Metal1 misses were not known
before the run, and their rows were added after it. During the run the clone was brought to
a later commit at 07:16, after the clocks check had reported and before drc had, which
changed only the documents, the floorplan check and ``signoff/pending`` (the clocks row).

The own checks all pass on the final database (scan flush, four-state reset on the RTL and
the netlist, TS insertion 3.268 ns, utilization 53.5%, clock gating 98.2% of 10,335 flops,
SRAM selects, floorplan and pins), and every ``-fails`` target failed as it must. The
gate-level BIST and scan cases (run gls-release2) pass at slow and fast, and are listed in
``doc/integration.rst``. The ten worst paths of each mode are in
``runs/worst-paths-release2.txt``.

Release run 3: the ECO with delay chains, clock nets and port registers mended
==============================================================================

Release run 3 built commit 1c01f5c from a clean clone, reusing release run 2's stages up to
the route by their keys, and stopped in the second ECO round when the machine was shut
down. Its figures are the flow's own, read from the stage logs during the run, and nothing
of it was judged by sign-off.

The first ECO found two delay chains of 22 ``rebuffer`` cells each in the assembler, which
the route stage's repair had strung, and took them out. It mended three clock nets whose
register pins saw more than 0.25 ns of slew (one far load of the ``side_hold`` net behind a
``buf_8`` of its own, one driver resized to ``buf_8``), and gave ``cue_irq``, ``bist_fail``
and ``bist_done`` one ``dlygate4sd1_1`` each in front of their clock pins.

==================================  ===========  ==========
stage (slow corner)                 setup        hold
==================================  ===========  ==========
first ECO, repaired, estimate       0.000        0.086
first ECO, routed and extracted     -0.893       -0.192
second ECO round 1, extracted       -0.826       0.048
==================================  ===========  ==========

The setup miss after the first ECO's route is half of release run 2's at the same point
(-1.770 ns). The worst path ran from ``head_word[25]`` to ``write_data[33]`` in the
assembler. Its launching flop saw its clock at 5.52 ns and the capturing one at 4.41 ns, and
one net on it, driven by a ``buf_2``, carried 0.301 pF once routed (about 1.27 ns). The
first round of the second ECO repaired 605 cells, and its route was in progress at the
stop.

The port registers' clocks came at 5.30 (``cue_irq``), 4.96 (``bist_fail``) and 4.84 ns
(``bist_done``) against a mean of 5.10 ns on the flow's parasitics, so one delay cell was
not enough for ``bist_done``. The ECO now sizes the chain to the register's distance from
the mean.

Repair on extracted parasitics leaves every net that it changes without a wire (EST-0027),
so a resized driver or a new buffer on a long net is timed as if the net had no length.
That is why each ECO repaired the worst path to zero and the route brought most of it back.
The ECO stages now make placement estimates for every net before they read the SPEF, so a
changed net is estimated again from its pins. On the route of release run 4, a ``buf_4``
put halfway along a routed net of 0.056 pF left the driver's part of it with no wire
without the estimates and with 0.031 pF of estimated wire with them. Nets that no repair
touches keep their extracted values either way (worst setup -1.462 ns and hold -0.457 ns
at the slow corner on both).

Trial aon-1: the always-on group in front of the core_clk pad
-------------------------------------------------------------

The free ``core_clk`` trunk draws 0.668 mW in every load state because the always-on group
is spread over the core. Trial aon-1 held that group in a box during global placement. The
group was traced from the pad's net, stopping at the four side gates and following the
register gates to their flops (571 flops and 24 register gates, 37,000 um2). The box lay
in the row band in front of the pad, at 1278 to 1958 um by 741 to 877 um, and was removed
before legalization, since with it in place 211 cells found no site (DPL-0036). The
placer's first timing-driven repair had to wait for an overflow of 0.5, because at 0.64 it
stopped on RSZ-2008 at the crowded box. A control run with that setting alone matched the
baseline, which was release run 4 at the tree stage.

=========================================  ==============  ==============
tree stage                                 release run 4   aon-1
=========================================  ==============  ==============
free tree cells                            34              29
free tree length (HPWL)                    9,620 um        3,464 um
free tree power, clock activity, typical   0.532 mW        0.310 mW
slow setup WNS / TNS                       0.000 / 0.000   -3.495 / -56.8
placed wirelength                          3.52 M um       4.80 M um
long-wire buffers                          2,470           5,009
=========================================  ==============  ==============

The box took the middle of the channel between the insertion lookahead macros, so their
wrapper cells moved out of it. The worst path then ended at a lookahead clock gate's
enable, the gated flops saw their clock up to 8.6 ns after the pad, and the register
file's nets grew by about 300,000 um. The 0.22 mW saved on the free tree would bring idle
to about 15.0% of full, which is not enough to justify a 3.5 ns setup loss, so the trial
stays out of the flow. Smaller variants were not tried, such as holding only the 49 flops
and 24 gates that the free tree drives directly, or a box beside the pad column.

Release run 4: estimated nets in the ECO
=========================================

Release run 4 built the flow from a clean clone with an empty build folder, first at
commit 1c01f5c up to the route, then through the ECO stages at the commits that mended
them, and last at commit 6f08b76 through the GDS and its views. Later commits change the
ECO scripts only where the record says, so every stage was built by the scripts of
6f08b76. Stage times (8 routing threads, 4 for the rest):

.. code-block:: text

   synth: 78 s   place: 330 s   cts: 344 s   route: 1999 s   eco_placed: 544 s
   eco: 2481 s   eco2: 3934 s   final: 179 s   views: 253 s

The first attempts at the ECO stopped twice on EST-0104. Once placement estimates lie
under the SPEF, the estimator follows every database edit, and a repair that finds a net
edited outside it stops. The ECO now reads its parasitics again after its own clock and
port register edits, and the ECO round after it removes the fill cells. A third stop came
from GRT-0703 when setup repair removed a buffer inside the incremental route, so the
round's setup repair keeps its buffers. The round count went from two to one to fit the
session.

==================================  ===========  ==========
stage (slow corner, flow's own)     setup        hold
==================================  ===========  ==========
first route, extracted              -1.462       -0.457
first ECO, repaired, estimate       0.000        0.086
first ECO, routed and extracted     -0.225       -0.232
ECO round, repaired, estimate       0.000        0.154
==================================  ===========  ==========

The first ECO took out two delay chains of 22 cells, mended eight slow clock nets (three
far loads behind a ``buf_8`` of their own, one driver resized) and gave ``cue_irq``,
``bist_fail`` and ``bist_done`` two, three and three delay cells. After its route the
seven port registers saw their clock between 5.13 and 5.47 ns. The ECO round changed 4,575
cells, and its incremental route freed 24,767 nets and needed three antenna rounds (39, 1
and 0 nets).

Metal density on the final GDS, read in 800 um windows stepped by 400 um (the project's
own reading, not the deck): Metal1 44.15% of the die, lowest window 40.34%; Metal2 45.98%,
lowest window 28.34%.

CI (``.ci/run``, with an empty ``HOME``) passed on a clean clone of commit 5ff62b4 in 13.8
minutes, run at a lower priority beside the first ECO of this run: 3 groups passed, the
front-end sign-off open only on mutants, the floorplan check and its failing case, and the
early sign-off of the placed database.

Sign-off of release run 4
-------------------------

``make signoff`` ran in the release clone at commit 6f08b76, with ``make power`` beside it.
The sign-off command ended after 10,461 s in SIGNOFF FAIL: 24 checks passed, electrical
failed (two slew pins and four capacitance pins of buf_1 drivers from placement, on nets
that the ECO round lengthened), slack and mutants were open (setup -0.225 ns at 29
endpoints, hold -0.032 ns at one; 21 of 30 mutants), and clocks and drc failed only on
their pending rows: every clock item was met, and all ten DRC decks, extra0 among them,
reported no item, so both rows were stale and were removed. LVS passed 26 of 26, gatesim
24 of 24. Of the project's own checks that ``make signoff`` runs afterwards, clock gating
(placed and final, 98.2%), reset (RTL and final netlist), scan chain lengths and
utilization (53.7% routed) passed; the session ended during the remaining own checks, so
the SRAM select, scan flush, insertion delay, power and ``-fails`` targets were not run on
this chip.

Release run 5: closing ECO
==========================

Release run 5 starts from release run 4's build folder, whose stages up to the ECO round
were built from a clean clone by the flow of commit 6f08b76. Commit 029823e leaves every
key up to the ECO round unchanged (the keys of a fresh clone matched the copied ones, so
nothing before the new stage ran again) and adds the closing ECO (``make close``,
``flow/eco_close.tcl``) between the ECO round and the fill. The final GDS, its views and
``make signoff`` were then built at commit 323fb9b, which changes no flow file.

The ECO round before it repairs the whole chip with wide margins and reroutes tens of
thousands of nets, and each such route left new misses of a few hundred picoseconds. The
closing ECO changes the routed chip only where a check misses, on its own extraction:
drivers over the slew or capacitance limit take a stronger cell of their kind, setup is
repaired first by sizing and pin swaps alone, which keep every net and its route, then by
buffering what is left, and hold by delay buffers. The margins are 0.1 ns for setup and
0.08 ns for hold. A scratch session on release run 4's ECO round (trial close-probe, the
same commands without the route) had shown that 16 resized cells and 14 hold buffers
would do.

.. code-block:: text

   ECO close round 1 routed slow setup -0.440 ns, hold -0.111 ns
   ECO close round 1 routed: 4 drivers over the slew or capacitance limit
   ECO close: driver u_core/u_back_end/u_out_sched/place15050 ..., sg13g2_buf_1 to sg13g2_buf_8
   ECO close: driver place15542, place15554, place15540 ..., sg13g2_buf_1 to sg13g2_buf_8
   ECO close round 1 sized slow setup 0.000 ns, hold -0.111 ns
   ECO close round 1 repaired slow setup 0.000 ns, hold 0.083 ns
   ECO close round 1: 36 cells changed, 558 nets lose their wires
   ECO antenna round 1: 0 nets
   ECO close round 2 routed slow setup 0.000 ns, hold 0.063 ns
   ECO close round 2 routed: 0 drivers over the slew or capacitance limit
   ECO close round 2 met

Setup repair resized 16 cells and buffered two endpoints, hold repair added 14 buffers.
The incremental route ended with no violation and no antenna net, and the stage took
1,277 s (two extractions, one route); the final stage took 215 s and the views 208 s. The
flow's own reading is the more pessimistic one: on release run 4's chip it read -0.440 ns
of setup and -0.111 ns of hold where sign-off read -0.225 and -0.032 ns. A sign-off run of
slack and electrical alone on the final GDS (run release5-quick, ``--only slack,electrical``)
met every setup, hold, slew and capacitance item in func, shift and bist at all three
corners, with setup slack 0 and hold slack +0.121 ns in its figures, and failed only on the
four pending rows that this made stale; they were removed.

CI (``.ci/run``, with an empty ``HOME``) passed on a clean clone of commit 6ec46ef in 13.5
minutes, run at a lower priority beside the sign-off of release run 5: 3 groups passed,
the front-end sign-off open only on mutants (21 of 30, its pending row), the floorplan
check and its failing case, and the early sign-off of the placed database.

Sign-off of release run 5
-------------------------

``make signoff`` ran in the release clone at commit 323fb9b (10 sign-off jobs) and ended
in **SIGNOFF OPEN**: 28 checks passed, mutants was open on its pending row (21 of 30
caught, 2 more proved equivalent, 1 set aside; 17 of 20 in control logic), and frozen,
rebuilt, levels, faults and record did not apply. The drc check took 9,476 s and every
deck reported no item; LVS passed 26 of 26, gatesim 24 of 24, slack 57 of 57, electrical
28 of 28 and clocks 33 of 33. Figures of the run: setup slack 0 ns (the scan lockup
latches, which borrow time; the worst flop or macro endpoint is +0.304 ns at the slow
corner, ``runs/worst-paths-release5.txt``), hold slack +0.121 ns (fast corner), cell area
1,321,141 um2, wirelength 4.736 m, 84,228 timed endpoints, RTL coverage 98.4% of lines and
98.2% of branches.

The project's own checks that ``make signoff`` runs afterwards: 9 of 9 passed (reset on
the RTL and the final netlist, SRAM selects on both, clock gating placed and final at
98.2%, TS insertion 3.151 ns against 3.5, utilization 53.7%, scan flush of all four
chains), and every ``-fails`` target failed on its broken input as it must. The power
targets (run power-release5, started beside the sign-off command and then repeated by
``make signoff``) give partial 73.9% and idle 17.3% of full, which fail their checks and
stand in ``signoff/pending``, and 0.122% of IR drop at full load, which passes. The run's
make therefore ends with status 1, on the power ratios alone.

Gate-level runs on release run 5's final netlist with routed SDF (run gls-release5,
``make gls`` in the release clone): BIST done after 10,273 cycles at slow and 10,272 at
fast with ``BIST_STATUS`` 0x1, the stuck bit in ``la_ins_2`` raises fail and names it at
both corners, and every scan chain returns its walking 1 and 0011 after 2584, 2584, 2584
and 2582 shift edges at both corners. The failing cases (``make gls-fails``) were not
repeated on this netlist.

Release run 6: the idle clock
=============================

Release run 6 rebuilds the chip from a clean clone on a new machine, with an empty build
folder. Synthesis and placement ran at commit 323cbe0 and were kept, since the later
commits change no file that their keys read. The tree stage and everything after it ran at
commit bf0ef79.

The idle power of release run 5 missed its target by 2.3 points, and the unit table put
most of the rest in the free ``core_clk`` trunk. Reading that trunk on the tree-stage
database gave two causes in the flow and one in the analysis.

* The tree builder moves clock gates towards their loads. ``flow/cts.tcl`` places the four
  side gates at the core's edge in front of the ``core_clk`` pad, but
  ``clock_tree_synthesis`` took them up to 1.2 mm into the core, so the free tree reached
  out to them and ran in idle. They are now held FIRM while the tree is built.
* The free tree was all ``buf_8``, whose own internal power is about a third of each
  buffer's share. From the leaves up, each free tree buffer now takes ``buf_2`` or
  ``buf_4`` where the slow corner's slew stays within 0.15 ns at clock pins and 0.25 ns at
  buffer inputs. 28 took ``buf_2`` and one ``buf_4``.
* OpenSTA gives the pins of an ungated clock network the clock's declared rate and reads
  no simulated activity there. ``spi_sclk`` therefore ran at 25 MHz in every state,
  although the bench clocks the host interface only inside frames (0.16 mW in each
  state). ``scripts/power/state_power.tcl`` now declares each clock again at the rate
  that the simulation gave its port. The idle window also held eight register reads, about
  40,000 a second, so the idle case now marks its window before them.

Every figure below comes from the tree-stage databases, estimated the same way, with the
analysis and idle window of commit 287eee2 (runs power-cts6-m, power-firm-m and power-clk).
The same databases measured the old way gave 73.9% and 17.2% (run power-cts6), so the
analysis change accounts for 0.5 and 1.7 points of the figures in the first column.

===================================  ===============  ===============  =========================
tree stage, estimate                 flow of 323cbe0  gates held       gates held, small buffers
===================================  ===============  ===============  =========================
free ``core_clk`` trunk              0.627 mW         0.575 mW         0.431 mW
idle standard cells                  1.352 mW         1.310 mW         1.157 mW
idle / full                          15.5%            15.0%            13.4%
partial / full                       73.4%            72.0%            71.5%
free flops' clock arrival, slow      2.94 to 4.45 ns  2.01 to 3.52 ns  1.12 to 2.35 ns
hold buffers after the tree          2,216            2,537            2,645
slow setup / hold after repair (ns)  0.000 / -0.085   0.000 / -0.045   0.000 / -0.078
===================================  ===============  ===============  =========================

The free flops now see their clock earlier than before, and the gated ones later, since
the long wire from the pad into the core now hangs below each side gate. The paths from the
free group into the sides took about 430 more hold buffers at the tree stage.

The rest of the flow ran unchanged: route 2,148 s, ECO 784 s and 2,920 s, ECO round
3,506 s, closing ECO 3,518 s (two rounds, 55 cells in the first), final 206 s, views 265 s.
The closing ECO's first round read -0.566 ns of slow setup on its own extraction and its
second -0.232 ns, each repaired to 0 before its route, and both rounds reported one driver
that it could not mend:

.. code-block:: text

   ECO close round 2 routed slow setup -0.232 ns, hold 0.128 ns
   ECO close round 2 routed: 1 drivers over the slew or capacitance limit
   ECO close: driver u_core/u_net_side_gate/u_cell of u_core/u_net_side_gate/u_cell/GCLK, sg13g2_slgcp_1 to no stronger cell

Power of the final netlist with its typical SPEF (run power-release6, make power in the
release clone at commit e4edecd, which changes no flow file):

.. code-block:: text

   POWER full cells_mw 8.942 macros_mw 0.692 core_mw 9.634 (clock 5.644)
   POWER partial cells_mw 6.446 macros_mw 0.457 core_mw 6.903 (clock 4.156)
   POWER idle cells_mw 1.245 macros_mw 0.010 core_mw 1.255 (clock 0.770)
   CHECK power_partial_ratio FAIL 71.7 55
   CHECK power_idle_ratio PASS 13.9 15
   CHECK ir_drop_full PASS 0.124 1.6

The idle target is met on the final netlist for the first time (13.9% against 15%), and
partial moved from 73.9% to 71.7%. The unit table (``runs/power-units-release6.txt``) finds
no toggle below a closed gate, the free trunk at 0.508 mW against 0.668 in release run 2,
and the SPI clock tree at zero in every state.

The project's own checks (``make checks outline``) all passed: clock gating 98.2% placed
and final, reset and SRAM selects on the RTL and the final netlist, TS insertion 3.206 ns
against 3.5, utilization 53.8%, scan flush of chains of 2584, 2584, 2584 and 2583 flops.

Sign-off was run without the front-end checks (already run as fn3), drc and record, since
drc alone takes about 2.6 hours (run quick6, ``signoff run --only`` with 6 jobs). Slack met
57 of 57 items in func, shift and bist at all three corners, with the worst flop
endpoint at +0.010 ns of setup (slow) and hold at +0.130 ns (fast), and the scan lockup
latches at 0 by time borrowing (``runs/worst-paths-release6.txt``). Structure, crossings, equiv, placement, macros, grid, routing, antenna, power,
parasitics, corners, sdc, constrained and exceptions passed. LVS, gatesim, rtl, ir and
goals were still running when the session ended and were stopped, so they have no
result. Two checks fail, and both come from this run's clock changes:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_net_side_gate/u_cell/GCLK 439.5 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 3 pins over; worst clkbuf_regs_10_core_clk/A 2.814 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 175.7 ps (at most 150), u_core/side_hold[8]$_DFFE_PN1P_/CLK; 4 of 10338 pins over

The network side gate now drives its subtree's first buffers from the pad, about 1.2 mm
away, and the smallest free tree buffers leave four clock pins over 150 ps once routed,
although the placement estimate had kept them within 0.15 ns at slow. A ``buf_8`` beside
each root gate after the tree (trial cts-drive) fixed the load but left -0.530 ns of slow
setup at the tree stage, so it is not in the flow. The next run needs the root gate's
first tree buffer placed at the gate before balancing, and a tighter slew bound (about
0.11 ns at slow) for the small free buffers. Both misses stand in ``signoff/pending``.
Release run 5 stays the last chip that met every timing, electrical and clock item.

Release run 7: root gate drive and the free tree sizing
========================================================

Release run 7 takes the chip of release run 6 from the tree stage on, with the flow of
commit 151a1e9. Synthesis and placement are release run 6's, whose keys the new commits
leave unchanged. It was run to clear the two misses of release run 6, the network side
gate's load and the four slow clock pins of the free tree.

The gate's load came from the tree builder, which puts the first buffers of a gated
subtree at the subtree's centre, about 1.2 mm from the gate at the pad. ``flow/cts.tcl``
now places a ``buf_8`` beside each root gate before the tree is built and hangs the
subtree on it, so that the tree builder balances below the buffer. At the tree stage the
network side gate's output slew went from 1.860 to 0.084 ns at slow (trial cts-gatebuf).

The slow clock pins came from the sizing of the free tree. Reading the sizing pass step by
step showed that ``replace_cell`` drops the placement estimate of the nets that feed the
resized cell, and a net without an estimate has no wire. Since the buffers were sized from
the leaves up, each buffer was judged on such a net. The buffer above
``u_core/side_hold[8]`` read 0.034 ns at its clock pins with ``buf_2``, and a fresh estimate
of the same net, whose far load lies 700 um away, gave 0.56 ns (trial cts-size-probe). The
free flops' arrivals of 1.12 to 2.35 ns in release run 6's table above were read the same
way. ``flow/cts_balance.tcl``, the second half of the tree stage, now sizes one level of
the free tree at a time and takes the estimate again after each change. The bound at clock
pins is 0.11 ns at slow. 19 buffers took ``buf_2`` and one ``buf_4``, against 28 and one
before, and the free flops see their clock from 2.20 to 3.51 ns.

With the free flops' real arrivals, the first hold pass stopped with RSZ-0064 and left the
``scan_in`` ports 3.45 ns short into the first flops of their chains (trial cts-level). A
second pass on a fresh estimate mended every endpoint with 507 more buffers, and the flow
now runs it after the first.

===================================  ===============  ===============
tree stage                           release run 6    release run 7
===================================  ===============  ===============
network side gate output slew, slow  1.860 ns         0.084 ns
worst free-tree clock pin slew, slow 0.559 ns         0.154 ns
free tree buffers on buf_2 / buf_4   28 / 1           19 / 1
balancing delay cells                921              1287
hold buffers                         2,645            3,393
slow setup / hold after repair (ns)  0.000 / -0.078   0.000 / +0.032
idle / partial (estimate)            13.4% / 71.5%    13.5% / 71.5%
===================================  ===============  ===============

The slews come from the project's own reading of each tree-stage database on a fresh
placement estimate, and the power from runs power-clk and power-cts7. The earlier gated
subtrees take more balancing delay cells, which toggle only while their side is open.
Two SRAM leads left their window in repair at the tree stage, ``la_ins_1`` at 0.471 ns and
``la_net_2`` at 0.559 ns against 0.6 to 1.0 ns (``la_ins_1`` was at 0.397 ns in release run
6). Hold at their pins is met by hold buffers, and the lead is not checked after the tree
stage.

The rest of the flow ran unchanged: route 2,609 s, ECO 827 s and 2,270 s, ECO round
3,947 s, closing ECO 2,665 s (two rounds), final 233 s, views 340 s. The ECO round started from -0.218 ns of slow
setup on its own extraction, against -0.480 ns in release run 6, but the closing ECO could
not repair its last misses:

.. code-block:: text

   ECO close round 1 routed slow setup -0.864 ns, hold 0.074 ns
   ECO close round 2 routed slow setup -0.614 ns, hold 0.038 ns
   ECO close round 2 repaired slow setup -0.305 ns, hold 0.085 ns

Sign-off without the front-end checks and drc (run quick7, ``signoff run --only`` with 6
jobs, in the release clone at commit 56305b1, which changes no flow file) found the
electrical and clock items of release run 6 met: electrical 28 of 28 and clocks 33 of 33.
Size, structure, placement, antenna, grid, crossings, equiv, parasitics, corners, macros,
routing, constrained, exceptions, sdc and power passed too. Slack fails in func and bist
at the slow corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.38438 ns (at least 0), u_core/u_back_end/u_assembler/head_word[3]$_DFF_PN0_/Q
        to u_core/u_back_end/u_assembler/write_data[29]$_DFF_PN0_/D; 50 of 22777 endpoints miss, by 7.044 ns in all

Every failing path runs from the assembler's ``head_word`` group to its ``write_data``
group. The ``head_word`` flops see their clock at 6.02 ns and the ``write_data`` flops at
4.73 ns, because the last balancing delay cell of the ``head_word`` group
(``clock_delay_471``, ``sg13g2_dlygate4sd1_1``) drives the group's subtree over about a
millimetre: 225 fF, 1.42 ns of output slew and 1.17 ns of delay, where the tree stage
counts 0.28 ns for it. No other delay cell of the chip comes above 0.83 ns of output slew
on the routed extraction. Hold is met with +0.112 ns at the fast corner
(``runs/worst-paths-release7.txt``). LVS, gatesim, rtl, ir and goals were still running
when this record was written.

The project's own checks on the final netlist (``make checks outline``) all passed: clock
gating 98.2%, reset and SRAM selects on the RTL and the final netlist, TS insertion
3.367 ns against 3.5, utilization 54.0%, scan flush of chains of 2584, 2584, 2584 and 2583
flops. The routed chip holds 71,688 cells in 1,342,605 um2. Power of the final netlist
with its typical SPEF (run power-release7):

.. code-block:: text

   POWER full cells_mw 9.356 macros_mw 0.692 core_mw 10.048 (clock 6.069)
   POWER partial cells_mw 6.737 macros_mw 0.457 core_mw 7.194 (clock 4.440)
   POWER idle cells_mw 1.243 macros_mw 0.010 core_mw 1.252 (clock 0.760)
   CHECK power_partial_ratio FAIL 71.6 55
   CHECK power_idle_ratio PASS 13.3 15
   CHECK ir_drop_full PASS 0.139 1.6

Idle stays met (13.3%) and partial at 71.6%. Full load rose by 0.41 mW over release run
6, and 0.36 mW of that is in the balancing delay cells, 1,264 against 903, which the
earlier gated subtrees need (0.23 mW more in partial load). They toggle only while their
side is open (``runs/power-units-release7.txt``).

The closing ECO now gives a balancing delay cell with more than 1.0 ns of output slew a
``buf_8`` beside it for its wire (commit 2119d8d). That brings the ``head_word`` group back
towards the balance that the tree stage aimed at, about 5.4 ns. It reruns the closing ECO
from release run 7's ECO round, and its result is not part of this record.

Release run 7b: the closing ECO of commit 2119d8d
=================================================

Release run 7b takes release run 7's database after the ECO round through the closing ECO
of commit 2119d8d, then the GDS and the views, in a clone at that commit whose build
folder holds release run 7's stage files up to the ECO round. Its closing ECO took
1,999 s, final 205 s and views 317 s:

.. code-block:: text

   ECO close round 1 routed slow setup -0.864 ns, hold 0.074 ns
   ECO close round 1 routed: 1 delay cells over 1.0 ns of output slew
   ECO close round 1 routed: 3 drivers over the slew or capacitance limit
   ECO close: delay cell clock_delay_471 drives its subtree through clock_delay_471_drive
   ECO close round 1 sized slow setup -0.277 ns, hold 0.084 ns
   ECO close round 1 repaired slow setup -0.132 ns, hold 0.084 ns
   ECO close round 1: 202 cells changed, 1878 nets lose their wires
   ECO close round 2 routed slow setup 0.000 ns, hold 0.089 ns
   ECO close round 2 routed fast setup 0.000 ns, hold 0.003 ns
   ECO close round 2 routed: 0 delay cells over 1.0 ns of output slew
   ECO close round 2 met

The buffer beside ``clock_delay_471`` alone took the slow setup from -0.864 to -0.277 ns
on the routed extraction, and sizing and repair of the data paths did the rest; the second
round, after routing, met on the flow's own reading with no delay cell over 1.0 ns of slew.

Sign-off without the front-end checks and drc (run quick7b, ``signoff run --only`` with 6
jobs, in the clone at commit 2119d8d) passed 22 checks: size, structure, antenna,
placement, crossings, equiv, grid, parasitics, electrical (28 of 28), slack (57 of 57),
corners, exceptions, clocks (33 of 33), constrained, sdc, power, routing, macros, ir, lvs
(26 of 26), rtl and gatesim (24 of 24). Goals stopped with an error, as it must in such a
run, since ``bench_input_rate_pct`` is measured only by the bench, which was not run. The
worst flop or macro endpoint has +0.221 ns of setup at slow (the scan lockup latches are at
0 by time borrowing) and hold is +0.091 ns at fast (``runs/worst-paths-release7b.txt``).
The routed chip holds 71,621 cells in 1,340,934 um2.

The project's own checks on its final netlist (``make checks outline``) passed 9 of 9: TS
insertion 3.271 ns against 3.5, utilization 54.0%, clock gating 98.2%, reset and SRAM
selects on the RTL and the final netlist, scan flush of chains of 2584, 2584, 2584 and 2583
flops. Power of the final netlist with its typical SPEF (run power-release7b,
``runs/power-units-release7b.txt``):

.. code-block:: text

   POWER full cells_mw 9.352 macros_mw 0.692 core_mw 10.044 (clock 6.064)
   POWER partial cells_mw 6.734 macros_mw 0.457 core_mw 7.191 (clock 4.436)
   POWER idle cells_mw 1.242 macros_mw 0.010 core_mw 1.252 (clock 0.760)
   CHECK power_partial_ratio FAIL 71.6 55
   CHECK power_idle_ratio PASS 13.3 15
   CHECK ir_drop_full PASS 0.139 1.6

Release run 7's GDS passed drc on every deck in a run of its own (run drc7, 3 jobs,
11,935 s). Release run 7b's closing ECO changes that GDS, so the complete ``make signoff``
of release run 7b runs drc again.

Sign-off of release run 7b (release 1.3)
----------------------------------------

``make signoff SIGNOFF_CORES=10`` ran in the clone of release run 7b at commit e0f0d22,
which changes no flow file since commit 2119d8d. Every stage key of the build folder
equalled the key of its committed inputs, so make ran no stage again and went straight to
the sign-off command. It ended in **SIGNOFF OPEN** (run signoff-7b): 28 checks passed,
mutants was open on its pending row (21 of 30 caught, 2 more proved equivalent, 1 set
aside; 17 of 20 in control logic), and frozen, rebuilt, levels, faults and record did not
apply. The drc check took 12,853 s and passed all three of its items; LVS passed 26 of 26,
gatesim 24 of 24, slack 57 of 57, electrical 28 of 28, clocks 33 of 33, goals 3 of 3
(input rate 100%, the die inside the locked outline). Figures of the run: setup slack 0 ns
(the scan lockup latches, which borrow time; the worst flop or macro endpoint is +0.221 ns
at the slow corner), hold slack +0.091 ns (fast corner), cell area 1,340,934 um2,
wirelength 4.700 m, 84,228 timed endpoints, RTL coverage 98.4% of lines and 98.2% of
branches (``runs/signoff.csv``; ``runs/worst-paths-release7b.txt`` now comes from this
run's timing reports, and its paths equal those of run quick7b).

The project's own checks that ``make signoff`` runs afterwards passed 9 of 9 (the same
figures as run checks-release7b), and every ``-fails`` target failed on its broken input
as it must. The power targets gave partial 71.6% and idle 13.3% of full and 0.139% of IR
drop at full load, the figures of run power-release7b; the partial ratio fails its check,
so the run's make ends with status 1, on that ratio alone.

The SRAM clock lead check (``make sram_lead``, commit 5c5aa4d, run lead-release7b) was written after this
sign-off run began and is not part of it. Run on release run 7b's final database with its
extraction, it gives 0.447 to 0.990 ns at slow, with ``la_ins_1`` at 0.447 ns and
``la_net_2`` at 0.517 ns under the 0.6 ns floor, and fails; at the fast corner the leads are
0.269 to 0.458 ns, printed and not judged. ``sram_lead-fails`` fails on the placed
database as it must.

Gate-level runs on release run 7b's final netlist with routed SDF. The first (run
gls-release7b-a, in the release clone) failed both BIST cases on an SDF annotation message,
``Could not insert intermodpath``, at one wire of the netlist: ``la_ins_3``'s
``address_q[5]`` onto the macro's ``A_ADDR[5]``. The simulations themselves ended with done
after 10,273 cycles at slow and 10,272 at fast and ``BIST_STATUS`` 0x1. That wire was the
only one of 1,633 pairs of functional and BIST pins on one net whose BIST wire came first in
the SDF, and Icarus adds the delay only when the functional wire comes first.
``scripts/gls/plain_names.py`` now writes the wires onto ``A_BIST_`` pins at the end of
their block (commit 17b73d3; the SDF keeps the same lines in another order), and the cases
ran again at that commit on release run 7b's final database (run gls-release7b):
BIST at slow and fast and the stuck-bit case at slow passed (done after 10,273 and 10,272
cycles, ``BIST_STATUS`` 0x1; fail rose 3,093 cycles after ``mbist_en`` with 0x403 naming
``la_ins_2``), and scan shift at fast passed. The stuck-bit case at fast and scan shift at
slow ended after the first record was written (commit 081282b) and passed: fail rose
3,092 cycles after ``mbist_en`` with ``BIST_STATUS`` 0x403 naming ``la_ins_2``, and every
chain returned its walking 1 and 0011 after 2584, 2584, 2584 and 2582 shift edges. All six
cases pass; each took 6,497 to 7,196 s of simulation (``GLS_BIST simulation`` and
``SCAN_GLS simulation`` lines of the log).

Release run 7c: the SRAM clock lead trimmed in the closing ECO
==============================================================

Release run 7c takes the database after the ECO round that release run 7b started from
(release run 7's stage files, copied into the build folder of a clone at commit f0c8ba4) through the closing ECO of that
commit, then the GDS and the views. Every stage key up to the ECO round equalled its
committed inputs, so make ran only the closing ECO (3,881 s, two rounds), final (263 s) and
views (402 s). The closing ECO now also measures each SRAM's clock lead on the routed
extraction and moves a lead outside 0.6 to 1.0 ns by one delay cell of about 0.28 ns
beside its lead buffer (``flow/eco_lead.tcl``):

.. code-block:: text

   ECO close round 1 routed slow setup -0.864 ns, hold 0.074 ns
   ECO close round 1 routed lead u_core/u_la_ins_1/g_1024x64.u_macro   0.421 ns OUTSIDE
   ECO close round 1 routed lead u_core/u_la_net_2/g_1024x64.u_macro   0.525 ns OUTSIDE
   ECO close lead: u_core/u_la_ins_1/g_1024x64.u_macro loses u_core_u_la_ins_1_clock_lead_delay_11
   ECO close lead: u_core/u_la_net_2/g_1024x64.u_macro loses u_core_u_la_net_2_clock_lead_delay_7
   ECO close round 1 repaired slow setup -0.132 ns, hold 0.084 ns
   ECO close round 1 repaired lead u_core/u_la_ins_1/g_1024x64.u_macro 0.689 ns
   ECO close round 1 repaired lead u_core/u_la_net_2/g_1024x64.u_macro 0.827 ns
   ECO close round 1: 202 cells changed, 1880 nets lose their wires
   ECO close round 2 routed slow setup -0.028 ns, hold 0.085 ns
   ECO close round 2 routed fast setup 0.000 ns, hold 0.002 ns
   ECO close round 2 routed lead u_core/u_la_net_0/g_1024x64.u_macro   1.001 ns OUTSIDE
   ECO close lead: u_core/u_la_net_0/g_1024x64.u_macro gains u_core_u_la_net_0_clock_lead_delay_close2_0
   ECO close round 2 repaired slow setup 0.000 ns, hold 0.080 ns
   ECO close round 2: 16 cells changed, 288 nets lose their wires

Round 1 read the leads of ``la_ins_1`` and ``la_net_2`` at 0.421 and 0.525 ns on the extraction
of the ECO round and took one delay cell out of each chain; its other changes
are those of release run 7b's round 1. Round 2 then missed by 0.028 ns of setup at slow and
found ``la_net_0`` at 1.001 ns, just over the window, so it did not meet: it gave that chain
one delay cell, sized 5 cells, swapped the pins of 3 and mended 11 hold endpoints at fast,
and routed them. The stage has two rounds, so nothing in the flow measures round 2's route;
the sign-off and the lead check below do.

On the final database with its own extraction, the lead check (``make sram_lead``, run
checks-release7c) reads every lead inside the window at slow, 0.613 to 0.911 ns:

.. code-block:: text

   SRAM_LEAD u_core/u_la_ins_1/g_1024x64.u_macro      A_CLK 4.756 ns, 155 flops 5.372 to 5.476 ns (mean 5.439), lead 0.684 ns inside
   SRAM_LEAD u_core/u_la_net_0/g_1024x64.u_macro      A_CLK 4.701 ns, 155 flops 5.444 to 5.513 ns (mean 5.480), lead 0.779 ns inside
   SRAM_LEAD u_core/u_la_net_2/g_1024x64.u_macro      A_CLK 4.723 ns, 155 flops 5.445 to 5.550 ns (mean 5.522), lead 0.799 ns inside
   SRAM_LEAD u_core/u_trj_net/g_512x32.u_macro        A_CLK 4.591 ns, 90 flops 5.145 to 5.377 ns (mean 5.204), lead 0.613 ns inside
   SRAM_LEAD slow corner: leads 0.613 to 0.911 ns, 0 of 12 macros outside 0.6 to 1.0 ns
   CHECK sram_lead PASS 0.613..0.911 0.6..1.0

At the fast corner the leads are 0.330 to 0.434 ns, printed and not judged. The other own
checks (``make checks outline``, run checks-release7c) passed as well: TS insertion 3.352 ns
against 3.5, utilization 54.0%, clock gating 98.2%, reset and SRAM selects on the RTL and
the final netlist, scan flush of chains of 2584, 2584, 2584 and 2583 flops. The routed chip
holds 71,630 cells in 1,341,099 um2.

Gate-level runs on release run 7c's final netlist with routed SDF (run gls-release7c,
``make gls-*`` in the release clone at commit f0c8ba4, beside its sign-off run, with
``GLS_TIMEOUT=10800`` since release run 7b's cases took up to 7,196 s against the default
7,200 s): all six cases passed. BIST done after 10,273 cycles at slow and 10,272 at fast
with ``BIST_STATUS`` 0x1; with the stuck bit, fail rose 3,093 (slow) and 3,092 (fast) cycles
after ``mbist_en`` with 0x403 naming ``la_ins_2``; every scan chain returned its walking 1
and 0011 after 2584, 2584, 2584 and 2582 shift edges at both corners. The simulations took
5,487 to 7,066 s each. The SRAM clock leads that the closing ECO moved are inside these
netlists' SDF, and the BIST cases write and read every macro through them.

Sign-off of release run 7c (release 1.4)
----------------------------------------

``make signoff SIGNOFF_CORES=10`` ran in the clone of release run 7c at commit f0c8ba4.
Every stage key of the build folder equalled the key of its committed inputs, so make ran no
stage again and went straight to the sign-off command. It ended in **SIGNOFF OPEN** (run
signoff-7c): 28 checks passed, mutants was open on its pending row (21 of 30 caught, 2 more
proved equivalent, 1 set aside; 17 of 20 in control logic), and frozen, rebuilt, levels,
faults and record did not apply. The drc check took 13,850 s and passed all three of its
items; LVS passed 26 of 26, gatesim 24 of 24, slack 57 of 57, electrical 28 of 28, clocks
33 of 33, goals 3 of 3 (input rate 100%, the die inside the locked outline). Figures of the
run: setup slack 0 ns (the scan lockup latches, which borrow time; the worst flop or macro
endpoint is +0.214 ns at the slow corner), hold slack +0.094 ns (fast corner), cell area
1,341,100 um2, wirelength 4.700 m, 84,228 timed endpoints, RTL coverage 98.4% of lines and
98.2% of branches (``runs/signoff.csv``, ``runs/worst-paths-release7c.txt``).

The project's own checks and the power runs had run in the same build beforehand (runs
checks-release7c and power-release7c); ``make signoff`` ran them again after the sign-off
command with the same figures: every own check passes (``sram_lead`` 0.613 to 0.911 ns, TS
insertion 3.352 ns, scan flush, reset, SRAM selects, utilization 54.0%, clock gating 98.2%)
but the partial load power ratio (71.6% against 55%; idle 13.3%, IR 0.139%). Every
``-fails`` target then failed on its broken input as it must (``sram_lead-fails`` read 1.374
to 2.595 ns on the placed database), and the run's make ended with status 1, on the partial
ratio alone.
