Release run 13: Metal3 window coverage of release 1.9's layout
===============================================================

``make signoff`` on a clean checkout of commit ac3ad30 (release 1.9, RTL 7116ba8, flow of commit
53a5384) failed on two machines on one item that ``signoff/pending`` does not cover: the kit's
density rule M3Fil.h (Metal3 and its fill at least 25% of any 800 x 800 um window) in two windows
that the deck names by their centres, (800, 1600) and (800, 2000) um. Release run 13 builds the
same commit from synthesis in an empty build folder on this machine, finds the cause on its routed
database and mends the fill.

Layout
------

The flow ran at its own thread counts (4, and 8 for routing) and gave release run 12's figures at
every step that both reached, as a run at a fixed thread count should:

==========================  ==============  ==============  ===========
step                        setup, slow     hold, slow      stage time
==========================  ==============  ==============  ===========
synthesis to placement                                      360 s
tree stage                  -0.233 ns       +0.032 ns       714 s
global route                -0.845 ns       -0.499 ns
global route, repaired      -0.218 ns       -0.285 ns       2014 s
first ECO, routed           -1.627 ns       -0.473 ns
first ECO, repaired         -1.174 ns       +0.080 ns       3119 s
ECO round 1, routed         -1.377 ns       -0.177 ns       2110 s
closing round 1, routed     -1.482 ns       +0.012 ns
closing round 1, repaired   -1.268 ns       +0.081 ns
closing round 2, routed     -0.319 ns       -0.512 ns
closing round 2, repaired    0.000 ns       +0.084 ns
closing round 3, routed     -0.043 ns       +0.061 ns
closing round 3, repaired    0.000 ns       +0.085 ns       4888 s
fill, GDS and seal ring                                     1602 s
==========================  ==============  ==============  ===========

The floorplan gave a core of 2842.56 um (53.03% estimated) in a die of 3568.32 um. The figures
are the flow's own, on its extraction; the closing round 3 figure is the repair's estimate before
that round's incremental route, and the routed slack of the final database is the sign-off's to
read, which has not been run on it (see below).

Cause
-----

The failing windows lie in the west strip of the core (x 400 to 1200 um), where the network and
insertion front ends sit, and the middle band beside it. A trial fill of the routed database
(``route.odb``) by the final stage's own commands (run fill-13a) put the same two windows lowest:

==================  =========================  ===========  ===========
window (lower       centre, as the deck        Metal3 and   fill alone
left corner)        names it                   fill
==================  =========================  ===========  ===========
x 400, y 1200 um    (800, 1600)                23.56%       5.96%
x 400, y 1600 um    (800, 2000)                24.80%       7.37%
==================  =========================  ===========  ===========

The Metal3 routes alone cover 17.6% of the first window, and the SRAMs at its east edge hold 42%
Metal3 of their own. The database's fill (``density_fill``, shapes of 2 x 2 to 2 x 5 um, 0.6 um
from other metal and 0.7 um from each other) needs a clear square of 3.2 um, which the routes of
the logic seldom leave: a 25 um map of the window reads 10 to 29% in nearly every tile of logic.
Release run 11, whose drc passed, had a core of 2751.84 um, so its windows fell elsewhere on the
logic; its window figures were not kept.

Mend
----

``flow/stream.py`` now adds a second, narrow metal fill on Metal2, Metal3 and Metal4 in the GDS
(commit 19fc4e5): shapes 1 and 1.5 um wide and 1 to 5 um long along the layer's routing direction,
0.5 um from every other shape of the layer and from each other (the kit's rules ask 1 um of width
and 0.42 um of both spaces), 1 um from TRANS, outside the macros and the pads, on four offset grids
per size. The work goes in 100 um tiles on eight processes. On the trial database (run fill-13b):

==================  =============  =============
window              fill-13a       fill-13b
==================  =============  =============
(800, 1600)         23.56%         27.86%
(800, 2000)         24.80%         28.99%
==================  =============  =============

On the trial GDS of fill-13b, the kit's density deck (``run_drc.py --density_only``, 1678 s) and
its Metal(n):filler table (``--table=metalnfiller``, which checks M(n)Fil.c and M(n)Fil.a2, 242 s)
found nothing. The rules M(n)Fil.a1, .b and .d of the extra deck were not run on their own; the
sign-off's drc runs them.

Release run 13's final stage added 65,620 Metal3 shapes (0.18 mm2 to the database's 2.46 mm2),
66,524 on Metal2 (0.14 mm2) and 43,420 on Metal4 (0.12 mm2).

The narrow fill stands 0.5 um from signal wires, where the database's stands 0.6 um. Neither is in
the parasitics that the flow and the sign-off extract, so the fill's coupling to the routes is not
in any timing figure of this project.

What was run on the final GDS
-----------------------------

================================================  ==================================================  ========
run                                               result                                              run name
================================================  ==================================================  ========
the kit's density deck alone (``run_drc.py        no violation, 2027 s; global Metal1 to Metal5       den-13
--density_only``, 4 threads)                      44.32, 46.07, 48.04, 51.19 and 42.13%; the two
                                                  Metal3 windows of the fault 27.86% and 28.89%
                                                  (the latter by a scratch reading of the same
                                                  windows, not by the deck, which prints failing
                                                  windows only)
``signoff run --only drc`` (-j 10)                PASS: drc 3 of 3 items, 7544 s, with the density   drc13
                                                  deck (M3Fil.h among its rules) and the extra
                                                  rules (SIGNOFF PARTIAL, as ``--only`` gives)
``signoff run --only lvs`` (-j 4)                 PASS: lvs 26 of 26 items, 3651 s (SIGNOFF PARTIAL,  lvs13
                                                  as ``--only`` gives)
================================================  ==================================================  ========

Nothing else of ``make signoff`` has run on release run 13: not the sign-off's other checks
(timing, equivalence, gatesim, mutants and the rest), nor the project's own checks, load-state
power, IR drop and gate-level cases. The narrow fill is in the GDS only, so it changes no input
of the timing, logic and layout-database checks; drc and lvs read the GDS.
