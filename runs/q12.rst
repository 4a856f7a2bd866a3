==============================================================
q12 and q13: the mended buffer ECO on the q11 routed database
==============================================================

Runs q12 and q13 repeat only the buffer ECO of run q11 (``make eco-fix``
and its routing groups) on the swapped routed database of q11
(``7_3_eco_vt_check.odb``, the same synthesis, placement, tree and
routing), with the mends for the three A0 sign-off misses of q11
(``q11.rst``, Sign-off of A0). q12 ran with the flow of 9ce9a16 (slew
groups, hold extra on the delay cells, clock leaves moved as before);
q13 with the flow of ff2b48a, which splits a large clock leaf in two
instead of moving its driver. Excerpts are in ``q12/`` and ``q13/``.

Why the runs were made
======================

Sign-off of q11 failed three checks, each at a cell or move that the
buffer ECO made: hold at FF (-10.0 ps on 17 inputs behind the delay cell
of ``_124853_``), clocks (83.6 ps clock slew at TT on 28 pins of
``clknet_leaf_70_core_clk_regs``, and 60.0 ps port skew on
``u_ret_out.ret_credit``, a register of that leaf) and electrical (349.7 ps
data slew behind one slew buffer that took 51 loads over 137 um).

Run q12: slew groups and hold extra
===================================

``make eco-fix`` at 9ce9a16 (``q11/eco_fix_mended.txt``): 21 slew fixes
(the 51 scan-enable loads of ``net20346`` in three groups), the four
clock-gate delay cells with their trial held 15 ps above the hold margin,
90 hold buffers on functional inputs behind them, the six clock moves of
q11, 267 nets released for pin access and 17 routing groups. Groups 0 to
13 ran in the previous session; the run was stopped in group 14 and
resumed with ``make eco-fix-route ECO_FIX_FIRST_GROUP=14``. Group 14
(160 nets, 1,153 tiles) ended its spaced pass after 57.0 minutes on 19
markers and its plain pass after 3.5 minutes on none.

``signoff run signoff/mpce.toml -j 5`` on the result, without
``--record`` (``q12/signoff_a0.txt``): SIGNOFF FAIL, 27 checks passed.
``electrical`` now passes (the slew groups), and the hold misses of the
delay cell's registers are gone. Setup is +7.0 ps at SS. Two checks fail,
both on the moved leaf ``clknet_leaf_70_core_clk_regs``:

* ``clocks``: clock slew 86.2 ps at TT on 28 pins, and port skew 60.5 ps
  on ``u_ret_out.ret_credit`` at SS (54.5 at TT, 50.5 at FF);
* ``slack``: hold at FF -11.2 ps on 7 endpoints, scan inputs of
  ``u_cmd_pipe.wb_data_1[*]``, captured on the moved leaf. The worst
  path (``wb_data_1[25]`` to ``wb_data_1[51]``) has 37.0 fF on the moved
  leaf against 19.0 fF on the launching leaf, and 27 ps of wire from the
  leaf driver to the capture pin.

Clock leaf probes
=================

Three probes on q11 (``q12/clock_leaf_probe.txt``, TT Liberty, one
database a session) looked for the cause of the leaf's slew:

* Before the ECO the leaf's worst register clock pin read 68.1 ps (5 pins
  over 60), with 79.8 ps at its driver's input. After the move and the
  window route it read 83.6 ps, and the input rose to 100.5 ps: the
  input net ``clknet_4_11_0_core_clk_regs`` (10 leaf drivers on one
  ``BUFx16f``) got longer, and every load on it slowed by 10 to 16 ps.
* In-place trials on the same wiring: the leaf driver or its input net's
  driver in SLVT, or either as ``BUFx24`` in LVT or SLVT, took 1 to 3 ps
  off the leaf (68.1 to 65.9 ps at best) and off the input net. The
  other moved leaves behaved the same. So the slew is set by the wire of a
  30-register leaf, not by its driver.
* A clock layer range for global routing (``set_routing_layers -clock
  M4-M7`` ahead of the edit step's incremental route) was tried and gave
  the same guides for the leaf nets as before (M2 93.5 um, M3 46.2 um of
  guide for ``clknet_leaf_70_core_clk_regs``); the input net was on M4
  and M5 already. The global router applies the clock range to the upper
  levels of the tree only, so that change was dropped, and its routing
  stopped in group 2.

Run q13: split clock leaves
===========================

Commit ff2b48a splits a clock leaf over the limit with more than 24
registers (``ECO_FIX_CLOCK_SPLIT``; the tree's clusters hold up to 30) in
two along the longer side of its registers' box, equal in count: a copy
of the driver on the same input net takes one half, and each driver
stands at the centre of its half. Smaller leaves are moved as before.
``make eco-fix-edit`` (new target: the edit step and the routing groups
alone) ran on q12's list of fixes with its six clock lines replaced by
those of the new clock step, which ``make eco-fix`` runs last
(``q13/eco_fix.txt``): leaves 70 and 112 split into halves of 15, the four
gated leaves moved, 272 nets released for pin access, 17 groups, all
clean (the big group again after its plain pass: 56.2 minutes spaced,
20 markers, then 3.3 minutes plain, none).

A0 sign-off on q13
==================

``signoff run signoff/mpce.toml -j 5 --record`` (``q13/signoff_a0.txt``):
SIGNOFF FAIL, 26 checks passed, among them ``electrical``, ``rtl`` (6 of
6), ``equiv``, ``lvs``, ``drc``, ``routing`` (0 markers), ``ir`` (9.68 mV,
1.38%), ``gatesim``, ``bench``, ``coverage`` (100% lines, 99.8% branches)
and ``mutants`` (29 of 30, 19 of 20). Two failed:

* ``electrical`` passes, and clock slew passes in both modes: the split
  mends the slew of the leaf. The worst clock pin is now
  ``u_timer_wheel.inc_high[10]`` at 59.0 ps, 1.0 ps under the limit, a
  register of the split leaf's west half.
* ``clocks`` fails on port skew alone: ``u_ret_out.ret_credit`` is
  clocked 65.5 ps after the port registers' mean at SS (59.2 at TT, 54.9
  at FF; limit 50).
* ``slack`` fails on hold: -22.9 ps at FF on 23 endpoints, -16.6 ps at TT
  and -7.0 ps at SS on 2, worst ``u_cmd_pipe.iw_data_2[48]`` to
  ``wb_data_2[48]/SI``. Setup passes: +15.0 ps at SS on the enable of
  ``_124843_``, behind its delay cell.

Both misses come from the split itself. The halves are equal in count,
not in wire: the half that kept the old driver (west, at 214.0, 72.2 um)
drives 28.0 fF, the copy's half (east, 251.5, 77.9 um) 9.9 fF, so at FF
the first half's registers are clocked at 0.331 ns and the second's at
0.264 ns, 68 ps apart. Of the five worst hold paths in the report, two
are scan hops from the copy's half into the other
(``iw_data_2[48]`` and ``[26]`` to ``wb_data_2``), and three end on
registers of ``clknet_leaf_81_core_clk_regs``, which hangs on the same
input net as the copy (now 11 loads and 48.2 fF, 43.2 fF in q12), from
``wb_data[57]``, ``[62]`` and ``[63]`` on a gated branch clocked 85 ps
earlier; the other 18 endpoints at FF were not read one by one.
``ret_credit`` sits in the late half of the split leaf. Mends, not run: a cut that
balances the halves' wire (the longer of the two halves' box
half-perimeters made least) rather than their count, and the clock step
run ahead of the hold step with the split applied in the hold step's
session, so that hops between halves get hold buffers.

The leaf's 30 registers (probe of the swapped database, ``q13/leaf_cut.txt``)
are a tight cluster of 24 at x 245 to 256 um and 6 outliers at x 181 to
202 um, ``ret_credit`` and ``inc_high[10]`` among them; the cut into equal
counts along x put 9 registers of the cluster with the outliers. The
hold misses' two scan hops run between registers of the cluster that the
cut separated.

Own checks on q13
=================

``make -k -o route -o eco layout-check next-state sram-lead scan-sim
port-load`` (``q13/own_checks.txt``): ``layout-check`` fails on
utilization alone, 53.2% (15,828 um2 of cells with 392 um2 of spares and
1,737 um2 of clock tree, 95,921 cells); spare share 2.59%, reach 23.4 um,
SLVT 6.9% and the eight chains pass. ``next-state`` 206.1 ps (213.8 ps on
q11) against the 200 ps reserve. ``sram-lead``: 19 SRAMs at 53.0 to
95.5 ps, ``u_timer_wheel.u_sram_3`` at 111.9 ps (the ECO does not touch
the SRAM clocks). ``scan-sim`` (75,247 comparisons, resets released and
asserted) and ``port-load`` (busiest port 42.8% against 56%) pass.

Revision A1 on q13
==================

``make a1-eco`` built A1 on the q13 layout in 7.5 minutes with 28 spare
gates and 2 spare flops from islands 14, 15 and 17; ``make a1-spares``
counts 30 against the limit of 30, and ``make a1-layers`` finds only V1
and above changed (``q13/a1_eco.txt``). ``make next-state`` on the A1
layout reads -249.2 ps (-247.5 ps on q11).

``signoff run signoff/mpce_a1.toml -j 5 --record`` (``q13/signoff_a1.txt``):
SIGNOFF FAIL, 25 checks passed, among them ``rtl`` against the A1 RTL,
``equiv``, ``lvs``, ``drc``, ``routing`` (0 markers), ``ir`` (1.38%),
``gatesim``, ``bench``, ``coverage`` and ``mutants``; ``frozen`` stays
open on the tool row (66 new VIA12s on spare pins counted as M1 changes,
signoff 1.6d). Failed: ``slack`` (setup at SS -296.2 ps on 10 endpoints,
the pending cause; hold as A0, 22 endpoints at FF), ``clocks`` (port
skew as A0) and ``electrical``: 323.7 ps of slew at SS on 14 pins, all on
the net of the decision term ``u_cmd_pipe.timer_op_valid``, on which the
ECO hangs the inputs of two spare gates of island 15 (new pending row).
The first A1 sign-off, run beside the two release runs, had its routing
check killed by the kernel for want of memory, and was stopped and run
again with one release run beside it.

Release runs
============

``signoff run --release`` on both configurations of q13, each with its
own ``--out`` (``q13/release_a0.txt``, ``q13/release_a1.txt``): ``mpce``
SIGNOFF FAIL, 27 checks passed, failed ``slack`` and ``clocks`` as in its
sign-off; ``mpce_a1`` SIGNOFF FAIL, 26 passed, failed ``frozen`` (the tool
row, open items fail a release run), ``slack``, ``clocks`` and
``electrical``. The A1 release run read the pending list with the new
A1 slew row, and marked the slew items open under it. The first attempt
of the A0 release run was stopped with the A1 sign-off above; it was run
again beside the second A1 sign-off, and the A1 release run after it.

Hand-off views
==============

``make handoff REVISION=a0`` and ``REVISION=a1`` on the q13 layouts
(``q13/handoff.txt``): every view builds and reads back, 527 ports in the
LEF and in the Liberty of each corner, and the GDS outline equals the
LEF's. The OpenSTA read-back equals sign-off: A0 +14.96 ps setup at SS
and -22.93 ps hold at FF; A1 -296.18 ps setup at SS.

Run q14
=======

Commit bca9d81 cuts a large leaf where the larger half's weight (box
half-perimeter plus 3 um a register) is least; run q14 was started on
q13's list of fixes in the same build folder and stopped in its window
group 6. Its record, with its resumption, the second round of the buffer
ECO and its sign-off, is ``q14.rst``.
