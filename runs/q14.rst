=====================================================================
q14: the weighed leaf cut, and the second round of the buffer ECO
=====================================================================

Run q14 repeats the buffer ECO of run q13 on the swapped routed database
of run q11 (``7_3_eco_vt_check.odb``: the same synthesis, placement, tree
and routing, RTL of f5e9d3a, flow to routing of 6f3fe86), with the cut of
commit bca9d81 for the split clock leaf, and then runs the new second
round of the ECO (``make eco-again``) on its finished layout, twice. Trials
of the second round on q13's final layout, in a build folder of their
own, found the flow faults that the rounds now avoid. Excerpts are in
``q14/``. Every sign-off figure below is from ``signoff`` 1.6d.

First round
===========

``make eco-fix-edit`` on q13's list of fixes (commit bca9d81) routed
window groups 0 to 5 in the last session and was resumed with ``make
eco-fix-route ECO_FIX_FIRST_GROUP=6``. Group 12 ended both passes on one
M2 short between ``net17464`` (its own) and ``net18560``, a net that group
2 had routed while ``net17464`` had no wire. Commit 23402f9 routes such a
group once more with the earlier group's net (``flow/a1_widen.tcl``);
widened by ``net18560``, group 12 was clean after its spaced pass, and
groups 13 to 17 routed as before (group 15: 54.5 min spaced pass with 27
markers, then a clean plain pass in 4.3 min). The first-round layout was
kept as the variant ``eco_r1``.

``signoff run --only timing`` on ``eco_r1`` (``q14/round1_timing.txt``;
the timing group includes the clocks check):

* electrical passes; setup meets at every corner;
* hold misses at FF by 19.6 ps on 51 endpoints (TT -2.8 ps on 3, SS met),
  worst ``u_cmd_pipe.wb_data[63]`` to ``wb_data_1[63]``, most of the rest
  into ``read_data`` of banks 12 and 13: functional inputs, which the first
  round leaves to the threshold swaps;
* clock slew passes (the split leaf's halves); port skew still fails at
  every corner on ``u_ret_out.ret_credit``: 67.2 ps at SS (limit 50),
  mean 0.418 ns. The six outliers now have a leaf of their own, but its
  driver stands about 75 um from its input net's driver, and the leaf
  arrives as late as the wider half of q13 did.

Trials of the second round on q13's layout
==========================================

The second round (commit 2273973) extracts the finished layout, swaps
thresholds for hold at FF, and runs the find steps again, with hold
buffers at functional inputs (where setup at SS keeps room: the reserve
step) and a delay cell for an SRAM whose clock leads its registers by more
than 100 ps (the lead step). It was tried on q13's final layout in a
build folder of its own, 6 threads, ``signoff run --only timing`` after
each (``q14/trials.txt``):

* Trial 1 (2273973, with the widening step of 23402f9 for its groups 2 and
  4): hold at FF from -22.9 ps on 23 endpoints to -8.4 ps on 4; SS and TT
  met. The two worst, ``iw_data_2[48]`` to ``wb_data_2[48]`` and the same
  hop of bit 26, had read -14.9 ps in the flow and -22.9 ps at sign-off.
  The cause: the flow's SDC sets the next-state reserve as a setup
  uncertainty on ``u_cmd_pipe.wb_data*/CLK``, and an uncertainty set on
  pins replaces the clock's there for hold too, so every flow step timed
  hold into the write-back registers 8 ps easier than sign-off (the same
  database, parasitics and SDC read -14.9 ps with the flow's environment
  and -22.9 ps without it). Commit 98194d5 sets the hold uncertainty on
  those pins again, reads the hold endpoints before any trial cell, and
  gives a miss one buffer for each 12 ps.
* Trial 2 (98194d5): hold met at every corner but on one scan hop, from
  ``entry_word[1][4]`` into ``entry_data[3][33]`` of bank 7, -3.9 ps at
  SS, -2.1 ps at TT, -3.7 ps at FF. Its register sits behind the delay
  cell that this round put ahead of the clock gate ``_124862_``, and the
  endpoints had been read before that cell went in. Commit 077f1ba reads
  such hops again with the cell in; on the same layout the step then lists
  that hop at -2.1 ps and buffers it.

Second round on q14
===================

``make eco-again`` on q14's first-round layout (flow of 98194d5): 18 hold
swaps kept; 77 hold fixes (two buffers for misses of 9 ps and more), of
which the reserve step struck 8; a delay cell ``HB1xp67`` of RVT ahead of
the clock buffer of ``u_timer_wheel.u_sram_3``; one enable delay cell
ahead of ``_124841_``. 88 cells added, 305 nets in 16 window groups;
groups 4, 9 and 12 ended their last pass on markers against nets of
earlier groups, were widened once and routed clean. The layout was kept
as the variant ``eco_r2``.

``signoff run -D variant=eco_r2 -j 5`` (``q14/signoff_r2.txt``): SIGNOFF
FAIL, 27 checks passed, among them setup at every corner (+9.9 ps at SS),
electrical, clock slew (51.4 ps), routing, DRC, LVS, equivalence, ``rtl``,
IR drop (1.38%), gate simulation and mutants. Failed:

* ``slack``: hold -4.2 ps at FF on 8 endpoints, -3.9 ps at SS on 1,
  -2.1 ps at TT on 3: the hop into ``entry_data[3][33]`` of bank 7 (the
  kept-cell case of trial 2, which 077f1ba mends), and inputs of
  ``lane_slot`` behind the delay cell of ``_124841_`` whose buffers the
  reserve step had struck, timing them without that cell (d5ae90e keeps
  them). From -19.6 ps on 51 endpoints after the first round.
* ``clocks``: port skew 67.2 ps on ``ret_credit``, as after the first
  round (the second round of 98194d5 had no port step).

Own checks (``q14/own_checks_r1_r2.txt``): ``make sram-lead`` passes, all
20 SRAMs within 50 to 100 ps, ``u_sram_3`` at 80.2 ps (111.9 ps on q13).
Utilization 53.2%, as on q13. ``make next-state`` reads 194.4 ps against
the 200 ps reserve (194.6 ps after the first round, 206.1 ps on q13): the
path from ``read_data[59]`` of bank 13 launches from
``clknet_leaf_72_core_clk_regs``, whose input now arrives 44.1 ps after
its driver ``clkbuf_4_11_0_core_clk_regs`` with 138 ps of slew, because
the six outliers' leaf driver hangs on that net about 75 um from it. The
weighed cut thus moved the long wire from the leaf onto its input net,
where it slows all eleven leaves. Not tried: a buffer beside
``clkbuf_4_11_0_core_clk_regs`` that drives the outliers' leaf driver, so
that the long wire hangs on a net of its own.

Third round on q14
==================

``make eco-again`` once more, on the second round's layout, with the flow
of 077f1ba (the port step of 0efe2ad, the reserve step's marks of d5ae90e
and the kept-cell hops): 8 hold swaps kept; the port step moves
``ret_credit``'s clock to ``eco_split_118_net`` (482.0 ps against
521.9 ps, mean 452.2 ps, the flow's figures), and the hold step gives the
scan hop that it launches into ``held_masked_index[1][3]`` three buffers
(-15.4 ps at FF with the move); 36 hold fixes; 40 cells added or moved,
186 nets in 8 window groups.

A0 sign-off
-----------

``signoff run signoff/mpce.toml -j 5 --record`` on the third round's
layout (``q14/signoff_a0.txt``): **SIGNOFF PASS**, 28 checks passed, none
open. Setup +10.1 ps at SS (+154.7 ps at TT, +232.6 ps at FF), hold
+9.9 ps at SS, +4.4 ps at TT and +1.7 ps at FF, the same in shift mode;
clock slew 51.3 ps, port skew 37.0 ps (limit 50); electrical, routing
(0 markers), DRC, LVS, equivalence, ``rtl`` (6 of 6), IR drop 1.38%
(9.7 mV), power 135.3 mW (estimate), gate simulation, bench, coverage and
mutants pass.

Own checks (``q14/own_checks.txt``): ``make sram-lead`` passes (``u_sram_3``
80.2 ps); ``make scan-sim`` and ``make port-load`` pass; utilization
53.2% and ``make next-state`` 193.5 ps miss, as after the second round.
Both stand in ``signoff/pending``; the SRAM-lead row is dropped.

A1 on q14
---------

``make a1-eco`` on the q14 layout took 11.2 minutes: 28 gates and 2 flops
from islands 14, 15 and 17, one window group clean after its spaced pass;
``make a1-spares`` counts 30 against 30, ``make a1-layers`` finds only V1
and above changed, and ``make next-state`` on the A1 layout reads
-245.3 ps (``q14/a1_eco.txt``).

``signoff run signoff/mpce_a1.toml -j 5 --record`` (``q14/signoff_a1.txt``):
SIGNOFF FAIL, 26 checks passed, among them clocks, ``rtl`` against the
A1 RTL, equivalence, LVS, DRC, routing, IR drop, gate simulation, bench,
coverage and mutants. Failed: ``slack``, setup at SS -290.5 ps on 10
endpoints (the pending cause) and hold at FF -6.4 ps on one endpoint, the
A1 flag flop ``spare_14_flop_0`` on ``core_clk`` behind five spare gates
of island 14 from ``u_axil_regs.access_word[0]`` on ``ctrl_clk``, whose
leaf clocks it 78 ps after that register (a new pending row; its cause
not read further). Open on pending rows: ``frozen`` (the tool row, 66
VIA12s) and ``electrical`` (323.7 ps on ``timer_op_valid``).

Not done on q14
---------------

The hand-off views and the release runs were not run on q14's layouts;
those of q13 stand (``q13/handoff.txt``, ``q13/release_a0.txt``,
``q13/release_a1.txt``).
