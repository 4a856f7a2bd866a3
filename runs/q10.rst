==============================================================
q10: window copies hold the held nets' patch rectangles
==============================================================

Run q10 repeats the buffer ECO of runs q7 to q9 (``flow/eco_fix.tcl``) on
the same threshold-swapped database of run q6 (RTL of commit 9913f80,
synthesis to detailed routing as in q6), with the window routing of
commit 67aa2c1. It was started with ``make -o route -o eco eco-fix``, so
synthesis to detailed routing and the threshold swaps were not run again.
Revision A1 was then built on its layout with ``make -o route -o eco
a1-eco``. Excerpts are in ``q10/``.

Why the run was made
====================

The sign-off of q9 left 5 routing markers on the A0 eco layout (4 M4
end-of-line markers between ``eco_slew_net_28647`` and the clock net
``clknet_0__065444_`` at 248.166, 45.516 um, and an M2 corner spacing
between ``_007941_`` and ``net18981`` at 296.077, 108.135 um), and 2 more
on the A1 layout. In q9 the M4 ones were traced to a patch rectangle of
the clock net that the window copy did not hold.

Diagnosis
=========

The window copy (``flow/a1_window.tcl``) makes every net outside the
group a special net and turns its wire's shapes in the window into
special wiring. Up to q9 it read those shapes with the wire path iterator
(``odb::dbWirePathItr``), which returns segments and vias but not the
patch rectangles that the router adds to a wire (``RECT`` in the DEF).
``flow/a1_wires.tcl`` already read patches for the merge from the wire's
code (the four offsets that follow the patch's code in the wire's data),
and a probe read them the same way on the q9 eco layout: 163,000 patch
rectangles on 62,792 nets, among them the clock net's M4 patch from
x = 248.184 to 248.265 um at y = 45.504 to 45.528 um.

Each of the 7 markers of the q9 sign-offs lies against such a patch, read
from the q9 DEF files:

=========================================== ====================================================
q9 marker                                   Patch of the held net next to it
=========================================== ====================================================
A0, 4 x M4 end-of-line at 248.166, 45.516   ``clknet_0__065444_`` M4, x 248.184 to 248.265 um
A0, M2 corner at 296.077, 108.135           ``net18981`` M2, x 296.086 to 296.109, y 108.108 to 108.126 um
A1, M2 corner at 146.065, 18.189            ``_054133_`` M2, x 146.074 to 146.097, y 18.198 to 18.216 um
A1, M4 corner at 127.917, 44.532            ``eco_slew_net_28648`` M4, x 127.845 to 127.900 um
=========================================== ====================================================

The M2 corner of A0 is 22 nm across and 18 nm up from the patch of
``net18981`` to the M2 of ``_007941_`` (x 296.028 to 296.064, y 108.144
to 108.162 um), under the 20 nm corner rule, and the marker box lies
between them. The reading of q8 and q9, that the router applies no corner
rule against special wiring, is therefore not what made these markers:
the window router never saw the shapes.

Fix
===

``flow/a1_window.tcl``, ``flow/a1_wires.tcl`` and ``flow/a1_route.tcl`` at
commit 67aa2c1:

* each held net's patch rectangles in the window are added to its special
  wiring, read from the wire's code by ``wire_patches``; the window log
  counts them (group 0: 7,245 patches among 91,661 held shapes);
* the spacing rule of the copy asks 72 nm on M4 and M5 only. The 36 nm on
  M2 and M3 of q9 was added for the M2 corner, whose cause is the
  missing patch; in q9 that pass ended on markers of the rule in every
  group and took 67 of the 96.5 minutes of window routing;
* a group routes in up to two passes: under the rule, and where that pass
  leaves markers on the group's nets, without it (``flow/a1_narrow.tcl``
  is removed);
* the windows' router runs with 8 threads (``A1_CORES``, 4 up to q9).

Window routing
==============

The buffer ECO of q10 found the same 13 fixes as q6 to q9
(``q10/eco_flow.txt``). Four groups ended the pass under the rule with no
marker on their nets; group 3 left 2 M4 markers of the rule
(``eco_slew_net_28646`` against ``net19616`` and ``net19257``) and was
judged by the plain pass, which ended clean. The window routing took
17.1 minutes, against 96.5 in q9.

===== ======================== ========================
Group Pass under the rule      Plain pass
===== ======================== ========================
0     1.1 min, clean           not run
1     2.0 min, clean           not run
2     1.9 min, clean           not run
3     4.5 min, 2 markers       1.5 min, clean
4     1.9 min, clean           not run
===== ======================== ========================
