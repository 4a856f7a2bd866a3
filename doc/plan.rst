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
500 million of each per second. A completion reaches ``hq_ret`` eight cycles
after its handshake when its bank has room and the outputs are ready.

1.2 Expiry and failover
-----------------------

A command that is still outstanding when the scanner passes its deadline slot
expires. The expiry clears the health bit of the path that carried the command
and hands the command to the failover selector, which picks the next healthy
allowed path and returns a reissue. At the attempt limit, or with no such path,
the selector returns a cancel instead, and the host receives an error completion.

1.3 Units
---------

The block is divided into the units below. Each is one module in its own file.
SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x64``,
``clock_gate`` and ``sync_cell``.

=================== =================================================================
Unit                Function
=================== =================================================================
``cmd_intake``      East command FIFO, timer reservation, entry build, intake lane
``cpl_match``       West completion FIFO, lookup request, CQE payload sent east
``cmd_pipe``        Issue arbiter, one-cycle decision, forwarding, decision actions
``bank_port`` (16)  One command-map bank with its write queue and registers
``timer_wheel``     Four macros, slot counts, insert, delete and scan engine, tick
``failover_sel``    Path health, round-robin path choice, reissue reservation
``ret_out``         Pending payload queue, retirement FIFO, error CQE build
``req_out``         West FIFO for reissues and cancels
``axil_regs``       AXI4-Lite slave on ``ctrl_clk``, register file on ``core_clk``
``clk_rst``         ``ctrl_clk`` divider, reset synchronizers, phase signal
=================== =================================================================

Every port FIFO, bank write queue and decision output queue has ``FIFO_DEPTH``
entries (8, with 4 to 12 accepted after trial synthesis). The pending payload
queue has ``FIFO_DEPTH`` + 8. Each step of ``FIFO_DEPTH`` moves the size by
about 3,500 cells, most of it in the sixteen bank write queues.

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

A core reset clears every word to zero (free) in 256 cycles after the reset
ends. Both ready outputs toward the host and the transport stay low until the
clear is done.

2.1 Bank access
---------------

Only the decision slot issues reads, one per cycle, so every read has the same
latency and a read in flight never waits. A bank serves the read first and
drains one queued write in each cycle without a read. The issue arbiter holds a
credit count for each bank's write queue, including writes still in flight, and
holds an operation before its read when the queue could fill. That is the only
bank contention, and it delays an operation before its read, never after.

The request register matches the read address against the bank's queued writes,
so the read register takes the newest queued data of its word. Writes queued
after that point are caught by forwarding at the decision (section 3.2).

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
within a few cycles and the credit stall is rare. With every command on one bank, each
command costs three accesses of that bank (intake write, read, write-back), so
the rate falls to at most one command and one completion every three cycles.

3 Decision pipeline
===================

Every operation on an existing entry passes one decision slot in ``cmd_pipe``,
which takes one operation a cycle. Completions have priority, then reissues and
cancels from ``failover_sel``, then expiries. Intake does not use the slot. It
writes its entry through a separate lane into the bank write queue and into the
forwarding table, so intake and completions at full rate leave half of the slot
for timer work.

3.1 Stages
----------

The table below gives the stages of a completion, counted from its handshake at
edge 0. Reissues, cancels and expiries enter at edge 2 from their own queues.

====== ====================================================================
Edge   Stage
====== ====================================================================
1      CQE in the west FIFO. The payload starts east in parallel.
2      Issue register at the arbiter, next to ``cmd_pipe``.
3      Request register in the bank's pin channel, with the queued-write match.
4      The SRAM captures the address. Data out 240 ps after the clock (derated).
5      Read register beside the macro.
6      Decision register. Sixteen read registers reduced, forwarded, decided.
7      Retire action in ``ret_out``, joined with the waiting payload.
8      ``hq_ret_valid`` from the retirement FIFO output register.
====== ====================================================================

An operation is issued only when each output queue that it may push to has a
credit (retirement, request, hand-off and timer operation). A credit that the
decision does not use is returned at the decision, so a full output stalls the
slot before a read and never drops a result. Every completion pushes exactly one
retirement action (retire or discard), so ``ret_out`` pops its payload queue in
step with the decisions.

3.2 Forwarding window
---------------------

A write queued after the request register's match can still change the entry
before the decision. These are the write-backs of the decisions and the intake
writes made in the four cycles before the decision. The decision stage compares
the command index with the writes of those four cycles and takes the newest
match over the read data. Every comparison except the one against the previous
cycle is made a cycle early and registered, so only one comparator and one
select lie on the one-cycle path.

The forwarding makes the same command safe in back-to-back cycles. A
completion, an expiry and a reissue of one command may reach the slot in
consecutive cycles in any order, and each decision sees the result of the one
before it.

3.3 Decision actions
--------------------

The decision takes the entry, the operation and the path state, and gives the
new entry, the write-back and the output actions. The table below lists the
actions of each operation when its checks pass. The checks and the cases that
drop an operation are given in ``doc/interface.rst``, section 4.

================= ==================== ===============================================================
Operation         New state            Actions
================= ==================== ===============================================================
Completion        done                 Retire the CQE, cancel other copies, delete the timer reference
Late completion   unchanged            Discard the payload, cancel the responding path's copy
Expiry            expired              Clear the path's health bit, hand the command to the selector
Reissue           live                 New path, attempt + 1, reserved slot committed, reissue sent
Cancel (give up)  done                 Cancel every copy, error completion to the host
================= ==================== ===============================================================

A reissue or cancel from the selector that no longer matches the entry (state
not expired, or a different generation or attempt count) is dropped, and the
reservation of a dropped reissue is released.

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
and the two low generation bits.

The tick counter ``now`` (10 bits) advances every ``TICK`` core cycles, with a
``TICK`` of at least 16. A command filed in tick ``n`` with timeout ``T`` has
the deadline slot ``(n + T) mod 1024``. Timeouts are 1 to 1,000 ticks. The
scanner reads slot ``s`` after ``now`` has passed ``s`` and trails ``now`` by
the scanner lag.

4.1 Filing
----------

A count of the references in each slot (0 to 4) is held in flops, so a filing
knows in its own cycle which slot has a free lane. A filing reserves the first
slot at or after its deadline that has a free lane. A full slot therefore spills
to the next, as far as needed, and a spilled deadline fires late, never early.
Intake and the failover selector reserve before the entry is written, so the
entry always records the slot that holds its reference.

The search runs forward up to the slot before the scanner. If no lane is free in
that window, it wraps past the scanner and files the reference with its lap bit
set. The scanner's first visit to that slot clears the lap bit and keeps the
reference, and the second visit expires it. A lane is always found, because the
wheel has 4,096 lanes and never holds more than 4,096 references and
reservations. Filing never waits for the scanner.

A window that ended at the scanner would leave a long timeout almost no room. At
a timeout of 1,000 ticks the window from the deadline to the scanner is about
23 slots, which holds about 100 references, far short of 4,096 outstanding
commands. The lap bit removes that limit.

4.2 Tick and scanner
--------------------

The scanner catches up when it falls behind, so a deadline is late but never
lost. The tick counter holds while the scanner lags 16 ticks behind it. The
deadlines then become later, and the lag can never grow far enough for a filing
to land behind the scanner in the current lap.

The scanner does not read a slot while a reservation in that slot has been
neither filed nor released. Without this hold, the scanner could pass the slot
of a reissue reserved by the selector but not yet committed by the decision, and
the reference would then wait a full lap.

A scan reads the slot word, sends each valid reference without a lap bit to the
expiry queue together with the slot number, clears those lanes, clears the lap
bits of the others, and writes the word back. The number of references held
(with reservations) and the scanner lag are the ``REF_COUNT`` and ``SCAN_LAG``
registers.

4.3 Memory work
---------------

Each insert, delete and scan is a read-modify-write, because the macro has no
write mask. Each macro has its own in-order queue, which keeps a delete behind
the insert of the same word. A small buffer of recently touched slot words merges
filings of one slot into one read and one write.

The retirement of a live entry deletes its reference from the slot recorded in
the entry, removing only a lane that holds the same index and generation bits,
and the slot count drops when the delete is issued. An expired entry's reference
has already left the wheel with its scan, so its retirement deletes nothing.
Deletion at scan time alone would let stale references fill the wheel within
microseconds at 500 million commands per second.

4.4 Port load
-------------

The table below gives the timer port load at full rate with the shortest tick
and one expiry in each tick, before any merge by the slot-word buffer.

============================== =============== ================ =================
Operation                      Per cycle       Port cycles each Port cycles
============================== =============== ================ =================
Insert at intake               0.5             2                1.0
Delete at retirement           0.5             2                1.0
Scan, one slot per tick        0.0625          2                0.125
Insert of a reissue            0.0625          2                0.125
Total over four macros                                          2.25 (56%)
============================== =============== ================ =================

The four ports are loaded to about 60%. A full slot of four expiries in one tick
raises the load to 66% for that tick.

4.5 Expiry
----------

An expiry carries the index, the generation bits and the slot it was scanned
from. It takes effect only if the entry is live, its generation bits match and
its slot field equals the scanned slot. Any other expiry is dropped without a
visible effect. The slot check rejects a stale expiry whose command has since
been reissued to another slot, which revision A1 makes possible within a few
cycles (section 8).

The slot check is also why two generation bits in a reference are enough. Every
reference leaves the wheel by its scan or by the delete at retirement, so a
stale reference can only be an expiry in the queue. It can meet a newer command
on its index only if the index has been retired and reused four times while it
waited, and the newer command's reference lies in the same slot.

5 Failover
==========

The failover selector holds the health bit of each path (``PATH_HEALTH``). An
expiry clears the bit of the path that carried the command, and a register
write of 1 sets it again. For each command handed over, the selector searches
round-robin from the path after the one it last picked for the next path that
is allowed for the command, enabled (``PATH_ENABLE``), healthy, and not the path
that expired. After a reset the search starts at path 0.

When it finds a path and the attempt count is below ``ATTEMPT_LIMIT``, the
selector reserves a timer slot with that path's timeout and returns a reissue,
so the slot is known when the entry is written. Otherwise it returns a cancel,
and the decision gives the command up. Every copy is then cancelled, and the
host receives an error completion (status code type 3, code 70h). Each hand-off
carries the attempt count, and a reissue or cancel whose count no longer matches
the entry is dropped.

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
cycles. The enable flop runs freely and is cleared only while both resets are
asserted, so ``ctrl_clk`` runs through a reset of either domain alone and its
phase never moves.

``ctrl_clk_phase`` is driven by a flop of its own that toggles with the enable.
It is 1 in each core cycle that ends with a ``ctrl_clk`` rising edge, so the
AXI4-Lite master can align to it. Transfers between the two clocks are
synchronous. A pulse from ``ctrl_clk`` into the core domain is taken once, in
the core cycle marked by the phase.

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

Setup is timed at SS with 5% OCV, and hold at SS and FF.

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
``ctrl_rst_n`` alone The AXI4-Lite slave. A transfer in progress is dropped. Register values, the engine, all traffic
Both (power-up)      All of the above, and the divider enable                Nothing
==================== ======================================================= ==============================================

While both resets are asserted, ``ctrl_clk`` is stopped, so the ctrl-domain
synchronizer cannot pass the reset. A counter on ``core_clk`` therefore holds
the ctrl-domain reset until at least four ``ctrl_clk`` rising edges after the
divider restarts. The AXI4-Lite slave is reset by those edges however the two
reset pins are released.

The minimum low time of each reset is given in the table below. A pulse of four
cycles reaches the internal reset as at least three cycles, whatever its phase
against the clock. One edge of internal reset clears every control flop, valid
bit and handshake, and the memories are cleared after the reset ends, so no
pipeline needs a longer reset. The other cycles are margin for a first
synchronizer flop that resolves late.

================ ============================================
Reset            Minimum low time
================ ============================================
``core_rst_n``   4 ``core_clk`` cycles
``ctrl_rst_n``   4 ``ctrl_clk`` cycles (8 ``core_clk`` cycles)
Both together    8 ``core_clk`` cycles
================ ============================================

6.3 Modes
---------

The ``func`` mode holds ``scan_en`` at 0. The ``shift`` mode holds it at 1 and
runs ``core_clk`` at 100 MHz. Every clock gate takes ``scan_en`` as its test
enable, so ``ctrl_clk`` equals ``core_clk`` in shift. There are eight chains of
about equal length, stitched by placement order and counting the spare flops.
No chain ends on the first stage of a synchronizer.

7 Floorplan
===========

7.1 Outline
-----------

The outline is set by area and by the two macro rows. The table below derives
it at 52% utilization with spare cells included. The standard-cell figure is an
estimate that the trial synthesis replaces.

============================================ ==================
Item                                         Area (um2)
============================================ ==================
Standard cells (estimate)                    9,000
Spare islands, 3% (section 7.7)              290
Macros, 20 x 16.72 x 42.00 um                14,045
Total                                        23,335
Core at 52% (23,335 / 0.52)                  44,875
============================================ ==================

A rectangle twice as wide as tall with that area is 299.6 x 149.8 um. The core
is 300 x 150 um (51.9% utilization), rounded by the script to the placement
grid. The height is fixed by two macro rows of 42 um and a band of 66 um. A
change of the standard-cell area therefore changes only the width, by about
13 um for each 1,000 um2, and the gaps between the macro pairs take up the
difference. The north row needs at least 273 um, with gaps of 2 um.

7.2 Macro rows
--------------

All 20 macros stand in facing pairs, the left one mirrored, around a 10 um pin
channel. Each macro has its 139 signal pins on one long edge on M4, with the read
data at one end and the address and clock at the other. A pair is 43.44 um wide
(16.72 + 10 + 16.72). The north row is flush with the north edge and the south
row flush with the south edge, both oriented so that the read data pins face the
band. The north pairs sit centered in six equal slots of 50 um. The south pairs
leave a 70 um gap at the center and are spaced evenly on each side of it. The
pairs and their positions are given in the table below.

======= ======================= =============== ===============================
Row     Pair                    West edge (um)  Orientation, left / right
======= ======================= =============== ===============================
North   Banks 0 and 1           3.28            MY / R0
North   Banks 2 and 3           53.28           MY / R0
North   Timer 0 and 1           103.28          MY / R0
North   Timer 2 and 3           153.28          MY / R0
North   Banks 4 and 5           203.28          MY / R0
North   Banks 6 and 7           253.28          MY / R0
South   Banks 8 and 9           14.06           R180 / MX
South   Banks 10 and 11         71.56           R180 / MX
South   Banks 12 and 13         185.00          R180 / MX
South   Banks 14 and 15         242.50          R180 / MX
======= ======================= =============== ===============================

The rows are symmetric about the center line. The channel widths follow from the
300 um width and are given in the table below.

========================== ============ =====================================================
Channel                    Width (um)   Contents
========================== ============ =====================================================
Pin channel                10.00        Request and read registers of both banks, one island
North, between pairs       6.56         Power straps only (placement blockage)
North row ends             3.28         Placement blockage
South, between pairs       14.06        Placement blockage
South row ends             14.06        Placement blockage
South gap                  70.00        South pins, clock root, ``clk_rst``, ``axil_regs``
Band (north to south)      66.00        Data flow from west to east
========================== ============ =====================================================

The north row has 260.64 um of pairs, which leaves 39.36 um, or 6.56 um for each
of its six slots. The south row has 173.76 um of pairs and the 70 um gap, which
leaves 56.24 um, or 14.06 um for each of its four spaces. The channels beside
the backs of the macros and at the row ends carry no logic, because no pin faces
them, and they are blocked so that no cell lands out of reach of a spare island.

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

The west and east pins are kept to the band, where the edge FIFOs are, and
alternate between M4 and M6. The south pins are kept to the south gap on M5,
with ``core_clk`` at the middle, so that the AXI4-Lite, clock, reset and scan
wires reach ``axil_regs`` and ``clk_rst`` without crossing a macro. The table
below gives the pitch of each edge, over the whole edge and as placed.

======= ======== ====== ================== ============ ============ ======================
Edge    Length   Pins   Pitch, whole edge  Span used    Pitch        Tracks per pin, layer
======= ======== ====== ================== ============ ============ ======================
West    150 um   204    0.735 um           58.5 um      0.288 um     12 on M4, 9 on M6
East    150 um   196    0.765 um           56.2 um      0.288 um     12 on M4, 9 on M6
South   300 um   127    2.36 um            60.5 um      0.480 um     10 on M5
======= ======== ====== ================== ============ ============ ======================

Each layer of the west and east edges carries every second pin, at 0.576 um.

7.5 Decision timing
-------------------

The decision must close in one cycle at SS with 30 ps uncertainty and 5% OCV,
and its next-state path keeps 200 ps of setup slack in revision A0 for the
revision A1 detour through a spare island. The farthest read registers (banks
0, 1, 6 and 7) lie about 125 um east-west and 42 um north-south from the
decision register, 167 um Manhattan, and the budget takes 190 um for the
detours of the AND-OR chain and the buffers. Turning the south row so that its
read pins face the band keeps the south banks within the same distance. The table below gives the budget.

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

The SRAM read from edge 4 to edge 5 leaves 760 ps after the 240 ps of derated
access for wire and setup, plus the 50 to 100 ps gained by the early macro
clock. Only a typical view of the macro exists, so timing carries a 10% derate
on it, and every figure that depends on it is an estimate. The port budgets are
given in ``doc/interface.rst``, section 1. SLVT cells are at most 25% of all
cells.

7.6 Power grid
--------------

The rails are M1 and M2 follow-pins. M5 and M6 straps run over the whole core,
and the M5 straps cross each macro's M4 rails. M7 and M8 straps at a coarse
pitch join them, and the M8 straps are the block's supply pins, where the chip
grid lands from above. Signals stay on M2 to M7.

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

7.7 Spare cells
---------------

The spare pool is 3% of the standard-cell area, about 290 um2, in 39 islands of
about 7.4 um2. No cell may be more than 25 um from the nearest island, and the
placed design is checked for it, by the straight-line distance from each cell's
center to the nearest island. The flow places the islands after global
placement, with their inputs tied low. The islands are placed as follows:

* two rows of twelve along the band, 15 um above and below its center line and
  about 25.8 um apart along each row (a cell at the band edge is at most 22 um
  from one),
* one in each of the ten pin channels, at mid height (at most 21.6 um),
* four in the south gap, 17.5 um each side of the center at a quarter and three
  quarters of its height (at most 20.4 um),
* one beside ``cmd_pipe``.

The contents of one island are given in the table below. ASAP7 has no 2:1 mux
cell, so a select is built from an AO22 and an inverter. The four islands in the
south gap also hold two flops each on ``ctrl_clk``.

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
``TIELOx1``                 1       0.04
Total                       54      7.36
=========================== ======= ===========

The pool is 39 x 7.36 um2 and eight ``ctrl_clk`` flops, 290 um2 or 3.2% of the
estimated standard-cell area. The spare flops sit on clock leaves and in the
scan chains. If the trial synthesis moves the standard-cell area, the island
count stays at 39 for reach, and the gate count of each island is scaled to keep
3%.

8 Revision A1 readiness
=======================

Revision A1 is a metal-only respin with two changes. A live command whose
completion carries path-related status (status code type 3) is reissued instead
of retired, when a healthy alternate path exists and the attempt limit allows,
and the path is marked down. A sticky, write-one-to-clear late-completion flag
is set when a response arrives for a command already retired or cancelled. Both changes together stay within 30 gates taken from the
spare pool. No cell is added or moved, every layer through M1 matches A0, and
the A1 database is proven equal to the A1 RTL. The change is a script on the
routed A0 database, with the RTL change as a patch in ``eco/``. Running the flow
again on the changed netlist is not an option, because a placer given a
slightly changed netlist can return a very different placement (Stable
Multiway Circuit Partitioning for ECO, Introduction).

Revision A0 already carries what the change needs. The table below lists it.

=================================================== =====================================================
Present in A0                                       Used by A1 for
=================================================== =====================================================
Status code type in the decision register           The type-3 condition
Type-3 counter per path (``TYPE3_COUNT``)           Path-related status seen in the field
``alternate path available``, every operation       The condition, without new logic on the slow path
``attempt limit reached``, every operation          The condition
Hand-off and health clear at expiry                 The reissue of a type-3 response
Timer delete at retirement                          Removing the old reference of a type-3 reissue
Slot check on every expiry                          Rejecting a stale expiry after a type-3 reissue
Status register flop at bit 1                       The late flag, with a read term in front of it
200 ps setup slack on the next-state path           The detour through a spare island
Spare island beside ``cmd_pipe``                    The next-state select (AO22 and inverter)
=================================================== =====================================================

A1 adds the condition, the next-state select, the hand-off, the health-bit
clear, a term on the timer delete so that the old reference goes, and the flag
with its set, clear and read term, about 25 gates in all. A type-3 completion
for an entry that is already expired only marks the path down. Revision A1 is
signed off with ``signoff/mpce_a1.toml``, which includes the same limits, and a
layer comparison shows that A1 changes only V1 and above.

9 Verification
==============

9.1 Models
----------

The ordering and replay rules are the block's main job, so two Murphi models are
checked before ``cmd_pipe`` is written. ``make model`` runs both with Rumur,
outside CI. Both carry the A1 rule as a switch, and each counterexample becomes
a bench test.

=========================== ======================================================================
Model                       Scope
=========================== ======================================================================
``model/command_life.m``    The messages of one command's life across two paths: intake, copies,
                            completions, cancels, expiry, reissue, give-up and reuse of the index.
                            A message that a state does not expect is an error.
``model/decision_pipe.m``   The decision pipeline cycle by cycle, with two commands on one bank,
                            the write queue, the forwarding window and only the stated stalls.
=========================== ======================================================================

The models check that each command retires exactly once, that the host sees the
data of a valid response, that retirements keep completion order, and that no
state deadlocks. A model that runs past five minutes is cut down. What each one
leaves out is given in the table below, with the rules of the environment that
it assumes.

=========================== =====================================================================
Model                       Left out and assumed
=========================== =====================================================================
``model/command_life.m``    One index only, so retirement order is checked among the commands
                            of that index. No tick, spill or lap (a deadline is any later
                            point). No ``TYPE3_COUNT``, late flag or ``PATH_ENABLE``, and no
                            back-pressure beyond its queue sizes. It assumes that an index is
                            not reused into a generation while anything of the command that
                            last used it still exists, and that a new filing never lands in a
                            slot whose expiries are still queued.
``model/decision_pipe.m``   No paths, copies or host tags, and an alternate path is always
                            available to A1. Output credits are always available. One timer
                            reference per entry, deleted at the decision, and no memory clear.
                            It assumes that an index is reused only once its entry is free or
                            done and its reference is gone, and that a reissue never reserves
                            the slot of a queued expiry of the same entry.
=========================== =====================================================================


9.2 Testbench
-------------

The self-checking testbench is written from this specification and
``doc/interface.rst`` by an engineer other than the RTL author. It drives the
ports only. Its runs are listed in the table below.

================ ==================================================================================
Run              Checks
================ ==================================================================================
``workload``     One command and one completion every two cycles with expiries and reissues,
                 one common timeout. Prints ``FIGURE commands_per_kcycle`` and
                 ``FIGURE completions_per_kcycle`` (at least 500 each) and gives the activity
                 for power.
``races``        Completion, expiry, reissue and cancel of one command in consecutive cycles in
                 every order, duplicate and late responses, reuse of an index.
``failover``     Round-robin choice, health and enable, failover to the attempt limit, give-up
                 with no healthy path, error completions.
``onebank``      Every command and completion on one bank at full rate.
``wheel``        Spill, lap filing, 4,096 references, the longest timeout during an expiry burst,
                 scanner lag and tick hold, ``REF_COUNT`` back to zero.
``backpressure`` ``hq_ret_ready`` and ``xp_req_ready`` held low at random and for long periods.
``regs``         Every register, write strobes, clamps, unmapped addresses, AW and AR together.
``resets``       Each reset alone and together, at minimum length, from a random start, in
                 mid-traffic, in each cycle of a transfer between clocks, and an access in the
                 first cycle after each reset ends.
================ ==================================================================================

The run names may still change. RTL assertions in ``cmd_pipe`` check that
exactly one read register drives the reduction at each decision.

9.3 Other checks
----------------

The four-state check in ``tests/xcheck`` simulates the block in Icarus from an
unknown state and fails if any control output is unknown after reset. A scan
shift simulation passes a pattern through every chain. The floorplan check
(``make floorplan-check``) runs in CI on the placed design and holds it to
utilization, keep-outs, pin sides, macro orientation, chains, routing layers,
the spare area share and the 25 um island reach. ``signoff`` judges the rest: the bench on RTL and netlists,
coverage, mutants, equivalence, crossings, timing in every mode, layout, power,
IR drop, DRC and LVS. The placed and routed timing of the next-state path is
reported against the 200 ps reserve.
