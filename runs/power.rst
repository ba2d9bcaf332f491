power-cts and power-rtl: load-state power against its targets
=============================================================

The script in ``scripts/power`` simulates the workload, pass-through and idle runs of the
testbench on the netlist written from the flow's database, cuts the activity to each
state's window, and reports power at the typical corner. Every figure here is an
estimate: no routed parasitics were read, and the SRAMs' energy comes from their Liberty
tables through the pin states alone.

Run ``power-cts`` used the clock-tree database of flow2-cts (RTL of commit 681e44c):

.. code-block:: text

   POWER full cells_mw 12.694 macros_mw 0.052 core_mw 12.745 (clock 8.598)
   POWER partial cells_mw 11.430 macros_mw 0.038 core_mw 11.468 (clock 7.989)
   POWER idle cells_mw 8.676 macros_mw 0.009 core_mw 8.685 (clock 6.456)
   CHECK power_partial_ratio FAIL 90.0 55 estimate
   CHECK power_idle_ratio FAIL 68.4 15 estimate
   CHECK ir_drop_full PASS 0.442 1.6 estimate

The full load adds only about 4 mW to the idle floor, so the floor decides both ratios.
Two causes carry most of it. The clock tree takes 6.1 mW in idle: about 590 delay cells
that balance gated against free branches sit on the free-running trunk, ahead of the
gates, and toggle on every edge (about 3 mW), and 163 large tree buffers take about
2.5 mW. And 370 flops were clocked on every edge (1.7 mW), most of them the control flops
of the twelve SRAM wrappers, the register file and the BIST controller.

Run ``power-rtl`` placed the RTL of commit 850764e, in which those flops load only when
they can change, and estimated power on the placed netlist without a clock tree:

=====================  =========  =========
standard cells         before     after
=====================  =========  =========
full                   4.66 mW    3.57 mW
partial                4.05 mW    2.80 mW
idle                   2.49 mW    1.24 mW
partial / full (core)  87.1%      78.4%
idle / full            53.6%      34.8%
always-clocked flops   370        102
=====================  =========  =========

Both ratios still miss. In idle the rest is the input FIFOs with their Gray synchronizers
(0.31 mW), the 427 clock gate cells, which each see every edge (0.26 mW), the front ends
(0.12 mW), the SPI slave's core side (0.12 mW) and system time (0.09 mW). In the
pass-through state the network front end, the back end and the FIFOs run as they do at
full load. Next: move the tree's balancing delay behind the gates, and run the estimate
again on a routed database. Not run: the estimate on a routed database, and a check of the
SRAM energy against the access counts.

Run power-flow12: the final netlist of flow12
=============================================

The three load states ran on the final netlist of flow12 with its typical-corner SPEF.
Between flow7 and flow12 the SRAM grid got back the via stacks of two VSS rails, and the IR
analysis now reads the technology LEF's layer resistances rather than the values that the
flow's wire estimates store in the database.

=====================  ===============  ===============
figure                 power-flow7      power-flow12
=====================  ===============  ===============
full, core             8.746 mW         9.466 mW
partial, core          7.241 mW         7.885 mW
idle, standard cells   2.198 mW         2.417 mW
partial / full         82.8%            83.3%
idle / full (cells)    27.3%            27.6%
clock network, full    4.933 mW         5.542 mW
IR drop, full, VDD     0.403%           0.135%
IR drop, full, VSS     2.108%           0.101%
=====================  ===============  ===============

The IR drop now meets 1.6% with a wide margin. Full-load power rose by 0.7 mW, most of it in
the clock network, where the tree stage added leaf buffers for far sinks and the ECO rounds
buffered every wire over 400 um. The two ratios still miss and stay listed in
``signoff/pending``. Not run: the partial and idle states on the trial eco3 database.
