cts-ts: ts_clk trunk to the ts_tx unit gate
===========================================

The ts_clk tree missed its insertion limit of 3.5 ns at the slow corner by about 55 ps. The
late sinks were the eight ts_tx pad data flops, which sit behind the ts_tx unit gate and a
register gate near the east edge. The tree builder roots ts_clk near the core centre, so
the pad's net runs 1.35 mm up to the root buffer, and the unit gate then hangs on a branch
net 2 mm wide. On the clock-tree database of the main flow (same placement) the chain to
the latest flop read:

.. code-block:: text

   u_pad_ts_clk                         IOPadIn   out 0.302 ns
   clkbuf_0_ts_clk_core                 buf_8     out 1.050 ns  (1.35 mm from the pad)
   clkbuf_1_1_0_ts_clk_core             buf_4     out 1.644 ns  (net 2026 x 635 um, 4 loads)
   u_core/u_ts_tx/u_gate/u_cell         slgcp_1   CLK 1.730 ns, out 2.331 ns
   tx_clk tree, two buf_8               out 2.914 ns
   u_core/u_ts_tx/_228_ (register gate) slgcp_1   out 3.297 ns
   two buf_8 levels                     pad_data[2] CLK 3.553 ns

The tree stage now gives the ts_tx unit gate a clock of its own from the pad, after the tree
is built and before the branches are balanced. Four buf_8 cells, about 350 um apart, run up
the channel between the SRAMs above the pad and across to the gate. With the gate's clock
pin about 0.6 ns earlier, the ts_tx flops fall below the balancing target of 3.0 ns and
get their delay cells like the other early groups. The latest ts_clk register is now in the
g_input[0] input FIFO, at 3.430 ns, which the trunk does not touch.

A first run also legalised the placement right after the trunk. That moved the tree
buffers before the free core_clk arrivals were read, so the shared delay chain came out one
cell shorter and slow setup fell to -0.180 ns. The trunk buffers are now left where they
are placed until the legalisation that follows the shared chain, and the core_clk figures
equal those of the main flow's run.

The runs started from the main flow's place.odb. "Before" is that flow's own tree stage,
with the same cts.tcl as the parent commit.

=================================  ==============  ==============  ==============
figure (after repair)              before          first run       final
=================================  ==============  ==============  ==============
ts_clk insertion, slow             3.553 ns        3.430 ns        3.430 ns
core_clk shared delay cells        3               2               3
core_clk target / delay cells      5.418 / 825     5.339 / 856     5.418 / 825
ts_clk delay cells                 60              64              64
spi_sclk target / delay cells      3.588 / 13      3.588 / 13      3.588 / 13
SRAM lead                          0.804 to 0.985  0.805 to 0.948  0.804 to 0.985
hold buffers at macro pins         16              43              16
slow setup / hold                  -0.093 / 0.020  -0.180 / 0.021  -0.093 / 0.020
fast setup / hold                  0.000 / 0.020   0.000 / 0.020   0.000 / 0.020
=================================  ==============  ==============  ==============

The ts_insertion check on the final run's cts.odb passed at 3.430 ns (479 registers, widest
ts_clk net 8 loads). Not checked: a count of slew and fanout misses over the whole design
(the session that counted them crashed), the trunk after routing, and timing with extracted
parasitics. Each trunk net has one load.
