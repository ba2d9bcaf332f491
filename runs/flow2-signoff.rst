flow2-signoff: first sign-off run of the routed chip
====================================================

The canonical flow in ``build/flow`` ran from the floorplan to the GDS on the netlist
synthesized at 01:16 (commit 2cc41b7 with this round's flow). The RTL changed afterwards
(commits 681e44c and 850764e), so ``make`` now resynthesizes, and the layout judged here is
of the earlier RTL. The ECO stage stopped (see flow2-route), so the GDS is the routed
database with metal fill from ``density_fill``, active and poly fill outside the cells, and
the kit's seal ring.

.. code-block:: text

   STREAM top elbert_tss, 786104 instances
   STREAM fill Activ 0.63 mm2 in 1.98 mm2 free of cells
   final: 114 s
   views: 777 s (GDS, abstract, Liberty and SPEF for slow, typ and fast, netlist, SDC of each mode)

``signoff run signoff/elbert_tss.toml -j 8 --out build/signoff/full`` judged 20 checks in
26 minutes, and was then stopped by the kernel's out-of-memory killer (21.5 GB resident, with
a second trial run on the same machine). Its console is kept as
``build/signoff/full/console.log``.

=============  ======  ==============================================================
check          result  figure or cause
=============  ======  ==============================================================
lock, design   pass
size           pass
structure      pass    3 listed lockup latches
bench          pass    16 of 16
coverage       pass
equiv          pass    with scan_en = 0 and test_mode = 0
placement      pass
grid, macros   pass
parasitics     pass
corners        pass
constrained    pass
exceptions     pass
antenna        fail    20 nets, worst ratio 718.69 against 200
crossings      fail    no [[crossing]] entries in the configuration (9127 crossings)
electrical     fail    slew up to 8.2 ns, 127 capacitance and 24 clock fanout misses
slack          fail    setup -3.182 ns, hold -0.544 ns (slow), -0.161 ns (fast)
clocks         fail    spi_sclk port skew 2.074 ns, core_clk 0.602 ns, clock slew 703 ps
sdc            fail    scan and cue_irq budgets counted from the mean, judged at the pin
=============  ======  ==============================================================

Not judged in that run: drc, lvs, routing, power, ir, gatesim, rtl, mutants, goals, faults
and record. A second run with ``--only routing,power,ir,rtl,gatesim,goals`` in
``build/signoff/full-rest`` passed routing (no marker, open or short, 1,282 s), power
(1,116 s) and ir (1,617 s); rtl, gatesim and goals had not finished when this record was
written. On the
trial copy of the same flow (``build/flow-r2``, with the same finish stage), lvs passed 26 of
26 items in 6,810 s, and routing, grid, macros and placement passed as here. Neither run
reached a DRC verdict on this GDS.

The timing, electrical and antenna failures share one cause, the wire capacitance of the
estimates before routing (flow2-route). The next round reads ``flow/rc.tcl`` from
placement on, balances spi_sclk's rising-edge flop with the rest of its tree, splits the
tie cells' nets, and needs a decision on the reference of the scan and cue_irq budgets.
