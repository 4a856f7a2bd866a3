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

``signoff run --only timing`` and ``--only clocks`` on ``eco_r1``
(``q14/round1_timing.txt``):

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

``make eco-again`` on q14's first-round layout (flow of 98194d5, ``q14/
round2.txt``): 18 hold swaps kept; 77 hold fixes (two buffers for misses
of 9 ps and more), of which the reserve step struck 8; a delay cell
``HB1xp67`` of RVT ahead of the clock buffer of ``u_timer_wheel.u_sram_3``
(lead 111.9 ps read 89.6 ps in the trial); one enable delay cell ahead of
``_124841_``. 88 cells added, 305 nets in 16 window groups; groups 4 and 9
(and later ones, listed in the excerpt) were widened once and routed
clean. The layout was kept as the variant ``eco_r2``.
