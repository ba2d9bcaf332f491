flow2-route: routing, wire estimates against extraction, and the ECO stage
==========================================================================

The balanced tree (see flow2-cts) was routed with SRAM antenna diodes placed first,
repair on the global route, antenna repair, fill cells and then the detailed router. Global
routing ended without overflow after the extra iterations, and the detailed router reached
zero markers:

.. code-block:: text

   ROUTE 1623 antenna diodes at SRAM pins
   GRT-0096 Total usage 13.70%, overflow 0 on Metal2 to Metal5
   ROUTE global slow setup -0.283 ns, hold 0.047 ns
   ROUTE repaired slow setup 0.036 ns, hold 0.118 ns
   ROUTE repaired fast setup 2.437 ns, hold 0.018 ns
   DRT-0199 Number of violations = 0.
   ANT-0002 Found 20 net violations.
   route: 3426 s

Extraction with the kit's rules then read the routed chip far slower than every estimate
before it:

.. code-block:: text

   ECO routed slow setup -3.201 ns, hold -0.605 ns
   ECO routed fast setup 2.491 ns, hold -0.107 ns

The placement and global-route estimates took their capacitance from the technology LEF,
about 0.094 fF/um on Metal3, while extraction finds about 0.17 to 0.18 fF/um. A net such as
``bist_request``, which reaches all twelve SRAM wrappers, came out at 0.56 pF behind a single
flop. The kit flow's correlated layer values (``flow/rc.tcl``) brought the estimate to
-3.05 ns against the extracted -3.20 ns, so the ECO stage now repairs on them.

Two ways of keeping the routed wires failed in the ECO. With the loaded global routes
active, repair stopped on nets that detailed routing had moved (RSZ-0074, GRT-0703). After
repair, detailed placement moved neighbours of the new hold buffers, and the router stopped
on pins that the kept wires left without access (DRT-1231). The ECO stage now repairs on the
placement estimate before any global route is loaded, drops the wires of every new, resized
or moved cell, and routes everything again if the router still stops.

===========================  ============  ============  ============
slow corner                  global route  extracted     ECO estimate
===========================  ============  ============  ============
setup WNS before repair      -0.283 ns     -3.201 ns     -3.053 ns
setup WNS after repair       +0.036 ns     not routed    -0.385 ns
hold WNS after repair        +0.118 ns     -0.605 ns     +0.070 ns
===========================  ============  ============  ============

The ECO's repair added 512 hold buffers and about 170 others, and left only the scan_out
ports (-0.385 ns, behind their 5.6 ns pads). Its route did not finish: the fresh global route
saw the kept wires as obstructions and ended with 10 overflows, which the detailed router
refused (DRT-0352). The canonical GDS of this round is therefore the routed database without
the ECO (``build/flow/eco.odb`` is a copy of ``route.odb``, noted in ``logs/eco_note.txt``).
The committed ECO script takes the changed nets into an incremental global route instead.
On the trial copy it repaired to -0.272 ns setup and +0.007 ns fast hold (1,280 hold
buffers), passed global routing and antenna repair without overflow, and then stopped the
detailed router on three pins of unchanged cells beside moved ones (DRT-1231, for example
``u_core/u_la_ins_1/read_data[2]$_DFF_P_/SCD``). Its fallback, a detailed route of every
signal net along the new guides, reached its first optimization pass and was then stopped
to leave the machine to sign-off. The next step is to drop the wires of the cells next to
every new or moved cell as well.

The lasting fix is to read ``flow/rc.tcl`` from placement on, so that placement, the tree and
the route repair see the wires as extraction does. It was found too late in this round to
rerun the stages before routing. Not checked here: the router's runtime with the estimates
corrected, and the ECO's detailed route.
