=======================================
p0: first synthesis and placement (RTL)
=======================================

The first complete RTL (``FIFO_DEPTH`` 8, no clock gating) was synthesized
flat and placed on a 359.9 x 190.1 um core sized from its own area. The run
used the working tree before commit 702f3cd, so it cannot be repeated from
a commit.

Synthesis gave 150,018 cells: 23,126 flops, 110,685 logic cells and 16,186
buffers. Without buffers and ties that is 133,811, close to the 150,000 that
the planned size of 100,000 allows, and far above the specification's
figure of about 50,000 placed cells. Per module, the 16 bank ports held about
67,000 cells and the timer wheel about 45,000. The kit has no enable flop,
so every held register paid a select per bit, and each bank write-queue entry
chose between two write buses per bit.

At global placement the worst functional setup slack was -349.8 ps (TNS
-227,978 ps). The flow's own view, with ``scan_en`` free, read -3,240 ps on
the spare flops' SE pins, because the ``scan_en`` net still had all its loads
and no buffers at that point.

=============================================== ===============
Worst paths at global placement                  Slack (ps)
=============================================== ===============
u_timer_wheel.inc_slot to u_failover_sel.fo_op   -350
u_cmd_pipe.init_busy to u_cmd_intake.fifo_data   -339
u_axil_regs.axi_rdata (ctrl_clk)                 +249
=============================================== ===============

``signoff run --early`` on the global-placement database passed lock,
placement, exceptions, constrained and sdc. The floorplan check passed after
its trace limit on the buffered ``scan_en`` tree was raised from 12 to 100
buffers.

Fixes that followed: clock gating at synthesis, one write per bank and
cycle, ``FIFO_DEPTH`` 4 (p1), and the timer wheel's slot counts (p2).
