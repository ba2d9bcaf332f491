flow4 and flow5: core clock gate and the free core_clk tree
============================================================

Both runs took the RTL with the core-level clock gate (commit 5da9dff) through the clock
tree, routing and the ECO stage. Their databases were lost with the build machine before
the final stage, so neither has a GDS or a sign-off run. The figures below are the stage
lines that the runs printed.

flow4 used the tree script of commit 1e4559a, which balanced all 9,756 ``core_clk`` flops
to one target. The 596 free-running flops sat at the gated flops' depth, and the tree
needed 1,034 delay cells. flow5 (commit 45ede4f) hangs the free flops on their own root buffer
near the pad with one shared delay chain, and balances the gated groups among themselves.

=====================================  ===================  ===================
figure                                 flow4                flow5
=====================================  ===================  ===================
core_clk arrivals (ns)                 1.97 to 6.59         free 2.84 to 3.90, gated p95 5.42
balancing delay cells                  1,034                825
ts_clk insertion after repair          3.554 ns             3.553 ns
tree stage, slow setup / hold          -0.519 / +0.031 ns   -0.093 / +0.020 ns
route stage after repair, setup/hold   -0.666 / +0.031 ns   -0.373 / +0.039 ns
detailed route violations              0                    0
ECO, extracted setup / hold (slow)     -1.003 / -0.261 ns   -0.484 / -0.328 ns
ECO, fast hold extracted               -0.082 ns            -0.082 ns
ECO, after repair (estimate)           -0.298 / +0.044 ns   0.000 / +0.044 ns
antenna nets before / after the ECO    18 / 8               23 / not reached
=====================================  ===================  ===================

In both runs the ECO's incremental detailed route stopped on pins that the kept wires left
without access (DRT-1231). flow4 then routed the whole chip again, which left 8 nets over
the antenna ratio. The ECO stage now frees the nets of cells within 5 um of a changed cell,
then within 20 um after a first stop, and the whole chip only after a second (commit
543ff17), and it repairs antennas again after its route (commit 71eaf93).

The load-state estimate on flow4's clock-tree database (run power-pg, typical corner, no
extracted wires) put idle at 29.3% of full standard-cell power (48.8% before the core gate,
run flow3-cts) and partial at 83.6% of full core power. In partial the clock network drew
about 4.2 of 7.6 mW (tree buffers 3.0 mW, balancing delay cells 1.15 mW) and the flops
1.9 mW. Full load added only about 1.5 mW over partial, so the ratio of 55% would need the
power shared by both states at about a quarter of its present value.

The ``ts_clk`` insertion missed 3.5 ns by about 55 ps in both runs. The latest sinks are the
``ts_tx`` output flops behind a unit gate and a register gate. Two changes were tried on
flow4's placement and dropped: gates moved toward the pad (3.588 ns), and the root split
west and east (4.615 ns).
