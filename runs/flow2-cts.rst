flow2-cts: clock trees with balanced gated branches and an SRAM clock lead
==========================================================================

The first clock tree of the full chip came straight from the tree builder, with leaf
clusters of 8 for the kit's fanout limit and a buffer every 100 um. Every branch behind a
clock gate arrived later than the free ones, because each gate adds its own cell and a
subtree of its own. At the slow corner the core_clk flops fell into three bands:

.. code-block:: text

   core_clk flops behind 0 gates:  353, arrival 2.00 to 2.27 ns (mean 2.19)
   core_clk flops behind 1 gate:  3919, arrival 2.24 to 3.46 ns (mean 2.59)
   core_clk flops behind 2 gates: 5483, arrival 3.10 to 4.51 ns (mean 3.57)
   RSZ-0046 Found 20113 endpoints with hold violations.

The tree builder's own latency balancing inserted no delay buffers (``CTS-0036 inserted 0
delay buffers``), and ``-balance_levels`` changed nothing. A buffer every 250 um instead of
100 took 0.45 ns off every band but left the spread.

The flow now balances the branches itself after the tree is built. The flops under one
register-level gate, or under one leaf buffer of a free or unit-gated tree, form a group,
and each group earlier than the 95th percentile of its clock's arrivals gets delay cells
(``dlygate4sd3`` and ``dlygate4sd1``, which scale between corners like the tree's buffers)
ahead of its gate or buffer. A leaf net that also feeds gates gets a buffer of its own for
its flops. Then each SRAM's clock pins are hung on the register tree through a buffer at
the macro, trimmed by short delay cells until the macro leads its pin flops by 0.6 to 1.0 ns.

Two constraint faults showed up on the built tree and were fixed in the same round. The
scan, BIST status and interrupt budgets counted from the clock at its port, so the 3 ns of
insertion fell on them (scan_in hold -3.1 ns). They now count from the mean arrival at the
registers (``at_mean_arrival core_clk``), as the TS and SPI budgets do not. Hold repair also
put a buffer between a TS input port and its pad, which made a loop through the pad's
bidirectional pin (22 loops in ``check_setup``). The nets between ports and pads are now
``dont_touch``.

.. code-block:: text

   CTS core_clk groups 503, target 3.347 ns, 885 delay cells
   CTS ts_clk groups 57, target 2.594 ns, 137 delay cells
   CTS lead u_core/u_la_net_3/g_1024x64.u_macro   0.605 ns (flops at 3.276 ns, tap 5, 4 delay cells)
   CTS lead u_core/u_trj_net/g_512x32.u_macro     0.991 ns (flops at 3.264 ns, tap 4, 2 delay cells)
   CTS hold buffers at macro pins 54
   CTS ts_clk insertion 2.692 ns
   CTS slow setup 0.120 ns, hold 0.031 ns
   CTS fast setup 2.731 ns, hold 0.027 ns

=====================================  =================  ==========================
figure (slow corner unless named)      stock tree         balanced tree
=====================================  =================  ==========================
core_clk flops within 3.0 to 3.5 ns    not counted        9,359 of 9,767 (first run)
core_clk skew (report_clock_skew)      2.63 ns            2.20 ns (gate pins)
hold endpoints before repair           20,113 (old SDC)   1,804
hold buffers inserted                  not finished       1,130
SRAM clock lead                        none               0.605 to 0.991 ns
setup / hold after repair              not finished       +0.120 / +0.031 ns
=====================================  =================  ==========================

The canonical run in ``build/flow`` gave the same picture: 904 and 111 delay cells, SRAM leads
of 0.789 to 0.960 ns, 1,268 hold buffers (48 at macro pins), ts_clk insertion 2.918 ns, and
+0.066 ns setup, +0.051 ns hold at the slow corner and +0.020 ns hold at the fast one.

The remaining skew in ``report_clock_skew`` is between a register and a clock gate's own
clock pin, which is early by design. About 220 flops on leaf nets shared with gates stayed
early in the first balanced run; the second run gives them their own buffers. Not checked
here: timing with extracted parasitics, and the fast corner's clock slew.
