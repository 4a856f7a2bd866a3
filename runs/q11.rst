==============================================================
q11: the slot levels as one vector, and a full rebuild
==============================================================

Run q11 rebuilds revision A0 from synthesis on the RTL of commit f5e9d3a,
in which the timer wheel's slot levels are one vector of 1,024 four-bit
counts instead of an array of 1,024 words (``doc/plan.rst``, section 10),
with the flow of commit 6f3fe86, which adds a clock-gate swap to the
ECO's setup step. It was started with ``make eco`` in an empty build
folder. Its buffer ECO stopped in window group 3 and was run a second time
with the flow of commits b4903ec to cd28f23 (last sections), which gave
the final layout; revision A1 was then built on it with ``make a1-eco``.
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
equivalent (``mutants.rst``, eighth run). The A1 copy passed its bench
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
enables. Not tried: a faster or split enable cone for these gates. A
later clock at the gates (a delay cell ahead of their clock pins, whose
registers then need the same check) was tried in the second pass of the
buffer ECO below.

Buffer ECO, first pass: stopped in window group 3
=================================================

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
it. The second pass below releases such nets into the cell's group.

Buffer ECO, second pass: pin access and clock-gate delay cells
==============================================================

The buffer ECO was run again with ``make eco-fix`` from the same swapped
database (``7_3_eco_vt_check.odb``, whose find steps gave the same 13 slew,
6 clock and hold fixes as before), after changes to ``flow/eco_fix.tcl``,
``flow/eco_groups.tcl`` and ``flow/a1_route.tcl`` (commits b4903ec to
0c5b7d9):

* Pin access. After legalisation, every net whose M1, V1 or M2 shapes
  (patch rectangles included) come within one M2 pitch (36 nm) of a new
  or moved cell is routed again in the group of that cell's nets. 85
  nets were released so; 7 clock nets with wiring there stay held and are
  listed. In a first try the clock nets were released too, and the
  released nets joined the groups of all their cells: most clusters
  merged into one window of 2,416 tiles (then 2,409 with the clock nets
  held), where the router left 1,809 and 1,756 markers after its first
  iteration, and both tries were stopped. A released net now joins only
  the group of the cell that it crosses, which gave 17 clusters in 16
  groups of 118 to 774 tiles (largest cluster 419 tiles, counted on the
  edit database before the run).
* Clock-gate delay cells (setup step, SS, margin 20 ps). For each enable
  still below the margin, four cells were tried in turn ahead of the
  gate's clock pin, in the find session only; the one that left the
  larger minimum of the enable's slack and the slack of the paths that
  the gate's registers launch was kept. The hold step at FF, now run
  after it, then took the next smaller cell while a functional input of
  the gate's registers or the enable kept under 3 ps of hold. Trials ran
  with the earlier gates' cells in place, on the swapped database's
  extracted parasitics (new nets without wire):

========== =========== ============ ============ ============ ============ ============ ===================
Gate       No cell     BUFx2 SLVT   BUFx2 LVT    BUFx2 RVT    HB1xp67 RVT  Kept at SS   Kept at FF (hold)
========== =========== ============ ============ ============ ============ ============ ===================
_124843_   -12.6/58.3  4.1/40.6     7.5/35.8     13.1/28.1    18.9/12.2    BUFx2 RVT    BUFx2 RVT (14.0)
_124853_   -4.7/194.9  10.6/178.1   13.8/173.6   19.2/166.2   23.9/150.2   HB1xp67 RVT  BUFx2 RVT (5.1; HB1 -2.1)
_124842_   3.2/245.8   19.6/227.7   23.1/223.0   28.6/215.5   34.2/199.6   HB1xp67 RVT  BUFx2 RVT (6.1; HB1 -1.1)
_124850_   16.0/220.9  31.3/203.3   34.5/199.0   39.7/191.7   45.5/175.7   HB1xp67 RVT  BUFx2 LVT (3.9; RVT 1.4)
========== =========== ============ ============ ============ ============ ============ ===================

(enable / launch slack at SS in ps; hold slack at FF into the gate's
registers' functional inputs in brackets.) So the worst enable is expected
at about +13 ps on the flow's parasitics, against the 20 ps margin, and
the gates' registers keep at least 28 ps.

Routing of the windows
----------------------

Groups 0 to 12 and 15 routed clean under the spacing rule. Group 14 ended
that pass on 4 markers on its nets and its plain pass on none. Group 13
(the clock fixes of the gated tree ``066699``, whose moved drivers
re-route the trunk ``clknet_0__066699_``) ended its plain pass on one
marker: Metal Spacing on M3 between the trunk and the held net
``net16666`` at x 203.418 to 203.436, y 45.432 to 45.485 um, an 18 nm
gap. M3's spacing in the technology LEF is 18 nm; the marker is the
trunk's own rule (the tree builder's double spacing), which the plain
pass kept. The written-back wires carry no rule (``flow/a1_wires.tcl``),
so the plain pass now takes a group net's own rule off as well (commits
0c5b7d9, cd28f23), which let group 14's plain pass end clean. Group 13
was not routed again: its plain pass was re-run by hand with the
Makefile's command and found no net under the spacing rule any more (the
earlier pass had written them off), so its wiring with the one 18 nm
gap was merged as it was, and ``make eco-fix-route ECO_FIX_FIRST_GROUP=14``
finished the rest. A clean rebuild routes group 13 from its spaced pass
with the new plain pass. The DRC of sign-off judges that gap by the
technology's rules.

Sign-off of A0
==============

``signoff run signoff/mpce.toml -j 5 --record`` with every check on the
final layout (``q11/signoff_a0.txt``; flow of cd28f23, pending list of
d990484) ended in SIGNOFF FAIL with 25 checks passed and three failed:
``slack`` (hold), ``clocks`` and ``electrical``. For the first time a
layout of this project passed ``rtl`` (6 of 6) in a full run, beside
``equiv``, ``lvs``, ``drc``, ``routing`` (0 markers), ``ir`` (1.38%),
``gatesim``, ``mutants`` and the rest.

============================== ============== ============== ==============
Figure                         q10 (sign-off) q11, flow      q11 (sign-off)
============================== ============== ============== ==============
Setup, SS, both modes          +3.8 ps        +13.1 ps (a)   +11.8 ps
Hold, FF, both modes           +4.3 ps        +3.9 ps (a)    -10.0 ps on 17
Clock slew at TT               53.1 ps        (b)            83.6 ps on 28
Data slew, SS                  passed         (b)            349.7 ps on 22
Port skew, SS                  passed                        60.0 ps on 1
Wire length                    918,388 um                    907,954 um
Utilization (report.json)      52.9%                         53.15%
============================== ============== ============== ==============

(a) the find steps' trials, with the earlier gates' cells in place and
new nets without wire; (b) not measured after the buffer ECO.

Setup is met: the worst endpoint is the enable of ``_124843_`` at
+11.8 ps, behind its BUFx2 of RVT (the trial read +13.1 ps). Each of the
three failed checks comes from a cell or move of the buffer ECO itself:

* Hold at FF and TT: 17 endpoints, all functional inputs of
  ``u_cmd_intake.ask_cmd[0]``, miss by up to 10.0 ps (worst
  ``fifo_data[0][18]`` to ``ask_cmd[0][18]``; 0.2 ps at TT). They are
  registers of ``_124853_``, whose delay cell (BUFx2 of RVT) the hold
  step had judged at +5.1 ps. The trial gives the new nets no wire, and
  the clock net that the cell splits loses its extracted parasitics in
  the session, so the trial reads the cell's delay short by about 15 ps
  here; the other three gates' registers keep their hold.
* Clock slew at TT (83.6 ps on 28 register clock pins, limit 60) and
  port skew (``u_ret_out.ret_credit`` clocked 60.0 ps after the port
  registers' mean at SS, limit 50): both on the leaf
  ``clknet_leaf_70_core_clk_regs``, whose driver the clock fix moved
  20 um to the centre of its 30 registers. The window router then drew
  the leaf with 59.7 um of M2 and 213 vias, against 26.5 um and 109 vias
  before (126.6 against 119.7 um in all), and its input net grew from
  78.3 to 105.2 um.
* Data slew at SS, TT and FF (up to 349.7 ps on 22 pins, limit 320): the
  scan-enable pins behind the slew buffer ``eco_slew_29255``, a BUFx12f
  that took all 51 loads of ``net20346``. Its loads span 137 um (x 139 to
  277 um), which one buffer halfway cannot drive within the limit.

None of these was seen before sign-off, because the flow has no timing
step after the buffer ECO's routing. Mends, not tried: a hold check of
the delay cells on parasitics that include their nets (or a hold buffer
at the registers' inputs that they make miss); a clock move kept only
where the leaf's rerouted wiring stays on the upper layers, or no move;
slew buffers that split a wide load set into groups each within reach.

Own checks
==========

``make layout-check`` failed on one item, ``utilization`` at 53.2%
against 52% +/- 1 (15,819 um2 of cells with 392 um2 of spares and
1,737 um2 of clock tree, and 14,045 um2 of SRAMs, on the 337.8 x 166.3 um
core); every other item passed: spare share 2.59% in 51 islands, farthest
logic cell 23.4 um from an island, SLVT share 6.9%, eight chains of 2,302
or 2,303 flops. ``make next-state``: 213.8 ps against the 200 ps reserve.
The new ``make sram-lead`` (``tests/timing/sram_lead.tcl``) measured 19
of the 20 SRAMs at 53.0 to 95.5 ps ahead of their registers at SS, and
``u_timer_wheel.u_sram_3`` at 112.0 ps, over the plan's 100 ps
(``q11/own_checks.txt``). The tree step had measured 50.9 to 103.0 ps on
placement estimates, and the q10 layout reads 45.1 (bank 1) to 101.9 ps
(bank 2) with the same check.

Revision A1
===========

``make a1-eco`` built A1 on the final q11 layout in 7.1 minutes with 28
spare gates and 2 spare flops from islands 14, 15 and 17
(``q11/a1_eco.txt``); ``make a1-spares`` counts 30 against the limit of
30, and ``make a1-layers`` finds only V1 and above changed. The first A1
sign-off stopped on ``size`` and ``equiv`` because the chain of the run
had not run ``make a1-synth`` (no A1 netlist with A0 names); it was run
and the sign-off repeated (``q11/signoff_a1.txt``). A1 keeps A0's hold,
clock and slew misses (18 hold endpoints, 36 slew pins at SS), and its
own setup miss grew: -291.4 ps on 10 endpoints at SS (-149.0 ps on q10),
worst from ``gen_bank[4].u_bank_port.read_data[48]`` to
``u_cmd_pipe.ret_kind[0]`` through five spare gates, the last an AO22x1
of 123.9 ps. ``make next-state`` on A1 reads -247.5 ps (-134.8 ps on
q10). The cause stands as in ``q8.rst``: the spare gates read decision
terms with about 66 ps of slack in A0; their distances from their logic
(up to 19.6 um) and the island that the map took differ from q10's. The
frozen check again counts 65 new VIA12s on spare pins as M1 changes,
with signoff 1.6d (the tool row).

The repeated A1 sign-off ended in SIGNOFF FAIL with 25 checks passed,
among them ``rtl`` (6 of 6, the A1 layout against the A1 RTL), ``equiv``,
``lvs``, ``drc``, ``routing``, ``ir`` (9.685 mV, 1.38%), ``gatesim``,
``bench``, ``coverage`` and ``mutants``; ``slack``, ``clocks`` and
``electrical`` failed, and ``frozen`` stayed open on its tool row.

Hand-off views
==============

``make handoff`` built and read back the views of both revisions
(``q11/handoff.txt``). The OpenSTA read-back agrees with sign-off: setup
+11.78 ps at SS (``_124843_/ENA``) and hold -9.99 ps at FF
(``ask_cmd[0][18]``) on A0.

Clock moves, wiring before and after
------------------------------------

The clock fix moved six drivers. Their output nets before the buffer ECO
(routed database) and after it (final layout), measured on the wire
shapes of each database:

=============================== ===================== =====================
Output net (pins)               Before: um, M2, vias  After: um, M2, vias
=============================== ===================== =====================
clknet_leaf_70_core_clk_regs    119.7, 26.5, 109      126.6, 59.7, 213
(31)
clknet_leaf_112_core_clk_regs   67.7, 28.8, 108       73.7, 29.9, 151
(31)
clknet_2_1_0__066699_ (14)      112.0, 35.0, 81       107.5, 9.2, 127
clknet_2_3_0__066699_ (19)      72.3, 12.3, 72        47.7, 5.6, 95
clknet_2_1_0__066696_ (14)      89.3, 7.8, 46         114.7, 19.7, 133
clknet_2_3_0__066696_ (19)      76.4, 9.8, 85         67.8, 12.4, 115
=============================== ===================== =====================

Every rerouted clock net has more vias in its window route than it had
from the full router (1.2 to 2.9 times), and the input trunks grew too
(``clknet_0__066699_`` from 70.4 to 145.7 um). Only the leaf of
``clkbuf_leaf_70`` got longer and doubled its M2, and only it fails at
sign-off. A mend to try: keep a move only where the window route of the
leaf comes out no longer than before, or route moved clock nets on M3 and
above.

What is next
============

Commit 9ce9a16 adds mends for two of the three misses: a slew buffer
takes loads within 60 um along each axis, a wider set being split into
groups of equal count, a buffer each; and a delay cell's trial is held
15 ps above the hold margin at its gate's registers (what this run's trial
read short of sign-off), where up to 32 functional inputs that fall short,
with room for a buffer at SS by the setup step's figure, get a hold buffer
each instead of a smaller cell. The clock move of the third miss is
unchanged. Run through the find and edit steps on this run's swapped
database, they gave 21 slew fixes (``net20346`` in 3 groups), the same
four delay cells but a BUFx2 of LVT for ``_124853_``, and 90 hold buffers
at the four gates' registers, with 267 nets released for pin access, in
17 routing groups of 178 to 1,153 tiles. Groups 0 to 13 routed clean
under the spacing rule (1.2 to 6.0 minutes each); group 14 (160 nets,
1,153 tiles) came down from 871 to 45 markers in seven iterations of
about five minutes, and the run was stopped there to end the session
between runs (``q11/eco_fix_mended.txt``). It has no final layout and no
sign-off; ``make eco-fix-route ECO_FIX_FIRST_GROUP=14`` resumes from the
merged groups in the kept build folder.
