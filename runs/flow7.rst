flow7: pad budgets at the pin, a whole-chip ECO route, and the second sign-off run
==================================================================================

flow7 built every stage from a clean build folder at commit 9b23a1d (RTL of commit 95bbea1):
synthesis 30 s, placement 150 s, clock tree 119 s, route 785 s, ECO repair 165 s, ECO route
1014 s and the final stage 47 s, with 4 threads (8 for route and ECO). ``signoff run
signoff/elbert_tss.toml -j 8 --record`` then judged the final database and GDS in every mode
and corner, and the project's own checks and the load-state power ran on the final netlist.

.. code-block:: text

   SIGNOFF FAIL elbert_tss (not signed off): 18 passed; failed: gatesim, crossings, routing,
   lvs, parasitics, slack, sdc; open: mutants, drc, clocks, electrical

======================  =========================================================================
check                   result
======================  =========================================================================
crossings, routing,     pass, and fail only on their stale pending rows: the scan stitch ends no
parasitics, lvs         domain's run on a synchronizer, and the ECO route left no open net
sdc                     29 of 31: the ``scan_in`` budget outside shift read 4.63 ns, the SDC 4.6295
gatesim                 0 of 24: the bench's new two-cycle assertion fired at the chip reset, where
                        the seeded runs start from known values that the reset then changes
slack                   setup -0.040 ns (11 endpoints); hold -0.122 / -0.030 ns / met
electrical              slew 23 pins, capacitance 70 pins, fanout 9 at four gated tree nets
clocks                  clock-pin slew at typical up to 498.0 ps on 36 pins; port skew passes
mutants                 22 of 30 (73%), control 16 of 20 (80%)
drc                     3 of 5: Metal2 global density 32.24% against 35% (M2.j), 3 windows (M2Fil.h)
passed                  lock, design, size, bench, structure, antenna, placement, equiv, grid,
                        corners, coverage (98.3% lines, 98.2% branches), constrained, exceptions,
                        macros, power, ir, rtl, goals
======================  =========================================================================

Pad budgets
-----------

The scan and interrupt budgets now count from the core_clk pad, and the first tree stage of
the run read -5.4 ns of setup at ``scan_out[1]`` and 19,275 hold misses. Two causes stood
behind them. The flow's own SDC timed ``scan_en`` and ``test_mode`` from the pad against
flops that the tree clocks 5 ns later, so hold repair filled their nets with delay cells.
These pins are static in every mode, and the flow SDC now leaves them without a hold check.
The second cause is the 4 mA output pad, which takes 5.6 ns into 5 pF at the slow corner.
With 5 ns of tree and 1 ns outside, no single-cycle budget can be met, and even the 16 mA
pad takes 3.9 ns on a rising edge. ``scan_out`` and ``cue_irq`` moved to the 16 mA pad,
BIST fail got a register of its own, and ``cue_irq`` now waits a cycle after each change.
BIST done and fail and ``cue_irq`` then hold each level for two core cycles, the bench
asserts it, and their pad paths are multicycle paths of two periods. The chain ends reach
``scan_out`` only in shift, so the flow SDC gives them the four core periods of a shift
period. The tree stage then met setup and hold at both corners.

.. code-block:: text

   CTS slow setup -5.436 ns, hold -3.497 ns      (first tree stage, 4 mA pads)
   CTS slow setup  0.000 ns, hold  0.012 ns      (flow7)

ECO route
---------

The ECO now repairs on the extracted parasitics of the routed chip at all three corners,
where flow6 repaired on placement estimates. It met setup and hold there by 0.000 and
+0.08 ns (from -0.209 ns setup and -0.598, -0.278 and -0.103 ns hold at the slow, typical
and fast corners). An incremental detailed route of the 2,237 changed cells then stopped
on DRT-1231 at 15 pins of unchanged cells, and again at the same pins after the nets of all
cells within 10 um had lost their wires. The repaired database is therefore saved, and a
fresh session routes the whole chip again: global route, antenna repair and a detailed
route that ended with 0 violations in 1014 s, 0 antenna nets and 0 unrouted nets. In that
session the global router overflowed by one track at five north pads, on port nets whose
pin lies on the pad's pin. Such nets are now held out of both routers as special nets.

The whole-chip route moved the wires on which the repair had been judged, and sign-off found
setup -0.040 ns and hold -0.122 ns at the slow corner. A second round needs an incremental
route that works on this design.

Long wires and clock-pin slew
-----------------------------

Most capacitance misses sit on buf_1 cells that drive one far load, such as ``place15780``
with 805 um of wire and 433.6 fF against 300 fF. The slow clock pins hang on leaf nets that
the tree builder left without buffers, such as the register gate of ``u_out_sched`` whose
delay cell drives flops 900 um apart (498 ps at typical). The fanout of 9 comes from two
SRAM lead chains that took the same tap. The trial run flow8 (below) holds the fixes.

Own checks and power
--------------------

.. code-block:: text

   CHECK clock_gating PASS 97.7 90
   CHECK clock_gating_placed PASS 97.7 90
   CHECK reset_x PASS 0 0
   CHECK reset_x_netlist PASS 0 0
   CHECK sram_select PASS 0 0
   CHECK sram_select_netlist PASS 0 0
   CHECK ts_insertion PASS 3.210 3.5
   CHECK utilization PASS 54.2 53.0+-2.5
   CHECK scan_flush PASS 0 0
   CHECK power_partial_ratio FAIL 82.8 55
   CHECK power_idle_ratio FAIL 27.3 15
   CHECK ir_drop_full FAIL 2.108 1.6
   OUTLINE cells 61983 1178186 um2, macros 12 2571214 um2
   OUTLINE core at 53%: side 2659.76 um exact, 2661.12 um on the 30.24 um step (7081560 um2),
     die 3386.88 um (11470956 um2)

The clock gating check on the final netlist first failed because the checks ran side by side
and one read the netlist while another wrote it; it passed when run again, and ``make
checks`` now writes the netlist first. The failure cases, with the new one for the bench's
two-cycle assertion (``two_cycle_levels-fails``, a ``cue_irq`` that toggles every core
cycle), each failed as it must (``make checks-fails power-macros-fails power-ir-fails``).

The load-state power (run power-flow7, typical corner, final netlist with its extracted
SPEF, SRAMs from their clock-edge counts):

=========  ==========  ===========  ===========  ==========
state      cells (mW)  macros (mW)  clock (mW)   core (mW)
=========  ==========  ===========  ===========  ==========
full       8.054       0.692        4.933        8.746
partial    6.783       0.457        4.372        7.241
idle       2.198       0.009        1.382        2.207
=========  ==========  ===========  ===========  ==========

The own IR analysis gives 2.108% on VSS and 0.403% on VDD at full load. The VSS figure
hardly follows the load (2.017% partial, 0.408% idle), which points at one weak VSS
connection near ``u_la_ins_1`` rather than at the grid. The sign-off ir check passed.

After the run
-------------

Two of the failures were the project's own settings, and both were mended and judged again
on flow7's database. The ``scan_in`` budget now reads 4.629 ns, and ``--only sdc`` passed
31 of 31. The two-cycle assertion now waits for the end of the chip reset, and ``--only
gatesim`` passed 24 of 24 on the synthesized and the final netlist.

The metal fill now reaches Metal3's density (46.9%) and leaves three Metal2 windows where
flow6 left 23, but Metal2 over the die is 32.24% against 35%.

Trial run flow8 started from flow7's placement with three changes in the tree and ECO
stages, and was judged for slack, electrical and clocks only
(``-D flow_out=build/flow8 --only slack,electrical,clocks``):

==========================  =====================  =====================
figure                      flow7                  flow8
==========================  =====================  =====================
leaf group buffers          none                   208
repair_design wire limit    none                   400 um
SRAM leads                  0.778 to 0.992 ns      0.461 to 0.991 ns
setup, slow                 -0.040 ns (11)         -0.550 ns (1, scan_in[2])
hold, slow                  -0.122 ns (4)          -0.079 ns (3)
slew / capacitance pins     23 / 70                4 / 26
fanout over 8               4                      none
clock-pin slew, typical     498.0 ps (36 pins)     passes
==========================  =====================  =====================

The leaf groups and the wire limit are kept. The third change moved two SRAM lead chains
that shared a tap behind a buffer of their own, which cleared the fanout but put five leads
under 0.6 ns, so it was taken out. A rule that passes a chain one level up from a full tap
(tree stage flow9) gave leads up to 1.38 ns and was not kept either. Not judged on flow8:
DRC, LVS and the rest of sign-off.

A last trial (flow10) routed flow7's repaired database again with the clock nets' wires kept,
so that the repair's extracted skew would hold. Its detailed route stopped on DRT-1231 at
the same pins as the incremental route (``u_map/_3646_/A1``, the scan inputs of
``u_regfile/cue_pts[30]`` and ``out_packets[8]``, and others). Kept clock wires are
therefore the likely cause of the missing access points, and an incremental ECO route
should free the clock leaf nets around such pins as well. The change was not kept.

CI (``.ci/run``) passed on a clean clone of commit ded86f1 in 5.5 minutes. Not run: the
stricter antenna deck.
