==========================================
a1: revision A1 patch, bench and mutants
==========================================

The A1 change (``eco/a1_rtl.patch``, ``eco/a1_tb.patch``) was applied with
``make a1`` to copies in ``build/a1`` and judged with
``signoff/mpce_a1.toml``. The A0 sources, scripts and flow were not changed.
No layout was built, so the A1 database, its equivalence and its timing are
not covered here.

Bench
=====

``signoff run signoff/mpce_a1.toml --only lock,design,bench`` on commit
92921cd passed design (14 of 14 items) and bench (13 of 13 items, 31 s, of
which 9.0 s simulation). All ten runs ended with ``BENCH PASS``: the nine A0
runs with ``+a1``, in which the reference model accepts every A1 outcome
that a type-3 response can have, and the ``a1`` run. The figures are given
in the table below.

=============================================== =========== ===========
Figure                                          A0 bench    A1 bench
=============================================== =========== ===========
``bench_commands_per_kcycle``                   500         500
``bench_completions_per_kcycle``                500         500
``bench_cycles`` (workload)                     20,823      21,357
Simulation time of all runs                     10.3 s      9.0 s
=============================================== =========== ===========

The ``a1`` run printed these lines:

.. code-block:: text

   SCENARIO a1_late_flag PASS set by a late response, held, kept by writes of 0, cleared by 1 and by a core reset
   SCENARIO a1_last_copy_reissue PASS reissue on path 0, PATH_HEALTH FB, no expiry in 384 cycles
   SCENARIO a1_last_copy_no_alternate_2 PASS cid 1002: 0 requests, retirement of the type-3 CQE, PATH_HEALTH ef
   SCENARIO a1_attempt_limit_1 PASS cid 1022: 0 requests after the last response, retirement seen, PATH_HEALTH df
   SCENARIO a1_older_copy_timer PASS cid 101d: the newer copy expired after the older copy's type-3 response
   SCENARIO a1_expired_entry PASS 80 offsets: 8 with the copy kept (expired entry, offsets 73 to 91), 72 with it dropped, 0 wrong
   SCENARIO a1_stale_expiry PASS 80 offsets: 15 with the copy kept (expired entry, offsets 70 to 112), 65 with it dropped, 0 wrong

Run on the A0 RTL before the later checks were added, the A1 bench failed
every ``a1`` scenario except the three no-alternate ones and the attempt
limit of 0, whose outcome A1 keeps. The
A0 bench fails on the A1 RTL (early expiries and missing late cancels), so
it cannot stand for the A1 bench. ``a1_stale_expiry`` failed 2 of 80
offsets on a copy of the A1 RTL without the expiry's slot check, which shows
that the sweep reaches the stale-expiry window of L5.

The lock check found no ``../shared/lock`` in this work tree and was not
applicable. With the locked limits file in place it passed. The committed
``signoff/mpce.limits.toml`` lacks the outline goal of the locked copy, so
lock fails on it for A0 and A1 alike.

Mutants
=======

``signoff run signoff/mpce_a1.toml --only lock,design,bench,coverage,mutants
-j 2`` on commit fb2d9db took 13 min 27 s (bench 208 s, coverage 210 s,
mutants 389 s). A first attempt was stopped before its bench ended, when the
machine's free memory fell to 2 GB.

=============================== =============== ===============
Figure                          A0 (fourth run) A1
=============================== =============== ===============
Lines covered                   100%            100% (1,259)
Branches covered                99.8%           99.8% (478 of 479)
Mutants caught, all             27 of 30        27 of 30
Mutants caught, control         17 of 20        17 of 20
=============================== =============== ===============

The survivors are those of A0 (16, 17, 19 and 95, 96, 102, see
``mutants.rst``). Yosys was killed (exit -9) in both proofs of the
survivors, so none counts as proved. One drawn mutant lies in the A1 logic
(1, the flag's reset value inverted), and the ``regs`` run caught it.

Because the draw seldom falls in the A1 lines, 15 one-line mutants of the
A1 logic were made by hand and each run through the ten runs. Twelve failed
the ``a1`` run at once. One (the timer delete not withheld when other copies
remain) failed only the workload's drain, and two survived: the late pulse
taken after the type-3 discard, and the type-3 reissue without its live
term, which hands an expired command over a second time. The bench then
gained ``a1_older_copy_timer``, a ``STATUS`` read after the type-3 reissue
and a round-robin check through both sweeps, and all three fail the ``a1``
run now (commits 07aa3d1 and 92921cd). The signoff mutant step was not run
again on those two commits, which add checks only.

Mutants on the current patch
============================

``make a1-mutants`` (``signoff run signoff/mpce_a1.toml --only
lock,design,bench,coverage,mutants -j 2``) on the patch of commit af82738,
which forms ``health_clear_valid`` from ``handoff_valid``, ``type3_seen``
and ``timer_op_valid``, ran at commit 37f58af. It passed lock, design,
bench (13 of 13 items), coverage (100.0% of lines, 99.8% of branches) and
mutants (2 of 2 items) in 1,202 s. The figures are given in the table
below, with the earlier run on the first patch beside them.

=============================== =============== ===============
Figure                          A1, fb2d9db     A1, 37f58af
=============================== =============== ===============
Mutants caught, all             27 of 30        28 of 30
Mutants caught, control         17 of 20        18 of 20
Survivors                       16, 17, 19, 95, 16, 17, 95, 101
                                96, 102
Workload cycles                 21,357          21,097
=============================== =============== ===============

The four survivors are survivors of A0 as well, and ``mutants.rst`` gives
the reason for each (16 and 95 change no output, 17 and 101 are not told
apart at the ports). None lies in the A1 lines. As before, neither proof
of the survivors finished: the equivalence proof had not ended after its
time-out of 15 minutes, and the proof of unused differences was killed
(exit -9) when the machine ran out of memory beside the buffer ECO's
routing: both proof processes had their OOM score raised to 1000 so that
the kernel would stop them, not the routing. So no survivor counts as proved.

Bench lists with the joint-reset run
====================================

The A1 bench lists (``eco/mpce_a1.json`` and the ``[[extra_bench]]`` of
``signoff/mpce_a1.toml``) were copied from A0's nine runs before the
``jointreset`` run was added to A0, so no A1 run of the bench, the gate
simulations, coverage or mutants applied both resets in each cycle of a
register access, the logic that the A1 patch changes (the late flag's set,
its clear by a ``STATUS`` write from ``ctrl_clk``, its core reset and the
``STATUS`` read). Commit c73fe39 adds ``+test=jointreset +seed=10 +a1`` to
both lists, beside the ``a1`` run, and gives ``make a1-signoff`` A0's own
checks under A1 keys. The runs at that commit that need no layout are
given in the table below.

=================================== ==================================
Check                               Result
=================================== ==================================
``make a1-mutants``: bench          14 of 14 items, 11 runs, the
                                    ``jointreset`` run with ``+a1``
                                    among them, 500 and 500 per kcycle
``make a1-mutants``: coverage       100.0% of lines, 99.8% of branches
``make a1-mutants``: mutants        29 of 30 and 19 of 20, survivors 17
                                    and 100 (those of A0), 270 s at -j 8
``make a1-xcheck``                  passes in both power-up orders,
                                    1,856 core edges, no unknown
                                    control value
``make a1-port-load``               busiest timer macro 43.6%, mean
                                    43.3% (A0: 42.8% and 42.2%), limit
                                    56%
=================================== ==================================

The four-state check was seen to fail on a bad input: on a copy of the A1
RTL whose ``ret_out.out_valid`` keeps its value in reset, it reported
``hq_ret_valid`` unknown at 9.5 ns and ``FAIL a1_xcheck``. The port-load
meter on the A1 copy failed as ``a1_timer_port_load`` with its limit set
to 40%.

Not run: the gate simulations of the A1 synthesized and final netlists
with the ``jointreset`` run, the scan shift simulation of the A1 final
netlist, the A1 next-state, SRAM-lead, spare and layer checks, and A1's
sign-off. They need an A1 layout, and the build folder that held the A1
layout of run q14 is not on this machine. The rebuild of the A0 layout
(run q15) was stopped before the end of its buffer ECO.

Protocol models
===============

``make model`` passed all four runs in 3 min 44 s with four threads:
``command_life`` 3,261,761 states with A1 off and 6,106,595 with A1 on,
``decision_pipe`` 5,426,357 and 5,548,566.

Not covered
===========

The ctrl reset is specified to keep the late flag, and no run tests that.
The give-up cancel with an empty mask (``doc/interface.rst``, section 9.1)
needs a health or register change between a type-3 decision and the
selector's search, and no directed run makes it.
