bench v2 and v3: testbench, coverage and mutants
================================================

Both runs used ``signoff run --only bench,coverage,mutants`` on the RTL.

In v2 every one of the eleven runs passed, with 98.3% of lines and 98.2% of branches
covered and no exclusion. Mutants: 20 of 30 caught over all modules, 17 of 20 in control
logic. The survivor on the scheduler's slot pointer showed that no run checked packets
after the insertion input's 168-slot ring had wrapped.

For v3 the workload's break was lengthened so that the insertion input forwards 180
packets while both inputs stay at full rate, and every output packet is compared. That
caught the slot pointer mutant:

.. code-block:: text

   bench     pass, 16 of 16 items
   coverage  lines 98.324%, branches 98.190%
   mutants   70.0% over all modules (21 of 30), 85.0% in control logic (17 of 20)
   figures   bench_input_rate_pct=100 bench_cycles=306089 rtl_simulation_s=33.2

Every survivor was run against the unmutated design, run by run, and none changed a pin.
Their analysis stands in ``signoff/pending``. The BIST drain mutant needs a failing
macro, which a top-level testbench cannot inject. Not run after v3: the mutants on the
RTL of commit 850764e, whose power changes came later (CI runs them).
