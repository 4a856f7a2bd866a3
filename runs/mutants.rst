==================
Mutant runs (RTL)
==================

``signoff run signoff/mpce.toml --only lock,design,bench,coverage,mutants``
draws 30 mutants over all modules and 20 more in control logic, and needs
26 and 14 of them caught. Both runs used the RTL of commit 7aa9233. The
second used the testbench as committed with this record.

The table below gives both runs.

=============================== =============== ===============
Figure                           First run       Second run
=============================== =============== ===============
Lines covered                    100%            100%
Branches covered                 99.8%           99.8%
Mutants caught, all              21 of 30        25 of 30
Mutants caught, control          13 of 20        15 of 20
Mutant step time (-j 4 / -j 6)   1,002 s         944 s
=============================== =============== ===============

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

Survivors
=========

- 16 and 95 change no output. In 16 the age counter's branch differs only
  when an aged, eligible failover operation is not issued, which the issue
  condition never allows. In 95 the intake commit registers load every
  cycle, and every reader is qualified by ``commit_valid``, which is the
  same in both designs.
- 2 shows only when the timer-operation credits are used up as a cancel
  issues, 13 only for one group flag when the deadline's group is full from
  the deadline on, 17 only when two writes to one word of bank 15 are queued
  as a read of that word is registered, and 19 only with ten or more
  reservations held at once. No run reaches these states yet; each needs a
  directed test.
- 96, 101, 102 and 104 (control) survive as well, within the control bar.

The ``slot_refill`` scenario turns the early-expiry check off for its six
commands because it changes ``TICK`` while they are filed. Its spread bound
and the five-cycle AXI bound are tighter than ``doc/interface.rst`` states.
