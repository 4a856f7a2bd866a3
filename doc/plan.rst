=====================================
Cheddar-MPCE block specification
=====================================

1 Function
==========

``mpce`` is the multipath completion and failover engine of one NVMe-oF queue
group. It tracks up to 4,096 outstanding commands across up to eight transport
paths, retires the first valid completion of each command to the host, and
turns every later completion into a cancel. When a path times out, the engine
reissues the command on a healthy alternate path, or gives it up with an error
completion once the attempt limit is reached. The DPU carries four instances.
This document covers one.

The block is one flat level on ASAP7 at 1.0 GHz. Its ports, data formats,
registers and the outcome of every request are specified in
``doc/interface.rst``. This document gives the design behind them, with its
clocking, floorplan and budgets.

1.1 Normal operation
--------------------

The host queue manager offers a command on ``hq_cmd`` with its command ID, host
tag, allowed paths and the path it was sent on. The engine reserves a timer slot
for the command's deadline and then writes a new entry into the command map.
Transport returns a completion on ``xp_cpl`` with the path that carried it.
The engine reads the entry, decides in one cycle whether the response is valid,
and retires the received CQE to the host on ``hq_ret`` with the command ID
replaced by the host tag. If other paths still hold a copy, one cancel with the
mask of those paths leaves on ``xp_req``. The timer reference of the command is
deleted at the same time.

The engine sustains one command and one completion every two cycles, which is
500 million of each per second. A completion reaches ``hq_ret`` six cycles
after its handshake when its bank has room and the outputs are ready.

1.2 Expiry and failover
-----------------------

A command that is still outstanding when the scanner passes its deadline slot
expires. The expiry clears the health bit of the path that carried the command
and hands the command to the failover selector, which picks the next healthy
allowed path that holds no copy and returns a reissue. At the attempt limit, or
with no such path, the selector returns a cancel instead, and the host receives
an error completion.

1.3 Units
---------

The block is divided into the units below. Each is one module in its own file.
SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x64``,
``clock_gate`` and ``sync_cell``.

=================== =================================================================
Unit                Function
=================== =================================================================
``cmd_intake``      East command FIFO, two timer reservation ports, entry build, lane
``cpl_match``       West completion FIFO, lookup request, CQE payload sent east
``cmd_pipe``        Issue arbiter, one-cycle decision, forwarding, decision actions
``bank_port`` (16)  One command-map bank with its write queue and registers
``timer_wheel``     Four macros, slot counts, filing search, macro queues, scanner, tick
``failover_sel``    Path health, round-robin path choice, reissue reservation
``ret_out``         Pending payload queue, retirement FIFO, error CQE build
``req_out``         West FIFO for reissues and cancels
``axil_regs``       AXI4-Lite slave on ``ctrl_clk``, register file on ``core_clk``
``clk_rst``         ``ctrl_clk`` divider, reset synchronizers, phase signal
=================== =================================================================

1.4 Sizing
----------

``FIFO_DEPTH`` is 4, the smallest depth that the specification accepts. It sets
the command and completion FIFOs and the sixteen bank write queues, and the
pending payload queue has ``FIFO_DEPTH`` + 8 = 12 entries. The block is above
its planned size at every depth, so the depth sits at its lower bound. The
``workload`` run must hold the rated throughput at this depth.

The four decision output queues (retirement, request, hand-off and timer
operation) have 8 entries whatever ``FIFO_DEPTH`` is. A credit taken at issue
returns about nine cycles later, at the decision when it is unused and from the
consumer when it is used. At one completion every two cycles about 4.5 credits
of each queue are therefore in flight, and a depth below five holds completions
under the rated rate.

ASAP7 has no flop with an enable, so every storage flop would otherwise need a
hold multiplexer. Synthesis inserts clock gates instead: each register group
with a common enable gets one ``ICGx1`` before flop mapping, with its test
enable tied low, and the test enable is joined to ``scan_en`` after floorplan.

The flops of the main storage at ``FIFO_DEPTH`` 4 are derived in the table
below.

===================================== ========================= ==========
Storage                               Arithmetic                Flops
===================================== ========================= ==========
Bank write queues                     16 x 4 x (8 + 64)         4,608
Bank request and read registers       16 x (8 + 64)             1,152
Timer slot counts                     1,024 x 4                 4,096
Pending payload queue                 12 x 112                  1,344
Retirement FIFO                       8 x 128                   1,024
Request FIFO                          8 x 64                    512
Command and completion FIFOs          4 x 43 + 4 x 34           308
Timer macro queues                    4 x 8 x 26                832
Slot-word buffers                     4 x 2 x (8 + 64)          576
Hand-off and timer operation queues   8 x 31 + 8 x 27           464
Total                                                           14,916
===================================== ========================= ==========

Each step of ``FIFO_DEPTH`` adds 16 x 72 + 43 + 34 + 112 = 1,341 flops.

The specification gives about 50,000 placed cells as an estimate. With
``FIFO_DEPTH`` at its lower bound and no unit cut or padded, the planned size
is corrected to the design as built: 76,440 cells after synthesis and 96,137
placed cells, taps and fill aside, in the final layout of run q2. The ceiling
on synthesized cells in the specification's limits is unchanged. The first
synthesis without clock gates, at ``FIFO_DEPTH`` 8, gave 150,018 cells. With
clock gates at ``FIFO_DEPTH`` 4, before the area work on the timer wheel and
with output queues of 4, it gave about 84,600 cells and 11,096 um2 of standard
cells. The floorplan is sized from that figure (section 7.1).

2 Command map
=============

The command map holds one 64-bit entry for each of the 4,096 command indices in
16 single-port banks of 256 words (``fakeram_256x64``). The command ID on every
interface is ``{generation[3:0], index[11:0]}``. Banks are interleaved by the
low index bits, so an entry lives in bank ``index[3:0]`` at word ``index[11:4]``.
An entry records the state (free, live, expired, done), the issuing path, the
allowed paths, the attempt count, the generation, the timer slot that holds its
reference, the host tag, and the paths that hold a copy. These take 55 of the
64 bits. The bit positions are given in ``doc/interface.rst``, section 3.

A core reset starts a clear of every word to zero (free) in the 256 cycles after
the reset ends, in which each bank and timer macro writes zeros through its own
port. Both ready outputs toward the host and the transport stay low until the
clear is done.

2.1 Bank access
---------------

Only the decision slot issues reads, one per cycle, so every read has the same
latency and a read in flight never waits. A bank serves the read first and
drains one queued write in each cycle without a read.

A bank takes at most one write per cycle. An intake write is accepted only when
its bank differs from the bank of the operation in the decision stage, whether
or not that decision writes, because the write-back of that decision is
registered at the same edge. One select in front of each queue therefore serves
every entry, and each entry has one data source and one enable.

The request register matches the read address against the bank's queued writes
with a one-hot pointer, because only the newest write to a word keeps its
latest flag. The read register takes the matched queue entry or the SRAM data
under a registered select. Writes queued after the match are caught by
forwarding at the decision (section 3.3).

2.2 Bank load
-------------

The bank load at full rate follows from the decision slot and the intake lane.
The table below assumes command indices spread evenly over the banks, as a host
that allocates indices in order will give.

=========================================== ============== ==============
Access                                      All banks      Per bank
=========================================== ============== ==============
Reads (completions at 0.5 per cycle)        0.5            0.031
Decision write-backs                        0.5            0.031
Intake writes                               0.5            0.031
Total, without timer work                   1.5            0.094
Total, decision slot fully used             2.5            0.156
=========================================== ============== ==============

Each bank is busy in at most 16% of cycles on average, so a write queue drains
within a few cycles and the credit stall is rare. With every command on one
bank, each command costs three accesses of that bank (intake write, read,
write-back), so the rate falls to at most one command and one completion every
three cycles.

3 Decision pipeline
===================

Every operation on an existing entry passes one decision slot in ``cmd_pipe``,
which takes one operation a cycle. Intake does not use the slot. It writes its
entry through a separate lane into the bank write queue and into the
forwarding history, so intake and completions at full rate leave half of the
slot for timer work.

3.1 Stages
----------

The table below gives the stages of a completion, counted from its handshake at
edge 0. Reissues, cancels and expiries are issued from the heads of their own
queues and follow the same stages from edge 1.

====== ====================================================================
Edge   Stage
====== ====================================================================
0      Completion in the west FIFO. The CQE is captured for the relay east.
1      Issue register at the arbiter, next to ``cmd_pipe``.
2      Request register in the bank's pin channel, with the queued-write match.
       The CQE reaches the pending payload queue.
3      The SRAM captures the address. Data out 240 ps after the clock (derated).
4      Read register beside the macro.
5      Decision register. Sixteen read registers reduced, forwarded, decided.
6      Retirement FIFO output register, ``hq_ret_valid``.
====== ====================================================================

The retirement FIFO is the output register with a circular buffer of seven
entries behind it. Every retirement is written into the buffer, and one that
finds the buffer empty also goes straight to a free output register, as at
edge 6. ``hq_ret_ready`` then selects only the output register, the read
pointer and the counts.

3.2 Credits and arbitration
---------------------------

The issue arbiter holds a credit count for each bank write queue, writes in
flight included, and for each decision output queue. Every decision operation
takes one credit of its bank at issue, which returns one cycle after the
decision when the decision writes nothing. Every intake write takes one credit
of its bank, and the bank returns one credit for each write it drains. The
intake lane has first claim on a bank's last credit, so the arbiter needs two
credits for the bank that the lane offers in the same cycle, whether or not
intake is accepted then. The offer is read from the lane's flops, which keeps
the acceptance off the arbiter's path. A full queue therefore stalls an
operation before its read, never after.

The output credits that each operation takes at issue are given in the table
below. A credit that the decision does not use returns one cycle after the
decision, so a full output stalls the slot before a read and never drops a
result.

========================= =================================================
Operation                 Output credits taken at issue
========================= =================================================
Completion                Retirement, request, timer operation, hand-off
Reissue                   Request, timer operation
Cancel (give-up)          Retirement, request
Expiry                    Hand-off
========================= =================================================

A completion holds a hand-off credit that revision A0 always returns, so that
revision A1 can hand a type-3 completion over without a change to the arbiter.
Every completion pushes exactly one retirement action (retire or discard), so
``ret_out`` pops its payload queue in step with the decisions.

The timer operation queue returns a credit only when its head moves into a
macro queue. A macro completes about one read-modify-write every two cycles
when its operations change words, and at one command and one completion a
cycle the filings of a tick and the deletes of the commands filed four ticks
earlier can meet on one macro and stop the credits for many cycles. Expiries
likewise hold hand-off credits until the failover selector takes them. A
completion in the west FIFO therefore claims one timer operation credit and one
hand-off credit from its acceptance until its issue (``cpl_claims``). A
reissue or an expiry needs three unclaimed credits of its queue, so it leaves
the claims and one credit more. ``cpl_match`` raises ``xp_cpl_ready`` only
when the next acceptance and one such reissue or expiry are covered. The claim
count sees an acceptance one cycle late, so the registered ready needs three
unclaimed credits by the count, or four in the cycle of an acceptance. Timer
work that piles up then holds completions before their handshake, never after
it.

An operation is eligible when it is valid, its credits are available and the
memory clear is done. The arbiter grants in the order below:

#. an aged reissue or cancel,
#. an aged expiry,
#. a completion,
#. a reissue or cancel,
#. an expiry.

A reissue, cancel or expiry is aged once it has been passed over in 16 eligible
cycles. A reissue or cancel at the head of its queue is therefore issued within
17 eligible cycles, and an expiry within 18, because an aged reissue or cancel
can go ahead of it once more. Completions at one per cycle cannot starve the
timer work, and every expiry is decided well within 24 ticks (384 cycles at a
``TICK`` of 16) of its scan, as the protocol model requires (section 9.1, F3).

3.3 Forwarding window
---------------------

The request register at edge 2 sees the write queue as it stood before edge 2.
A bank enqueues a bus write one edge after the bus register, so the match
covers every write-back and intake write registered on the buses by edge 0.
The writes registered at edges 1 to 4, one write-back and one intake write at
each, are caught at the decision instead. The table below gives where each of
them is compared and the order in which matches are taken.

========================= ============================================= ==========
Bus registers at edge     Compared                                      Priority
========================= ============================================= ==========
4 (intake, write-back)    In the decision cycle. The index match is     1, 2
                          registered at edge 4, only the valid bits
                          are late.
3, 2, 1                   One cycle early, newest first (intake before  3
                          write-back at each edge), registered at edge
                          4 as one result.
0 and earlier             Queued-write match at the request register    4
                          or SRAM data, in the read register.
========================= ============================================= ==========

The two buses of one edge never carry the same bank (section 2.1), so their
order within an edge does not matter. Only one select lies on the one-cycle
path after the read data: the forwarded entry comes from registers and is
decided in parallel with the read data, and the match picks one of the two
results.

The forwarding makes the same command safe in back-to-back cycles. A
completion, an expiry and a reissue of one command may reach the slot in
consecutive cycles in any order, and each decision sees the result of the one
before it.

3.4 Completions that overtake their intake
------------------------------------------

Transport can answer a command within a few cycles of its handshake on
``hq_cmd``, before the command has left ``cmd_intake``. ``cmd_intake`` exports
the index of every command that it holds and has not yet written (its FIFO
slots, both reservation registers and both lane entries, ``FIFO_DEPTH`` + 4 in
all). A completion whose index matches one of them waits at the head of the
completion queue. Reissues, cancels and expiries may go ahead of it, and the
order of retirements is kept. A completion may therefore arrive at any time
after its command's handshake, but not in the same cycle.

3.5 Decision actions
--------------------

The decision takes the entry, the operation and the path state, and gives the
new entry, the write-back and the output actions. The table below lists the
actions of each operation when its checks pass. The checks and the cases that
drop an operation are given in ``doc/interface.rst``, section 4.

================= ==================== ===============================================================
Operation         New state            Actions
================= ==================== ===============================================================
Completion        done                 Retire the CQE, clear the path's copy, cancel other copies,
                                       delete the timer reference of a live entry
Late completion   unchanged            Discard the payload, cancel the responding path's copy
Expiry            expired              Clear the path's health bit, hand the command to the selector
Reissue           live                 New path and slot, attempt + 1, path added to copies, commit
                                       the reservation, reissue sent
Cancel (give-up)  done                 Cancel every copy, error completion to the host
================= ==================== ===============================================================

A completion and a failover operation compare all four generation bits. An
expiry compares generation bits 1:0 and the slot it was scanned from. A
reissue or cancel from the selector that no longer matches the entry (state
not expired, or a different generation or attempt count) is dropped, and the
reservation of a dropped reissue is released.

The timer operations of the decision follow three rules:

* A delete is sent only when a live entry retires. It carries the slot recorded
  in the entry, the index and generation bits 1:0. An expired entry's reference
  has already left the wheel with its scan, so its retirement deletes nothing.
* An accepted reissue sends a commit, and a dropped reissue sends a release.
  Both carry the slot and lap bit of the reservation.
* A cancel from the selector sends no timer operation, because the expiry
  already removed the reference.

The hand-off to the selector carries the command ID, the attempt count, the
issuing path and a mask of allowed paths that hold no copy (``allowed &
~copies``). ``alternate path available`` is ``allowed & ~copies & PATH_ENABLE &
PATH_HEALTH & ~own path``, where the own path is the responding path for a
completion and the issuing path otherwise. ``attempt limit reached`` is
``attempt >= ATTEMPT_LIMIT``. The hand-off is marked give-up when either says
so in the decision cycle.

A failover cancel uses the entry's copies as its mask and the lowest path of
the mask as its path, and the entry keeps its copies when it goes done. A
retirement keeps every field but the state and the responding path's copy bit.
The health clear goes to the entry's issuing path, and ``TYPE3_COUNT`` is
updated one cycle after the decision to keep its adder off the decision path.

Revision A0 already brings the status code type of each completion to the
decision register, counts type-3 responses for each path, and computes
``alternate path available`` and ``attempt limit reached`` for every operation
(section 8).

4 Timer wheel
=============

The timer wheel holds one 16-bit reference for each outstanding command in 1,024
slots of four lanes. The slots are 256 words of four ``fakeram_256x64`` macros,
and slot ``s`` is word ``s[9:2]`` of macro ``s[1:0]``, so consecutive slots lie
in different macros. A reference holds a valid bit, a lap bit, the command index
and generation bits 1:0.

4.1 Tick and scanner
--------------------

The tick counter ``NOW`` (10 bits) advances every ``TICK`` core cycles. A
``TICK`` below 16 is taken as 16, and the tick length is registered, so a
register write takes effect one cycle later. The counter and ``NOW`` hold during
the memory clear.

The scanner position trails ``NOW``, and the scanner lag is their difference.
Slot ``S`` is scanned once ``NOW`` has moved past it. The position advances
when a scan is queued, and one scan is in flight at a time. The next scan waits
until every expiry of the previous one has been taken by the issue arbiter and
the slot count has stepped down for each. A slot with a count of zero is still
read. The scanner does not read a slot that holds an outstanding reservation
(section 4.2). Without that hold, the scanner could pass the slot of a reissue
that the selector has reserved and the decision has not yet committed, and the
reference would then wait a full lap.

When the lag is 16 at the end of a tick, the tick counter waits at its last
count, and ``NOW`` advances in the first cycle in which the lag is below 16.
Deadlines then become later, the lag never exceeds 16, and filing never waits
for the scanner.

A scan reads the slot word, clears the lap bit of every valid reference that
has one and keeps it, and sends every other valid reference to the expiry
queue in lane order with the slot number. Those lanes are cleared and the word
is written back.

4.2 Filing
----------

A filing first reserves a slot and later commits its reference into it, so the
entry always records the slot that holds the reference. Intake has two
reservation ports (A and B) and the failover selector has one. The selector
learns the slot and the lap bit in the cycle of its grant. Intake learns them
in the cycle after the grant, from flops of the timer wheel, because its units
lie at the east edge.

``cmd_intake`` loads successive commands alternately into two reservation
registers, each of which drives one port with its deadline ``NOW + TIMEOUT``.
The timeout of the command's issuing path is taken when the command enters its
register, and the sum is formed again in every cycle from registers, so a
request that waits uses ``NOW`` of the previous cycle. A later
command's grant can come first, and it then waits in its register until the
older command has moved on. The two-entry intake lane takes the commands in
order, and its head offers the entry to ``cmd_pipe``. A command that moves to
the lane in the cycle of its grant takes its slot there in the next cycle,
and in that cycle every use of the entry reads the slot from the timer wheel.
The commit pulses in the cycle in which the entry is accepted, so the entry
write and the timer insert are committed together.

The command FIFO is a shift register whose slot 0 feeds the reservation
registers. A pop depends on the grant of the same cycle, so the FIFO shifts
one cycle after it, and until then the registers load from slot 1. The first
free slot takes the input word in every cycle and is counted only on a
transfer. Neither the grant nor ``hq_cmd_valid`` then enables a FIFO data
flop.

The search runs in two stages. In each cycle, two searches take a snapshot of
the slot counts, one for port A and one for port B or the failover selector.
The second stage, one cycle later, makes the grant from the registered result,
and it corrects for the grant made while the snapshot was taken. A port
launched in one cycle learns its grant in the next, so it waits one cycle and
the two intake ports alternate. Intake can therefore file up to one command
per cycle, well above the rated one every two cycles. Intake has priority. The selector uses the second search in a cycle in
which port B does not need it, and goes ahead of intake once it has waited
eight cycles. The selector's deadline is registered from
``NOW`` of a cycle in which its request was already valid.

A search finds the first slot with a free lane at or after the deadline,
going forward over all 1,024 slots. A full slot therefore spills to the next,
as far as needed, and a spilled deadline fires late, never early. The grant
carries the lap bit when the chosen slot lies between the scanner position and
the deadline, because the scanner reaches that slot once before the deadline
has passed. A grant into the slot that the scanner queues in the same cycle
gets no lap bit, because the scanner has already left it. The scanner's first
visit to a lap reference clears its lap bit, and the second expires it. When
no slot has a free lane, there is no grant and the request waits. That cannot
happen while fewer than 4,096 references and reservations are held.

Without the lap bit the window from the deadline to the scanner would be the
limit. At a timeout of 1,000 ticks that window is about 24 slots, which hold
about 100 references, far short of 4,096 outstanding commands.

A grant waits while any of the conditions below holds:

* the reservation table is full,
* no slot has a free lane,
* for an intake port, the queue of the chosen slot's macro has no room for the
  entry that the grant holds until its commit.

4.3 Reservations and slot counts
--------------------------------

Every grant takes an entry in a table of 16 outstanding reservations, which
holds the slot. An intake reservation is freed by its commit. A selector
reservation is freed when the commit or release from the decision enters its
macro queue. The scanner holds while its position matches a table entry. The
entry's valid bit is set at the grant and its slot is written one cycle later
from the registered grant. In that cycle the entry takes part in no free,
which cannot concern it yet, and the scanner compares its position with the
registered grant instead.

The increment of a grant is decoded into two one-hot halves of 32 bits at
the grant and registered, so the filing search and the counts take it one
gate after a flop.

The number of references and reservations in each slot is held in flops as a
thermometer code of four bits, so the top bit alone tells a full slot and
every bit has an enable that synthesis turns into a clock gate. A count rises
at the grant, and falls for a delete that removes a reference, for a release,
and once per cycle for each expiry of a scan. An increment and a decrement of
one slot in one cycle leave it unchanged, so a count moves by at most one a
cycle. The memory clear steps every count down in each of its cycles, which
empties them without a reset term.

``REF_COUNT`` is the sum of grants less those decrements. It includes
reservations and falls at scan time. ``SCAN_LAG`` is the scanner lag.

4.4 Memory work
---------------

Each insert, delete and scan is a read-modify-write, because the macro has no
write mask. Each macro has an in-order queue of 8 operations, which keeps a
delete behind the insert of the same word. The queue takes two pushes a cycle:
the intake commit as an insert, and either a timer operation from the decision
or a scan. Each intake grant holds one queue entry from the grant until its
commit. A buffer of the two most recently written slot words of each macro lets
an operation on one of them skip the read, so filings of one slot merge into
fewer macro accesses.

A new slot word enters buffer entry 0 in the cycle of its modify and is
written to the macro from there in the next cycle, so the macro's write
data, address and enables come from flops. The buffer holds every word that
the macro does not yet hold, so the rule for a buffer hit is unchanged. The
write and the head's read share the one port, and a head that misses the
buffer waits for a cycle without a write. Each queue keeps a copy of its
head's kind and word in flops, for the buffer match and the macro address.
Port B's entry is written whenever it is free, and only a push moves the
tail.

The operations change a slot word as follows:

* an insert (intake commit, or a reissue commit) fills the lowest lane whose
  valid bit is 0,
* a delete clears the first valid lane that holds the same index and
  generation bits 1:0, and changes nothing when no lane matches,
* a release changes no word and only lowers the slot count,
* a scan acts as given in section 4.1.

Deletion at scan time alone would let stale references fill the wheel within
microseconds at 500 million commands per second, so every retirement of a live
entry deletes its reference.

4.5 Port load
-------------

The table below gives the planned timer port load at full rate with the
shortest tick and one expiry in each tick, before any merge by the slot-word
buffer.

============================== =============== ================ =================
Operation                      Per cycle       Port cycles each Port cycles
============================== =============== ================ =================
Insert at intake               0.5             2                1.0
Delete at retirement           0.5             2                1.0
Scan, one slot per tick        0.0625          2                0.125
Insert of a reissue            0.0625          2                0.125
Total over four macros                                          2.25 (56%)
============================== =============== ================ =================

A full slot of four expiries in one tick raises the load to 66% for that tick.
The slot-word buffer lowers these figures, and the measured load is recorded
with the runs.

4.6 Expiry
----------

An expiry carries the index, the generation bits and the slot it was scanned
from. It takes effect only if the entry is live, its generation bits 1:0 match
and its slot field equals the scanned slot. Any other expiry is dropped without
a visible effect. The slot check rejects a stale expiry whose command has since
been reissued to another slot, which revision A1 makes possible within a few
cycles (section 8).

Two generation bits in a reference are enough because of the slot check. Every
reference leaves the wheel by its scan or by the delete at retirement, so a
stale reference can only be an expiry in the queue. It can meet a newer command
on its index only if the index has been retired and reused four times while it
waited, and the newer command's reference lies in the same slot. The age rule
(section 3.2) keeps that wait short, and the specification relies on it as an
assumption (section 9.1, F4).

5 Failover
==========

The failover selector holds the health bit of each path (``PATH_HEALTH``). An
expiry clears the bit of the path that carried the command, and a register
write of 1 sets it again. A clear and a set of one bit in the same cycle leave
it cleared.

The selector takes the hand-offs in order from a queue of 8. For each, it
searches round-robin from the path after the one it last picked for the next
path that is in the hand-off mask (allowed and holding no copy), enabled
(``PATH_ENABLE``), healthy, and not the path that expired. The round-robin
pointer is 7 after a reset, so the first search starts at path 0, and it moves
only when a path is picked for a reissue. The timeout of the picked path is
taken at the pick.

When the hand-off is not marked give-up, a path is found and the attempt count
is below ``ATTEMPT_LIMIT``, the selector reserves a timer slot with that path's
timeout and returns a reissue, so the slot is known when the entry is written.
Otherwise it returns a cancel, and the decision gives the command up. Every
copy is then cancelled, and the host receives an error completion (status code
type 3, code 70h). Each operation carries the attempt count that was handed
over, and a reissue or cancel whose count no longer matches the entry is
dropped. The selector starts the next hand-off once its previous operation has
been taken by the arbiter.

Every expiry costs two decision operations, the expiry and its reissue or
cancel. A full slot of four expiries therefore needs eight operations in one
tick, which fit in the half of the slot that completions leave only when
``TICK`` is at least 16 cycles.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

``core_clk`` enters at the middle of the south edge, where the tree root is
placed. ``ctrl_clk`` is ``core_clk`` gated by one clock-gate cell whose enable
flop toggles every cycle. The SDC defines it as a generated clock with the
source edges 1, 2 and 5, so it is high for half a core cycle every two core
cycles. The enable flop runs freely and is cleared only while both synchronized
resets are asserted, so ``ctrl_clk`` runs through a reset of either domain
alone and its phase never moves.

``ctrl_clk_phase`` is driven by a flop that takes the enable's next value, so it
equals the enable. It is 1 in each core cycle that ends with a ``ctrl_clk``
rising edge, and the AXI4-Lite master aligns to it. Transfers between the two
clocks are synchronous. A request from ``ctrl_clk`` into the core domain is
taken once, in the core cycle marked by the enable.

Macros are clocked 50 to 100 ps ahead of their own request and read registers.
This covers the macros' derated hold of 55 ps without buffer chains, and the
read path gains the same amount. The clock targets are given in the table
below.

============= ========= ============================== ====================
Clock         Period    Uncertainty (setup, hold)      Corners
============= ========= ============================== ====================
``core_clk``  1.0 ns    30 ps, 8 ps                    SS 0.63 V 100 C, FF
``ctrl_clk``  2.0 ns    30 ps, 8 ps                    SS 0.63 V 100 C, FF
Shift         10.0 ns   30 ps, 8 ps                    SS, FF
============= ========= ============================== ====================

Setup is timed at SS with 5% OCV, and hold at SS and FF. The SRAM's own delays
carry a further 10% each way, set on its library cell.

6.2 Resets
----------

Each reset pin is active low and asynchronous at the port. It passes a two-flop
synchronizer on its own clock and is synchronous inside, because no ASAP7 scan
flop has an asynchronous reset. The register file is in the core domain, so the
engine never runs with a configuration that the other domain's reset has
changed. The table below gives what each reset does.

==================== ======================================================= ==============================================
Reset                Resets                                                  Keeps
==================== ======================================================= ==============================================
``core_rst_n`` alone The engine, every FIFO, the register file (defaults),    ``ctrl_clk`` and its phase, the AXI4-Lite
                     both memories (cleared in 256 cycles after the end)      slave, which holds its ready outputs low
``ctrl_rst_n`` alone The AXI4-Lite slave. A transfer not yet applied is      Register values, the engine, all traffic
                     dropped.
Both (power-up)      All of the above, and the divider enable                Nothing
==================== ======================================================= ==============================================

The AXI4-Lite slave takes its reset one ``ctrl_clk`` cycle after the
synchronized ``ctrl_rst``, and the register file takes its reset two core
cycles after the synchronized ``core_rst``. A ready is raised only when neither
reset is asserted or on its way, so no ready overlaps a reset.

The core domain also synchronizes ``ctrl_rst_n``, only to find both resets
asserted together. While they are, ``ctrl_clk`` is stopped and the ctrl-domain
synchronizer cannot pass the reset. A counter on ``core_clk`` then holds the
ctrl-domain reset for 8 core cycles (four ``ctrl_clk`` rising edges) after the
divider restarts. If the two resets overlap at all, the ``ctrl_clk`` phase
restarts, and the AXI4-Lite master must align to ``ctrl_clk_phase`` again.

The minimum low time of each reset is given in the table below. One edge of the
synchronized reset clears every control flop, valid bit and handshake, and the
memories are cleared after the reset ends, so no pipeline needs a longer reset.
The RTL needs a pin pulse of 2 cycles of the reset's own clock to give that
edge whatever the pulse's phase. The minimum doubles this, as margin for a
first synchronizer flop that resolves late.

================ ================================================= ==========================
Reset            Minimum low time                                  RTL needs
================ ================================================= ==========================
``core_rst_n``   4 ``core_clk`` cycles                             2 ``core_clk`` cycles
``ctrl_rst_n``   4 ``ctrl_clk`` cycles (8 ``core_clk`` cycles)     2 ``ctrl_clk`` cycles
Both together    Low together for at least 4 ``core_clk`` cycles,  2 ``core_clk`` cycles
                 and neither pin needs a longer low time
================ ================================================= ==========================

6.3 Modes
---------

The ``func`` mode holds ``scan_en`` at 0. The ``shift`` mode holds it at 1 and
runs ``core_clk`` at 100 MHz. Every clock gate takes ``scan_en`` as its test
enable, so ``ctrl_clk`` equals ``core_clk`` in shift and is defined there with
a division of 1. The implementation flow times ``scan_en`` free, so that shift
paths get their hold repair with the functional paths, and sign-off holds it
in each mode. Flops are swapped for scan flops after floorplan. There are to be
eight chains of about equal length, stitched by placement order and counting the
spare flops. No chain ends on the first stage of a synchronizer. Until the
chains are stitched, ``scan_out`` is driven to 0.

The chains are stitched after global placement, once the spare islands are
placed (``flow/scan_stitch.tcl``). The scan flops are cut into eight slices of
equal count by x. Each chain runs up the west half of its slice and down the
east half, in strips of four rows taken in alternating directions, so it
starts and ends near the south pins. Each ``scan_in`` and ``scan_out`` pin
gets a buffer beside it. In run q1 the chains hold 2,287 or 2,288 flops.

6.4 Clock tree
--------------

The tree is built from the ``core_clk`` pin at the middle of the south edge
with LVT buffers of drive 4, 8 and 12, and clock wires estimated on M5. The
tree builder's default non-default rule applies to the root nets. Two steps
follow the tree builder, in ``flow/cts_post.tcl``:

* The SRAM clock pins are taken off the clock net before the tree is built.
  Afterwards each SRAM gets a buffer beside its clock pin, fed from the tree
  node that puts it 75 ps ahead of the mean arrival at its own request and
  read registers. In run q1 the SRAMs lead their registers by 58.6 to
  90.7 ps (slow corner, placement parasitics).
* The tree builder finds no timing path through the ``ctrl_clk`` gate and
  puts a chain of delay buffers ahead of it, which clocked the ``ctrl_clk``
  registers at 1,125 ps against 517 ps for ``core_clk`` in run q1. The chain
  is removed and the gate is fed from the tree node that evens the two
  domains (525 ps against 517 ps).

The SDC is then read again with the tree built, so that the port budgets
count from the mean clock arrival, and setup is repaired at both corners.
Because OpenSTA gives ``ctrl_clk`` the slow corner's latency up to its gate
at the fast corner when both corners are loaded, hold is repaired with a
margin of 5 ps in sessions of one corner each, the fast corner first and the
slow corner after it (``flow/hold_corner.tcl``), as sign-off times hold. In
run q1, a hold repair in the two-corner session added about 9,800 buffers and
still left 124 misses at FF.

6.5 Timing repair after the tree
--------------------------------

Timing is repaired in three places, each with one corner loaded a session.

============================== ============================== ==========================
Stage                          Repair                         Margin
============================== ============================== ==========================
Global routes (``make grt``)   Slew, capacitance and setup at 15 ps setup at SS, 15 ps hold
                               SS, then hold at FF, on        at FF
                               global-route parasitics
Detailed routing               None                           None
Routed database (``make eco``) Threshold swaps in place on    0 ps setup at SS, 5 ps hold
                               extracted parasitics           at FF
Routed database, buffers       Hold buffers on scan hops at   3 ps hold at FF, slew 280 ps
                               FF, slew buffers at SS, clock  at SS, clock slew 55 ps at
                               leaves moved or split at TT    TT
Finished layout of the buffers Threshold swaps for hold at    5 ps hold at FF (swaps),
(``make eco-again``)           FF; slew, enable, SRAM lead    3 ps hold at FF (buffers),
                               and hold buffers, hold at      setup 20 ps plus 40 ps for
                               functional inputs too; port    each functional hold
                               registers' clocks at SS        buffer; port clock 40 ps
                                                              from the mean
============================== ============================== ==========================

The margins on the global routes allow for the router's detours. In run q4
the routed database was 11.4 ps worse in setup at SS and 12.0 ps worse in
hold at FF than the global-route estimate of the same netlist.

The ECO on the routed database changes only the threshold flavour of cells.
ASAP7 draws the ``_SL``, ``_L`` and ``_R`` flavours of a cell with the same
footprint and pins, so a swap keeps every wire and the block is not routed
again. Setup is mended at SS by faster flavours. Each data path that then
misses hold at FF gets slower flavours from its endpoint back, registers and
the clock tree excepted, because a slower flop also needs more hold time at
its own inputs. A hold swap whose cell is left with negative setup slack at
SS is taken back. The script fails if any cell was added, moved, or changed
in size or pins. A routed ECO that adds buffers and routes them is kept as
``ECO_MODE=full``, but its incremental routing pass over the whole block took
about as long as the router's first iteration in run q4.

Four kinds of miss need a cell or a move, which a swap cannot give
(``flow/eco_fix.tcl``). Each is found in a session of its own corner on
the extracted parasitics of the swapped database:

* a net whose slew at SS exceeds 280 ps gets a ``BUFx12f`` halfway between
  its driver and its loads, which takes every load whose slew exceeds
  200 ps; loads spread wider than 60 um along either axis are split along
  it into groups of equal count, a buffer each (on run q11 one buffer took
  51 scan-enable loads over 137 um and sign-off read 349.7 ps behind it);
* a clock gate whose enable is still below the 20 ps setup margin at SS
  gets a delay cell ahead of its clock pin. The gates hang on the upper
  levels of the tree, so the enable's registers are clocked up to 190 ps
  later than the gate; the cell gives the enable time back and takes as
  much from the paths that the gate's registers launch. Of ``BUFx2`` in
  SLVT, LVT and RVT and ``HB1xp67`` of RVT, the cell that leaves the
  better of the two slacks' minimum is kept. At FF the trial is held
  15 ps above the 3 ps hold margin at the functional inputs of the gate's
  registers, because the trial's new nets have no wire and the clock net
  that the cell splits loses its parasitics in the session (run q11 read
  +5.1 ps in the trial and -10.0 ps at sign-off). Where at most 32 inputs
  fall short and their paths keep 40 ps above the setup margin at SS, each
  gets a hold buffer and the cell stays; otherwise the cell gives way to a
  smaller one, down to none;
* a scan hop at FF with less than 3 ps of hold slack and no cell between
  its flops gets a buffer of the slowest flavour (``BUFx2`` of RVT) at the
  scan input, with the delay cells above in place;
* a clock leaf with a register clock pin over 55 ps of slew at TT and at
  most 24 registers has its driver moved to the centre of its registers.
  A leaf with more (the tree's clusters hold up to 30) is split in two: a
  copy of the driver on the same input net takes one half, and each driver
  stands at the centre of its half. The cut, along either axis, is the one
  that leaves the larger half the least weight, its box's half-perimeter
  plus 3 um for each register (a clock pin's 0.49 fF against about
  0.17 fF/um of wire). On run q13 a cut into equal counts divided a
  cluster of 24 registers, put 9 of them with 6 outliers 45 to 65 um away,
  and left halves of 28.0 and 9.9 fF clocked 68 ps apart at FF; the
  weighed cut puts the outliers alone. The slew of such a leaf is set by its wire: on the swapped
  database of run q11, SLVT or ``BUFx24`` drivers in place of the
  ``BUFx16f`` of ``clknet_leaf_70_core_clk_regs`` and of its input net
  took 1 to 3 ps off 68.1 ps, and after the move of its driver the window
  router drew the leaf with twice the M2 and sign-off read 83.6 ps.

The find steps read the database before these changes, so a path that a
moved or split clock leaf, or a new buffer, changes is timed only on the
finished layout: on run q13 every hold miss at FF lay between the two
halves of a split leaf or on leaves that share its input net, 18 of the
23 at functional inputs, which the first round leaves to the swaps. A
second round (``make eco-again``, the last step of ``make eco``) therefore
extracts the finished layout, swaps thresholds for hold at FF and takes
back at SS what setup cannot spare, and runs the find steps again, with
two more:

* a functional input still below the hold margin gets the scan hop's
  buffer too, where its setup slack at SS keeps 40 ps above the 20 ps
  margin for it (the reserve step strikes the others);
* an SRAM whose clock leads its registers by more than the plan's 100 ps
  at SS gets a delay cell ahead of its own clock buffer, the one of
  ``BUFx2`` in SLVT, LVT and RVT and ``HB1xp67`` that brings the lead
  nearest 75 ps with the SRAM's read paths above the setup margin; the
  hold step then holds the SRAM's inputs 15 ps above the hold margin at
  FF, as for the clock gates' cells. The tree step aims each lead at
  75 ps on placement estimates only; the layout of run q13 read 111.9 ps
  for ``u_sram_3`` of the timer wheel, with 285 ps of setup slack on its
  read paths and 36.9 ps of hold at its inputs at FF. The cell goes
  ahead of the buffer so that the buffer still drives the SRAM's 25 fF
  clock pin.

* a register on a port path (one that launches a path to an output or
  captures one from an input; scan and reset ports aside) whose clock
  arrives more than 40 ps from the mean of its clock's registers at SS,
  against sign-off's 50 ps, takes its clock from the ungated leaf of the
  same tree within 30 um whose arrival lies nearest the mean, if setup into
  it keeps the margin (the port step). The hold step then times the paths
  it launches at FF, and register inputs that the earlier launch leaves
  short take hold buffers; on run q14 the six outliers of the split leaf
  kept a leaf of their own whose driver stands about 75 um from its input
  net's driver, and ``u_ret_out.ret_credit`` arrived 67.2 ps after the
  mean at sign-off.

A hold miss takes one ``BUFx2`` of RVT (about 14 ps at FF with its short
net) for each 12 ps below the margin, up to four. The hold step reads its
endpoints before any trial cell goes in, because a trial cell splits the
clock net ahead of it, which loses its extracted wire in the session, and
a struck one stays; scan hops into the registers of a kept delay cell are
read again with the cell in. Until commit 98194d5 the flow's SDC set the
next-state reserve as a setup uncertainty on the write-back registers'
clock pins, which replaced the clock's uncertainty there for hold too:
every flow step timed hold into those registers 8 ps easier than sign-off
(``runs/q14.rst``), and the hold uncertainty is now set on those pins
again.

The clock step is not run again, since a leaf moved or split after the
hold step is what left q13's misses. With no fix found, the swapped
database is finished as it is. ``make eco-again`` can be run again on its
own result; run q14 ran it twice.

The edit step takes the fill out, inserts the buffers, legalises them with
every other cell held, puts the fill back and routes the touched nets
globally. Every other net whose M1, V1 or M2 wiring comes within one M2
pitch of a new or moved cell is routed again with that cell's nets, since
held wiring over a pin leaves it no access (run q11, window group 3). The nets are then routed in detail in windows with every other
net held as special wiring, the same steps as for revision A1 (8.2), and
finished to GDS. The limits on the buffers stand below sign-off's 320 ps
and 60 ps for the difference between the flow's and sign-off's
parasitics.

7 Floorplan
===========

7.1 Outline
-----------

The outline is set by area and by the two macro rows. It was first sized
from the synthesis with clock gates, and it is now sized from the final
layout of run q2, because the clock tree, timing repair and hold buffers add
about a fifth to the placed cell area. The table below derives it at 52%
utilization with spare cells included.

============================================ ==================
Item                                         Area (um2)
============================================ ==================
Standard cells of the final layout of q2     15,157
(logic, spares, clock tree and repair)
Macros, 20 x 16.72 x 42.00 um                14,045
Total                                        29,202
Core at 52% (29,202 / 0.52)                  56,158
============================================ ==================

The first outline had a core of 324.0 x 159.84 um (51,788 um2). Both sides
are scaled by the square root of the area ratio, 1.041, which keeps the
aspect and the band's share of the height. The height becomes 166.45 um and
is rounded to 77 rows of 2.16 um, 166.32 um, which leaves a band of
166.32 - 2 x 42.0 = 82.32 um between the macro rows. The width then follows
from the area, 56,158 / 166.32 = 337.65 um, rounded up to 782 steps of
0.432 um (placement sites and M4 tracks), 337.824 um. The core is
337.824 x 166.32 um (56,187 um2, 51.97% at the area above), inside a margin
of 2.16 um, so the die is 342.144 x 170.64 um (58,383 um2). The margin and the
height are multiples of 2.16 um, so macros flush with an edge sit on rows
(0.27 um) and M4 tracks (0.048 um). The outline is fixed from here on,
because revision A1 keeps it.

The floorplan scripts take every position from the core outline by query
(``flow/macros.tcl``, ``flow/pins.tcl``, ``flow/spares.tcl``), so the rows,
the pin channels, the 70 um south gap, the pin spans and the islands below
follow from the outline with no fixed offset.

7.2 Macro rows
--------------

All 20 macros stand in facing pairs around a 10 um pin channel. Each macro has
its 139 signal pins on one long edge on M4, with the read data at the lower end
(0 to 18.2 um) and the address, controls and clock at the upper end. The left
macro of each pair is mirrored (MY) and the right one is not (R0), in both rows.
A pair is 43.44 um wide (16.72 + 10 + 16.72). The north row is flush with the
north edge of the core and the south row flush with the south edge. The north
pairs sit centered in six equal slots of 56.30 um. The south pairs leave a
70 um gap at the center and are spaced evenly on each side of it. Every corner
is rounded down to the 0.048 um grid, so every macro pin lands on an M4 track,
and each pin channel is 9.97 um after rounding.

The south row is not turned over (R180 and MX). A turned macro puts its pins
half a track off the M4 grid, so the south read data face the south edge and
their read registers sit at the south end of the pin channel. The pairs and
their positions are given in the table below, in die coordinates.

======= ======================= =============== ===============================
Row     Pair                    West edge (um)  Orientation, left / right
======= ======================= =============== ===============================
North   Banks 0 and 1           8.592           MY / R0
North   Banks 2 and 3           64.896          MY / R0
North   Timer 0 and 1           121.200         MY / R0
North   Timer 2 and 3           177.504         MY / R0
North   Banks 4 and 5           233.808         MY / R0
North   Banks 6 and 7           290.112         MY / R0
South   Banks 8 and 9           25.632          MY / R0
South   Banks 10 and 11         92.592          MY / R0
South   Banks 12 and 13         206.064         MY / R0
South   Banks 14 and 15         273.024         MY / R0
======= ======================= =============== ===============================

The north row lies at y = 126.48 um and the south row at y = 2.16 um. The
widths between the macros follow from the 337.824 um core and are given in the
table below.

========================== ============ =====================================================
Space                      Width (um)   Contents
========================== ============ =====================================================
Pin channel                9.97         Request and read registers of both banks, one island
North, between pairs       12.90        Hard placement blockage, no island
North row ends             6.43         One island
South, between pairs       23.50        Hard placement blockage, no island
South row ends             23.47        One island
South gap                  70.02        South pins, clock root, ``clk_rst``, ``axil_regs``
Band (north to south)      82.32        Data flow from west to east
========================== ============ =====================================================

The north row has 260.64 um of pairs, which leaves 77.18 um, or 12.86 um for
each of its six slots. The south row has 173.76 um of pairs and the 70 um gap,
which leaves 94.06 um, or 23.52 um for each of its four spaces. The macros
carry a placement halo of 2 um, and the standard-cell rows stop 1.08 um from
them, so about 5.3 um of rows remain at each end of the north row.

The spaces between the backs of neighbouring pairs, five in the north row and
two in the south row, face no pin and hold no island. A cell placed away
from the band in one of them would lie up to about 34 um (north) or 38 um
(south) from the nearest pin channel island, beyond the 25 um reach (section
7.7). Each of these spaces therefore carries a hard placement blockage over the
height of the macro row, so that no logic is placed where no island reaches. The tap step puts a
tap cell at both ends of every row, and a tap inside a hard blockage fails the
placement check, so the blockage covers only the sites between the two taps.
The pin channels and the 70 um south gap, which the south pins face, stay open.

7.3 Placement of the units
--------------------------

The band between the rows carries the data flow from west to east. The west
FIFOs are at the west edge. ``cmd_pipe``, ``failover_sel`` and the issue
arbiter are at the center. The east FIFOs and ``ret_out`` are at the east edge.
Each bank's write queue sits at the mouth of its pin channel, and the timer
engine sits under the timer pairs. Requests reach the banks on one broadcast bus
for each half row, and read data return on an AND-OR chain for each half row,
so four 64-bit buses reach the center instead of sixteen.

7.4 Pins
--------

The west and east pins are kept to the band, where the edge FIFOs are, centered
on its middle, and alternate between M4 and M6. The south pins are kept to the
south gap on M5, with ``core_clk`` at the middle of the die, so that the
AXI4-Lite, clock, reset and scan wires reach ``axil_regs`` and ``clk_rst``
without crossing a macro. The table below gives the pitch of each edge, over
the whole edge and as placed.

======= ========== ====== ================== ============ ============ ======================
Edge    Length     Pins   Pitch, whole edge  Span used    Pitch        Tracks per pin, layer
======= ========== ====== ================== ============ ============ ======================
West    170.64 um  204    0.836 um           58.5 um      0.288 um     12 on M4, 9 on M6
East    170.64 um  196    0.871 um           56.2 um      0.288 um     12 on M4, 9 on M6
South   342.14 um  127    2.694 um           60.5 um      0.480 um     10 on M5
======= ========== ====== ================== ============ ============ ======================

Each layer of the west and east edges carries every second pin, at 0.576 um.
The west and east spans fit the 82.32 um band, and the south span fits the
70 um gap. The band's centre line is rounded down to two M4 tracks (0.096 um)
so that every west and east pin lands on a track.

7.5 Decision timing
-------------------

The decision must close in one cycle at SS with 30 ps uncertainty and 5% OCV,
and its next-state path keeps 200 ps of setup slack in revision A0 for the
revision A1 detour through a spare island. The decision register sits at the
middle of the band (164.2, 82.1 um). The farthest read registers of the north
row (banks 0, 1, 6 and 7) lie about 135 um east-west and 47 um north-south from
it, 182 um Manhattan. Those of the south row (banks 8, 9, 14 and 15) lie about
120 um east-west and 71 um north-south, 191 um, because their read pins face
the south edge. The budget takes 190 um for the AND-OR chain and its buffers,
so the south read path uses the whole budget. The table below gives the budget.

=========================================================== ==========
Segment                                                     Budget
=========================================================== ==========
Farthest read register to the center, 190 um on M5 to M7    180 ps
Reduction, forwarding and decision                          300 ps
Decision to the write-back and forwarding registers         50 ps
Clock to output, setup, uncertainty (30 ps) and OCV (5%)    170 ps
Reserve on the next-state path for revision A1              200 ps
Margin                                                      100 ps
Total                                                       1,000 ps
=========================================================== ==========

The SRAM read from edge 3 to edge 4 leaves 760 ps after the 240 ps of derated
access for wire and setup, plus the 50 to 100 ps gained by the early macro
clock. Only a typical view of the macro exists, so every figure that depends on
it is an estimate. The port budgets are given in ``doc/interface.rst``, section
1. SLVT cells are at most 25% of all cells, and the flow uses LVT cells first,
then RVT, then SLVT.

7.6 Power grid
--------------

The rails are M1 and M2 follow-pins. M5 and M6 straps run over the whole core,
and M5 straps over each macro cross its M4 rails. M7 and M8 straps at a coarse
pitch join them, and the M8 straps are the block's supply pins, where the chip
grid lands from above. Signals are routed up to M7. The straps are given in the
table below.

================= ========== ========== ========== ===========================================
Layer             Width      Pitch      Offset     Role
================= ========== ========== ========== ===========================================
M1, M2            0.018 um   0.54 um    0          Follow-pins on every row
M5                0.12 um    5.4 um     0.3 um     Core straps
M6                0.288 um   5.4 um     0.513 um   Core straps
M7                0.544 um   21.6 um    2.0 um     Join to M8
M8                1.6 um     21.6 um    4.0 um     Block supply pins
M5 over SRAMs     0.12 um    2.7 um     1.0 um     Cross the SRAM's M4 rails, join M6
================= ========== ========== ========== ===========================================

The M6 to M7 vias use a cut pitch of 0.34 x 0.08 um, because the default via
array puts cuts 34 nm apart, under the rule deck's 45 nm.

The drops of the block grid and the chip grid add, so the specification's limit
of 3% is divided between them. The table below gives the budget at the typical
corner. The power figures are estimates, because the macros have no
characterized power.

=============================================== ====================
Item                                            Value
=============================================== ====================
Limit per rail, 3% of 0.70 V                    21 mV
Block grid, from the block's pins               10.5 mV (1.5%)
Left for the chip grid                          10.5 mV (1.5%)
Macros, 20 x 2.5 mW (estimate)                  50 mW
Logic (estimate, replaced by the workload)      30 mW
Current per rail, 80 mW / 0.70 V                114 mA
=============================================== ====================

The block grid is designed for 1.5% from its own pins. The ``ir`` figure of
sign-off is held to the 3% limit and reported against 1.5%.

The grid is built before placement, so cells added later have no supply
connection. The spare islands are joined as they are made, and
``flow/supplies.tcl`` runs ``global_connect`` again after detailed placement to
give the buffers of timing repair their supply pins.

7.7 Spare cells
---------------

The flow places the spare islands after global placement, with their inputs
tied low, and the detailed placement legalizes them. The pool is sized at that
point to 3% of the logic area, which counts every standard cell other than
spares, taps and fill, before timing repair adds its buffers. No logic cell may
be more than 25 um from the center of the nearest island.

The contents of one island are given in the table below. ASAP7 has no 2:1 mux
cell, so a select is built from an AO22 and an inverter. Each row of an island
starts with a tie cell that holds the inputs of that row, about 16, because a
single tie cell for all 113 inputs of an island made one of the worst spots of
detailed routing in run q2. The gates are dont_touch. The flops are not, because a dont_touch flop stops the clock tree
builder.

=========================== ======= ===========
Cell                        Count   Area (um2)
=========================== ======= ===========
``SDFHx1`` on ``core_clk``  8       2.92
``NAND2x1``                 6       0.53
``NOR2x1``                  6       0.53
``INVx1``                   6       0.26
``AND2x2``                  4       0.35
``OR2x2``                   4       0.35
``AOI21x1``                 4       0.47
``OAI21x1``                 4       0.47
``AO22x1``                  4       0.53
``AOI22x1``                 3       0.44
``XOR2x1``                  2       0.35
``BUFx2``                   2       0.15
``TIELOx1``, one a row       7       0.31
Total                       60      7.63
=========================== ======= ===========

An island is 4.32 um wide unless noted. The islands are placed as follows:

* one in each of the ten pin channels, at mid height,
* one at each end of both macro rows, at mid height,
* four in the south gap, a quarter of its width each side of its center and at
  a quarter and three quarters of its height. Each holds two more flops on
  ``ctrl_clk`` for ``axil_regs``,
* one 4.32 um east of the centroid of the cells of ``u_cmd_pipe``,
* two rows along the band, a quarter of the band's height (20.58 um) above and
  below its center line, from 4 um inside each core edge, which take the rest
  of the pool.

The 19 islands outside the band are fixed in number, and the band rows share
what the pool leaves. In the 337.824 um core, with the logic area of run q3,
this gives 16 islands in each row, 21.7 um apart (325.5 um between the first
and last centers over 15 steps). The spare flops
sit on clock leaves with their SE on ``scan_en`` and are to join the scan
chains.

The reach follows from the band geometry. The two rows are 41.16 um apart, and
each band edge lies 82.32 / 2 - 20.58 = 20.58 um beyond the nearer row. A cell
in the band is therefore at most 20.6 um north-south and 10.9 um east-west from
an island center, about 23.3 um, so the 25 um limit holds. The flow also keeps
the spacing along a band row below 28.4 um, the most that still holds 25 um at
the band edge, so a smaller pool cannot open a gap. A cell in a pin channel, a row
end or the south gap lies within about 23 um of the island in its own space,
and the spaces between the pair backs are blocked (section 7.2).

In run q3 the pool was 51 islands of 392 um2, 3.03% of the logic area, and the
farthest logic cell lay 23.5 um from an island center. The
run table in ``runs/`` gives the figures of each recorded run.

8 Revision A1 readiness
=======================

Revision A1 is a metal-only respin with two changes. A live command whose
completion carries path-related status (status code type 3) is reissued instead
of retired, when a healthy alternate path exists and the attempt limit allows,
and the path is marked down. A sticky, write-one-to-clear late-completion flag
is set when a response arrives for a command already retired or cancelled. Both
changes together stay within 30 gates taken from the spare pool. No cell is
added or moved, every layer through M1 matches A0, and the A1 database is
proven equal to the A1 RTL. The change is a script on the routed A0 database,
with the RTL change as a patch in ``eco/``. Running the flow again on the
changed netlist is not an option, because a placer given a slightly changed
netlist can return a very different placement (Stable Multiway Circuit
Partitioning for ECO, Introduction).

The protocol model fixed the A1 rule (section 9.1, F2). A type-3 response
reissues the command only when the responding path holds the last copy of a
live entry. Otherwise it marks the path down and clears that path's copy bit,
and a type-3 response for an entry that is already expired only marks the path
down.

Revision A0 already carries what the change needs. The table below lists it.

=================================================== =====================================================
Present in A0                                       Used by A1 for
=================================================== =====================================================
Status code type in the decision register           The type-3 condition
Type-3 counter per path (``TYPE3_COUNT``)           Path-related status seen in the field
``alternate path available``, every operation       The condition, without new logic on the slow path
``attempt limit reached``, every operation          The condition
Hand-off credit taken by every completion           The hand-off of a type-3 response
Hand-off and health clear at expiry                 The reissue of a type-3 response
Timer delete at retirement                          Removing the old reference of a type-3 reissue
Slot check on every expiry                          Rejecting a stale expiry after a type-3 reissue
``STATUS`` bit 1, read as 0                         The late flag, with a read term in front of the
                                                    slave's read-data flop of bit 1
200 ps setup slack on the next-state path           The detour through a spare island
Spare island beside ``cmd_pipe``                    The next-state select (AO22 and inverter)
=================================================== =====================================================

A1 adds the condition, the next-state select, the hand-off, the health-bit
clear, a term on the timer delete so that the old reference goes, and the flag
with its set, clear and read term, about 25 gates in all. Revision A1 is
signed off with ``signoff/mpce_a1.toml``, which includes the same limits, and a
layer comparison shows that A1 changes only V1 and above.

8.1 A1 logic
------------

The patch ``eco/a1_rtl.patch`` applies the rule after the select between the
forwarded and the read decision, so it reads the decision's own outputs and
is built once. For a valid completion the A0 timer delete is sent exactly
when the entry is live, and the A0 cancel exactly when other copies remain, so
these two outputs stand for "live" and "not the last copy". The A0 delete of a
live retirement also removes the old reference of a type-3 reissue, so the
timer term only withholds the delete when other copies remain. An entry that
is already expired is not written at all.

The estimate in the table below counts two-input gates, with AO22, AOI21 and
an inverter counted as one each, and takes every A0 net that it names as
free.

=============================================== ======= =======================================
Function                                        Gates   Built from
=============================================== ======= =======================================
Condition (reissue, not retired)                8       type3, timer, req, give_up
Next-state select (state bits 1:0, write)       4       entry bits 1:0, write
Retirement kind, cancel and timer terms         3       ret_kind[0], req, timer
Hand-off                                        1       handoff
Health clear, valid and path select             4       handoff, entry_path, deciding path
Late pulse                                      1       ret, ret_kind[0]
``STATUS`` word decode                          3       access_word
Flag clear, hold and reset                      4       write_take, byte_merged[1], file_rst
Flag read term                                  2       read_value[1]
Total                                           30
=============================================== ======= =======================================

The plan's first estimate gave the change three spare flops: the late pulse
(``late_seen``), the flag (``late_flag``) and ``health_clear_valid``, which
synthesis merged with ``handoff_valid`` in A0 and which A1 drives
differently. The map forms ``health_clear_valid`` with spare gates instead,
as ``handoff_valid`` or (``type3_seen`` and not ``timer_op_valid``), which
equals the registered A1 term one cycle late in every state that the
decision registers can hold, and the patch states it that way, so that the
A1 synthesis has no flop of that name either and two spare flops are
used. The total is 5 gates
above the plan's 25 and equal to the specification's 30, with no margin. It
falls to 27 if the final netlist keeps a decode of ``access_word[9:3]`` equal
to zero that the ``STATUS`` decode can share.

The registers whose input A1 changes are listed in the table below by their
A0 netlist names (``1_2_yosys.v``), which the ECO script can find by query.

============================================================= ================================================
A0 register                                                   A1 input
============================================================= ================================================
``u_cmd_pipe.wb_valid``                                       Not written for an expired entry
``u_cmd_pipe.wb_data[0]``, ``wb_data[1]``                     State expired or live instead of done
``u_cmd_pipe.ret_kind[0]``                                    Discard when not retired
``u_cmd_pipe.req_valid``                                      No cancel for a type-3 response
``u_cmd_pipe.timer_op_valid``                                 No delete when other copies remain
``u_cmd_pipe.handoff_valid``                                  Also a type-3 reissue
``u_cmd_pipe.handoff_path[2:0]`` (also ``health_clear_path``) Responding path (``deciding[32:30]``) for type 3
``u_axil_regs.axi_rdata[1]`` (``read_data[1]``)               Flag when ``STATUS`` is read
============================================================= ================================================

The gate map ``eco/a1_map.tcl`` builds the change from 28 spare gates and
2 spare flops, 30 spare cells in all, which is exactly the limit of
``eco/spare_count.tcl``. Of the A0 nets that the estimate takes as free, only
register inputs and outputs exist in the layout under a name.
``write_take``, ``byte_merged[1]`` and the decode of ``access_word[9:2]``
equal to zero are found by their function of named registers, and the rest
of the ``STATUS`` decode and the read term are built from register outputs.
``health_clear_valid`` needs no flop of its own, because
``handoff_valid | (type3_seen & !timer_op_valid)`` holds its A1 value in every
cycle, and each state bit is one XOR with state done, which every type-3
decision writes. The map is given by function in the table below.

=============================================== ======= ======= =======================================
Function                                        Gates   Flops   Cells
=============================================== ======= ======= =======================================
Type-3 terms (keep, last copy, reissue)         6               INV, NAND2 (2), AND2 (2), XOR2
Valid, timer, cancel and retirement kind        5               AND2 (2), AO22 (2), OR2
State bits 1:0                                  2               XOR2 (2)
Hand-off and health clear path select           3               AO22 (3)
Health clear from register outputs              2               AO22, AOI21
Late pulse (``late_seen``)                      1       1       AND2, SDFH
``STATUS`` word decode                          3               NOR2, AND2, NAND2
Flag clear, hold and reset (``late_flag``)      4       1       NAND2, NOR2, OAI21, AND2, SDFH
Flag read term                                  2               INV, OAI21
Total                                           28      2
=============================================== ======= ======= =======================================

The seven registers without reset that A1 changes (``ret_kind[1:0]``,
``wb_data[1:0]`` and ``handoff_path[2:0]``) load the decision in every
cycle, and their valid registers load 0 in a core reset. A first statement
of the patch wrote the type-3 outcome into them whatever ``core_rst`` was,
set ``ret_kind`` to discard as a whole and wrote the states live and
expired as constants. The map equalled it only with ``core_rst`` low and,
for three of the registers, only while the decision register held one kind
of operation. The map already takes 30 spare cells, the limit, so the
registers cannot get a reset term of their own. The patch therefore states
the rule as the map builds it:

* ``type3`` is held low in a core reset,
* a diverted response sets only ``ret_kind[0]``,
* live and expired are written as the decision's state done with bit 1 or
  bit 0 flipped.

A type-3 decision always writes state done, and what the data registers
load in a reset cycle is never used, because their valid registers load 0
then. The two statements therefore give the same behaviour in every
reachable state. ``eco/a1_map_check.py`` applies the map to an A0
database with ``eco/a1_map_apply.tcl`` and proves the next state of each
changed register, of the path health register and of the flag against the
synthesized A1 RTL, for every value of their inputs. The results are given
in the table below. The A0 databases were 4_1_cts_built.odb and
5_2_route_c1.odb of run q4, with the same results.

=================================================== ===================================
Input                                               Result
=================================================== ===================================
A1 RTL of ``eco/a1_rtl.patch``                      28 of 28 points proven
First statement of the patch                        7 failed (the registers above)
Map with ``wb_data[0]`` taken from the wrong term   1 failed (``wb_data[0]``)
=================================================== ===================================

With the patch as stated, the A1 bench passes 13 of 13 items, with 500
commands and 500 completions per thousand cycles in the ``workload`` run.
The equivalence check of sign-off has not yet been run on an A1 database.

8.2 A1 layout
-------------

``flow/a1_eco.tcl`` makes the change on the routed A0 database. Each gate of
the map takes the nearest free spare cell of its type, a spare being free
while every data input sits on its island's tie net. Its inputs leave the
tie net, and its output takes over the loads that the map names. Every net
whose pins changed, tie nets included, loses its wire and is routed
globally on M2 to M7. Nets that meet on one cell or trade a pin form one
cluster, and the clusters are routed in detail in groups from west to east,
each in a copy of the block cut down to its nets' guides and pins in 2 um
tiles with 1 um around them. In a copy every other net is a special net
whose shapes in the window and in a halo of one tile around it are
special wiring, which the router keeps as fixed obstacles and neither
routes nor repairs. Each held net's shapes are read from its wire's code:
the segments and vias through the wire path iterator, and the patch
rectangles that the router adds for minimum area and end-of-line, which
that iterator skips, from the code itself (``runs/q10.rst``: every routing
marker of runs q8 and q9 lay against such a patch). Against special wiring
the router keeps only the plain spacing, not the wide-metal row of the
spacing table nor the end-of-line and corner rules (``runs/q8.rst``), but
it does keep a non-default rule's spacing. So the group's nets route in up
to two passes, each in a session of its own: first under a rule of the
copy that asks 72 nm on M4 and M5, which keeps them clear of their held
neighbours where there is room; and where that pass leaves markers of its
own, as beside a pin between two held wires, without the rule, under the
technology's rules alone. A group is judged by the first pass that ends
with no marker on its nets, and the second pass is then not run, because
a pass without the rule keeps only the plain spacing to held wiring
again. Run q9 asked 36 nm on M2 and M3 as well, in a pass ahead of these;
it ended on markers of the rule in every group and took 67 of the 96.5
minutes of that run's window routing, so it was dropped.
A net of an earlier group is fixed wiring in a later window, and it was
routed while the later group's nets had no wire, so it can take the only
access to a later net's pin. Where a group's last pass ends on markers
against such a net, ``flow/a1_widen.tcl`` takes that net's wire out, adds
it and its tiles to the group, and the group is routed once more; a group
is widened once, and a marker between its own nets alone fails the run.
The second round of the buffer ECO on run q13 ended group 2 on an M2 short
between the scan-enable net ``net20122`` (routed again in group 0 for a new
cell's pin access) and ``net20878`` at the output pin of ``hold20885``,
in the spaced, the plain and a 64-iteration pass alike; routed together,
the group was clean after its spaced pass.
Only the group's nets are routed, and only their wires are copied into the
edited database, in which no cell has moved. Each step runs in a session
of its own, so that the whole block and the router are never in memory
together.

Each VIA12 draws an M1 enclosure of 18 x 22 nm, which can reach past the
end of a pin and past the side of an 18 nm bar, so a via placed anew, or one
removed, can change M1. In the cut-down copy each cell with a pin on a
rerouted net therefore gets a master of its own, in which that pin holds
only the places where a via may go. These are the M1 enclosures of the A0
vias on the pin that reach past it, or, on a pin without such a via, the
places at which the enclosure stays inside the pin. The router then puts
back exactly the vias that shape M1 and puts every other via inside a pin,
and the merge step checks this pin by pin before it writes the result.
Holding every A0 via in place is not possible, because the tie net's vias
on neighbouring inputs of one spare share an M2 track closer than the
router allows between different pins of a cell. ``eco/layer_compare.py``
compares the two GDS files, and ``eco/spare_count.tcl`` counts the spares
used against the limit of 30.

9 Verification
==============

9.1 Models
----------

The ordering and replay rules are the block's main job, so two Murphi models were
checked before ``cmd_pipe`` was written. ``make model`` runs both with Rumur,
outside CI, each with the A1 rule off and on, with four threads. Every run
finishes well inside five minutes and prints one verdict.

=========================== ======================================================================
Model                       Scope
=========================== ======================================================================
``model/command_life.m``    The messages of one command index across two paths, reused by three
                            commands with a one-bit generation: intake, copies, completions,
                            cancels, expiry, reissue, give-up and reuse. A message that a state
                            does not expect is an error.
``model/decision_pipe.m``   The decision pipeline cycle by cycle, with two entries on one bank and
                            one on another, write queues of two, the forwarding window of four
                            cycles and only the stated stalls, against a golden entry table.
=========================== ======================================================================

The models check that each command retires exactly once, that the host sees the
data of a valid response, that retirements keep completion order, and that no
state deadlocks. What each one leaves out is given in the table below, with the
rules of the environment that it assumes.

=========================== =====================================================================
Model                       Left out and assumed
=========================== =====================================================================
``model/command_life.m``    One index only, so retirement order is checked among the commands
                            of that index. No tick, spill or lap (a deadline is any later
                            point). No ``TYPE3_COUNT``, late flag or ``PATH_ENABLE``, and no
                            back-pressure beyond its queue sizes. It assumes that the host sends
                            a command to its path only after ``hq_cmd`` has taken it, that an
                            index is not reused into a generation while anything of the command
                            that last used it still exists (F4), and that a new filing never
                            lands in a slot whose expiries are still queued (F3).
``model/decision_pipe.m``   No paths, copies or host tags, and an alternate path is always
                            available to A1. Output credits are always available. One timer
                            reference per entry, deleted at the decision, and no memory clear.
                            It assumes that an index is reused only once its entry is free or
                            done and its reference is gone, and that a reissue never reserves
                            the slot of a queued expiry of the same entry.
=========================== =====================================================================

The models found the faults and forced the decisions in the table below. Each
is a row of ``doc/design_review.rst`` with its covering test.

===== ================================================================ ====================================================
ID    Finding                                                          Change
===== ================================================================ ====================================================
F1    A reissue could go to a path that still holds a copy, which      The hand-off mask is ``allowed & ~copies``, and
      then answers twice for one command.                              ``alternate path available`` excludes copy holders.
F2    In A1, a type-3 response from an older copy starts a second      A1 reissues only when the responding path holds the
      failover while a reissue is live.                                last copy. Otherwise it marks the path down and
                                                                       clears the path's copy bit.
F3    In A1, an expiry still queued when a new filing can target       The age rule of the arbiter (section 3.2) decides
      its scanned slot (24 ticks after the scan, 1,024 slots less      every expiry within 18 eligible cycles, far inside
      the longest timeout) passes the slot check of a command          24 ticks.
      reissued into that slot and expires it early.
F4    A response, copy, reissue or timer delete that outlives the      Stated as an assumption. No message of a command may
      reuses of its index that its generation bits tell apart is       outlive 15 reuses of its index, and no timer
      taken for a newer command.                                       reference or expiry 3 reuses (generation bits 1:0).
===== ================================================================ ====================================================

9.2 Testbench
-------------

The self-checking testbench is written from this specification and
``doc/interface.rst`` by an engineer other than the RTL author. It drives the
ports only, checks every output against a reference model, and checks at every
drain that ``REF_COUNT`` returns to 0 and that ``TYPE3_COUNT`` matches. Every
expiry is checked against its timeout, so no run lets a command expire early.
A completion that is isolated at the ports must raise ``hq_ret_valid`` within 8
edges of its handshake (``doc/interface.rst``, section 4.2). Isolated means no
completion or command taken and both output readies high in the 16 cycles
before, ``hq_ret_valid`` low at the handshake and ``hq_ret_ready`` high until
the retirement. In the phases of ``failover`` that keep one command
outstanding, every credit is free and no operation can be aged, so such a
completion must retire in exactly 6 edges. Beside completions at one per cycle,
the bench only reports the lateness of an expiry, because the interface bounds
its waits in cycles with credits available.
Each run is selected with ``+test=NAME`` and runs with seeds 1 to 8. The runs
and their named scenarios are listed in the table below.

================ ===================================== ==========================================================
Run              Scenarios                             Checks
================ ===================================== ==========================================================
``workload``                                           One command and one completion offered every two cycles
                                                       with expiries, reissues, late and duplicate responses,
                                                       one common timeout. Prints ``FIGURE commands_per_kcycle``
                                                       and ``FIGURE completions_per_kcycle`` (at least 500
                                                       each) over 16,000 cycles and gives the activity for
                                                       power.
``races``        ``generation_reuse``                  Completion, expiry, reissue and cancel of one command in
                                                       neighbouring cycles at attempt limits 0, 1 and 3,
                                                       responses on paths without a copy, duplicates, 20
                                                       reuses of one index with stale responses, never-used
                                                       indices.
``failover``     ``copy_holder_failover``,             Failover to the attempt limit, round-robin choice with
                 ``expiry_beside_full_completions``    health and enable, give-up with no usable path, a
                                                       response just after its expiry, expiries beside
                                                       completions at one per cycle. Isolated completions
                                                       retire in exactly 6 edges while one command is out.
``onebank``      ``early_completion``,                 Completions 1 to 12 cycles after their intake, every
                 ``early_completion_one_bank``         command on one bank.
``wheel``        ``reservation_crowd``,                A reissue held while nine other reservations are held
                 ``scanner_hold``,                     (``NOW`` must hold 16 ticks past its deadline or later),
                 ``reservation_hold_lower``,           reissues held at the decision with reservations, a
                 ``reservation_hold_upper``,           lone reissue held with its reservation in the lower and
                 ``lap_burst``                         the upper half of a 32-slot group (``SCAN_LAG`` must
                                                       reach 4 and the reissue expire within 128 cycles of
                                                       leaving), a burst on the longest timeout, spill at eight
                                                       filings a tick, 4,096 references, ``SCAN_LAG`` back to 0.
``backpressure`` ``dead_path_backpressure``            ``hq_ret_ready`` and ``xp_req_ready`` low at random and
                                                       for long periods, 400 expiries with ``xp_req_ready`` low.
``regs``                                               Defaults, clamps, write strobes, read-only and unmapped
                                                       addresses, a write and a read together, ``NOW`` rate,
                                                       counters under traffic.
``resets``                                             Each reset alone and both together at minimum length, in
                                                       mid-traffic, with garbage at the inputs, in each cycle of
                                                       an AXI4-Lite transfer, and an access in the first cycle
                                                       after each reset ends.
================ ===================================== ==========================================================

RTL assertions check that exactly one read register drives the reduction at each
decision, that a bank takes one write a cycle and never into a full queue, and
that no slot count, timer queue or macro queue overflows.

The checks that need internal state are assertions in ``tb/mpce_checks.sv``,
which is bound into ``cmd_pipe`` and ``timer_wheel``. Sign-off does not allow a
bind in the design's own bench, so ``signoff/mpce.toml`` repeats the ten runs
with the checker as an extra bench, which its coverage check runs on the RTL.
The mutant runs simulate the flattened design, in which the bind finds no
``cmd_pipe`` or ``timer_wheel``, so the checker adds nothing to the mutant
figures. The assertions are given in the table below.

================================== ==========================================================
Assertion                          Check
================================== ==========================================================
``retire_within_8_edges``          A completion that finds the completion FIFO empty and
                                   ``hq_ret`` idle, with no bank or intake stall, raises
                                   ``hq_ret_valid`` within 8 edges of its handshake.
``retire_in_6_edges_with_credits`` The same completion, with its bank and output credits
                                   free at the arbiter, does so in exactly 6 edges.
``expiry_wait_within_18``          An expiry is issued by its 18th cycle with its credits
                                   available.
``failover_wait_within_17``        A reissue or cancel is issued by its 17th cycle with its
                                   credits available.
``reservations_within_ref_count``  The reservation table holds no more entries than
                                   ``REF_COUNT`` and the grant of the last cycle.
================================== ==========================================================

The plusarg ``+latency_trace`` prints each completion that the checker follows,
with the cycles it waited and the credits that it lacked.

9.3 Other checks
----------------

The four-state check in ``tests/xcheck`` simulates the block in Icarus from an
unknown state, for both power-up orders, and fails if any control output is
unknown after reset. A run that does not finish in 300 s fails. It runs in CI
and in ``make signoff``, on the A0 RTL (pending key ``xcheck``) and on the
patched A1 copy (``make a1-xcheck``, key ``a1_xcheck``).
Functions with local variables are called from continuous assignments or
``always_ff`` blocks, never from ``always_comb``, because Icarus makes such a
block sensitive to the function's locals, and two of them can wake each other
without end at time 0.

The scan shift simulation (``make scan-sim``) traces the eight chains in the
final netlist and fails if a scan flop is in no chain or in two, or if a chain
does not reach its ``scan_out``. It then shifts all zeros and all ones, each
for the longest chain plus 64 cycles, and twice the longest chain of
pseudo-random bits through every chain at 10 ns with ``scan_en`` at 1, once
with both resets released and once with both asserted. Each ``scan_out`` bit
must equal the bit shifted in one chain length earlier, inverted for an odd
number of inversions. The simulation is zero-delay in Verilator, with the
``_L`` and ``_SL`` cells simulated as the kit's RVT models and the scan flop
by a project model in ``tests/scan``. Its pending keys are ``scan_chains`` and
``scan_shift``. ``make a1-signoff`` runs it on the A1 final netlist, under the
keys ``a1_scan_chains`` and ``a1_scan_shift``, because the metal-only change
rewires spare gates beside the chains and sign-off's equivalence holds
``scan_en`` at 0.

The floorplan check (``make floorplan-check``) runs in CI on the placed design
and fails on any of the items in the table below.

==================================== ========================================================
Item                                 Holds
==================================== ========================================================
``utilization``                      Standard cells and macros at 52% of the core, +-2 points
``macro_count``, ``macro_placed``    20 SRAMs, each placed and fixed
``north_row``, ``south_row``         12 SRAMs flush north and 8 flush south in their order,
                                     each pair MY / R0 around a 10 um channel
``south_gap``                        At least 70 um between banks 11 and 12
``macro_tracks``                     Every SRAM signal pin on an M4 track
``macro_keep_out``                   No standard cell within 1 um of an SRAM
``macro_legal``                      Every SRAM inside the core, fixed, without overlap, on
                                     the manufacturing grid and the 0.048 um track grid
``supply_pins``                      Every supply pin on VDD or VSS
``spare_share``                      Spare area 2.5% to 4% of the logic area
``spare_reach``                      Every logic cell at most 25 um from an island center
``slvt_share``                       SLVT cells at most 25% of the standard cells
``pin_sides``                        ``xp_*`` pins west, ``hq_*`` pins east, the rest south
``scan_flops``                       Every flop an ``SDFH`` scan flop, with SE reached from
                                     ``scan_en`` through buffers only
``clock_gates``                      Every clock gate's SE reached from ``scan_en`` through
                                     buffers only
``routing_layers``                   ``MAX_ROUTING_LAYER`` is M7, and no pin lies above M7
``scan_chains``                      Eight chains from ``scan_in`` to ``scan_out``, every scan
                                     flop in exactly one, lengths within 2%, and no chain
                                     ending on a synchronizer's first stage
==================================== ========================================================

The same script runs on the final database in ``make signoff``. Fill and decap
cells count in no item but ``supply_pins``. Utilization counts every other cell,
clock-tree and repair buffers included. The spare share is the spare area over
every other standard cell but taps, so it falls as the tree and repair add
cells after the pool is sized. Spare reach is measured from every logic cell
that is not part of the clock tree. The SLVT share counts every cell but taps.

The row items were seen to fail on a copy with a rotated macro, and
``macro_legal``, ``supply_pins``, ``spare_share``, ``spare_reach`` and
``slvt_share`` and ``clock_gates`` each on a copy damaged for that item.

``signoff`` judges the rest: the bench on RTL and netlists, coverage, mutants,
equivalence, crossings, timing in every mode, layout, power, IR drop, DRC and
LVS. ``tests/timing/next_state.tcl`` reports the worst setup slack into the
write-back registers of ``cmd_pipe`` at the slow corner against the 200 ps
reserve, on the routed database extracted with the platform's OpenRCX rules,
or on a placed one with placement estimates.

10 RTL freeze
=============

The RTL is frozen at commit 538b35d. The last change before the freeze
rewrote two searches of the timer wheel as continuous assignments, so that
Icarus runs the four-state check; Yosys proved the old and new module
equivalent (21,777 of 21,777 points). After the freeze, every RTL change
needs a reason from a report, a review or a failing test, given in its commit
message and in the run record under ``runs/`` that shows it.

The changes after the freeze are listed in the table below.

========== ============================================= ==============================================
Commit     Change                                        Reason
========== ============================================= ==============================================
1392ca8    A reset of both domains clears the AXI4-Lite  Gate simulation of run q2 from a random start
           handshakes, and the divider stops only once   state: with the divider enable at 0, the
           the slave is idle                             ready and valid outputs stayed frozen through
                                                         the reset and showed for two ``ctrl_clk``
                                                         edges after it (``runs/q3.rst``)
37c96bc    The command FIFO shifts one cycle after its   ``u_cmd_intake.fifo_data``, 129 endpoints,
           pop, and the reservation registers load from  -149.3 ps (run q3, global route, SS): the
           slot 1 until then (section 4.2)               pop followed the timer grant and selected
                                                         every FIFO flop
bdf394f    The FIFO's first free slot takes the input    After 37c96bc, ``hq_cmd_valid`` led the same
           word in every cycle                           group (762.6 ps unplaced, section 10.1)
9ec7379    The retirement FIFO is an output register     ``u_ret_out.fifo_data``, 36 endpoints,
           and a circular buffer of seven entries        -38.8 ps (run q3, global route, SS), behind
           (section 3.1)                                 ``hq_ret_ready`` on all 1,024 flops
04987c3,   The credit and buffer counts of ``ret_out``   The same east input path once the FIFO
4485723    end in one select by the pop                  select was gone (section 10.1)
f940891    The arbiter keeps a bank's last credit for    ``u_cmd_pipe.issued``, 22 endpoints,
           the lane's offer, not for the accepted        -71.4 ps (run q3, global route, SS): the
           intake write (section 3.2)                    intake acceptance lay on the issue path
486de6a    Timer slot words are written from buffer      ``u_timer_wheel.u_sram_N.u_macro/wd_in``
           entry 0 one cycle after the modify            -86.8 ps and ``ce_in`` -112.4 ps (run q3,
           (section 4.4)                                 global route, SS), formed from the macro's
                                                         own read data in the same cycle
9b84ec1    Each macro queue holds its head's kind and    ``ce_in`` -112.4 ps and ``addr_in``
           word in flops (section 4.4)                   -47.7 ps (run q3, global route, SS), behind
                                                         the queue's read multiplexer
f1f6945    Intake takes the slot and lap bit from flops  ``u_timer_wheel.resv_slot``, 96 endpoints,
           one cycle after the grant, and the            -96.0 ps, ``u_cmd_intake.ask_slot``
           reservation table writes its slot one cycle   -73.1 ps, ``lane_slot`` -46.7 ps (run q3,
           later (sections 4.2 and 4.3)                  global route, SS), all loads of the chosen
                                                         slot in the grant cycle
f8a08c2,   The increment is decoded into one-hot flops   ``held_masked_index`` -65.1 ps,
71f95b5    at the grant, the grant gating the upper      ``held_masked_any`` -58.8 ps,
           half (section 4.3)                            ``search_group_index`` -40.8 ps (run q3,
                                                         global route, SS), and the clock-gate
                                                         enable of the decode (``runs/q3.rst``)
b02a4d3    Port B's macro queue entry is written         Clock-gate enables among the misses of run
           whenever it is free (section 4.4)             q3; after the changes above the queue entry
                                                         enables led them (590 ps unplaced)
25642bf,   The timer wheel's slot levels are one vector  Sign-off's ``rtl`` check read the array as
f5e9d3a    of 1,024 four-bit counts, count s in bits     one memory with 7,168 read ports and ran
           4s+3 to 4s, instead of an array of 1,024      out of the machine's 47 GB in seven
           words; the logic is the same                  attempts (run q10); with the vector it
                                                         passed on the q10 netlist (run q11)
========== ============================================= ==============================================

Each of these changes passed the testbench, 13 of 13 items with the
``workload`` run at 500 commands and 500 completions per 1,000 cycles. After
the last of them the four-state check passed in both power-up orders,
coverage reached 100% of lines (1,277) and 99.8% of branches (500 of 501),
and the timer port load of
``make port-load`` was 42.2% mean and 42.8% on the busiest macro (42.2% and
42.6% before). Mutants were not run, because they need more memory than was
free beside the detailed route of the session. ``make model`` was not run,
and no model changed. The decision-pipeline model takes intake's credit
ahead of the arbiter and has no bank clash rule, so none of its cases meets
the changed credit rule, and neither model holds the timer wheel's detail. A hand mutant of each timer change was
seen to fail the bench: a head hit that ignores the stage's word (the
``wheel`` and ``workload`` runs), a lane entry that ignores its late slot
(``macro_queue_overflow``), and a head copy of the wrong entry
(``head_copy_matches_queue``).

The port behaviour stays within doc/interface.rst. Intake still files up to
one command per cycle, a completion into an empty retirement FIFO still
reaches ``hq_ret_valid`` 6 edges after its handshake, and the decision and
its forwarding are unchanged. A popped command holds its FIFO slot for one
more cycle, so ``hq_cmd_ready`` can fall one cycle earlier when the FIFO
fills. The arbiter's credit rule (f940891) is the one change in
``cmd_pipe``: it can hold an operation one cycle longer before its read when
the lane offers a bank with one credit left and intake is not accepted in
that cycle.

The coding change of 25642bf and f5e9d3a was made after the others and
alters no logic: every count is read and written at a constant index.
25642bf declared a two-dimensional packed array (``[SLOTS-1:0][3:0]``),
which the four-state check's Icarus 13 could not elaborate (a loop index
into the outer dimension followed by a bit select, 16 errors), so
f5e9d3a made it one flat vector with the bits selected one by one.
Sign-off's ``rtl`` check on each form against the final netlist of run
q10, which was synthesized from the array, passed its 6 items (run q11),
so the forms are the same design. Synthesis maps each form to another
netlist; the layout was therefore rebuilt from synthesis (run q11):

=================== ========= ======= =========== ===================
Form                Cells     Flops   Clock gates Area with SRAMs (um2)
=================== ========= ======= =========== ===================
Array (run q10)     75,545    18,001  1,233       24,903.6
2-D packed          76,558    18,001  1,233       24,991.7
Flat vector         76,248    18,001  1,233       24,970.0
=================== ========= ======= =========== ===================

In the vector forms bit 0 of each count takes the name of ``slot_bottom``,
so 3,072 flops keep the name ``slot_level``. On f5e9d3a the testbench
passed 13 of 13 items, coverage stayed at 100.0% of lines and 99.8% of
branches, the mutants were caught at 29 of 30 and 19 of 20 with two
survivors proved equivalent (``runs/mutants.rst``, eighth run), the
four-state check passed in both power-up orders, and the A1 bench and
mutants passed on the patched copy (``runs/q11/function.txt``).

Two simpler versions failed the ``workload`` run and were not kept. A search
whose snapshot left out the pending increment, with both missed grants
checked at the grant, collided on filled slots more often and took 487
commands per 1,000 cycles. A FIFO that popped only into an empty reservation
register took 450.

10.1 Logic depth of the timing classes
--------------------------------------

The logic depth of each class was measured by ``make logic-depth``
(``tests/timing/logic_depth.tcl``) on the synthesized netlist before the
changes (commit 54f89d0) and after them (commit bdf394f). The netlist is
timed at SS with ideal clocks and no wire load, so the figures are unplaced
logic depth and no sign-off timing. The table below gives the slack of each
class in run q3 on global-route parasitics and the worst data arrival in ps
from a register or macro, or from the input named. The required time is
about 950 ps at a register and 920 ps at a macro pin, and arrivals from
input ports include the 500 ps east budget. Synthesis of unrelated changes
moved single groups by up to 90 ps.

==================================================== =========== =========== ==========
Class                                                Run q3 (ps) Before (ps) After (ps)
==================================================== =========== =========== ==========
``u_cmd_intake.fifo_data``, from registers           -149.3      633.7       314.0
``u_cmd_intake.fifo_data``, from the east inputs                 701.7       561.4
``u_timer_wheel.u_sram_N.u_macro/ce_in``             -112.4      561.4       377.0
``u_timer_wheel.u_sram_N.u_macro/wd_in``             -86.8       650.2       340.5
``u_timer_wheel.u_sram_N.u_macro/addr_in``           -47.7       387.9       366.5
``u_timer_wheel.resv_slot``                          -96.0       653.2       198.4
``u_cmd_intake.ask_slot``                            -73.1       653.2       198.4
``u_cmd_intake.lane_slot``                           -46.7       623.8       601.4
``u_cmd_pipe.issued``                                -71.4       609.5       549.7
``u_timer_wheel.held_masked_index``                  -65.1       634.8       596.0
``u_timer_wheel.held_masked_any``                    -58.8       622.7       565.0
``u_timer_wheel.search_group_index``                 -40.8       626.9       584.6
``u_timer_wheel.inc_slot`` (``intake_resv_slot``)                653.2       563.2
``u_ret_out.fifo_data``, from ``hq_ret_ready``       -38.8       826.1       603.0
``u_ret_out.credit_waiting``, from ``hq_ret_ready``              804.0       802.2
``u_failover_sel.fo_op_slot``                        -36.9       609.4       564.4
Clock-gate enables                                               596.7       556.2
``u_cmd_pipe.wb_data``, from the bank read registers             300.9       299.6
==================================================== =========== =========== ==========

The retirement data now sit behind a clock gate, and its enable is the worst
``hq_ret_ready`` path of the FIFO (603.0 ps, against 724.0 ps for the old
FIFO's gates). The increment's flops still fan out to all 1,024 counts,
which leaves the filing search's stage 1 only 40 to 60 ps below its old
depth, and ``lane_slot`` and ``fo_op_slot`` still follow the grant. The credit count
behind ``hq_ret_ready`` kept its depth. The next-state path from the bank
read registers has about 300 ps of logic, so its 167.6 ps against the
200 ps reserve in run q3 is wire and placement, and the decision was not
changed. No layout has been built from these changes yet.
