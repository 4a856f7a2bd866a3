==================================================
timer-credit: completion latency and timer credits
==================================================

The specification limits a completion to 8 cycles from its handshake to
its retirement without bank contention. ``doc/interface.rst``, section 4.2,
states the same bound with the decision's four output credits free, because
a completion is issued only when each of them has a credit. By reading
``rtl/timer_wheel.sv``, each retirement sends a delete to the timer wheel,
and one timer macro applies about one read-modify-write every two cycles
when its operations hit different words. Deletes and inserts that gather
on one macro can therefore fill its queue, stall the in-order timer
operation queue and hold completions that wait for no bank.

Probe
=====

``tests/cases/timer_credit_probe.sv`` is bound into the testbench top. It
follows every completion in order from the ``xp_cpl`` handshake to the
edge that loads ``hq_ret_valid``, counts the arbiter's waits by cause, and
marks a completion as held by the timer credit alone when no completion at
the arbiter head waited for a bank between its handshake and its issue,
and every head wait in that time lacked only the timer operation credit.
It was built as ``tests/port_load/run.sh`` builds the bench (Verilator,
RTL of ``design.json``, ``tb/models``, ``tb/mpce_ref.sv``, ``tb/mpce_tb.sv``),
with ``tb/mpce_checks.sv``, ``tests/cases/timer_port_meter.sv`` and the
probe added, and run as ``bench +test=T +seed=N +period_ns=1`` on the RTL
of commit c73fe39. Every run printed ``BENCH PASS`` with no assertion
message, and the baseline count was 6 edges, as the interface gives.

The results are given in the table below (edges from handshake to
retirement, and cycles in which the head completion waited for the timer
credit alone).

================ ======== ============== ============ ==================
Run              Largest  Largest, no    Timer-alone  Over 8, no bank,
                          bank wait      wait cycles  timer alone
================ ======== ============== ============ ==================
workload 1       10       8              0            0
pressure 9       29       29             267          172 (largest 25)
pressure 1       29       29             349          246 (largest 26)
pressure 2       41       41             219          157 (largest 26)
pressure 3       23       23             198          103 (largest 23)
wheel 5          14       14             0            0
races 2          11       9              0            0
backpressure 6   629      629            0            0
================ ======== ============== ============ ==================

In the rated ``workload`` run (500 commands and 500 completions per
kcycle, bursts of 16 completions in 16 cycles) the timer credit never ran
out, and the deletes spread evenly over the four macros (2,395, 2,400,
2,393 and 2,361). Its completions over 8 edges all had a bank wait ahead.
In ``wheel`` and ``races`` the completions over 8 edges without a bank
wait waited for hand-off credits behind expiries, and in ``backpressure``
for retirement credits with ``hq_ret_ready`` low. The interface excludes
both.

The misses are in the ``timer_crowd`` and ``timer_crowd_cancel``
scenarios of ``pressure``, which run the intake above the rated rate
(4,000 commands in 4,785 cycles, and 1,500 in 1,809). In the 32 cycles
before each completion held by the timer credit alone there were 20 to 31
commands and 6 to 30 completions, against 16 of each at the rated rate.
The head of the timer operation queue was a delete in 265 of the 267
cycles of seed 9, and its macro had taken 6.4 inserts and 5.5 deletes in
the 16 cycles before, about 0.75 read-modify-writes a cycle.

Rated rate
==========

The ``ratedcrowd`` test of the bench (``+test=ratedcrowd``, not in the
sign-off lists, since it checks the function and not the latency) sends
4,000 commands and completions at one every two cycles with the timeouts
of ``timer_crowd``, no dead path and 64-cycle round trips, so that most of
a tick's deletes go to the macro that takes that tick's filings, and then
a burst of 300 at one a cycle. Its rate buckets are emptied before the
intake starts, because they fill while the registers are written and would
open the intake with about 60 commands at one a cycle. It was run with the
probe on the RTL of commit c73fe39, seeds 1 to 3, as given in the table
below. Every run printed ``BENCH PASS``.

==== ========== ======== ============== ============ ==================
Seed Segment    Largest  Largest, no    Timer-alone  Over 8, no bank,
                         bank wait      wait cycles  timer alone
==== ========== ======== ============== ============ ==================
1    rated      8        7              0            0
1    burst      16       16             45           49
2    rated      6        6              0            0
2    burst      17       17             36           44
3    rated      6        6              0            0
3    burst      15       15             40           53
==== ========== ======== ============== ============ ==================

At one command and one completion every two cycles, 4,000 commands took
7,998 cycles, the deletes split about 1,000 to each macro, and no
completion took more than 8 edges. In the burst at one a cycle, every head
wait was for the timer credit alone, the credit fell to 0 of 8, and the
head of the timer operation queue was a delete in each of those cycles.
About 62% of the rated segment's deletes fell in the tick whose filings
went to the same macro (a meter run outside the repository), and round
trips of 56 to 64 cycles in a copy of the bench gave the same result.

Result
======

At the rated throughput the bound holds with each tick's deletes on one
macro. Above it (``pressure``, and bursts at one command and one
completion a cycle), completions that wait for no bank retire up to 25
edges after their handshake, against the specification's 8 cycles,
because one timer macro then takes more than one read-modify-write every
two cycles. The interface's bound, which asks for a free timer credit,
holds in every run. The bench's two 8-edge checks (``latency_watch`` in
``tb/mpce_tb.sv`` and ``retire_within_8_edges`` in ``tb/mpce_checks.sv``)
watch only isolated completions with an empty FIFO, so they do not see it.
The RTL was not changed.

Commit 805512d later changed the arbitration so that a completion claims a
timer operation credit and a hand-off credit from its handshake, and
``xp_cpl_ready`` falls instead. Its runs and layout are recorded in
``q16.rst``.
