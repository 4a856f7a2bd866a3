===========================================
p1: clock gating in synthesis, FIFO_DEPTH 4
===========================================

Yosys's ``clockgate`` now runs ahead of flop mapping (``flow/synth.tcl``),
so a register with one data source and an enable costs a flop and a shared
ICG instead of a select per bit. ``FIFO_DEPTH`` went to 4, the lowest value
accepted, because the block stayed above its planned size at every depth.
The bank ports had one write per cycle (commit c306851). The core went to
324.0 x 159.8 um.

================================== ========= =========
Figure                             p0        p1
================================== ========= =========
Synthesized cells                  150,018   84,579
Synthesized area with SRAMs (um2)  32,995    25,141
Placed cells                       156,777   98,105
Worst setup slack (ps)             -349.8    -584.2
Next-state path slack (ps)         n/m       198.7
================================== ========= =========

The worst paths all ended in the timer wheel's filing search
(``u_timer_wheel.held_masked_index``, -584 ps): the intake deadline adder, a
64-bit group select over the 1,024 slot-free bits and a first-set search in
one cycle, fed across the die from ``cmd_intake``. The next-state path of the
decision missed its 200 ps reserve by 1.3 ps.

The bench also showed that at an output-queue depth of 4 the decision's
credits held completions to 488 per thousand cycles. Fixes in p2: the
output queues stay at 8, ``cmd_intake`` sums each deadline itself and
alternates between two reservation ports, and the slot counts became
thermometer codes in enabled registers.
