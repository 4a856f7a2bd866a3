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

Sign-off of A0
==============

``signoff run signoff/mpce.toml`` with every check but mutants and rtl,
and ``--record`` (``q10/signoff_q10.txt``): 25 checks passed, and the
routing check found no marker. Its one failed item is the pending row
``mpce:routing:*`` of q9, which nothing matched any more; the row was
removed after the run (as was ``mpce_a1:routing:*``), so the run ended in
SIGNOFF FAIL on that item alone.

======================================== ============== ==============
Figure                                   q9 (eco)       q10 (eco)
======================================== ============== ==============
Worst setup slack, SS, func (ps)         +1.3           +3.8
Worst hold slack, all corners (ps)       +4.3 FF        +4.3 FF
Worst slew, SS (ps, limit 320)           278.6          278.6
Clock pins over 60 ps slew, TT           0 (53.1 ps)    0 (53.1 ps)
Routing markers, sign-off routing        5              0
DRC markers judged                       0              0
LVS, gate simulation, equivalence        pass           pass
IR drop, VSS                             1.40%          1.40%
Power, workload at TT (mW)               134.9          134.9
Wire length (um)                         918,420        918,388
Next-state slack (ps, reserve 200)       222.6          222.6
======================================== ============== ==============

The own checks passed on the q10 layout: the layout check (utilization
52.9%, farthest logic cell 23.7 um from an island, SLVT 6.9%), next-state
222.6 ps, and the scan shift (75,247 comparisons with the resets released
and as many asserted).

Revision A1 on the q10 layout
=============================

``make a1-eco`` (started with ``-o route -o eco``) routed the 73 nets of
the A1 change in one window of 459 tiles, with 12,597 patch rectangles
among the held shapes. The pass under the rule (72 nm on M4 and M5) ended
with no marker after 5.6 minutes and judged the window; the whole ECO took
6.5 minutes, against 71.6 in q9 (``q10/a1_eco.txt``). It used 28 spare
gates and 2 spare flops (30 against the limit of 30), kept all 126 pins
whose A0 vias reach past them, and only V1 and above differ from A0
(``make a1-layers``, ``q10/a1_layers.txt``). ``make next-state`` on the
A1 layout read -134.8 ps against the reserve of 200 ps
(``q10/a1_next_state.txt``).

The A1 sign-off (every check of the A0 run and ``frozen``, with
``--record``) is excerpted in ``q10/signoff_a1_q10.txt``:

======================================== ============== ==============
Figure                                   q9 (A1)        q10 (A1)
======================================== ============== ==============
Worst setup slack, SS, func (ps)         -149.1         -149.0
Endpoints that miss setup                10             10
Frozen M1 (tool row)                     67 VIA12s      65 VIA12s
Routing markers, sign-off routing        7              0
Worst hold slack (ps)                    +4.2 FF        +4.3 FF
IR drop, VSS                             1.40%          1.40%
Equivalence, LVS, DRC, gatesim           pass           pass
======================================== ============== ==============

Its routing check found no marker, and its one failed item is the pending
row of q9's A1 routing markers, removed after the run; frozen (the tool
row) and slack stay open. The setup miss has the cause read in
``q8.rst``, which a metal-only revision cannot remove: the decision terms
that the spare gates read have about 66 ps left at SS in A0.

Hand-off views
==============

``make handoff`` rebuilt the views of both revisions from the q10
layouts and read each back (``q10/handoff.txt``); the two LEF abstracts
are identical. The read-back in ``shift`` now reads each corner twice,
because OpenSTA passes no edge through a clock gate whose test enable is
held at 1. With ``scan_en`` held by case analysis, as the shift SDC
holds it, the generated ``ctrl_clk`` (whose gate in ``u_clk_rst`` has its
test enable on ``scan_en``) had no source latency, and hold read
-122.3 ps at FF from ``u_axil_regs.read_request`` into
``u_clk_rst.ctrl_rise``, with the launch at 0 ps plus the ``ctrl_clk``
tree against a capture after the whole ``core_clk`` tree (284.7 ps). A
probe on the q9 views with the case analysis lifted gave that path
+14.8 ps, its ``ctrl_clk`` reaching the gate output at 137.1 ps. On the
q10 views, with ``scan_en`` free, the worst shift hold is +4.27 ps (A0)
and +4.25 ps (A1) at FF, as in sign-off, and shift setup at least
+3.43 ns at SS.

rtl tool row
============

A seventh attempt at the ``rtl`` check ran alone on the machine before
q10, with one job and ``patience = 4`` set for the run only (a 20-minute
time-out): read_slang's Yosys was killed (exit -9) after 1,138 s at
45.1 GB resident. The row stays in ``signoff/pending`` as a tool limit.

A probe then showed where the memory goes. A copy of ``rtl/`` outside the
repository, with ``u_timer_wheel.slot_level`` declared as a packed array
(``logic [SLOTS-1:0][3:0] slot_level``, the same logic) in place of an
unpacked one, went through the check's own read script (read_slang,
``proc``, ``flatten``, ``memory_collect``, ``memory_map``, ``techmap``) in
20 s with 0.7 GB resident, held to 20 GB of address space. The project's
synthesis (``make synth`` in a scratch work tree) of that copy gives
another netlist: 76,558 cells against 75,545, with 3,072 ``slot_level``
flops against 4,096. The recoding would therefore take a full rebuild of
the layout (synthesis to sign-off, with the bench, coverage and mutants
again), which did not fit this run, and the RTL was not changed.

Release runs
============

``signoff run --release`` ran on both configurations after the sign-offs
above, one after the other, each held to 20 GB of address space
(``ulimit -v``), which stops the ``rtl`` check's reader early:

* ``mpce`` (``q10/release_a0.txt``): SIGNOFF FAIL, 28 checks passed,
  mutants included (28 of 30 and 18 of 20 caught), and ``rtl`` failed
  (ERROR, the tool row). Every other check of A0 passed.
* ``mpce_a1`` (``q10/release_a1.txt``): SIGNOFF FAIL, 27 checks passed;
  ``rtl`` (the tool row), ``frozen`` (the tool row, 65 VIA12s) and
  ``slack`` (-149.0 ps at SS) failed.

Neither revision is signed off, and release 1.0 is not made.
