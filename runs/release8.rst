Release run 8: the splice side's event wake
============================================

Release 1.4 kept the splice side open in the partial load state for the whole pass-through
window. Its wake took in the network front end's and the back end's unit gate enables, and
with the network input passing through both are high nearly all the time. The unit table of
release run 7c put 0.672 mW of clock and 0.06 mW of cells on the splice side in partial load
(``runs/power-units-release7c.txt``), while its unit gates below were closed. The splice
machinery only has work at a stream cue, an access unit record, a map swap, a paced grant or
a head's removal, so the side now wakes on those events alone (commits 1992233 to 69d201d,
the RTL frozen at 69d201d).

Each new reason is the next-state term of the report that it announces, taken in the cycle
before the edge that sends it, so the side flop opens the gate for exactly the edge at which
the splice side samples the report:

==========================  =====================================  ==============================
report to the splice side   wake, one cycle ahead                   unit
==========================  =====================================  ==============================
stream cue                  ``cue_fire``                            network parser
index record                ``record_write``                        ``au_index``, either input
map bank swap done          ``swap_now``                            ``pid_map``, either input
paced grant                 last word of a paced packet             ``out_sched``
head removal                equality with the next time value in    ``pacer``
                            the last tick, then the registered
                            compare
==========================  =====================================  ==============================

The first form missed the map swap that a host write asks for. It completes at the next
packet boundary, after the host hold has run out, and ``a_reports_to_splice_clocked`` fired
in ``cue_register`` and ``bist``. The removal wake first opened the side for a whole time
base unit, 1,200 cycles, before each removal, which was 8,400 of the 9,560 open cycles of the
pass-through run. It now waits for the last tick.

Verification
------------

``scripts/trace/traces.sh`` records ``ts_out``, ``cue_irq``, ``spi_miso`` and ``scan_out`` in
every core cycle of the twelve testbench runs, and ``scripts/trace/compare.sh`` compares two
such folders (run wake8). The RTL of release 1.4 and commit 69d201d give equal traces in all
twelve runs, and every run passes with its assertions. The comparison failed as it must on
the form without the swap wake (``bist+bist_busy`` and ``cue_register+output_hold`` differ,
each cut short by the assertion), and the new assertion ``a_removal_clocked`` fired in
``passthrough`` and ``pacing`` on a copy whose removal wake left out the last tick.

====================  =================  =================  =================
splice side open      release 1.4        first form         69d201d
====================  =================  =================  =================
passthrough           125,835 / 135,873  9,560              1,240 (0.9%)
workload              301,547 / 306,089  282,801            282,801
pacing+partial_cue    1,028,996          878,241            282,610
====================  =================  =================  =================

A review of the change worked the cases of design review findings W1 to W4 through the RTL
with a monitor on every free-running splice side flop, which changed at none of the
1,567,735 closed edges of the twelve runs. The front-end sign-off at commit 69d201d (run fn8)
passed lock, design, bench and coverage, and mutants gave the same draw and verdicts as
release 1.4: 21 of 30 and 17 of 20 in control logic, the survivors unchanged. CI passed on a
clean clone of that commit in 731 s (run ci-9).

Tree stage
----------

The first build in the release clone brought the ``ts_tx`` counters 3.995 ns after the
``ts_clk`` pad at the tree stage, against 3.418 ns in release run 7. The ``ts_tx`` unit gate
(``sg13g2_slgcp_1``) drove 128 fF at 0.81 ns of slew and took 0.83 ns, and a deeper leaf group
below the ``ts_tx`` register gate added the rest. The gate now drives its subtree through a
``buf_8`` beside it, as the root gates do (commit 1eaaed1), and the latest ``ts_clk`` flop
came at 3.467 ns. The route was stopped and the flow restarted from the tree stage.

Power at the tree stage, estimated the same way in both runs (runs power-cts7 and
power-cts8, ``runs/power-units-cts8.txt``):

=============================  ==================  ==================
tree stage, estimate           release run 7       release run 8
=============================  ==================  ==================
full core                      not recorded        9.752 mW
partial core                   not recorded        6.427 mW
partial / full                 71.5%               65.9%
idle / full cells              13.5%               13.5% (1.223 of 9.060 mW)
splice side, partial           0.672 mW (7c)       0.006 mW
bound of partial / full        63.7%               65.3%
=============================  ==================  ==================

The partial state now sits 0.6 points above its bound, which leaves the insertion side and
the splice machinery at zero. What remains runs in both states: the network front end
(1.456 mW), the network lookahead SRAMs (0.755 mW), the output FIFO (0.729 mW), the output
crossing FIFO (0.529 mW), the network input FIFO (0.411 mW), the free trunk (0.495 mW) and
the shared tree above the side gates. Reaching 55% takes (6.427 - 0.55 x 9.752) / 0.45 =
2.36 mW off that path, in both states. A saving on the input paths helps only where it
exceeds the same saving on the insertion input, which is the same hardware, so the shared
output path and the always-on group have to give it.

The tree stage read -0.358 ns of slow setup after repair. The worst paths end at the side
enable and hold flops at the ``core_clk`` pad (``side_enable[2]`` -0.332 ns, ``side_hold[5]``
-0.350 ns), from ``time_base[0]`` through the removal compare in the pacer and a chain of
17 ``rebuffer`` cells in series that repair strung there, 1.96 ns of the path. The launch is
a gated flop clocked 5.24 ns after the pad and the capture a free flop at 1.85 ns. The ECO
stages remove such chains before they repair.

A next saving, measured on a branch
-----------------------------------

The output FIFO held its unit gate open whenever a word was held, which in streaming is
always, although its 64 half-word register gates only act on writes. On branch
``study/out-fifo-read-side`` (commit ed9d0cd, not in the RTL of release run 8) the read side's
flops take the output side clock, where their own register gates act on each move, and the
unit gate opens only for the assembler's writes. Pins are equal to release 1.4's in all
twelve testbench runs. Taken to the tree stage in a trial build (run study9, its own
placement, so the figures carry the placement's noise), the output FIFO drew 0.509 mW
against 0.729 mW in partial load, and the ratio came to 65.1% (6.176 of 9.482 mW) against
65.9%, idle 13.6%. That is about a ninth of the 2.36 mW still needed.

Routing, ECO stages and the closing ECO
---------------------------------------

The rest of the flow ran unchanged from the tree stage in the release clone at commit
1eaaed1: route 2,012 s, ECO 721 s and 2,388 s, ECO round 3,554 s, closing ECO 3,108 s (two
rounds), final 191 s and views 261 s. The ECO stage took the repair's rebuffer chains off
the removal compare (chains of 17, 16, 12 and 8 cells among seven) before it repaired. On the
flow's own reading, the ECO round's route left -0.374 ns of slow setup, which it repaired to
-0.003 ns. The closing ECO's first round read -0.099 ns on its route, 22 drivers over the slew
or capacitance limit and four SRAM leads outside their window, and the second round -0.036
ns with every driver and lead met and -0.166 ns of slow hold, which it repaired to -0.035 ns
of setup and +0.080 ns of hold at fast before its last route. That route was not measured by
the flow. Sign-off measured it (below): every setup and hold item passes.

.. code-block:: text

   ECO close round 2 routed slow setup -0.036 ns, hold -0.166 ns
   ECO close round 2 routed: 0 drivers over the slew or capacitance limit
   ECO close round 2 routed: 0 SRAM clock leads outside 0.6 to 1.0 ns
   ECO close round 2 repaired slow setup -0.035 ns, hold 0.105 ns

Power on the final netlist
--------------------------

``make -f scripts/power/power.mk -j3 power`` on release run 8's final netlist, with the
typical-corner SPEF and each load state's activity from its own testbench run on that
netlist (run power-release8, ``runs/power-units-release8.txt``). The first attempt was
stopped by the end of a session during the full-load IR analysis; the full-load case was
run again from its activity.

=============================  ==================  ==================
final netlist                  release run 7c      release run 8
=============================  ==================  ==================
full core                      10.037 mW           10.010 mW
partial core                   7.187 mW            6.575 mW
partial / full (limit 55%)     71.6%               65.7%
idle / full cells (limit 15%)  13.3%               13.2% (1.230 of 9.318 mW)
bound of partial / full        63.6%               65.0%
bound of idle / full cells     not recorded        10.0%
static IR drop, full load      0.139%              0.129% (VDD), 0.118% (VSS)
=============================  ==================  ==================

The splice side drew 0.006 mW in partial load (its gated tree 0.002 mW, ``splice_ctrl``
0.004 mW, ``pacer`` 0.003 mW). The idle analysis found no toggle on the 4,964 nets below
the closed gates, and every SRAM's figure equals its access counts times the Liberty energy
per access (ratio 1.0000). Reaching 55% now takes (6.575 - 0.55 x 10.010) / 0.45 = 2.38 mW
off the path that runs in both states.

Sign-off (run signoff-8)
------------------------

``make signoff SIGNOFF_CORES=10`` ran in the release clone at commit 1eaaed1 after the power
runs. Every stage key equalled its committed inputs, so only the sign-off command, the
project's own checks, the power summary and the ``-fails`` targets ran; the gate-level cases
ran beside it (``make gls``, three at a time, then ``make gls-fails``).

.. code-block:: text

   SIGNOFF OPEN elbert_tss (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        57 of 57 items passed
   PASS  clocks       33 of 33 items passed
   PASS  electrical   28 of 28 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed, 12746 s
   OPEN  mutants      1 of 2 items passed
         fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 1 set aside)

Every timing, clock, electrical, grid, IR, DRC and LVS item passes at every mode and corner.
The worst flop setup is +0.104 ns at slow, on the removal wake from ``time_base[0]`` into
``side_hold[5]`` (+0.140 ns into ``side_enable[2]``), which closes design review finding W4;
the scan lockup latch ``u_scan_lockup_3_1009`` reads 0 by time borrowing, as in release 1.4.
The worst hold is +0.100 ns at fast (``runs/worst-paths-release8.txt``). RTL coverage is
98.4% of lines (2029 of 2063) and 98.2% of branches (939 of 956).

Mutants: 21 of 30 over all modules (26 needed) with the nine survivors of release 1.4, and
16 of 20 in control logic (14 needed, passes). The control draw differs from run fn8 on the
same RTL in one mutant: 108 (``bist_stage ^ bist_port_on`` stuck at 1 in a lookahead
wrapper's BIST change term) was proved equivalent in fn8, where the proof took 8.8 s, and was
then replaced by a caught mutant (17 of 20). In signoff-8 its proof left an empty log under
the command's CPU limit of 23 s, with the gate-level cases running beside it, and the
command counts an unproved mutant as a survivor. CI runs ci-9 and ci-10 show the same.

Own checks (``make checks outline``): all pass. TS insertion 3.174 ns over 485 registers,
SRAM leads 0.693 to 0.985 ns at slow, utilization 54.1% of the 2691.36 um core (72,083
cells in 1,345,267 um2, macros 2,571,214 um2), clock gating 98.2% of 10,335 flops, no SRAM
selected without an access and no control output unknown after reset on the RTL and the
final netlist, scan flush of chains of 2584, 2584, 2584 and 2583 flops. A square core at
exactly 53% would now be 2721.60 um on the row step, in a die of 3447.36 um
(``make outline``). Of the power checks, the partial ratio fails (65.7% against 55%) and
idle (13.2%) and IR (0.129%) pass. Each ``-fails`` target failed as it must.

Gate-level cases with routed SDF (run gls-release8): all six pass. BIST is done after 10,273
core cycles at slow and 10,272 at fast with ``BIST_STATUS`` 0x1; with a stuck bit in
``la_ins_2`` fail rises after 3,093 (slow) and 3,092 (fast) cycles and names that macro;
every scan chain returns its pattern after 2584, 2584, 2584 and 2582 shift edges at slow and
fast. The cases took 5,065 to 6,295 s each.
