flow3-cts: clock tree power
===========================

The load-state estimate on the clock-tree database of the canonical flow showed the
core_clk tree taking 6.1 mW in idle, 70% of idle core power. About 590 delay cells that
balance gated against free branches sat on the free-running trunk, ahead of the gates,
and toggled on every edge, and the tree was built of 8x buffers.

The tree script now puts a gated group's balancing delay between its gate's output and
its own tree, where it toggles only while the gate is open, builds the tree of 4x buffers
(the root stays 8x) with one every 500 um, clusters gates eight to a leaf, and splits any
tree buffer over the fanout limit of 8. The SRAM clock tap now steps past a gate, because
since commit 850764e every flop of an SRAM wrapper is behind one and the old search found
no free tap. Run on the RTL of commit 850764e in ``build/flow-r3``:

================================  ===================  ===================
figure                            before (flow2 tree)  after
================================  ===================  ===================
cells toggling in idle            975                  284
tree power full / partial / idle  7.97 / 7.42 / 6.12   3.25 / 2.87 / 2.02
cells full / partial / idle (mW)  12.69 / 11.43 / 8.68 6.65 / 5.55 / 3.25
partial / full                    90.0%                83.3%
idle / full                       68.4%                48.8%
setup at CTS, slow / fast         +0.066 / +2.815 ns   0.000 / 0.000 ns
hold at CTS, slow / fast          +0.051 / +0.020 ns   +0.042 / +0.023 ns
SRAM lead                         0.789 to 0.960 ns    0.641 to 0.859 ns
ts_clk insertion                  2.918 ns             2.800 ns
================================  ===================  ===================

The "before" column is of the RTL before commit 850764e, so it differs in RTL as well as
in the tree. The 0.000 ns setup is a scan lockup latch borrowing time, with no violator.
Both power ratios still miss. In idle the free trunk (69 buffers, 0.93 mW), the gates'
clock pins (0.25 mW), the 97 free-running flops (0.46 mW) and the SRAM lead chains
(0.29 mW) remain, so a tree that drew nothing would still leave idle at about 36% of
full. Not checked: timing with extracted parasitics, clock slew at the fast corner, and
the three modes one by one.
