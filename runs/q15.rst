========================================================================
q15: the layout rebuilt from an empty build folder, its port pass and A1
========================================================================

Run q15 rebuilds the layout with ``make eco`` in an empty build folder:
the RTL of f5e9d3a and the flow of 077f1ba, the same inputs as the final
layout of run q14, but every stage in one command, where q14 took the
routed database of q11 and ran its buffer ECO in three rounds with flows
of three commits. The run was needed because the build folder that held
q14's layouts is not on this machine, and A1's sign-off with the
joint-reset run and its new own checks needs an A0 layout.

The run started at b0a795e and was stopped in the buffer ECO's first
round, in window group 9 of 10, when that session's work was landed. The
same build folder came back, and the run went on at 62e0043 (no flow,
constraint or RTL file differs from b0a795e) with
``make eco-fix-route ECO_FIX_FIRST_GROUP=9`` and ``make eco-again``. Its
sign-off failed on port skew alone, which the port pass of 6cc691a
(``make eco-port``) then mended. Excerpts are in ``q15/flow.txt``.

Stages
======

The flow's SDC carries the hold uncertainty on the write-back registers
(98194d5), which q11's placement, tree and repair steps did not have, so
the layout differs from q11's from placement on. The table gives the
flow's own figures (OpenROAD on extracted parasitics at SS and FF), with
q11's for comparison.

======================================== ================ ================
Figure                                   q11              q15
======================================== ================ ================
Synthesized cells                        76,248           76,268
Global route usage, overflow             24.36%, 0        24.31%, 0
Global route wire length                 1,083,704 um     1,080,089 um
Detailed route, 12 threads               3 h 30.8 min     3 h 3.5 min
Violations after each iteration          34,201 to 0 (8)  33,931, 4,187,
                                                          2,835, 57, 14,
                                                          14, 0
Router peak memory                       40.97 GB         41.58 GB
Setup at SS after the threshold swaps    -12.6 ps         -0.7 ps
Hold at FF after the swaps' check        -4.4 ps          +0.68 ps
Buffer ECO, first round: fixes           1 hold, 13       0 hold, 18
                                         slew, 6 clock    slew, 1 setup,
                                                          5 clock
Window groups, first round               10               10
======================================== ================ ================

First round
===========

The threshold swaps changed 130 cells for setup. The buffer ECO's setup
step put a BUFx2 (RVT) ahead of the clock of gate ``_124843_`` (enable and
launch slack 24.3 ps at the worse end), and its clock step split
``clknet_leaf_70_core_clk_regs`` again (4 of its 30 clock pins over the
limit), as in q14. Window groups 0 to 8 routed clean, each in its spaced
pass but group 8 (plain pass), between 2 and 9 minutes each.

Group 9 (447 tiles, 14 nets) took 1 h 48 min. Its spaced pass ended on
12 markers after 44.7 minutes, and its plain pass on one marker against
``_008888_`` of an earlier group. Routed again with that net, the spaced
pass ended on 21 markers after 55.4 minutes and the plain pass clean
(3.1 minutes). The whole first round's routing took 215.1 minutes.

Second round
============

``make eco-again`` took 65 minutes. The hold swaps at FF left -10.6 ps
(11 cells swapped, all kept at the check), and the find steps gave three
clock-gate delay cells, an HB1 ahead of ``u_timer_wheel.u_sram_3``'s
clock (113.4 ps of lead before, 90.7 ps with it, flow figures) and 60
hold buffers. The port step found ``u_ret_out.ret_credit``'s clock
60.8 ps after the registers' mean, with no leaf within 30 um to take it:

.. code-block:: text

   eco_fix: port u_ret_out.ret_credit$_SDFF_PP0_ clock 511.5 ps, 60.8 from the mean, 0 leaves within 30 um
   eco_fix: port u_ret_out.ret_credit$_SDFF_PP0_ left as it is, no leaf within 30 um brings it near the mean

64 cells were added or moved and 239 nets routed in 7 window groups, each
clean after its spaced pass (2.2 to 16.0 minutes).

Sign-off of the second round
----------------------------

``signoff run signoff/mpce.toml -j 8 --record`` (``q15/signoff_r2.txt``)
gave SIGNOFF FAIL, 27 checks passed, with one failed item, port skew in
``clocks``:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.059467 ns (at most 0.05), u_ret_out.ret_credit$_SDFF_PP0_/CLK at 0.4766, mean 0.4171; 1 of 885 port registers over
   fail port_skew/func/TT/core_clk: 0.053654 ns (at most 0.05), u_ret_out.ret_credit$_SDFF_PP0_/CLK at 0.3636, mean 0.3099; 1 of 885 port registers over

Setup (+11.8 ps at SS) and hold (+1.7 ps at FF) passed. The own checks on
that layout gave next-state 198.4 ps (reserve 200), utilization 53.2%,
and passes for the SRAM lead (``u_sram_3`` 81.8 ps), scan shift and
four-state check. A1 built on it and judged with the new lists is in the
same file; its figures are close to those of the final layout below.

Port pass
=========

The port step moves a register's clock only to an ungated leaf of up to
29 registers, to stay below the tree's cluster size of 30. Every leaf
within 30 um of ``ret_credit`` holds 30. A probe of the same step with
the limit at 30 (``eco_fix.tcl`` with the load limit and reach as
variables, not committed) found 4 leaves within 30 um, and 36 within
70 um, the best within 30 um 16.3 ps from the mean. Commit 6cc691a adds
``make eco-port``, which ``make eco`` runs after the second round: the
port, hold and reserve steps on the finished layout with a limit of 30
(``ECO_FIX_PORT_LOADS``), then the edit and window routing of the rounds.
On q15:

.. code-block:: text

   eco_fix: port u_ret_out.ret_credit$_SDFF_PP0_ takes its clock from clknet_leaf_115_core_clk_regs, 467.3 ps
   eco_fix: hold with u_ret_out.ret_credit$_SDFF_PP0_/CLK on clknet_leaf_115_core_clk_regs: paths it launches -23.9 ps
   eco_fix: hold u_timer_wheel.held_masked_index[1][3]$_DFF_P_/SI -23.9 ps behind the moved clock of u_ret_out.ret_credit$_SDFF_PP0_/CLK takes 4 buffers

Four other scan and data inputs within the 3 ps hold margin took a buffer
each. 8 cells were added or moved and 35 nets routed in 3 window groups,
each clean after its spaced pass.

A0 sign-off
-----------

``signoff run signoff/mpce.toml -j 8 --record`` on the port pass's layout
(``q15/signoff_a0.txt``): **SIGNOFF PASS**, 28 checks passed, none open.
Setup +11.6 ps at SS (+153.6 ps at TT, +231.3 ps at FF), hold +11.8 ps at
SS, +9.1 ps at TT and +3.2 ps at FF, the same in shift mode, whose setup
is +2,902.6 ps at SS. Clocks (port skew and clock slew), electrical,
routing (0 markers), DRC, LVS, equivalence, ``rtl`` (6 of 6), IR drop
1.38% (9.7 mV on VSS), power 135.3 mW (estimate), gate simulation (20 of
20), bench, coverage (100.0% lines, 99.8% branches) and mutants (29 of
30, 19 of 20, survivors 17 and 100) pass.

The own checks (``q15/own_checks.txt``) ran on the same layout. The
four-state check, ``make sram-lead`` (53.2 to 95.6 ps, ``u_sram_3``
81.8 ps), ``make scan-sim`` (eight chains, resets released and asserted)
and ``make port-load`` (busiest macro 42.8%) pass. Utilization 53.2% and
``make next-state`` 198.5 ps miss, as after the second round, and stand
in ``signoff/pending`` with q15's figures.

=================================== ============== ============== ==============
Figure                              q14            q15, round 2   q15, port pass
=================================== ============== ============== ==============
Sign-off verdict                    PASS           FAIL (clocks)  PASS
Setup at SS                         +10.1 ps       +11.8 ps       +11.6 ps
Hold at FF                          +1.7 ps        +1.7 ps        +3.2 ps
Port skew, ``ret_credit``, SS       within 50 ps   59.5 ps        within 50 ps
Next-state slack                    193.5 ps       198.4 ps       198.5 ps
``u_sram_3`` lead                   80.2 ps        81.8 ps        81.8 ps
=================================== ============== ============== ==============

A1 on q15
---------

``make a1-eco`` on the port pass's layout took 11.8 minutes for the gate
edits and routing: 30 spares used (28 gates and 2 flops of islands 14,
15, 16 and 17), 72 nets in one window group, clean after its spaced pass.
Sign-off and A0's own checks then ran on it under their A1 keys, as
``make a1-signoff`` runs them, side by side with A0's sign-off. Excerpts
are in ``q15/signoff_a1.txt`` and ``q15/own_checks_a1.txt``.

Until commit c73fe39 both A1 bench lists (``eco/mpce_a1.json`` and the
``[[extra_bench]]`` of ``signoff/mpce_a1.toml``) held nine of A0's ten
runs with ``+a1`` and the A1 run, because they had been copied before the
joint-reset run was added to A0, and ``make a1-signoff`` ran neither the
four-state check on the A1 RTL nor the scan shift simulation of the A1
netlist. A1's sign-offs up to q14 were judged without them. This is the
first A1 sign-off with the eleven runs in both lists. Its bench (14 of
14), gate simulation of the synthesized and final A1 netlists (22 of 22,
the joint-reset run with ``+a1`` among them), coverage and mutants pass,
and so do ``make a1-xcheck``, ``make scan-sim`` on the A1 final netlist
(eight chains, resets released and asserted, ``a1_scan_chains`` and
``a1_scan_shift``), the SRAM lead (53.2 to 95.6 ps), the port load
(busiest macro 43.6%), the spare count (30 of 30) and the layer
comparison (only V1 and above differ).

``signoff run signoff/mpce_a1.toml -j 8 --record``: **SIGNOFF OPEN**, not signed off, 26
checks passed, none failed, and ``frozen``, ``slack`` and ``electrical``
open on rows of ``signoff/pending`` (exit 0). ``rtl`` proves the A1 final
netlist equal to the A1 RTL; equivalence, clocks, LVS, DRC, routing (0
markers) and IR drop (1.38%) pass.

============================== ================ ================ ================
A1 figure                      q14              q15, round 2     q15, port pass
============================== ================ ================ ================
Setup at SS, 10 endpoints      -290.5 ps        -339.4 ps        -341.9 ps
Hold at FF, flag flop          -6.4 ps          -3.1 ps          -3.1 ps
Data slew, ``timer_op_valid``  323.7 ps         378.9 ps         378.9 ps
Port skew                      passes           59.5 ps (A0's)   passes
New VIA12 counted as M1        66               68               67
Next-state slack               -245.3 ps        -279.3 ps        -281.2 ps
============================== ================ ================ ================

The setup and next-state misses have the cause listed since q8: the A1
gates read decision terms (the D nets of ``req_valid``, ``type3_seen`` and
``timer_op_valid``) that reach their flops with about 66 ps to spare, and
add six levels of spare gates of drive 1. The worst path on q15 starts at
``u_cmd_pipe.iw_valid``. The hold miss is on the same path as on q14, from
``u_axil_regs.access_word[0]`` on ``ctrl_clk`` through five spare gates of
island 14 into the A1 flag flop ``spare_14_flop_0``; its clock arrivals on
q15 were not read. The slew miss is on the same net as on q14, 55 ps
worse; the A1 wire to island 15 on q15 was not measured. The frozen row
was tried again: signoff is still 1.6d, and it counts 67 new VIA12s on spare M1 pins as M1 changes. Each stands in
``signoff/pending`` with q15's figure.

Not done
========

The hand-off views and the release runs were not made on q15's layouts.
The stages ran as the steps of ``make signoff`` in one build folder, but
not as one command from an empty folder: synthesis to the first round's
group 8 at b0a795e, the rest at 62e0043 and, from the port pass on, at
6cc691a, whose ``make eco`` runs the same steps in the same order.
