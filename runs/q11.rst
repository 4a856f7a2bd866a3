==============================================================
q11: the slot levels as one vector, and a full rebuild
==============================================================

Run q11 rebuilds revision A0 from synthesis on the RTL of commit f5e9d3a,
in which the timer wheel's slot levels are one vector of 1,024 four-bit
counts instead of an array of 1,024 words (``doc/plan.rst``, section 10),
with the flow of commit 6f3fe86, which adds a clock-gate swap to the
ECO's setup step. It was started with ``make eco`` in an empty build
folder; revision A1 was then built on its layout with ``make a1-eco``.
Excerpts are in ``q11/``.

Why the run was made
====================

Sign-off's ``rtl`` check could not read the RTL of q10 within the
machine's 47 GB in seven attempts (``signoff/pending`` up to q10). Its
read script keeps ``u_timer_wheel.slot_level`` as one memory and expands
it port by port (7,168 read ports). The RTL indexes every count at a
constant, so no memory was meant.

The coding change
=================

``rtl`` was run on copies of the RTL against the final netlist of run q10,
which was synthesized from the array (``signoff run signoff/mpce.toml
--only rtl -j 1`` in a scratch work tree, ``q11/rtl_probe.txt``):

=========================== ========= ========== ============
RTL form                    Verdict   Check time Peak memory
=========================== ========= ========== ============
Array (q10, seven attempts) no result killed or  26.9 to
                                      timed out  45.1 GB
2-D packed (25642bf)        6 of 6    723 s      2.2 GB
Flat vector (f5e9d3a)       6 of 6    662 s      2.2 GB
=========================== ========= ========== ============

So both vector forms are proved the same design as the array. The 2-D
packed form stopped the four-state check: Icarus 13 does not elaborate a
loop index into the outer dimension followed by a bit select (16 errors,
``q11/function.txt``). The flat vector passes it in both power-up orders,
and became the RTL of the run. On it the testbench passed 13 of 13, line
and branch coverage stayed at 100.0% and 99.8%, and the mutants were
caught at 29 of 30 and 19 of 20; the proofs on the survivors, which had
run out of memory in every earlier run, now end, and proved 16 and 95
equivalent (``mutants.rst``, seventh run). The A1 copy passed its bench
and its mutants alike.

Synthesis maps each form to another netlist (``doc/plan.rst``, section
10): the flat vector gives 76,248 cells against 75,545, with the same
18,001 flops and 1,233 clock gates and 66.3 um2 more cell area. The layout
was therefore rebuilt from synthesis.

Clock-gate enables
==================

After the tree's repair the worst setup endpoints were the enables of four
clock gates (``_124842_``, ``_124843_`` and ``_124850_`` in ``cmd_intake``,
``_124912_`` in bank 15): -53.4 ps after the tree stage and -22.6 ps after
repair on the global routes, at SS (q10: +0.1 and +3.9). The worst path
(``q11/grt_enable_path.txt``) leaves ``u_timer_wheel.inc_high[7]``, whose
clock arrives at 516.0 ps through the register tree, and reaches the gate
``_124843_``, whose clock arrives at 311.6 ps on the tree's upper part,
through 17 cells that are all SLVT but the gate. The gate's own setup
check takes 79.4 ps (RVT). The ECO's setup step now gives such a gate the
next faster flavour once its path's cells have been swapped (SLVT asks
about 55 ps at these slews; the footprint is the same), and swaps the
paths into its registers again. A trial on the global-route database
(``q11/gate_trial.txt``, margin 0, nothing written) took the worst slack
from -27.3 ps to +3.9 ps with four gates moved to LVT.

Area
====

The rebuilt layout holds more cell area than q10 at each stage (measured
on the databases, fill left out):

======================================== ============== ==============
Figure                                   q10            q11
======================================== ============== ==============
Synthesis, cell area with SRAMs (um2)    24,903.6       24,970.0
Tree stage, design area (um2)            29,134         29,205
Cells resized / buffers, tree repair     437 / 54       1,274 / 138
Hold buffers (instances named hold*)     8,034          8,474
After global-route repair, utilization   52.92%         53.14%
======================================== ============== ==============

The tree stage's setup repair spent its cells on the clock-gate enables
above, which the flavour swap of the ECO now reaches only after routing.

Routing
=======

Global routing ended with 0 overflow at 24.36% usage (1,083,704 um). The
detailed router ran its schedule from the repaired global routes at 12
threads in 3 h 30.8 min (2 h 45.8 min in q6/q10, which ran alone; the
first 40 minutes of this one shared the machine with the A1 mutant run and
two timing probes), with a peak of 40.97 GB, and ended with 0 violations
after iteration 8. Violations after each iteration: 34,201, 4,518, 2,533,
64, 21, 10, 10, 3, 0 (q6: 33,448, 4,289, 2,753, 117, 3, 1, 1, 0).

Timing ECO
==========

The ECO's threshold swaps (``flow/eco_vt.tcl``, margin 20 ps, on the
routed database's extracted parasitics, ``q11/eco_setup.txt``) started
from -64.7 ps of setup at SS (TNS -508.3 ps; q10 started from -29.3 ps).
169 cells took faster flavours, then five clock gates: ``_124842_``,
``_124843_``, ``_124850_`` and ``_124853_`` went to SLVT and ``_124514_`` to
LVT, and six more cells were swapped after them. The setup step ended at
-12.6 ps (TNS -17.3 ps) against +17.8 ps in q10, on two enables only:
``_124843_`` at -12.6 ps and ``_124853_`` at -4.7 ps, both gates already
SLVT. The hold step at FF left -4.4 ps on 7 endpoints with no swap left
to make, and the check step reverted none of its 5 swaps.

The worst path now leaves ``u_timer_wheel.inc_low[31]``, clocked at
474.4 ps through the register tree, and reaches the gate, clocked at
282.9 ps on the tree's upper part, through 16 SLVT cells, one of them an
OR3x1 of 142.8 ps. The cause is the clock skew that every enable of a
gate high on the tree pays (about 190 ps here, the register tree's seven
delay buffers ahead of its root among it), together with a deeper enable
cone in this netlist than in q10. The buffer ECO that followed
(``flow/eco_fix.tcl``: 1 hold, 13 slew and 6 clock fixes in 10 window
groups) does not act on setup. In the sign-off of q10 the worst setup
read 14 ps worse than the flow's figure after this step, so A0 of q11 is
expected to miss setup at sign-off by about 15 to 30 ps on these
enables. Not tried: a faster or split enable cone for these gates, or a
later clock at the two gates (a delay cell ahead of their clock pins,
whose registers would then need the same check).

Buffer ECO: stopped in window group 3
=====================================

The buffer ECO (``flow/eco_fix.tcl``) found 1 hold, 13 slew and 6 clock
fixes in 10 window groups. Groups 0 to 2 routed clean under the spacing
rule (1.6 to 2.3 min each). In group 3 (``_019321_``,
``eco_slew_net_29240``, ``_021656_``, ``eco_slew_net_29241``; 218 tiles,
7,546 held nets with 9,535 patch rectangles) both passes ended on one M2
short between the group's net ``_019321_`` and a held net:
with ``net18411`` at x 216.769 to 216.851, y 70.542 to 70.560 um under
the rule, and with ``net16909`` at x 216.751 to 216.797, y 70.578 to
70.596 um in the plain pass. ``flow/a1_unspace.tcl`` then stopped the
stage as designed, so no ``eco`` layout of q11 exists and the sign-off,
the A1 ECO and the hand-off views that were to follow did not run. Both
shorts lie on the left edge of the new slew buffer ``eco_slew_29247``
(BUFx12f, x 216.756 to 217.728, y 70.470 to 70.740 um), whose input A is
the pin of ``_019321_`` there, against two different held nets that
cross it on M2. So the buffer was placed under held M2 wiring that leaves
its input no free access, and the router had to reach the pin through
it. A likely mend is to release the held nets that cross a new cell's
pins into its group, or to place the buffer where its pins keep an
access point free; neither was tried. The
stage can be resumed with ``make eco-fix-route ECO_FIX_FIRST_GROUP=3``
once the cause is mended.
