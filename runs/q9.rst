==============================================================
q9: window routing in up to three passes
==============================================================

Run q9 repeats the buffer ECO of runs q7 and q8 (``flow/eco_fix.tcl``) on
the same threshold-swapped database of run q6 (RTL of commit 9913f80,
synthesis to detailed routing as in q6), with the window routing of
commit 8966409. It was started with ``make -o route -o eco eco-fix``, so
synthesis to detailed routing and the threshold swaps were not run again.
Excerpts are in ``q9/``.

Why the run was made
====================

The sign-off of q8 left 5 routing markers, each between a net that the
buffer ECO had routed in a window and a held net: an M2 corner spacing
between ``_007941_`` and ``net18981`` at 296.077, 108.135 um, and at
248.166, 45.516 um three M4 end-of-line keep-outs and an M4 end-of-line
spacing between ``eco_slew_net_28647`` and the clock net
``clknet_0__065444_``.

Diagnosis
=========

The router's check was run on the merged q8 block around the M4 place
(``drt::check_drc`` over a 6 um box, 2 um gcells). Its marker box runs
from x = 248.147 to 248.184 um on the 24 nm track at y = 45.504 to
45.528 um: the ECO net's M4 ends at 248.147 um and the clock net's M4
begins 37 nm further on, against the 40 nm end-to-end spacing of the M4
end-of-line rule. The 98 nm named in ``q8.rst`` was the distance to the
clock net's via stack, not to its nearest M4.

In q8 every group went on to the pass without the spacing rule, which
keeps only the plain spacing to held wiring, and both marker places lay
in groups whose first pass had ended with no marker on their nets (the
end-of-line in the group of ``eco_slew_net_28647``, the corner in the
group of ``_007941_``). Whether the second pass moved those wires was
not read, because the copies are deleted after the merge; the 37 nm gap
lies inside the 72 nm that the first pass kept on M4. The M2 corner lay
outside the rule, which covered M4 and M5 only.

Fix
===

``flow/a1_window.tcl`` and ``flow/a1_route.tcl`` at commit 8966409:

* the rule ``a1_space`` of the copy asks 36 nm on M2 and M3 as well
  (the 20 nm corner spacing and 31 nm end-to-end rule of those layers),
  besides 72 nm on M4 and M5;
* a group is judged by the first pass that ends with no marker on its
  nets, and the later passes are not run;
* where the first pass leaves markers of its own, a second pass, in a
  new session, keeps 72 nm on M4 and M5 only (``flow/a1_narrow.tcl``),
  and only where that one leaves markers too does the last pass take the
  rule off (``flow/a1_unspace.tcl``).

A first start of q9 with the M2 and M3 rule but without the narrowed pass
was stopped after two groups: both ended the first pass with markers of
the rule beside pins (2 M3 in group 0, 3 M3 and 1 M2 in group 1) and went
on to the pass without any rule, as in q8.

``flow/a1_window_check.tcl`` (``make window-check``) runs the router's
check over every window of a merged block. On the merged q8 block it
listed the 4 M4 end-of-line markers but not the M2 corner spacing that
sign-off's routing check found, in 10.3 minutes, so it is kept as a
diagnostic outside the flow and is not a check.

Window routing
==============

The buffer ECO of q9 found the same 13 fixes as q6 to q8. Every group's
first pass, under the rule on M2 to M5, ended with markers of the rule
beside pins; the narrowed pass ended clean in groups 0, 1, 2 and 4 and
judged them, and group 3 went on to the pass without the rule
(``q9/eco_flow.txt``). The window routing took 96.5 minutes, against 37.9
in q8, most of it in the first passes (25.4 minutes for group 2).

===== ======================== ======================== =============
Group First pass (M2 to M5)    Narrowed pass (M4, M5)   Last pass
===== ======================== ======================== =============
0     6.0 min, 2 markers       1.4 min, clean           not run
1     9.9 min, 4 markers       3.9 min, clean           not run
2     25.4 min, 16 markers     5.6 min, clean           not run
3     15.9 min, 5 markers      7.3 min, 2 markers       3.5 min, clean
4     9.7 min, 7 markers       4.2 min, clean           not run
===== ======================== ======================== =============

Sign-off
========

``signoff run signoff/mpce.toml`` with every check but mutants and rtl, and
``--record`` (``q9/signoff_q9.txt``): 25 checks passed and routing is
open; the run ended in SIGNOFF PARTIAL.

======================================== ============== ==============
Figure                                   q8 (eco)       q9 (eco)
======================================== ============== ==============
Worst setup slack, SS, func (ps)         +1.2           +1.3
Worst hold slack, all corners (ps)       +4.3 FF        +4.3 FF
Clock pins over 60 ps slew, TT           0 (53.1 ps)    0 (53.1 ps)
Routing markers, sign-off routing        5              5
DRC markers judged                       0              0
LVS, gate simulation, equivalence        pass           pass
IR drop, VSS                             1.40%          1.40%
Power, workload at TT (mW)               134.9          134.9
Wire length (um)                         918,391        918,420
Next-state slack (ps, reserve 200)       222.7          222.6
======================================== ============== ==============

The own checks passed on the q9 layout: the layout check (utilization
52.9%, farthest logic cell 23.7 um from an island), next-state 222.6 ps,
and the scan shift (75,247 comparisons with the resets released and as
many asserted).

The 5 routing markers are those of q8, at the same places: the M4 ones
arose although the group of ``eco_slew_net_28647`` was judged by a pass
that kept 72 nm on M4. What was read on the q9 layout:

* M4 at 248.166, 45.516 um: in the final DEF the clock net
  ``clknet_0__065444_`` has, besides its VIA12 to VIA45 stack at 248.265,
  45.516 um, a patch rectangle of the router on M4 from x = 248.184 to
  248.265 um (``TAPER RECT ( -81 -12 0 12 )``), and the ECO net's M4 ends
  at 248.147 um, 37 nm from it. The window copy makes each held net's
  shapes special wiring through the wire path iterator
  (``odb::dbWirePathItr``), and on this net that iterator returns the
  segments and vias but not the patch (read on the q9 layout: the shapes
  it gives around the place begin at x = 248.245 um). So the router of
  the window never saw the patch, under any rule. ``odb::dbWireShapeItr``
  is not in OpenROAD's Tcl, and the Tcl decoder's ``getRect`` needs
  output arguments that Tcl cannot give, so the fix (hold each held
  net's patch rectangles too, for example read from the block's DEF) was
  not made in run q9.
* M2 at 296.077, 108.135 um: ``_007941_`` (group 4) has an M2 segment
  from 296.037 to 296.055 um at y = 108.153 um, and ``net18981`` a VIA12
  and VIA23 at 296.109, 108.117 um. The first pass of group 4, with M2
  under the rule, ended with 7 markers, so the group was judged by the
  narrowed pass, which has no M2 rule, and against special wiring the
  router applies no corner rule.

Both stay in ``signoff/pending`` with these causes.

Revision A1: the type-3 rule after the decision registers (estimate)
====================================================================

The A1 setup miss of q8 (-147.1 ps at SS) comes from spare gates that
read decision terms with about 66 ps left. As a second attempt at that
class, the rule was moved behind the decision registers in a trial patch
of the A1 RTL: the registers hold the A0 decision, and the rule acts on
their outputs one cycle later, so its gates read registers, not the
decision logic. Each changed register's loads, all but the next flop's
scan input, moved to a spare gate that gives the complement of its A1
value. The trial was not committed; what was run on it:

* the A1 bench (``signoff run signoff/mpce_a1.toml --only
  lock,design,bench``): 13 of 13 items passed, 500 commands and 500
  completions per kcycle;
* the A1 synthesis, its decision registers renamed to the A0 names;
* a map of 29 spare gates and 1 spare flop (30 against the limit of 30)
  applied to the q8 eco layout without routing, timed at SS with the
  platform's placement estimates against A0 timed the same way.

======================================== ============== ==============
Worst setup slack from, SS, estimate     A0 (q8)        trial map
======================================== ============== ==============
``wb_valid``                             +34.3 ps       -27.8 ps
``ret_kind[0]``                          +79.6 ps       +30.9 ps
``wb_data[1]``                           +146.7 ps      +88.6 ps
``type3_seen``                           +317.8 ps      -179.7 ps
``req_valid``                            +321.2 ps      -163.3 ps
``timer_op_valid``                       +382.4 ps      -109.4 ps
======================================== ============== ==============

The worst trial path runs from ``type3_seen`` through five spare gates
(keep, timer, last, divert, discard) to the loads of ``ret_kind[0]``,
which cross the block to the return queue (``u_ret_out``, x = 284 um),
and the clock-gate enables behind ``wb_valid`` lose 155.6 ps through the
spare inverter and AO22 that correct them: ``type3_seen`` drives ten
spare inputs on three islands (136 ps from its clock), and each drive-1
spare adds 70 to 80 ps over up to 16 um of wire. Fewer levels on these
paths need more spare cells than the 30 allowed (32 counted for a
three-level form). The trial therefore does not meet the target either
and was not routed; the committed A1 keeps the rule in front of the
registers.

Revision A1 on the q9 layout
============================

``make a1-eco`` (started by hand with ``-o route -o eco``) routed the 73
nets of the A1 change in one window of 459 tiles. The first pass, under
the rule on M2 to M5, ended after 55.3 minutes with 215 markers of the
rule; the narrowed pass (M4 and M5) ended clean after 15.4 minutes and
judged the window; the whole ECO took 71.6 minutes (the two passes of q8 took 16.0 and 1.6 minutes)
(``q9/a1_eco.txt``). It used 28 spare gates and 2 spare flops (30 against
the limit of 30), kept all 126 pins whose A0 vias reach past them, and
only V1 and above differ from A0 (``make a1-layers``,
``q9/a1_layers.txt``). ``make next-state`` on the A1 layout read
-137.5 ps against the reserve of 200 ps (-133.0 ps in q8,
``q9/a1_next_state.txt``).

The A1 sign-off (every check of the A0 run and ``frozen``, with
``--record``) is excerpted in ``q9/signoff_a1_q9.txt``:

======================================== ============== ==============
Figure                                   q8 (A1)        q9 (A1)
======================================== ============== ==============
Worst setup slack, SS, func (ps)         -147.1         -149.1
Endpoints that miss setup                10             10
Frozen M1 (tool row)                     67 VIA12s      67 VIA12s
Routing markers, sign-off routing        9              7
Worst hold slack (ps)                    +4.3 FF        +4.2 FF
IR drop, VSS                             1.40%          1.40%
Equivalence, LVS, DRC, gatesim           pass           pass
======================================== ============== ==============

The run ended in SIGNOFF PARTIAL (24 checks passed; frozen, routing and
slack open; mutants and rtl not run). Of its 7 routing markers, 5 are
those of the A0 layout, which A1 keeps, and 2 are corner spacings where
A1 wires meet held wiring: M2 between ``_018772_`` and ``_054133_`` at
146.065, 18.189 um (also in q5 to q8) and M4 between ``_054685_`` and
``eco_slew_net_28648`` at 127.917, 44.532 um; q8's other three A1 corners
are gone. The setup miss has the cause read in ``q8.rst``, and the trial
above did not give a better figure. The frozen check again counted the 67
new VIA12s on spare pins as M1 changes (the tool row; the layer
comparison passes).

The A1 hand-off views were rebuilt from the q9 A1 layout and read back
(``q9/handoff.txt``).
