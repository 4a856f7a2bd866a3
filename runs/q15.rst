===================================================================
q15: the layout rebuilt from an empty build folder (stopped in ECO)
===================================================================

Run q15 rebuilds the layout with ``make eco`` at commit b0a795e in an empty
build folder: the RTL of f5e9d3a and the flow of 077f1ba, the same inputs
as the final layout of run q14, but every stage in one command, where q14
took the routed database of q11 and ran its buffer ECO in three rounds
with flows of three commits. The run is needed because the build folder
that held q14's layouts is not on this machine, and A1's sign-off with the
joint-reset run and its new own checks needs an A0 layout. The run was
stopped in the buffer ECO's first round, in window group 9 of 10, when the
work of this commit was landed. Excerpts are in ``q15/flow.txt``.

Stages
======

The flow's SDC carries the hold uncertainty on the write-back registers
(98194d5), which q11's placement, tree and repair steps did not have, so
the layout differs from q11's from placement on. The figures are given in
the table below, with q11's for comparison. Slack figures are the flow's
own (OpenROAD on extracted parasitics at SS and FF), not sign-off's.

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
Window groups                            10               10
======================================== ================ ================

The threshold swaps changed 130 cells for setup. The buffer ECO's setup
step put a BUFx2 (RVT) ahead of the clock of gate ``_124843_`` (enable and
launch slack 24.3 ps at the worse end), and its clock step split
``clknet_leaf_70_core_clk_regs`` again (4 of its 30 clock pins over the
limit), as in q14. Window groups 0 to 8 routed clean, each in its spaced
pass but group 8 (plain pass), between 2 and 9 minutes each. Group 9 (447
tiles) still had 40 markers in its spaced pass's first iteration after 20
minutes when the run was stopped.

Not done
========

The first round's finish, the second round (``make eco-again``), the
project's own checks, A0's sign-off, the A1 ECO and A1's sign-off were
not run on this layout, and no layout picture was made. A run in the same
build folder goes on with ``make eco-fix-route ECO_FIX_FIRST_GROUP=9``,
which routes group 9 and finishes the first round, then ``make eco-again``
and ``make signoff``. In an empty folder ``make signoff`` repeats every
stage above.
