synth-1: first synthesis and placement of the full chip
=======================================================

The first synthesis of the whole RTL, with 16-entry PID maps, came to 46,417 cells
(buffers and ties left out), against the 30,000 of the plan. The PID maps were the largest
single item: each map was about 6,600 cells, of which 1,194 flops, in a trial synthesis of
one front end, and about 3,400 cells at 8 entries.

.. code-block:: text

   SYNTH cells 46417, buffers and ties 1477, macros 12, pads 69
   CHECK core 2630.88 um square, utilization 53.0%, 12 macros, 69 pads, chains [2867, 2867, 2866, 2866]
   TIMING func slow_1p08V_125C setup 0.275 ns, hold -0.657 ns, setup TNS 0.000 ns
   TIMING shift slow_1p08V_125C setup 7.74 ns

The placed design met setup in func and bist at the slow corner with 5% OCV, ideal clocks
and the specification's uncertainty. Hold is missed only at SRAM data inputs (library hold
0.92 ns against a flop's clock to Q), which the macro clock lead of the clock tree is
meant to cover. Global routing of the placed design showed no overflow (12.7% usage).

An earlier placement of the same netlist missed setup by 0.48 ns in the restamper's 33-bit
adders, which synthesis had mapped as ripple chains. Mapping adders to parallel-prefix
trees cost 2.5% more cells and gave the +0.275 ns above. Setup moved between these two
figures across runs before that change, so it is read as approximate.

Decision: ``PID_MAP_DEPTH`` was set to 8, the depth in the accepted range of 8 to 32
nearest the planned size. Not checked in this run: clock tree, routing, and timing with
extracted parasitics.
