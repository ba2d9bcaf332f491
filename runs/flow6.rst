flow6: the first complete sign-off run on a routed GDS
========================================================

flow6 built every stage from a clean build folder at commit 71eaf93 (RTL of commit 5da9dff):
synthesis 49 s, placement 220 s, clock tree 346 s, route 1658 s, ECO 4148 s and the final
stage 102 s, with 4 threads (8 for route and ECO). ``signoff run signoff/elbert_tss.toml -j 8``
then judged the final database and GDS in every mode and corner (about 2.6 hours), and the
project's own checks and the load-state power ran on the final netlist.

.. code-block:: text

   SIGNOFF FAIL elbert_tss (not signed off): 18 passed; failed: lock, crossings, routing,
   antenna, drc, lvs, parasitics, record; open: mutants, slack, clocks, electrical

======================  =========================================================================
check                   result
======================  =========================================================================
lock                    fail: the project file set ``against`` on the scan and interrupt budgets
crossings               13 of 14: a scan chain ran from ``u_ts_tx.u_gap_sync.meta[3]`` into a lockup latch
routing                 4 of 5: 44 open nets, each a net of a buffer that the ECO added
parasitics, lvs         the same 44 open nets; every other LVS item passed
antenna                 clean; fails only on the stale pending row
drc                     3 of 6: Metal2 global density (M2.j), Metal2 and Metal3 window coverage
record                  no row in runs/signoff.csv, which only a full run with --record writes
slack                   setup -0.223 ns (6 endpoints); hold -0.270 / -0.117 / -0.044 ns
clocks                  clock-pin slew at typical up to 492.6 ps on 40 pins; port skew passes
electrical              slew 19 pins, capacitance 77 pins, fanout 9 at four gated tree buffers
mutants                 21 of 30 (70%), control 17 of 20 (85%)
passed                  design, size, structure, bench, placement, coverage, equiv, grid, corners,
                        exceptions, constrained, sdc, macros, gatesim, power, ir, rtl, goals
======================  =========================================================================

The ECO stage repaired the extracted misses (setup -0.484, hold -0.328 ns at slow) to 0.000
and +0.044 ns on estimated wires. Its incremental route stopped twice on DRT-1231 (a scan
pin of ``u_regfile/cue_duration[0]`` and of ``u_splice_ctrl/event_deadline[36]`` without
access), so the whole chip was routed again along the kept guides. That route stopped
improving at 69,884 violations in the router's own count (shorts, spacing, off-grid and
minimum area in the report), and the three antenna rounds that followed ran the router on
it again. The sign-off DRC and LVS found none of those shorts, but they found 44 nets open,
all of them new ECO nets. The likely cause is that nets freed in the retries were not given
to the incremental global router, so the detailed router had no guide for them. The
router's count and sign-off's disagree, and that is not yet explained.

The antenna rounds at the end of the ECO took the antenna nets from 8 to 1 to 0, and the
antenna check passed.

The project's own checks on the final database (``make checks``, ``make outline``, the
failure cases with ``make checks-fails power-ir-fails power-macros-fails``):

.. code-block:: text

   CHECK clock_gating PASS 97.7 90
   CHECK clock_gating_placed PASS 97.7 90
   CHECK reset_x PASS 0 0
   CHECK reset_x_netlist PASS 0 0
   CHECK sram_select PASS 0 0
   CHECK sram_select_netlist PASS 0 0
   CHECK ts_insertion PASS 3.413 3.5
   CHECK utilization PASS 54.2 53.0+-2.5
   CHECK scan_flush PASS 0 0
   CHECK power_partial_ratio FAIL 83.0 55
   CHECK power_idle_ratio FAIL 25.8 15
   CHECK ir_drop_full FAIL 2.017 1.6
   OUTLINE cells 59533 1139189 um2, macros 12 2571214 um2
   OUTLINE core at 53%: side 2645.89 um exact, 2661.12 um on the 30.24 um step (7081560 um2),
     die 3386.88 um (11470956 um2)

Every failure case failed as it must, after four of them were mended: the SRAM select
patch no longer applied to the gated wrapper, the TS insertion case lacked the flow folder,
the chain walk stopped at a buffer written without an output pin, and the IR case's
pattern matched nothing. The clock gating check on the final netlist first stopped on the
I/O fillers and corners, which have no model in the gate-level reader, so the netlist for
the checks now leaves them out.

The load-state power (run power-flow6, typical corner, final netlist with its extracted
SPEF, SRAMs from their clock-edge counts):

=========  ==========  ===========  ===========  ==========
state      cells (mW)  macros (mW)  clock (mW)   core (mW)
=========  ==========  ===========  ===========  ==========
full       8.076       0.692        4.957        8.769
partial    6.819       0.457        4.422        7.277
idle       2.084       0.009        1.282        2.093
=========  ==========  ===========  ===========  ==========

The own IR analysis gives 2.017% on VSS at full load, at one spot beside the lookahead macro
``u_la_ins_1``, where the sign-off command's ir check gives 0.23% on VSS and 0.12% on VDD
on the same database. The difference has not been found.

Changes after the run, not yet through a layout: the scan and interrupt budgets count from
the core_clk pad (the early run on flow6's placement then passed lock 2 of 2 and sdc 31 of
31), the scan stitch ends no domain's run on a synchronizer (trial placement flow-next), and
``make signoff`` passes ``--record``. The hand-off views were written (``make views``, 414 s)
but not read back. Not run: the stricter antenna deck.
