flow12: the grid's lost via stacks, shared SRAM lead chains and a second ECO round
==================================================================================

flow12 built every stage from the power grid on, from the synthesis, floorplan and scan of
flow7, at the flow of commit 088db8c (RTL of commit 95bbea1): power grid 12 s, placement
249 s, clock tree 161 s, route 945 s, first ECO 162 s and its whole-chip route 985 s, the
incremental ECO round 1476 s, final stage 52 s and views 119 s, with 4 threads (8 for route
and ECO). ``signoff run
signoff/elbert_tss.toml -D flow_out=build/flow12 -j 12 --record`` (75 minutes, most of it DRC) then judged the final
database and GDS in every mode and corner, and the project's own checks and the load-state
power ran on the final netlist. The trial flow11 ran the same stages on the old grid.

.. code-block:: text

   SIGNOFF FAIL elbert_tss (not signed off): 25 passed; failed: drc; open: mutants, slack,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

======================  =========================================================================
check                   result
======================  =========================================================================
drc                     3 of 4: one 800 um Metal2 window at 24.89% against 25% (M2Fil.h, 400 to
                        1200 um in x, 1200 to 2000 um in y), 688 um2 short; Metal2 41.26% of the
                        die (32.24% in flow7); listed in ``signoff/pending`` after the run
slack                   setup -0.470 ns at one endpoint (``scan_in[2]``); hold -0.093 / -0.084 /
                        -0.101 ns at slow, typical and fast (2, 1, 1 endpoints)
electrical              capacitance 2 pins at slow (348.3 fF against 300), 1 at typical; slew and
                        fanout pass (23 slew and 70 capacitance pins and fanout 9 in flow7)
mutants                 23 of 30 (76.7%), control 17 of 20 (85%)
clocks                  pass (clock-pin slew 498 ps on 36 pins in flow7)
passed                  lock, design, size, bench, structure, placement, antenna, grid, crossings,
                        equiv, parasitics, corners, coverage (98.3% lines, 98.2% branches), macros,
                        constrained, clocks, sdc, exceptions, power, routing, ir, rtl, gatesim
                        (24 of 24), lvs, goals
======================  =========================================================================

The project's own checks all passed on the final netlist (scan flush through the four
chains, four-state reset on the RTL and the netlist, TS insertion 3.446 ns, utilization
54.2% placed, clock gating 97.7%, SRAM selects), and each failed on its broken input. The
load-state power is in ``runs/power.rst`` (run power-flow12): partial 83.3% and idle 27.6%
of full, IR drop 0.135% on VDD and 0.101% on VSS.

Power grid
----------

The project's IR analysis gave 2.1% on VSS and 0.4% on VDD in flow7, with a symmetric grid.
The worst point was the top Metal1 rail of the channel between the lower two pairs of
lookahead SRAMs, which rose from 1.5 mV at its ends to 25 mV in the middle. That rail had 15
via stacks up to TopMetal1 where every other channel rail has 43. pdngen drops each core via
stack that touches a macro grid's area, macro and halo. The rows stop 40 um from a macro,
but the macros sit off the 3.78 um row grid, so the last rail reached 0.04 um into the 40 um
halo and lost all its stacks along the macro. By row parity both such rails are VSS. The
SRAM grid's halo is now 39.5 um, which restores the 28 stacks of each rail and moves no other
shape by more than 0.5 um. PSM reported every shape connected before and after, since the
rail was tied at its ends.

The analysis itself read the layer resistances that the flow's wire estimates store in the
database (Metal1 at 1.37 ohm a square against the kit's 0.135, vias at 2 ohm against 20).
It now reads the technology LEF's values. On a copy of flow7's database the two fixes gave:

===================  ==========  ==========
flow7 database       VDD         VSS
===================  ==========  ==========
as built             0.40%       2.11%
with the halo        0.40%       0.30%
both fixes           0.13%       0.10%
===================  ==========  ==========

SRAM lead taps
--------------

Two lookahead SRAMs side by side often take the same tap, which then drives 9 loads against
Liberty's 8. Where that happens, the second SRAM's lead buffer now hangs on the first one's
delay chain, and the shared chain's length is set again from the pair's shortest and longest
lead. All four pairs of lookahead SRAMs share a chain, no clock net has more than 8 loads,
and the leads read 0.600 to 0.991 ns at the tree stage.

ECO rounds
----------

The first ECO repairs on the extracted parasitics of the routed chip and routes the whole
chip again, which moves the wires the repair was judged on. A second round now repairs on
the extraction of that route and routes only what changed. The nets of every cell within
5 um of a change, and every clock net whose pins span such a place, lose their wires first,
since kept clock wires left pins of unchanged cells without an access point (DRT-1231) in
flow6 and flow10. In trial flow11 the round changed 316 cells, freed 2,162 nets and routed
clean, and sign-off then found hold met at every corner and a single setup miss.

.. code-block:: text

   flow11  ECO routed  slow setup -0.062 ns, hold -0.030 ns   (after the whole-chip route)
   flow11  sign-off    setup -0.075 ns at scan_in[2] -> assembler correct_data[28] SCD, hold met
   flow11  sign-off    capacitance 13 pins (worst 353.1 fF against 300 at a new long-wire buffer)

New buffers on long wires came out up to 18% over their capacitance limit once routed, so the
round now repairs to 80% of the slew and capacitance limits, with a setup margin of 0.1 ns.
With antenna repair ahead of the route as well, flow12's round changed 480 cells. Its
detailed route met DRT-1231 at one pin of an unchanged cell, and three more attempts, each
after freeing the nets around the named pin, met it at another pin each time, while the
violations left by the broken attempts grew from 25,000 to 80,000. The round now makes a
single attempt, with diodes only after the route, and routed clean.

.. code-block:: text

   ECO round 1 routed slow setup -0.594 ns, hold -0.228 ns   (after the whole-chip route)
   ECO round 1 repaired slow setup 0.000 ns, hold 0.050 ns
   ECO 368 cells changed, 2559 nets lose their wires
   ECO antenna round 1: 76 nets ... round 3: 1 nets, then 0; unrouted nets 0

Sign-off then found one setup miss of -0.470 ns at the same ``scan_in[2]`` path as flow11,
one scan link 0.1 ns short of hold at every corner, and 2 pins over the capacitance limit.
A further round of the same kind on flow12's routed database (trial eco3, its own stage for
that run only) changed 317 cells and routed clean, but sign-off then read -0.940 ns at the
``scan_in[2]`` path, -0.068 ns of hold at another scan link and 4 pins over the capacitance
limit. It was taken out again, and flow12 stands without it.

The ``scan_in[2]`` path shows why rounds do not converge there. The pad lies far from the
first flop of chain 2, and the port has no minimum input delay while the flop's clock
arrives 4.6 ns after the pad's, so the path holds 4 to 5 ns of hold delay and must still meet
setup within about 7.5 ns at the slow corner. Every round repairs it on estimates, and the
routed buffers come out slower. Starting each chain at the flop nearest its ``scan_in`` pad
would remove the conflict. It needs a new scan stitch and placement, and was not made.

Metal fill
----------

The signal pads hold 10% Metal2, which kept the die at 32.2% against 35% and three 800 um
windows at the west and east pad rows below 25%. The GDS step now fills the free Metal2 of
every pad cell with 2 um squares, 0.6 um clear of all Metal2, and flow11's GDS read 41.3%
with no Metal2 window below its limit. That run's DRC found one Metal4 window at 24.9%
(400 to 1200 um in x, 1200 to 2000 um in y), so Metal4 now takes the smaller fill shapes of
Metal2 and Metal3 as well.

Not run or not checked
----------------------

The trial flow11 was judged for parasitics, slack, electrical, clocks, antenna, routing and
DRC only, and the trial eco3 for parasitics, slack, electrical, clocks and antenna only. The
SRAM leads are the tree stage's estimates and were not measured on the extracted chip. The
stricter antenna deck was not run. CI passed on clean clones of commit ee4e513 (6.6
minutes) and of commit 8310711 (5.3 minutes).
