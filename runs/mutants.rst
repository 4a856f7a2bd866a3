==================
Mutant runs (RTL)
==================

``signoff run signoff/mpce.toml --only lock,design,bench,coverage,mutants``
draws 30 mutants over all modules and 20 more in control logic, and needs
26 and 14 of them caught. Both runs used the RTL of commit 7aa9233. The
second used the testbench as committed with this record.

The table below gives the four runs.

=============================== ================= ================= ================= =================
Figure                          First run         Second run        Third run         Fourth run
=============================== ================= ================= ================= =================
Lines covered                   100%              100%              passed (>= 90%)   100%
Branches covered                99.8%             99.8%             passed (>= 90%)   99.8%
Mutants caught, all             21 of 30          25 of 30          27 of 30          27 of 30
Mutants caught, control         13 of 20          15 of 20          17 of 20          17 of 20
Mutant step time (-j 4 / -j 6)  1,002 s           944 s             960 s (-j 4)      972 s (-j 6)
=============================== ================= ================= ================= =================

The third run used the RTL of commit bc11302 and the testbench with the
``pressure`` run, as committed with this record. Its step passed both bars.
The fourth ran on the frozen RTL and the testbench of commit c7b3521, with
lock, design, bench, coverage and mutants all passing; its survivors are
the three and three of the third run.

The sign-off command's equivalence proof of the survivors did not finish
in either run (Yosys was still running after 15 minutes, and its
unused-output analysis exited with -9), so every survivor counts as not
caught.

Caught by new tests
===================

The list below gives each mutant caught in the second run, the change it
makes at the ports, and the test that now shows it.

- 11, ctrl reset never seen in the core domain: ``ctrl_clk`` keeps running
  while both resets are low. Every run now checks that ``ctrl_clk_phase`` is
  0 after more than four cycles with both reset pins low.
- 93, AXI ready one ``ctrl_clk`` cycle early after a core reset: the
  ``resets`` run checks that no AXI ready rises within five core cycles
  after ``core_rst_n`` rises.
- 27 and 106, a search group offset lost and 16 slots that never count
  down: the ``slot_sweep`` scenario (``wheel``) files alone into every slot
  at every tick phase and bounds the expiry spread.
- 1, the count of slot 1022 one low after a delete: the ``slot_refill``
  scenario (``wheel``) refills one slot after a delete.
- 5, discard decoded without ``ret_valid``: duplicate completions during
  the core reset loop of ``resets``.

Caught by the pressure run
==========================

The ``pressure`` run (``+test=pressure +seed=9``, under a second) has three
scenarios. Each state was first confirmed with a hierarchical probe that is
not kept, and each check was seen to fail on a hand-made copy of the RTL with
the mutant's change.

- 13, one group's any-flag stuck at 0 at level 2: ``group_full`` holds NOW,
  fills every slot from 511 to 567 with four filings, then files one command
  for slot 511 and one for 568. The first must spill to 568 and expire within
  32 cycles of the second. On the mutant it expired 8 ticks late.
- 2, a cancel that takes no timer credit: ``timer_crowd_cancel`` puts every
  filing and delete of a tick on one timer macro and cancels the commands of
  a dead path. On the mutant ``REF_COUNT`` reads 38 after every command has
  retired. ``timer_crowd`` repeats the load with one reissue each.
- 101 and 104 (control) are caught by the same run.

Survivors
=========

- 16 and 95 change no output. In 16 the age counter's branch differs only
  when an aged, eligible failover operation is not issued, which the issue
  condition never allows. In 95 the intake commit registers load every
  cycle, and every reader is qualified by ``commit_valid``, which is the
  same in both designs.
- 17 shows only when two writes to one word of bank 15 are queued as a read
  of that word is registered. No run reaches it: the write pairs that can
  meet in the queue at ``FIFO_DEPTH`` 4 end in DONE, and DONE ORed with the
  older entry decides as DONE alone. The pairs that would show need 9 to 10
  cycles of uninterrupted bank-15 reads, which the bank credits do not
  allow. It may be unobservable at this depth, which is not proved.
- 19 shows only with ten or more reservations held at once. At most five
  were seen in any run, because the failover selector holds one reservation
  before its operation issues.
- 95, 96 and 102 (control) survive, within the control bar.

The ``slot_refill`` scenario turns the early-expiry check off for its six
commands because it changes ``TICK`` while they are filed. Its spread bound
and the five-cycle AXI bound are tighter than ``doc/interface.rst`` states.

Fifth and sixth runs
====================

Both runs used ``signoff run signoff/mpce.toml --only
lock,design,bench,coverage,mutants -j 1`` under a 4 GB limit, on the frozen
RTL. The fifth ran at commit a5c6fe4, whose testbench already held the
isolated-completion bound of 8 edges. The sixth ran at commit 39597ea with the
two bench changes described below. The draw is the same in both, because no
RTL changed. In both runs the proofs on the survivors stopped with
``std::bad_alloc``, so every survivor counts as not caught.

The table below gives both runs.

=============================== =============== ===============
Figure                           Fifth run       Sixth run
=============================== =============== ===============
Bench runs passed                10 of 10        10 of 10
Lines covered                    100%            100%
Branches covered                 99.8%           99.8%
Mutants caught, all              27 of 30        27 of 30
Mutants caught, control          17 of 20        18 of 20
Survivors, all                   16, 17, 21      16, 17, 21
Survivors, control               95, 96, 101     95, 101
Mutant step time (-j 1)          797 s           939 s
=============================== =============== ===============

Caught by new tests
-------------------

- 96 (control), ``fo_aged`` inverted in ``cmd_pipe``: a waiting reissue or
  cancel goes ahead of a completion in every cycle. Completions then retire
  one edge late when they meet one, within the bound of 8 edges that the
  bench checked. In the phases of ``failover`` that keep one command
  outstanding, every credit is free and nothing can be aged, so the bench now
  holds an isolated completion there to exactly 6 edges
  (``doc/interface.rst``, section 4.2). The sixth run catches it in
  ``test=failover,seed=3``::

     CHECK FAIL cycle 22034: isolated completion taken at cycle 22026 (tag 5271) retired 7 edges after its handshake, 6 with every credit free

  Applied by hand to a copy of the RTL, the mutant fails ``failover`` with
  seeds 1 to 12, and the RTL passes seeds 1 to 40.

Survivors
---------

- 16 changes no output. The age count of a failover operation takes its
  increment branch under ``fo_eligible && !fo_aged``, and the mutant drops
  ``!fo_aged``. The two differ only in a cycle with ``fo_eligible``,
  ``fo_aged`` and no ``issue_fo``, but ``issue_fo`` is ``fo_eligible &&
  (fo_aged || ...)``, so such a cycle does not exist. The count therefore
  takes the same value in every cycle, and the counter never passes 16.
- 95 changes no output. The intake commit registers of ``timer_wheel``
  (``commit_slot``, ``commit_lap``, ``commit_index``, ``commit_gen``) load in
  every cycle instead of only with ``intake_commit_valid``. Every reader
  (the intake free of the reservation table, the port A push and its head
  copy, and the ``delete_before_insert`` assertion) is qualified by
  ``commit_valid``, which is ``intake_commit_valid`` of the cycle before and
  is the same in both designs. When ``commit_valid`` is 1, both designs
  loaded the registers from the same inputs at the previous edge.
- 21 loses bit 4 of the slot of reservation-table entry 9 in the scanner's
  compare. The scanner would then pass an unfiled reservation held in that
  entry, and the reissue would expire one lap late. The new
  ``reservation_hold`` scenarios of ``wheel`` hold one reissue with its
  reservation in either half of a 32-slot group until ``SCAN_LAG`` reaches
  4, so they show the same fault in entry 0: with bit 4 lost in every entry
  of a hand-made copy, ``reservation_hold_upper`` fails with seeds 1 to 8,
  on ``SCAN_LAG`` and on the expiry, 15,965 cycles after the reissue. The
  table fills from entry 0, and entry 9 needs ten reservations at once. A
  probe on the ten runs saw at most five, and a crowd of reissues and intake
  on one timer macro (``timer_crowd`` with the path 6 and 7 timeouts on that
  macro) also reached five. No run reaches entry 9, so 21 stays a survivor.
- 17 shows only when a read of a bank-15 word is registered while two
  writes of that word are queued. A probe on all sixteen banks found no such
  read in the ten runs, the longest stay of a write in a queue was 4 cycles,
  and two writes of one word came as close as one cycle apart only in pairs
  that end in DONE of the same generation, where the ORed entry decides as
  DONE alone. The pairs that would show (a DONE followed by the next
  generation's intake write, or an expiry followed by its reissue) came no
  closer than 7 cycles, in ``onebank``. A write at the head of its queue
  drains in the first cycle without a read, and with one write queued the
  other three credits allow at most three reads in any six cycles, because
  a credit serves its next read six cycles after the last at the earliest.
  This is an argument, not a proof, and 17 stays a survivor.
- 101 changes when the failover requester of the filing search goes ahead
  of intake. Without ``fo_starved`` it waits for a cycle in which port A was
  launched before, which costs one cycle, and after a failed grant it waits
  a further eight. A probe on ``pressure`` saw reservation waits of up to 19
  cycles against 9 on the RTL. At the ports this only moves a reissue by a
  few cycles within the bounds of ``doc/interface.rst``, section 4.3. A
  directed reissue beside intake at one command a cycle (16 rounds at the
  same tick phase, not kept) left at the same cycle on the RTL and on the
  mutant with the timer macros spread, and one to six cycles either way
  with them crowded, so no bound of the interface tells them apart. 101
  stays a survivor.

The A1 patches still apply without fuzz to the changed testbench, and
``signoff run signoff/mpce_a1.toml --only lock,design,bench`` at commit
8cc957a passed its bench, 13 of 13, with 500 commands and 500 completions
per 1,000 cycles. The ten bench runs took 10.0 s together in the sixth run,
against 8.1 s in the fifth.

The ``scanner_hold_upper`` scenario and its NOW window are removed. A probe
showed that neither ``scanner_hold`` run made the scanner wait at a
reservation: the queued reissues expire again and fill the hand-off queue,
so the scan stalls before the reserved slot.

Seventh run
===========

The seventh run used ``signoff run signoff/mpce.toml --only
lock,design,bench,coverage,mutants -j 1`` under a 4 GB limit at commit
60f28d8, which adds the ``reservation_crowd`` scenario to ``wheel``. The RTL
is unchanged, so the draw is that of the fifth and sixth runs.

The table below compares it with the sixth run.

=============================== =============== ===============
Figure                          Sixth run       Seventh run
=============================== =============== ===============
Bench runs passed               10 of 10        10 of 10
Lines covered                   100%            100%
Branches covered                99.8%           99.8%
Mutants caught, all             27 of 30        28 of 30
Mutants caught, control         18 of 20        18 of 20
Survivors, all                  16, 17, 21      16, 17
Survivors, control              95, 101         95, 101
Bench runs, simulation time     10.0 s          6.6 s
=============================== =============== ===============

The mutant step took 778 s. Its proofs on the survivors again stopped with
``std::bad_alloc``, so every survivor counts as not caught. Mutant 21 is
now caught in ``test=wheel,seed=5`` by the scenario described below.

Mutant 21
---------

The reservation table allocates its lowest free entry, intake frees the
lowest entry that holds its slot and a timer operation the highest, so an
unfiled reservation sits in entry 9 only while entries 0 to 8 are held. Up
to the sixth run no bench run held more than five. ``reservation_crowd``
holds ten as follows:

- Eight give-ups fill the request queue with cancels while ``xp_req_ready``
  is low. Nine commands on path 0 then expire, the first reissue (path 1)
  waits with its reservation, and ``NOW`` is held (``TICK`` 4,000).
- 288 commands on path 2 fill three of every four slots in a window of 96
  slots, so intake filings with deadlines in the window can only go to the
  first reissue's timer macro. Intake on paths 3 to 6, in turn, keeps that
  macro's queue full, and the timer operation queue waits behind the first
  reissue.
- ``xp_req_ready`` rises for exactly eight cycles. The eight cancels leave,
  eight reissues take the request credits and wait in the timer operation
  queue, and the ninth is reserved, with no request credit, while intake
  holds the other entries. One lane of the reissue deadline slot is taken
  beforehand, so the ninth reissue is alone in the next slot and keeps its
  entry when the others are filed.
- Intake stops and ``TICK`` returns to 16. The scanner passes every slot up to
  the ninth reissue's slot and waits there, so ``NOW`` must hold 16 ticks
  past the reissue deadline or later (``doc/interface.rst``, sections 4.3
  and 7.3). The scenario requires a hold between 16 and 24 ticks past it.

A probe bound into ``timer_wheel`` (not kept) saw ten entries held and the
ninth reissue in entry 9 at the scanner for 422 cycles of ``test=wheel,seed=5``.
With bit 4 lost in entry 9 alone, on a hand-made copy of the RTL, the
scanner waits 16 slots early and the scenario fails::

   CHECK FAIL cycle 4553: scenario reservation_crowd: NOW held at 54 with SCAN_LAG 16, expected 16 ticks past the reserved slot at or after 52.

The copy fails ``wheel`` with seeds 1 to 3 and 5 to 8. With seed 4 the
reissue takes a lower entry and the copy passes. The RTL passes the ten runs
and ``wheel`` with seeds 1 to 8. ``wheel`` now takes 86,685 cycles
against 85,457. It depends on the cycle timing of the search, the timer queues and
the reservation table, so a change there can move the reissue to another
entry, and the probe is then needed again.

The A1 patches apply to the changed testbench with offsets and no fuzz. On a
patched copy, the A1 bench's ``wheel``, ``a1`` and ``workload`` runs pass
(``+a1``, seeds 5, 10 and 1), ``reservation_crowd`` included, with 500
commands and 500 completions per 1,000 cycles. The full A1 sign-off bench was
not run.

Mutant 17
---------

A bounded check was tried with SymbiYosys (``smtbmc yices``) on ``cmd_pipe``
and ``bank_port`` 15, with the SRAM's read data and every other input of
``cmd_pipe`` free after the memory clear, and the assertion that no read of a
word is registered while two writes of that word are queued. It failed in the
ninth cycle after the clear: the free intake lane writes index 0x00F in two
successive cycles while an expiry and a completion of that index are issued,
so the completion's read finds both writes queued. ``cmd_intake`` writes an
index once per command and the host reuses an index only after its
retirement, so the engine cannot reach this trace. A proof needs those rules
and the transport's as assumptions, or the whole engine from reset past its
256-cycle clear, with its 20 macros, within 4 GB. Neither was done in the time
of this run, so 17 is not proved unreachable. It stays a survivor on the
argument of the sixth run, and the harness is not kept.

Mutant 101
----------

``doc/interface.rst``, section 4.3, bounds a reissue only by a sum from its
filing, in which the reservation wait is part of the 32-cycle pipeline term
from the scan to ``xp_req``. No port shows the scan or the reservation, the
tick phase of a filing is known only through ``NOW``, read over AXI4-Lite,
and a first attempt takes the ``NOW`` of some cycle after its handshake on
``hq_cmd``, with no stated bound (section 4.1). The mutant's extra wait (up to 19 cycles against 9 in the sixth
run's probe) therefore has to be told apart inside that sum. On the bench's
own measure, the latest expiry past its timeout, the mutant was never later
than the RTL: 81 and 81 cycles in ``failover``, 684 and 670 in ``pressure``,
280 and 260 in ``workload`` (RTL first, hand-made copy, seeds as in
sign-off). A directed sweep of filing phases against a contended
reservation search was not built, so 101 stays a survivor on the written
argument.

Eighth run: the flat-vector RTL
===============================

``make mutants`` (``signoff run signoff/mpce.toml --only
lock,design,bench,coverage,mutants -j 8``, held to 20 GB of address space)
ran on the RTL of commit f5e9d3a, in which the timer wheel's slot levels are
one vector instead of an array of words (``doc/plan.rst``, section 10), and
``make a1-mutants`` (``-j 2``) on its A1 copy. The proofs on the
survivors, which had stopped on memory in every run before, now end within
their limits: the read of the array as a memory was their cost too.

=============================== ================== ==================
Figure                          A0 (f5e9d3a)       A1 copy (f5e9d3a)
=============================== ================== ==================
Bench runs passed               13 of 13           13 of 13
Lines covered                   100.0%             passed
Branches covered                99.8%              passed
Mutants caught, all             29 of 30 (96.7%)   29 of 30 (96.7%)
Mutants caught, control         19 of 20 (95.0%)   19 of 20 (95.0%)
Proved equivalent               16, 95             16, 95
Survivors                       17, 100            17, 100
Mutant step time                334 s (-j 8)       957 s (-j 2)
Peak resident memory            1.4 GB             1.5 GB
=============================== ================== ==================

16 and 95 are now proved to change no output, as argued above. 17 is the
bank-15 write pair of the sixth run and stays a survivor on that argument.
100 (``fo_starved`` stuck at 0 in ``timer_wheel``) removes the same
starvation rule whose loss the argument for 101 above covers, and stays a
survivor on that argument. The proofs on 17 and 100 ended undecided within the check's 20 s of
CPU, so neither is shown reachable or unreachable. No test was added in
this run.

Completion claims
=================

The completion claims of commit 805512d change the credit rules of the
arbiter (``doc/plan.rst``, section 3.2), and the same draw then let three
mutants survive that the eighth run's bench had caught.
``signoff run signoff/mpce.toml --only design,bench,coverage,mutants -j 6``
(held to 20 GB of address space) ran at 805512d with the bench of that
commit, again with the ``cplcrowd`` run of 65e9087, and once more with the
two scenarios below. The results are given in the table below.

=============================== ============= ============= ==================
Figure                          805512d       65e9087       Two scenarios
=============================== ============= ============= ==================
Bench runs passed               13 of 13      14 of 14      14 of 14
Lines, branches covered         100%, 99.8%   100%, 99.8%   100%, 99.8%
Mutants caught, all             27 of 30      27 of 30      29 of 30
Mutants caught, control         18 of 20      18 of 20      18 of 20
Proved equivalent               16, 95        16, 95        16, 95
Survivors                       2, 17, 20,    2, 17, 20,    17, 99, 100
                                99, 100       99, 100
Mutant step time                392 s         391 s         376 s
=============================== ============= ============= ==================

Mutant 2 makes a give-up cancel take a timer operation credit too, which
comes back one cycle after its decision. With the claims, ``xp_cpl_ready``
needs three unclaimed credits, so in ``timer_crowd_cancel`` the borrowed
credit never left a taken completion without one. The new scenario
``cancel_crowd`` of ``pressure`` holds ``NOW``, jams one timer macro with
the filing window of ``reservation_crowd`` (now the task ``fill_window``),
lets seven reissue commits wait in the timer operation queue and sends
twelve give-up cancels after them, then offers completions. Every command
must retire once and ``REF_COUNT`` return to 0. On a hand copy
(``tests/cases/cancel_takes_timer_credit.patch``) the credit count wraps,
and the check fails ``pressure`` seed 9 at cycle 27,445 with 7 reissues out
before the completions and 438 commands outstanding. Seeds 1 to 8 fail on
the copy and pass on the RTL. ``pressure`` grows from 19,831 to 26,913
cycles.

Mutant 20 loses bit 4 of reservation entry 9 in the scan hold. A reissue
now issues only with three free timer credits, so only six reissue commits
can wait, and the reissue that ``reservation_crowd`` left unfiled landed in
entry 2. The scenario now expires eight commands, lets seven cancels out,
takes two lanes of the deadline slot and places one path-7 filing at
position 69 of the jam stream, which is granted into entry 9 while entries
0 to 8 are held. Intake then frees the lowest entry of its slot, and the
eighth reissue's reservation (slot 54) stays in entry 9. A probe found odd
positions 43 to 97 to work. On a hand copy
(``tests/cases/scan_hold_entry_9_bit_4.patch``) ``wheel`` seed 5 fails at
cycle 4,549 with ``NOW`` held at 54, against 16 ticks past the reserved slot
at or after 52. Seeds 1 to 8 fail on the copy and pass on the RTL. The
scenario rests on exact cycle timing, so a change in the arbiter or the
filing search may need the probe again.

Mutant 99 inverts the charge of the issue register in ``timer_open``
(``tests/cases/timer_open_issued_inverted.patch``) and differs only at a
timer count of 1. With a credit charged in the cycle before, it would issue
a head completion that has no credit, which the claims rule out
(``head_has_claimed_credits`` holds in every run with the checker). With no
charge, it holds back a head completion that has exactly its claimed
credit, which by reading the arbiter happens only after the head waited for
a bank, its command's write, an aged operation or the memory clear, where
``doc/interface.rst``, section 4.2, gives no bound, or for a retirement or
request credit, which the ports do not show. A probe over the eleven runs
found no cycle of the second kind outside ``backpressure``, whose readies
are random. This is an argument, not a proof, and 99 stays a survivor. 17
and 100 stay on the arguments above.
