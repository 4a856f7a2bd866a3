============================
Cheddar-MPCE design review
============================

The design of ``mpce`` was worked through concrete cases before the RTL, for
area and pin counts, timing across boundaries and corners, clocks, power and
the engine's own hazards. Each fault found is listed with its failing case, its
severity, the fix now in ``doc/plan.rst`` and ``doc/interface.rst``, and the test
or run that covers it. A fault is high when it gives a wrong output, loses the
rated throughput or misses a target, and medium when it needs a corner case,
belongs to revision A1 or only removes a margin. The covering runs are named
here, and their results are recorded in ``runs/``.

1 First faults
==============

The faults found in the first design are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - Completions at full rate all target bank 0 while an intake write fills
       its write queue. The write takes the port, the read register loads one
       edge late, the decision sees an all-zero word, drops the completion and
       cancels it, and the next decision merges two banks' data.
     - High
     - The issue arbiter keeps a credit count of each bank's write queue,
       writes in flight included, and holds an operation before its read. A
       read in flight never waits.
     - ``onebank`` run (``early_completion_one_bank`` and full-rate traffic on
       one bank), with the assertions in ``cmd_pipe`` that exactly one read
       register drives the reduction and in ``bank_port`` that no write meets
       a full queue.
   * - R2
     - With one common timeout, every filing of a tick targets one slot of four
       lanes. A spill window of four slots fills within a few ticks, intake
       falls to 250 per 1,000 cycles at a 16-cycle tick, and a reissue at the
       head of a single wheel queue blocks the deletes that would free a lane.
     - High
     - Slot occupancy counts in flops. A filing reserves the first slot with a
       free lane at or after its deadline, wrapping past the scanner with the
       lap bit (L2). A reissue is reserved before it is granted, so no memory
       operation waits on occupancy.
     - ``workload`` run with one common timeout, expiries and reissues,
       ``FIGURE commands_per_kcycle`` and ``FIGURE completions_per_kcycle`` at
       least 500. ``wheel`` run with ``REF_COUNT`` at 4,096.
   * - R3
     - A single in-order wheel queue must start 1.125 operations a cycle (0.5
       inserts, 0.5 deletes, 0.125 scans). Its backlog grows and intake falls
       to about 437 per 1,000 cycles.
     - High
     - One in-order queue for each timer macro, and a buffer of recently
       touched slot words that merges the filings of one slot.
     - ``workload`` figures. The measured macro port load is to be recorded in
       ``runs/``.
   * - R4
     - The entry records the deadline slot, not the slot a spilled reference
       went to. The delete at retirement misses, the reference stays for a
       lap, and a later command on the index with the same low generation bits
       expires early.
     - High
     - Intake and the failover selector reserve the slot before the entry is
       written, so the entry records the slot that holds the reference.
     - ``wheel`` run, spill at eight filings a tick. Every drain of every run
       reads ``REF_COUNT`` back to 0.
   * - R5
     - A lagging scanner lets a filing land behind it. With a timeout of 1,000
       ticks and a lag of 30, a new reference fires about six ticks after its
       filing and marks a healthy path down.
     - High
     - Timeouts are 1 to 1,000 ticks, and the tick counter holds at a scanner
       lag of 16 (L1), so a deadline always lies ahead of the scanner. A filing
       past the scanner carries the lap bit (L2). A deadline fires late, never
       early.
     - ``wheel`` run, ``lap_burst`` scenario (160 commands on a timeout of
       1,000 ticks). The reference model checks every expiry of every run
       against its timeout.
   * - R6
     - Each expiry costs two decision operations (the expiry and its reissue or
       cancel). At an 8-cycle tick, four expiries in one slot do not fit beside
       completions at full rate.
     - Medium
     - ``TICK`` is at least 16 cycles. A smaller write stores 16.
     - ``failover`` run, ``expiry_beside_full_completions`` scenario. ``wheel``
       run, spill beside full-rate traffic with ``SCAN_LAG`` back to 0.
   * - R7
     - A ``ctrl_clk`` reset alone restores the register defaults. The engine
       then runs with the default tick and timeouts, expires every outstanding
       command early and marks every path down.
     - High
     - The register file is in the core domain. A ``ctrl_clk`` reset resets
       only the AXI4-Lite slave.
     - ``resets`` run, six ``ctrl_rst_n`` pulses alone in mid-traffic with
       ``TICK`` 48 and non-default timeouts, registers read back in the first
       cycle after each.
   * - R8
     - The first cycle of a core reset clears the divider enable, which can
       skip one ``ctrl_clk`` pulse and move the 500 MHz phase by one core
       cycle for good. The AXI4-Lite master is then a nanosecond off.
     - Medium
     - The divider enable runs freely and is cleared only while both resets
       are asserted.
     - ``resets`` run, core reset alone at both phases and two lengths. The
       bench checks the alternation of ``ctrl_clk_phase`` in every cycle.
   * - R9
     - In revision A1, a type-3 completion one cycle after an expiry of the
       same command hands it to the failover selector a second time. It is
       reissued on two paths and uses two attempts.
     - Medium
     - Every hand-off carries the attempt count, and a returning reissue or
       cancel whose count no longer matches is dropped. A type-3 completion for
       an expired entry only marks the path down.
     - ``make model`` (both models with A1 on), and the ``races`` run in A0.
       In A1 (``signoff/mpce_a1.toml``), the ``a1`` run, scenarios
       ``a1_expired_entry`` and ``a1_stale_expiry`` (80 response offsets
       across the expiry, exactly one reissue at each).
   * - R10
     - In revision A1, a type-3 reissue overwrites the deadline without
       deleting the first reference, which later expires the command on its
       healthy new path.
     - Medium
     - The A1 change includes a term on the timer delete, counted in its gate
       estimate.
     - ``make model`` (``model/command_life.m`` with A1 on). In A1, the
       ``a1`` run, scenario ``a1_last_copy_reissue`` (no request in three
       timeouts after the type-3 reissue), and ``REF_COUNT`` back to 0 at
       every drain.
   * - R11
     - The spare pool was about 103 um2 (1.1%) against about 270 um2 (3%). The
       70 x 42 um south gap with one island left cells 40 um from it. The
       island list named a 2:1 mux, which ASAP7 lacks.
     - High
     - A pool of 3% of the logic area, measured after global placement, in
       islands of about 7.4 um2. Two band rows, one island in each pin
       channel and at each row end, four in the south gap and one beside
       ``cmd_pipe``. Hard blockages keep logic out of the spaces between pair
       backs. A select is built from an AO22 and an inverter.
     - ``make floorplan-check`` on the placed design, items ``spare_share``
       (2.5% to 4%) and ``spare_reach`` (at most 25 um).
   * - R12
     - A reserve of 100 ps on the decision cannot carry the A1 detour through a
       spare island (about 190 ps at SS with wire), and A0 did not bring the
       status code type to the decision stage.
     - Medium
     - A0 keeps 200 ps of setup slack on the next-state path, places an island
       beside ``cmd_pipe``, and counts type-3 completions for each path at the
       decision.
     - The placed timing report of the next-state path in A0 (slack at least
       200 ps at SS; ``flow/report_place.tcl``), then its routed timing and
       that of A1 in ``signoff``. A0 meets it in run q10 with 222.6 ps and in q11 with 213.8 ps,
       routed and extracted on the eco layout (``make next-state``; 222.6 ps
       in q9, 222.7 ps in q8, 222.6 ps in q5, 165.1 ps in q4, 167.6 ps in q3 and 215.8 ps
       in q2). Open for A1: on the q8 layout the A1 ECO read -133.0 ps, and
       sign-off missed setup at SS by 147.1 ps. The spare gates read
       decision terms that reach their registers with about 66 ps left and
       add six levels of drive 1 (about 194 ps), so the reserve on
       ``wb_data`` does not cover them (``runs/q8.rst``). A trial that moved
       the rule behind the decision registers passed the A1 bench but
       estimated -179.7 ps at SS after placement, through five spare gates
       into loads across the block (``runs/q9.rst``), and was not adopted.
       On the q10 layout A1 reads -134.8 ps (``make next-state``) and
       sign-off misses setup at SS by 149.0 ps on 10 endpoints
       (``runs/q10.rst``). Run q11 (the RTL with the slot levels as one
       vector) keeps 213.8 ps on A0, and its A1 reads -247.5 ps and misses
       setup at SS by 291.4 ps on 10 endpoints (``runs/q11.rst``). Both
       stand in ``signoff/pending``.
   * - R13
     - The drops of the chip grid and the block grid add, so a block grid that
       takes the whole 3% leaves the chip grid nothing.
     - Medium
     - The specification's 3% limit stands. The block grid is designed to 1.5%
       from the block's pins.
     - The ``ir`` figure of sign-off, reported against 3% and 1.5%.

2 Later faults
==============

The faults found after the first fixes, in work that changed the timer wheel,
the failover path and the resets, are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix and status
     - Covering test or run
   * - L1
     - Once the scanner lags more than 16 ticks, filing waits. The failover
       selector then cannot reserve, its hand-off queue fills, expiries cannot
       be decided, the expiry queue fills and the scanner stops, so the lag
       never shrinks and the engine deadlocks.
     - High
     - Fixed. The tick counter holds at a lag of 16, and filing never depends
       on the lag.
     - ``wheel`` run (``scanner_hold``) and ``backpressure`` run
       (``dead_path_backpressure``), every command retired.
   * - L2
     - The filing window ends at the slot before the scanner. At a timeout of
       1,000 ticks it spans about 23 slots, so only about 100 commands can be
       outstanding, not 4,096.
     - High
     - Fixed. The search wraps past the scanner and sets the lap bit of the
       reference. The scanner's first visit clears the bit, and the second
       expires the reference.
     - ``wheel`` run, ``lap_burst`` scenario and 4,096 outstanding commands
       on a timeout of 1,000 ticks.
   * - L3
     - A copy's late response retires a newer command on its index once the
       4-bit generation has wrapped.
     - High
     - Assumption. The retirement sends one cancel with the mask of every
       other copy. The neighbours must drop a cancelled copy, reuse an index
       only after its retirement is delivered, and keep no message for 15
       reuses (F4).
     - ``races`` run (``generation_reuse``, and 20 reuses of one index with
       stale responses), and ``make model`` (``model/command_life.m``).
   * - L4
     - ``ctrl_clk`` is stopped while both resets are asserted, so the
       ctrl-domain synchronizer never passes the reset and the AXI4-Lite slave
       leaves a joint reset in an unknown state.
     - High
     - Fixed. A counter on ``core_clk`` holds the ctrl-domain reset for four
       ``ctrl_clk`` edges after the divider restarts.
     - ``resets`` run, joint reset in mid-traffic and an access in the first
       cycle after it, and the check in every run that ``ctrl_clk_phase``
       stays 0 while both resets are held. ``tests/xcheck`` cannot show this
       fault, because Icarus clocks the flops on the 0-to-X edges of the gated
       clock; it runs in ``make ci`` and passes (both power-up orders, 1,856
       ``core_clk`` edges with no unknown control value, commit af82738).
   * - L5
     - In revision A1, an expiry still in the expiry queue when a type-3
       response reissues its command times out the new attempt and marks a
       healthy path down.
     - Medium
     - Fixed in A0. An expiry carries its scanned slot and is dropped unless
       the entry is live and records that slot.
     - ``make model`` (both models with A1 on). In A1, the ``a1`` run,
       scenario ``a1_stale_expiry``, which fails on a copy of the RTL
       without the expiry's slot check.
   * - L6
     - The scanner can pass a slot reserved for a reissue before the decision
       files the reference. The reissued command then waits a full lap of
       1,024 ticks.
     - Medium
     - Fixed. The scanner holds at a slot with an entry in the reservation
       table.
     - ``wheel`` run, ``scanner_hold`` scenario (each reissued command expires
       within 2 x ``TICK`` + 64 cycles of its reissue).

3 Protocol model findings
=========================

The Murphi models (``make model``) found the faults and forced the decisions in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix and status
     - Covering test or run
   * - F1
     - After an expiry, the selector reissues on a path that still holds a
       copy, which answers twice for one command.
     - High
     - Fixed. The hand-off mask is ``allowed & ~copies``, and ``alternate
       path available`` excludes copy holders.
     - ``failover`` run, ``copy_holder_failover`` scenario (cancel of both
       copies and the error CQE), and ``make model``.
   * - F2
     - In revision A1, a type-3 response from an older copy starts a second
       failover while a reissue is live.
     - Medium
     - Fixed in the A1 rule. A1 reissues only when the responding path holds
       the last copy, and otherwise marks the path down and clears its copy.
     - ``make model`` (``model/command_life.m`` with A1 on). In A1, the
       ``a1`` run, scenarios ``a1_older_copy`` and ``a1_newer_copy``.
   * - F3
     - In revision A1, an expiry still queued 24 ticks after its scan passes
       the slot check of a command reissued into that slot and expires it
       early.
     - Medium
     - Fixed by the age rule. Every expiry is issued within 18 eligible
       cycles of reaching the head of its queue.
     - ``failover`` run, ``expiry_beside_full_completions`` scenario, and
       ``make model``, which assumes the 24-tick bound.
   * - F4
     - A response, copy, reissue or timer delete that outlives 15 reuses of
       its index (3 for a timer reference) is taken for a newer command.
     - Medium
     - Assumption, stated for the neighbours in ``doc/interface.rst``,
       section 8.
     - ``races`` run (``generation_reuse``, 20 reuses of one index with stale
       responses of older generations).

4 Faults found by the testbench
===============================

The testbench found the faults in the table below on the first RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix and status
     - Covering test or run
   * - B1
     - A completion a few cycles after its command's handshake overtook the
       command in intake. The decision read a free or older entry, found the
       response late, discarded the CQE and sent a cancel, and the command
       never retired.
     - High
     - Fixed. ``cmd_intake`` exports the indices that it holds unwritten, and
       a completion on one of them waits at the head of its queue.
     - ``onebank`` run, ``early_completion`` and ``early_completion_one_bank``
       scenarios (completions 1 to 12 cycles after intake).
   * - B2
     - Intake reached exactly 500 commands per 1,000 cycles with no margin,
       because a reservation grant came one cycle after its request and the
       single reservation port filed at most one command every two cycles.
     - High
     - Fixed. Two intake reservation ports search alternately, so intake can
       file up to one command per cycle.
     - ``workload`` run (``FIGURE commands_per_kcycle``), and ``wheel`` run,
       ``lap_burst`` scenario (a burst offered in every cycle).

5 Timer reference format
========================

The fix of L2 needs a lap bit in the timer reference. The reference changed
from ``{valid, index[11:0], generation[2:0]}`` to ``{valid, lap, index[11:0],
generation[1:0]}``, so an expiry compares two generation bits instead of three.

This is safe because an expiry also requires the entry to be live and to record
the scanned slot. Every reference leaves the wheel by its scan or by the delete
at retirement, so a stale reference can only be an expiry waiting in the expiry
queue. Such an expiry passes the checks only if its index has been retired and
reused four times while it waited, and the newest command's reference was filed
in the same slot.

6 Joint reset and the ``ctrl_clk`` stop
=======================================

Commit 1392ca8 clears the AXI4-Lite handshakes on ``both_rst`` and stops the
divider only once the slave is idle. It was worked through a unit simulation of
``clk_rst`` and ``axil_regs`` under Icarus, which is not kept in the repository.
Every flop starts at a random value, the clock-gate latch and all three
synchronizers included, and both resets are then applied in one of three
power-up orders. Each later case starts an AXI4-Lite write or read, with the
response taken at once or two edges late, and applies a reset at each of 16
core cycles after its start. The resets are both together, the core reset
inside the ctrl reset, either one first with a 4-cycle overlap, an overlap of
1 to 3 cycles, a long joint reset, and each reset alone, all at the minimum
lengths of ``doc/interface.rst``, section 6.1. The first access after every
reset writes ``TICK`` and reads it back. The result is given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix and status
     - Covering test or run
   * - J1
     - No fault found. In every case the divider stopped by the second core
       cycle of ``both_rst`` and took its further ``ctrl_clk`` edge only for a
       busy slave. Every ready and valid output was 0 while ``ctrl_clk`` was
       stopped, and the divider restarted in the first cycle without
       ``both_rst`` and alternated from then on. ``ctrl_rst`` was held for the
       first four edges after every restart, and no ready or valid rose there.
       ``ctrl_clk_phase`` equalled the divider enable, and a reset of either
       domain alone never skipped a phase. ``bvalid`` and ``rvalid`` never
       fell before their ready outside a reset, and every first access after a
       reset read back its write. With ``scan_en`` at 1 and both resets held,
       ``ctrl_clk`` rose at every core edge, and it stopped again once
       ``scan_en`` fell. The new paths run between the same flops as the
       existing ones (synchronized core reset to the handshake flops, handshake
       flops to the divider flop), at one ``core_clk`` period each way. In run
       q2 those flops had 524.6 ps of setup slack into the handshake flops and
       701.3 ps into the divider flop at SS, and at least 12.2 ps of hold slack
       at FF on the handshake flops.
     - None
     - None needed. Run q5 is the first layout with the change. Its A0
       hand-off views, read into OpenSTA with the ``func`` SDC, give the new
       paths 523.3 ps of setup slack into the handshake flops and 617.7 ps
       into the divider flop at SS, and 38.3 ps and 19.9 ps of hold slack at
       FF. The worst SS and hold slacks of those views equal sign-off's.
     - Review simulation: 2,000 power-ups from random start states, 149,504
       reset cases over 292 seeds, and 200 shift runs, all without a failure.
       Reverting either half of the change (the divider term or the
       ``both_rst`` clear) failed in 20 of 20 seeds.
   * - J2
     - The bench applies both resets together only three times, at a
       ``ctrl_clk`` edge in mid-traffic, and never during an AXI4-Lite
       transfer. The case that 1392ca8 fixes (a busy slave when ``both_rst``
       rises) is reached there only from the random start of the gate
       simulation.
     - Medium
     - Open. The ``resets`` run is to apply both resets at each core cycle of
       a write and of a read, with the response taken late, and check the
       bound of ``doc/interface.rst``, section 2.3.
     - ``resets`` run, once extended. Until then, the review simulation of J1.

7 Timing changes after the freeze
=================================

The RTL changes for setup timing after the freeze (commits 37c96bc to
bdf394f, described in ``doc/plan.rst``, sections 3.1, 3.2, 4.2 to 4.4 and
10) were reviewed against the specification and ``doc/interface.rst`` at
commit c18f5d7. Each change was read for its behaviour at the ports and for
the hazards of its added cycle, and every suspected fault was then proved or
refuted by simulation or by the reasoning given with it. The runs are the
items below.

* ``signoff run signoff/mpce.toml --only lock,design,bench`` gave design 14
  of 14 and bench 13 of 13, with ``FIGURE commands_per_kcycle 500`` and
  ``FIGURE completions_per_kcycle 500``. The lock was not applicable in that
  checkout. The same run of ``signoff/mpce_a1.toml`` on the A1 copy (``make
  a1``, both patches applied without fuzz) gave 13 of 13 and 500 of each.
* The ten bench runs were repeated with seeds 11 to 30, 200 runs, each with
  its own random start state (``+verilator+seed``), and ``failover`` also
  with seeds 1 to 40. Every run passed except four of ``failover`` (T13).
* ``tests/cases/timing_review_probe.sv`` was bound into the Verilator build of
  the bench. It counts the cycles in which each added delay meets the case
  that its guard exists for. ``tests/cases/ret_latency_probe.sv`` measures
  the completion-to-retirement latency at the ports, on this commit and on
  54f89d0.
* Twelve hand mutants, one for each guard, were run through the ten bench
  runs (section 7.2).
* ``tests/xcheck/run.sh`` (four-state check under Icarus) passed in both
  power-up orders.
* ``FIFO_DEPTH`` 8 and 12 were built in a copy of the package and passed the
  ten bench runs.

7.1 Findings
------------

The findings are given in the table below. The counts are the sums over the
ten bench runs of ``signoff/mpce.toml`` (seeds 1 to 10).

.. list-table::
   :header-rows: 1
   :widths: 5 15 35 33 12

   * - ID
     - Item
     - Finding
     - Evidence
     - Verdict
   * - T1
     - Command FIFO shifts one cycle after its pop, first free slot takes the
       input word (37c96bc, bdf394f)
     - While the shift is pending, the head is slot 1, so pops in
       consecutive cycles take successive commands. The first free slot
       after the pending shift and the slot above it are both empty, so the
       input word never overwrites a held command. ``hq_cmd_ready`` is formed
       from the fill after the pending shift, so every transfer finds a free
       slot. The popped command stays in the held-index list for one more
       cycle, which is harmless because it is also in its reservation
       register. ``hq_cmd_ready`` can fall one cycle earlier when the FIFO
       fills, which the specification allows. The deadline still uses
       ``NOW`` of the cycle after the handshake.
     - Reasoning, and 10,740 pops with a shift pending, 30,461 transfers
       with a shift pending and 4,399 cycles of a command waiting on a low
       ``hq_cmd_ready``. Mutant
       M11 fails 9 of 10 runs. ``FIFO_DEPTH`` 8 and 12 pass. ``workload``
       gives 500 commands per 1,000 cycles.
     - No fault
   * - T2
     - Retirement FIFO as output register and circular buffer of seven
       (9ec7379, 04987c3, 4485723)
     - The register and buffer hold 8 retirements, equal to the arbiter's
       retirement credits, and keep their order. The output register loads
       only when it is free, so ``hq_ret_valid`` and ``hq_ret_data`` stay
       stable until the transfer. A retirement that finds the buffer empty
       reaches the output register at the next edge, as slot 0 of the old
       FIFO did. The new credit count equals the old sum in all four
       combinations of pop and discard. A core reset clears the valid bit,
       the pointers and both counts.
     - Reasoning. The buffer reached 7 entries (``backpressure``,
       ``resets``), 2,162 retirements waited in it, and 785 cycles had a pop
       and a discard together. Isolated completions retire 6 edges after the
       handshake on both 54f89d0 and c18f5d7, apart from stalls
       (``ret_latency_probe``, T12). Mutants M9 and M10 fail.
     - No fault
   * - T3
     - Arbiter keeps a bank's last credit for the lane's offer (f940891)
     - Every accepted intake write is also offered, so the new bank-open
       term is never true where the old one was false, and credit safety
       (R1) carries over. The rules differ only when the lane offers a bank
       with one credit and is not accepted, which outside the memory clear
       means that the decision of the same cycle is on that bank. The
       arbiter then issues nothing to the bank, so the clash ends within the
       four pipeline stages, intake is accepted and the operation follows.
       No starvation is added.
     - Reasoning, and 1,817 cycles with an operation held by the rule, 1,802
       of them in ``onebank``. Mutant M6 (no first claim) fails ``onebank``.
       Mutant M12 (the old rule) passes every run, because the two rules
       differ only in the cycle of an issue.
     - No fault
   * - T4
     - Slot word written from buffer entry 0 one cycle after the modify
       (486de6a)
     - A word that is not yet in the macro is in buffer entry 0. It leaves
       the buffer only at the second stage write after its own, which is
       after its macro write. A head that misses reads only in a cycle
       without a pending write, so the port never meets a read and a write
       together, and every word outside the buffer is then in the macro.
       The memory clear clears the pending write.
     - Reasoning, and 17,101 reads held by a pending write and 14,920 buffer
       hits on a word whose macro write was still pending. Mutant M8 fails 9
       of 10 runs.
     - No fault
   * - T5
     - Macro queue head kind and word in flops, port B entry written
       whenever free (9b84ec1, b02a4d3)
     - The copy loads the head entry or the entry after a popped head, and
       the port B write reaches only an entry beyond the queue's count, so
       neither is written in that cycle. An empty queue takes the first
       push, port A first. ``head_copy_matches_queue`` holds in every run.
     - Reasoning, and 15,055 pops onto a following entry and 64,168 pushes
       into an empty queue, with the assertion active.
     - No fault
   * - T6
     - Intake takes the slot and lap bit from wheel flops one cycle after
       the grant (f1f6945, ``cmd_intake``)
     - ``inc_slot`` is loaded in every cycle, so it holds the grant of the
       previous cycle only. Its intake readers are a register granted in the
       previous cycle and a lane entry that moved in its grant cycle, and
       both read it in exactly that cycle. Only one grant is made in a cycle,
       so a selector grant never overwrites a slot that intake still needs.
       A late entry that leaves, or moves from lane entry 1 to entry 0, in
       that cycle passes the slot from the wheel on.
     - Reasoning, and 40,850 moves in the grant cycle, 35,763 entry writes
       and commits from a late entry, 2,572 shifts of a late entry and 383
       moves in the cycle after the grant. Mutants M5 and M7 fail.
     - No fault
   * - T7
     - Reservation table slot written one cycle after the grant (f1f6945,
       ``timer_wheel``)
     - In the cycle after the grant the new entry still holds the slot of
       its previous use. It is left out of both frees and of the scanner
       hold, and the scanner compares with ``inc_slot`` instead. No free can
       belong to the new entry then, because an intake commit reaches the
       table at least two cycles after its grant, and a selector commit or
       release comes from a later decision. Without the guard, a
       selector commit can free the new entry in place of its own, which
       leaves an entry that holds the scanner for good.
     - The stale slot matched a commit in 2,235 cycles, a selector free in
       89 and the scan position in 249. ``inc_slot`` alone held the scanner
       once in the ten runs (``wheel``) and 94 times in 20 further ``wheel``
       seeds. Mutants M1 and M2 fail. Mutant M4 survives and is benign,
       since it only holds the scanner one cycle longer. Mutant M3 survives
       the ten runs (section 7.2).
     - No fault in the RTL. The bench is weak here (T11).
   * - T8
     - Increment decoded into one-hot flops at the grant (f8a08c2, 71f95b5)
     - The upper half registers ``grant_ok ? 1 << chosen[9:5] : 0`` and the
       lower half ``1 << chosen[4:0]``, which equal the old decode of the
       registered ``inc_valid`` and ``inc_slot`` in every cycle. The upper
       half is reset as ``inc_valid`` was. The counts and the search
       therefore see the same increment as before.
     - Reasoning, term by term. No equivalence run.
     - No fault
   * - T9
     - Resets from a random start state
     - Every new control flop (``shift_pending``, ``took``, ``lane_late``,
       ``out_valid``, the buffer pointers and counts, ``inc_high_q``,
       ``resv_new``, ``write_pending``) has a synchronous reset, so one cycle
       of the synchronized reset clears it, well within the 4-cycle minimum
       of either pin. The new flops without a reset (``inc_slot``,
       ``inc_lap``, ``inc_low_q``, the head copies, ``resv_slot``,
       ``out_data``, the buffer words) are read only under one of those.
     - Reasoning. ``resets`` and ``jointreset`` pass with 21 seeds each, and
       the four-state check passes in both power-up orders. A reset inside
       the added cycle of each change is reached only by chance.
     - No fault
   * - T10
     - Revision A1
     - Neither patch in ``eco/`` needs fuzz, and the A1 bench passes. The
       decision and its next-state path are unchanged, so the 200 ps reserve
       stood as measured in run q3 (167.6 ps, R12). The changes add about
       130 flops, in the timer wheel and intake, which no layout had placed
       at the review.
     - The A1 bench (13 of 13, 500 of each). Run q5 is the first layout with
       these changes (RTL of 9913f80). On its eco layout the next-state slack
       is 222.6 ps, the farthest logic cell lies 23.7 um from a spare island
       and the utilization is 52.9% (``make next-state`` and
       ``make layout-check``). The A1 ECO on that layout reads -134.6 ps
       (R12).
     - A0 meets in runs q5 to q9. A1 misses the reserve (R12)
   * - T11
     - Bench strength at the reservation table
     - Mutant M3 frees the new entry on a selector free. It passes all ten
       bench runs of ``signoff/mpce.toml``, although in ``races`` it loses an
       entry and leaves another that holds the scanner. Seven runs with
       seeds 1 to 40 (280 runs) reached the case in 110 runs and failed in
       71 of them ("scanner still 16 ticks behind", drain time-outs), so the
       bench finds the fault only with other seeds. The check that the table
       never holds more entries than ``REF_COUNT`` counts, with the grant of
       the last cycle added, is now the assertion
       ``reservations_within_ref_count`` of the bench's checker
       (``tb/mpce_checks.sv``), bound into ``timer_wheel`` and run by
       sign-off as an extra bench. The same check stays in the frozen RTL as
       ``table_within_ref_count`` (commit 9913f80).
     - At commit 4890559 the assertion holds in the ten runs of the extra
       bench (coverage check of ``signoff/mpce.toml``) and in seeds 11 to
       30 of all ten runs (200 runs). With M3 applied to a copy
       (``tests/cases/timer_wheel_m3.patch``) ``races`` (seed 2) fails at
       5,775 ns on both assertions, and on ``reservations_within_ref_count``
       alone with the RTL assertion taken out of the copy. The bench without
       the checker passes all ten runs under M3.
     - Fixed (test)
   * - T12
     - Completion-to-retirement latency
     - ``doc/interface.rst``, section 4.2, gave 6 edges from the handshake
       on ``xp_cpl`` to ``hq_ret_valid`` with an empty FIFO, no bank stall
       and no waiting intake, and no run checked it. A completion is also
       issued only with a retirement, request, timer operation and hand-off
       credit (``doc/plan.rst``, section 3.2). In the dead-path burst of
       ``backpressure`` the expiries hold every hand-off credit, so a
       completion waits one or two cycles and retires in 7 or 8 edges. The
       specification allows at most eight cycles without bank contention,
       so the RTL meets it and section 4.2 was incomplete. The section now
       names the credits, gives 6 edges with them free and the limit of 8.
       The bench holds completions that are isolated at the ports to 8
       edges. The checker follows each completion that finds the completion
       FIFO empty and ``hq_ret`` idle, and holds it to 8 edges without a
       bank or intake stall (``retire_within_8_edges``) and to exactly 6
       with its credits free at the arbiter
       (``retire_in_6_edges_with_credits``).
     - Ten runs at commit 4890559: the bench checks 164 completions (160 at
       6 edges, and 3 at 7 and 1 at 8 in ``backpressure``), the checker 541
       (527 at 6, 12 at 7 or 8 after a hand-off wait in ``backpressure``, 2
       at 7 after a bank stall in ``onebank``). Seeds 11 to 30 of all ten
       runs (200 runs) pass. There the checker follows 11,221 completions,
       of which 257 wait one or two cycles for a hand-off credit (all in
       ``backpressure``), 27 follow a bank or intake stall (``onebank``, up
       to 9 edges) and none waits behind an aged operation. With
       ``tests/cases/ret_out_extra_stage.patch`` the extra bench fails all
       ten runs on ``retire_in_6_edges_with_credits`` (7 edges), and
       ``backpressure`` also fails the bench's own check and, with the
       error limit raised, ``retire_within_8_edges`` (9 edges). The A1 bench
       (``signoff/mpce_a1.toml``) passes all ten runs with the checker, its
       ``backpressure`` again with 3 completions at 7 edges and 1 at 8.
     - Fixed (specification and test)
   * - T13
     - Expiry bound of ``failover``, outside these changes
     - With seeds 7, 25, 27 and 31, ``expiry_beside_full_completions``
       failed with an expiry 86 cycles past its timeout against the bench's
       bound of 84, identically on 54f89d0. Each failing command lies on
       bank 15, which the scenario's flood of stale completions keeps busy.
       The bench bound counted every cycle, while the interface counts the
       two arbitration waits only in cycles with their credits available,
       which the ports do not show. The waits are now asserted in those
       cycles by the checker (``expiry_wait_within_18``,
       ``failover_wait_within_17``), and the scenario reports its latest
       expiry. The tick and the 32 cycles of the pipeline are still held in
       all cycles by the ``failover`` runs with an idle wheel (48 cycles).
     - Seeds 1 to 40 of ``failover`` pass with the checker at commit
       4890559, and the four seeds report 86 cycles.
       ``tests/cases/arbiter_wait_probe.sv`` gives for each of them an
       expiry wait of 27 cycles (17 eligible) and a reissue wait of 25 (17
       eligible), so the bound of section 4.3 with the cycles without
       credits added is 101 cycles, with ``SCAN_LAG`` taken as 0. The
       smallest margin over every first attempt of seeds 1 to 40 is 15
       cycles. With the age limit raised to 20
       (``tests/cases/cmd_pipe_age_20.patch``) the extra bench fails 7 of
       the ten runs on the two assertions, and the bench without the
       checker passes all ten.
     - Fixed (test)
   * - T14
     - Clock-gate enables
     - The new enables of the FIFO slots, the reservation table and the
       port B entry come from flops. The enable of the retirement output
       register follows ``hq_ret_ready`` (603.0 ps unplaced, section 10.1),
       and its required time at the gate is earlier than at a flop.
     - Reasoning at the review. In run q5 this enable was the worst setup
       path of the base layout, -46.4 ps at SS in sign-off, through three
       hold buffers on ``hq_ret_ready``. After the threshold-swap ECO it
       has +4.9 ps at SS in the A0 hand-off views, read into OpenSTA with
       the ``func`` SDC, and sign-off meets setup at SS with +3.2 ps.
     - Met in run q5 after the ECO

7.2 Hand mutants
----------------

Each mutant changes one guard of the new logic in a copy of the RTL, and is
run through the ten bench runs of ``signoff/mpce.toml``. The results are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Mutant
     - Change
     - Runs that fail
   * - M1
     - Scanner not held by the grant of the last cycle (``inc_slot``)
     - ``wheel`` (``lap_burst``, an expiry 32,791 cycles after intake)
   * - M2
     - Intake free may take the new table entry
     - 7 of 10
   * - M3
     - Selector free may take the new table entry
     - None before T11. ``races`` on ``reservations_within_ref_count`` and
       ``table_within_ref_count`` after it
   * - M4
     - Scanner compares the new entry's stale slot
     - None, benign (T7)
   * - M5
     - Register moved in the cycle after its grant takes its stale slot
     - 5 of 10
   * - M6
     - Arbiter needs one credit whatever the lane offers
     - ``onebank``
   * - M7
     - Lane entry moved in its grant cycle never takes the late slot
     - 10 of 10
   * - M8
     - Head read while the macro write is pending
     - 9 of 10
   * - M9
     - Output register takes the new retirement ahead of the buffer
     - ``backpressure``, ``resets``
   * - M10
     - Credit of a discard lost when it meets a pop
     - ``workload``
   * - M11
     - Reservation registers load from slot 0 while the shift is pending
     - 9 of 10
   * - M12
     - Old credit rule (the accepted intake write)
     - None, equal at the ports (T3)

7.3 Not checked
---------------

No synthesis, placement or timing run was made in this review, so the logic
depth figures of ``doc/plan.rst``, section 10.1, the next-state reserve, the
spare reach, the utilization and the clock-gate timing stand as stated there
and are unverified. The increment decode was not run through an equivalence
check. Mutants of the sign-off command, ``make model`` and the gate-level
bench were not run. A reset inside the added cycle of each change was not
directed, and rests on the reasoning of T9.

The checker of T11 to T13 takes no part in sign-off's mutant figures,
because the mutant runs simulate the flattened design, where its bind finds
no ``cmd_pipe`` or ``timer_wheel``. The mutant check at commits 193bf91 and
a5c6fe4 (one job, 4 GB) caught 27 of 30 and 17 of 20 in control logic, and
its proofs on the six survivors ran out of memory. After two bench changes
(commits 573e810 and 39597ea) the same check caught 27 of 30 and 18 of 20.
With the ``reservation_crowd`` scenario of commit 60f28d8 it caught
28 of 30 and 18 of 20. The six survivors of a5c6fe4 are given in the table below,
and the probes and reasoning behind each are in ``runs/mutants.rst``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 40 12

   * - Mutant
     - Change
     - Finding
     - Verdict
   * - 96
     - ``fo_aged`` inverted, so a reissue or cancel always goes ahead of a
       completion
     - A completion that meets one retires at 7 edges. The ``failover``
       run now holds isolated completions to exactly 6 edges while one
       command is outstanding, since every credit is then free and nothing
       is aged (``doc/interface.rst``, section 4.2). It fails seeds 1 to 12
       on a copy with the mutant, and the RTL passes seeds 1 to 40.
     - Caught
   * - 16
     - ``!fo_aged`` lost in the increment condition of the age count
     - The increment branch differs only with ``fo_eligible``, ``fo_aged``
       and no ``issue_fo``, but ``issue_fo`` is ``fo_eligible && (fo_aged
       || ...)``. The count is the same in every cycle.
     - Equivalent
   * - 95
     - Intake commit registers of ``timer_wheel`` loaded in every cycle
     - Every reader is qualified by ``commit_valid``, which is the same in
       both designs and is 1 only after a cycle in which both loaded the
       same inputs.
     - Equivalent
   * - 21
     - Bit 4 of reservation-table entry 9 lost in the scanner's compare
     - ``reservation_crowd`` (``wheel``) holds ten reservations, with a
       reissue unfiled in entry 9, and requires ``NOW`` to hold 16 ticks
       past its deadline or later. On a hand-made copy the scanner waits 16
       slots early, and ``wheel`` fails with seeds 1 to 3 and 5 to 8.
     - Caught
   * - 17
     - Latest flag of bank 15's write queue never cleared by a newer write
     - Needs a read of a word with two of its writes queued. No run made
       one, and the pairs that would show came no closer than 7 cycles,
       against 4 cycles at most in a queue. A bounded SymbiYosys check of
       ``cmd_pipe`` and bank 15 with free inputs failed on an intake write of
       one index in two successive cycles, which the engine cannot make. Not
       proved.
     - Survives
   * - 101
     - ``fo_starved`` stuck at 0 in the filing search
     - The failover requester goes ahead of intake later, by one cycle, or
       by up to ten after a failed grant (19 cycles against 9 in
       ``pressure``). A reissue moves by a few cycles within
       ``doc/interface.rst``, section 4.3, and no bound tells the two apart,
       because no port shows the scan or the reservation.
     - Survives

8 Completion claims
===================

The fault in the table below was found after the layout of run q15, by a
case above the rated throughput. The fix changes the arbitration of
``doc/plan.rst``, section 3.2, and ``doc/interface.rst``, section 4.2.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - C1
     - Commands and completions at one a cycle, ``TIMEOUT[p]`` = 900 + 4p
       and round trips of 64 cycles. The filings of one tick and the deletes
       of the commands filed four ticks earlier meet on one timer macro,
       whose queue fills. The head of the timer operation queue waits,
       its credits stop, and completions already taken on ``xp_cpl`` wait
       for a timer operation credit at the arbiter and retire up to 31
       edges after their handshake. Expiries that wait for the failover
       selector likewise hold hand-off credits that taken completions need.
     - High
     - A completion claims one timer operation credit and one hand-off
       credit from its acceptance until its issue (``cpl_claims`` in
       ``cmd_pipe``). Reissues and expiries need one credit beyond the
       claims, and ``xp_cpl_ready`` rises only while the unclaimed credits
       cover the next acceptance and one reissue or expiry.
     - ``cplcrowd`` run of the bench, which holds every completion to 8
       edges, and in the checker ``every_retire_within_8_edges`` (every
       completion without a bank, intake or aged-operation wait) and
       ``head_has_claimed_credits``.

Each of the hand copies in the table below changes one rule of the fix and
was run through the eleven bench runs of ``signoff/mpce.toml`` with the
checker bound, on the RTL of 805512d and the bench of 65e9087.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Copy
     - Change
     - Runs that fail
   * - ``tests/cases/cpl_claims_ready_open.patch``
     - ``xp_cpl_ready`` without the claims
     - ``cplcrowd``, ``wheel``, ``backpressure`` and ``pressure`` on
       ``head_has_claimed_credits``, and ``failover`` in the bench
   * - ``tests/cases/cpl_claims_one_threshold.patch``
     - One threshold after an acceptance as before it
     - ``backpressure`` on ``head_has_claimed_credits``
   * - ``tests/cases/cpl_claims_unclaimed_only.patch``
     - Reissues and expiries may take claimed credits
     - ``backpressure`` on ``head_has_claimed_credits``

The copies were not run through the bench without the checker. The change adds three survivors to the sign-off mutant draw, of which
two are now caught and one stays on an argument (``runs/mutants.rst``,
Completion claims).
