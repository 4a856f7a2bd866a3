=====================================================================
q3: locked outline, routing-led placement, scan re-ordered on the tree
=====================================================================

Run q3 takes the RTL of commit 1392ca8 (the frozen RTL with the joint-reset
fix of section 10 of the plan) from synthesis to detailed routing on the
locked outline, with 8 threads and ``OR_SEED`` 1, from a clean build folder.
Synthesis and placement ran on the flow of commit d91f1de, the clock tree,
scan re-order, hold repair and routing on that of 16460a2 (the merge of the
scan re-order); the later commits up to the sign-off record (eea5137)
change no file that those stages read.
Excerpts are in ``q3/``.

Why the run was made
====================

Run q2 routed globally with no overflow at 21.8% usage, yet its detailed
routing left 41,293 violations after iteration 0 (``q3/drt_iter0_q2.txt``),
so the cause was local. ``flow/drc_map.tcl`` maps the 6,157 violations
left after iteration 1 onto the q2 placement (``q3/drc_map_q2.txt``):

============== ============ ========= ============== ==============
Area            Violations   Share     Area (um2)     Per 100 um2
============== ============ ========= ============== ==============
Spare islands   677          11.0%     2,794          24.2
Pin channels    347          5.6%      4,191          8.3
Clock gates     2,379        38.6%     8,305          28.7
Elsewhere       2,754        44.7%     22,454         12.3
============== ============ ========= ============== ==============

The clock gates (each grown by 1 um) and the islands hold two to two and
a half times the density of violations elsewhere, and the count in a 5 um
bin rises with its signal pins, from 0.35 a bin under 100 pins to 9.4 at
400 to 499. The violations are M2 end-of-line keep-out, M3 spacing and M2
and M3 shorts, that is pin access and short local wires. Each q2 island
also tied 113 inputs to one tie cell within about 7 um2.

The fixes, all in this run (commit e5e6688):

* the outline of the specification's limits, 337.824 x 166.32 um of core
  (``doc/plan.rst``, 7.1), with everything placed by query;
* placement density 0.55 instead of 0.60, and one site of padding on each
  side of every cell, three at the clock gates (``flow/padding.tcl``);
* one tie cell for each row of an island (seven an island);
* global routing holds back 45% of M2 and 35% of M3 instead of 25%
  (``flow/grt_pre.tcl``), so longer wires go up;
* detailed routing runs its full schedule.

The clock-tree settings (BUFx16f root, clusters of 30 sinks in 40 um)
came from trials of the tree alone on the q2 placement
(``q3/cts_trials.txt``): the mean register latency at SS was 485 ps with
the stock settings and 451 to 491 ps with the four others tried. No
setting of the tree builder took it near the 300 ps that a tree designed
from the floorplan should give, and the tree remains open (below).

Placement
=========

A first detailed placement stopped with DPL-0036 on one repair buffer at
(263.3, 14.1 um), inside the hard blockage between the backs of banks 13
and 14. The blockages of the new outline are 23.5 um wide, and the nearest
legal row lay 28 to 31 um away, beyond the placer's search.
``flow/unblock.tcl`` now moves such cells to the nearest band edge before
every detailed placement (4 cells here).

================================ ========= =========
Figure                            q2        q3
================================ ========= =========
Placed cells (spares included)    79,911    81,319
Utilization (floorplan check)     53%       49.1%
SLVT share of cells               8.2%      8.4%
Worst setup slack (ps)            -164.2    -151.1
Total negative slack (ps)         -32,203   -14,803
Next-state path slack (ps)        241.2     220.6
Spare islands, share              53, 3.09% 51, 3.03%
Farthest logic cell (um)          22.4      23.5
================================ ========= =========

The floorplan check passed every item (``q3/floorplan_check.txt``); it now
holds a placement without the tree to 48.1% +/- 2 and the final layout to
52% +/- 1. The placement picture is ``q3/place.png`` (SRAMs grey, flops by
unit, clock gates cyan, islands white).

Clock tree and hold
===================

``flow/cts_post.tcl`` removed all 24 delay buffers ahead of the
``ctrl_clk`` gate (``ctrl_clk`` registers 1,119.0 ps against 483.6 ps;
497.8 ps after). The SRAMs lead their registers by 33.4 to 87.7 ps; banks
0 and 3 (33.4 and 36.5 ps) are below the 50 ps the plan asks.

The built tree started at -456.9 ps of setup at SS, against -293.2 in q2:
the worst endpoints are clock-gate enables (the gate of ``inc_slot``'s
decode at 345 ps on the tree) and the command FIFO of ``cmd_intake``,
whose gated registers are clocked 92 ps ahead of the timer-wheel registers
that feed them. Setup repair stopped at -117.7 ps (TNS -15,927 ps).

A trial that fed early clock gates from later tree nodes
(``q3/icg_rehang_trial.txt``) showed that the gated registers are not
early on the whole (median 10 ps late against the free registers) and
made timing worse, so it was not kept. The skew lies within the register
tree, about 100 ps from the earliest to the latest leaf.

The scan chains were then re-ordered along the tree
(``flow/scan_reorder.tcl``): 12,753 of 18,274 shift hops joined flops on
different leaf nets before, 3,522 after. The FF hold session added 4,726
buffers (8,081 in q2), the SS session 2.

================================ ============ ============ ============ ============
Figure                            Built tree   Setup rep.   FF hold      SS hold
================================ ============ ============ ============ ============
Worst setup slack, SS (ps)        -456.9       -117.7       n/m          -121.5
Setup TNS, SS (ps)                -119,534     -15,927      n/m          -18,065
Worst hold slack (ps)             -181.0       n/m          -54.0, +4.1  +0.3, +5.2
Hold buffers inserted             0            0            4,726        2
Instances (taps, fill aside)      n/m          n/m          103,453      103,455
================================ ============ ============ ============ ============

Global route
============

Global routing ended with no overflow: 24.34% of the M2 to M7 resources
(M2 37.1%, M3 35.6%), 1,082,838 um of wire, against 967,891 um in q2. The
spread placement and the longer scan hops after the re-order add the
wire. Timed on the global routes one corner a session
(``q3/grt_classes.txt``): SS setup -158.2 ps, FF hold -22.4 ps. The setup
misses are the command FIFO of ``cmd_intake`` (129 endpoints, -149 ps),
the timer wheel's SRAM write data and enables (-112 ps), its reservation
slots (-96 ps) and the clock-gate enables. Timing was not nearly met, and
detailed routing was started anyway, because the routing fixes above were
the question of this run and revision A1 needs a routed A0 database.

Detailed route
==============

The first detailed route with the full schedule was stopped by the kernel
for want of memory 23 minutes into iteration 0, while other jobs held about
15 GB beside its 32.5 GB (``dmesg``: openroad.bin killed, anon-rss 32.4 GB).
It was started again, reached the end of iteration 0 after 46 minutes with
30,176 violations, and was then stopped by hand and started a third time
with ``DETAILED_ROUTE_END_ITERATION=1`` on the make command line, because
the full schedule could not end in this session and a stopped run saves
nothing. The third run repeated iteration 0 exactly (the same counts at each
10% step) and ended iteration 1 with 3,384 violations, 2 h 2 min in all at
40.2 GB peak (``q3/drt_iter0.txt``, ``q3/drt_iter1.txt``).

================================ ============ ============
Figure                            q2           q3
================================ ============ ============
Iteration 0, violations           41,293       30,176
Iteration 0, time                 55 min       46 min
Iteration 1, violations           6,157        3,384
Iteration 1, time                 82 min       75 min
M2 end-of-line keep-out, iter. 0  9,066        7,005
M3 spacing, iteration 0           3,523        2,072
Peak memory, 8 threads            38.5 GB      40.2 GB
================================ ============ ============

The map of what iteration 1 left (``q3/drc_map.txt``, against
``q3/drc_map_q2.txt``) halved the density everywhere: 11.6 violations per
100 um2 in the islands (24.2 in q2), 13.3 at the clock gates (28.7), 6.7
elsewhere (12.3). The clock gates and islands still hold twice the density
of the rest, and the count still rises with the pins of a bin. The fixes
helped, and did not remove the local cause; a full schedule from this
placement was not run to its end.

``make route-resume`` reads the saved 5_2_route.odb and runs the router
again on it; it was not run in this session.

Finish and own checks
=====================

``make final`` (fill, final report, GDS) on the routed database. The own
checks on it (``q3/own_checks.txt``): the layout check passed every item,
utilization 52.9% against 52 +/- 1 (15,687 um2 of cells with 1,761 um2 of
clock tree and 392 um2 of spares), spares 2.61% of the standard cells in 51
islands, reach 23.5 um, SLVT 8.3% of 93,705 cells. The scan shift
simulation passed (eight chains, 74,702 comparisons). The next-state path
has 167.6 ps against its 200 ps reserve, a miss (215.8 ps in q2): the
spread placement lengthened the decision's wires.

Timing ECO
==========

``make eco`` ran on the routed database after the routing. Its SS session
(global-route parasitics of the routed nets) repaired 9 slew misses with 15
buffers and 1,181 setup endpoints with 24 buffers and 465 resized cells:
worst setup slack -158.2 to -135.7 ps, TNS -44,400 to -21,154 ps. Its FF
session found 564 hold endpoints (worst -15.6 ps) and added 751 buffers.
Its detailed route of the changed nets then started a full iteration 0 over
the block (17.6 GB after 2.5 minutes with 8 threads) and was stopped by the
kernel for want of memory while the sign-off run and another routing job
shared the machine (exit 137). The ECO layout was therefore not finished,
and sign-off below judges the base layout, without the ECO. The ECO's
detailed route needs the machine to itself, or a routing window cut down to
the changed nets as the A1 script does.

Sign-off
========

``signoff run signoff/mpce.toml -D variant=base`` with every check but
coverage, mutants and rtl (left out for memory while the ECO ran; coverage
passed on this RTL in a run of its own), on the base layout
(``q3/signoff.txt``): SIGNOFF FAIL, 15 checks passed. Gate simulation,
power and IR drop failed only on their pending rows, under which nothing
failed any more; those rows are removed.

================================ ==================== ====================
Figure                            q2                   q3 (base layout)
================================ ==================== ====================
Setup, func, SS                   -140.3 ps, 598       -170.0 ps, 888
Hold, SS / TT / FF                -17.4 / -13.5 /      -4.2 / -12.7 /
                                  -15.0 ps             -25.4 ps
Clock slew at TT                  64.9 ps, 34 pins     passes
Port skew                         passes               52.6 ps, 6 registers
Electrical slew at SS             107 pins, 0.513 ns   58 pins, 0.417 ns
Router violations                 6,157                3,384
LVS shorts                        241                  110
Gate simulation                   fails                passes
Power, IR drop                    did not run          136.5 mW, 1.37%
Utilization (own check)           56.4%                52.9%
Next-state slack                  215.8 ps             167.6 ps
================================ ==================== ====================

Structure and crossings now pass with the allow entries and without the
shift-mode reset entry; gate simulation passes on both netlists from every
start, the joint-reset run included; the workload gives activity, so power
and IR drop run (9.6 mV, 1.37%, within the 1.5% the grid is designed to).

What failed or went unchecked
=============================

* Detailed routing did not run its full schedule, so routing, DRC and LVS
  fail on its leftovers.
* Setup at SS is worse than in q2 (-170.0 against -140.3 ps). The worst
  class runs from the timer wheel's slot registers through the pop select
  of the command FIFO of ``cmd_intake`` into its data registers, about 900
  ps of logic, then the timer wheel's SRAM inputs, reservation slots and the
  clock-gate enables. The spread placement, taken for routing, costs wire
  on these paths, and the tree's 5th to 95th percentile spread of register
  latency is about 50 ps. These need a change of placement or RTL, not a
  setting.
* The next-state reserve is missed (167.6 ps) for the same reason.
* The timing ECO's layout was not finished in this session, so it was not
  signed off.
* The clock tree keeps about 485 ps of insertion delay; no setting of the
  tree builder tried brought it down, and the designed tree of the plan is
  not built.
