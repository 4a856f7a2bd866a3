=====================================
Cheddar-MPCE interface specification
=====================================

``mpce`` exchanges commands and retirements with the host queue manager on its
east edge, completions, reissues and cancels with the transport engines on its
west edge, and configuration and status over AXI4-Lite on its south edge. This
document specifies what is seen at those ports and registers. The design behind
them is in ``doc/plan.rst``.

1 Ports
=======

1.1 Clock, reset and scan
-------------------------

The clock, reset and scan ports are listed in the table below. They sit on the
south edge.

==================== ===== ====== ========== ============================================================
Port                 Dir   Width  Clock      Function
==================== ===== ====== ========== ============================================================
``core_clk``         in    1                 1.0 GHz clock of the block
``core_rst_n``       in    1      async      Core-domain reset, active low
``ctrl_rst_n``       in    1      async      Ctrl-domain reset, active low
``ctrl_clk_phase``   out   1      core_clk   1 in each core cycle that ends with a ``ctrl_clk`` rising edge
``scan_en``          in    1                 0 in ``func``, 1 in ``shift``, test enable of every clock gate
``scan_in``          in    8                 Scan chain inputs
``scan_out``         out   8                 Scan chain outputs
==================== ===== ====== ========== ============================================================

Every flop is a scan flop on one of eight chains, which are stitched after
placement. With ``scan_en`` at 1, chain ``c`` shifts from ``scan_in[c]`` to
``scan_out[c]`` at each ``core_clk`` edge. With ``scan_en`` at 0, ``scan_in``
is ignored, and ``scan_out[c]`` still shows the last flop of chain ``c``,
inverted because the ASAP7 scan flop has only an inverted output. Its value in
``func`` therefore follows the internal state and carries no function. Until
the chains are stitched (the RTL and the synthesized netlist), ``scan_in`` is
unused and ``scan_out`` is driven to 0.

1.2 West edge, transport
------------------------

The transport ports are listed in the table below. Both are on ``core_clk``.

==================== ===== ====== ====================================================
Port                 Dir   Width  Function
==================== ===== ====== ====================================================
``xp_cpl_valid``     in    1      A completion is offered
``xp_cpl_ready``     out   1      The engine takes the completion
``xp_cpl_data``      in    136    CQE and path ID (section 3.3)
``xp_req_valid``     out   1      A reissue or cancel is offered
``xp_req_ready``     in    1      Transport takes the request
``xp_req_data``      out   64     Request word (section 3.5)
==================== ===== ====== ====================================================

1.3 East edge, host queue manager
---------------------------------

The host ports are listed in the table below. Both are on ``core_clk``.

==================== ===== ====== ====================================================
Port                 Dir   Width  Function
==================== ===== ====== ====================================================
``hq_cmd_valid``     in    1      A command is offered
``hq_cmd_ready``     out   1      The engine takes the command
``hq_cmd_data``      in    64     Command word (section 3.2)
``hq_ret_valid``     out   1      A retirement is offered
``hq_ret_ready``     in    1      The host takes the retirement
``hq_ret_data``      out   128    Retirement CQE (section 3.4)
==================== ===== ====== ====================================================

1.4 South edge, AXI4-Lite
-------------------------

The AXI4-Lite slave uses a 12-bit byte address and 32-bit data, with write
strobes and without ``prot``. Its ports are listed in the table below. All are
timed against ``ctrl_clk``.

======================= ===== ====== ========================================
Port                    Dir   Width  Channel
======================= ===== ====== ========================================
``axi_awvalid``         in    1      Write address
``axi_awready``         out   1      Write address
``axi_awaddr``          in    12     Write address
``axi_wvalid``          in    1      Write data
``axi_wready``          out   1      Write data
``axi_wdata``           in    32     Write data
``axi_wstrb``           in    4      Write data
``axi_bvalid``          out   1      Write response
``axi_bready``          in    1      Write response
``axi_bresp``           out   2      Write response
``axi_arvalid``         in    1      Read address
``axi_arready``         out   1      Read address
``axi_araddr``          in    12     Read address
``axi_rvalid``          out   1      Read data
``axi_rready``          in    1      Read data
``axi_rdata``           out   32     Read data
``axi_rresp``           out   2      Read data
======================= ===== ====== ========================================

1.5 Port timing
---------------

The external delays of the ports in ``func`` are given in the table below, as
the part of the clock period taken outside the block. The minimum delay of every
port is 0. In ``shift``, every port has 3.0 ns of input and output delay at a
10 ns clock. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output
drives 5 fF.

========================================== ============ ============ ==============
Ports                                      Input delay  Output delay Clock
========================================== ============ ============ ==============
``xp_*``                                   400 ps       400 ps       ``core_clk``
``hq_*``                                   500 ps       500 ps       ``core_clk``
``axi_*``                                  900 ps       900 ps       ``ctrl_clk``
``scan_*``, ``ctrl_clk_phase``             500 ps       500 ps       ``core_clk``
========================================== ============ ============ ==============

The reset pins enter synchronizers. They carry only a bound of 500 ps (3.0 ns
in ``shift``) on wire and buffer delay to the first synchronizer flop, and no
hold check.

No output depends on an input through logic alone. Every valid, ready and data
output comes from a register.

2 Transfers
===========

2.1 Streaming ports
-------------------

A transfer on ``hq_cmd``, ``hq_ret``, ``xp_cpl`` or ``xp_req`` happens at a
rising ``core_clk`` edge at which valid and ready are both 1. Once valid is
raised, it stays 1 with stable data until the transfer. This holds for the
inputs, which the neighbours drive, and for the outputs, which the engine
drives, with one exception. A reset of the core domain drops the engine's output
valids, and the offered word is then lost (section 6). Ready may rise and fall
in any cycle. Back-to-back transfers, one per cycle, are legal on every
streaming port.

2.2 AXI4-Lite
-------------

The AXI4-Lite master is clocked by a 500 MHz clock aligned to ``ctrl_clk``. It
samples and drives the ``axi_*`` ports at the ``core_clk`` edges at which
``ctrl_clk`` rises, which are the edges that end a core cycle with
``ctrl_clk_phase`` at 1.

The slave handles one transaction at a time. A write needs both its address and
its data, and the slave accepts them together, with ``axi_awready`` and
``axi_wready`` high in the same cycle. A read is not accepted when
``axi_awvalid`` or ``axi_wvalid`` is high at the edge that would raise
``axi_arready``, so when a write and a read are both pending, the write goes
first. Counting ``ctrl_clk`` edges from the edge V at which an idle slave first
samples a request's valid (both valids for a write), its ready is high from V
to V+1, the handshake is at V+1, and the response valid is first sampled at
V+3. A write is applied to the register file at the ``ctrl_clk`` edge after its
handshake. A request that waits for a busy slave is taken at the second
``ctrl_clk`` edge after the previous response is taken. A read returns the
value after every earlier write.

The response codes are given in the table below.

============================================== ==================================================
Transaction                                    Response
============================================== ==================================================
Mapped address                                 OKAY (``2'b00``)
Write to a read-only register                  OKAY, the write is ignored
Write with no strobe set                       OKAY, the register keeps its value
Unmapped address                               SLVERR (``2'b10``), read data 0, a write ignored
Response formed while the register file is     SLVERR, read data 0
in a core reset
============================================== ==================================================

No other code is returned, so ``axi_bresp[0]`` and ``axi_rresp[0]`` are always 0.

2.3 Clock phase
---------------

``ctrl_clk_phase`` alternates 1 and 0 in every core cycle while the block runs.
It never skips or repeats a value while either reset is asserted alone. In a
reset of both domains, the core cycles are numbered from the one that begins
at the ``core_clk`` edge at which both synchronized resets are first asserted.
That is the second edge after both pins are low, or the third when a first
synchronizer flop resolves late. ``ctrl_clk`` still rises at the end of the
first cycle when ``ctrl_clk_phase`` is 1 in it. Otherwise it rises at the end
of the second cycle only when the AXI4-Lite slave is not idle. Either edge
clears the slave's handshakes. From the third cycle on, ``ctrl_clk`` is stopped
and ``ctrl_clk_phase`` is 0 while both synchronized resets stay asserted. If
the two reset pins are low together at all, the phase may restart, and its
phase against earlier cycles is then free. The AXI4-Lite master must align to
``ctrl_clk_phase`` again after any overlap of the two resets.

3 Data formats
==============

3.1 Command ID
--------------

Every interface names a command by its command ID, ``{generation[3:0],
index[11:0]}``. The index selects one of 4,096 entries, in bank ``index[3:0]``
at word ``index[11:4]``. The generation tells successive commands on one index
apart.

3.2 Command
-----------

The command word on ``hq_cmd_data`` is laid out as in the table below.

======= ======================================================================
Bits    Field
======= ======================================================================
15:0    Command ID
31:16   Host tag
39:32   Allowed paths (bit ``p`` for path ``p``). They limit only the
        reissues.
42:40   Issuing path, on which the host has sent the command. It need not be
        allowed.
63:43   Reserved, ignored
======= ======================================================================

3.3 Completion
--------------

The completion word on ``xp_cpl_data`` carries the 16-byte NVMe CQE in bits
127:0 (DW0 in 31:0 up to DW3 in 127:96) and the path ID. Its fields are given
in the table below.

========= ==========================================================
Bits      Field
========= ==========================================================
31:0      DW0, command specific
95:32     DW1 and DW2
111:96    Command ID (DW3 bits 15:0)
112       Phase tag
120:113   Status code (SC)
123:121   Status code type (SCT)
125:124   Command retry delay (CRD)
126       More (M)
127       Do not retry (DNR)
130:128   Path ID
135:131   Reserved, ignored
========= ==========================================================

A response is successful when SCT and SC are both 0. It carries path-related
status when SCT is 3.

3.4 Retirement
--------------

The retirement word on ``hq_ret_data`` is a 16-byte CQE. For a retired
completion it is the received CQE with bits 111:96 (the command ID) replaced by
the entry's host tag. Every other bit is passed unchanged, including the status
and the phase tag. For a command that is given up, the engine builds the error
CQE given in the table below.

========= ============= =========================================
Bits      Value         Field
========= ============= =========================================
95:0      0             DW0 to DW2
111:96    host tag      Command ID
112       0             Phase tag
120:113   ``8'h70``     SC
123:121   ``3'h3``      SCT, path-related status
125:124   0             CRD
126       0             M
127       0             DNR
========= ============= =========================================

3.5 Request
-----------

The request word on ``xp_req_data`` is laid out as in the table below. Opcode
``2'b01`` is a reissue and ``2'b10`` a cancel.

======= ==================================================================================
Bits    Field
======= ==================================================================================
15:0    Command ID
18:16   Path. Reissue: the new path. Cancel: the lowest path set in the mask.
20:19   Opcode
23:21   Attempt. Reissue: the new attempt count. Cancel: the entry's attempt count.
39:24   Host tag
47:40   Cancel mask. Cancel: each path that must drop its copy. Reissue: 0.
63:48   0
======= ==================================================================================

3.6 Command-map entry
---------------------

Each entry of the command map is a 64-bit word, laid out as in the table below.
The states are 0 free, 1 live, 2 expired and 3 done. A memory clear writes 0
(free) to every word.

======= ====================================================================
Bits    Field
======= ====================================================================
2:0     State
5:3     Issuing path
13:6    Allowed paths
16:14   Attempt count, the reissues so far (0 at intake)
20:17   Generation
30:21   Timer slot that holds the command's reference
46:31   Host tag
54:47   Copies, the paths that hold a copy
63:55   0
======= ====================================================================

3.7 Timer reference
-------------------

A timer slot word holds four 16-bit references, lane ``k`` in bits
``16k+15:16k``. Slot ``s`` is word ``s[9:2]`` of timer macro ``s[1:0]``. A
reference is laid out as in the table below.

======= ======================================================================
Bits    Field
======= ======================================================================
15      Valid
14      Lap. Set when the reference was filed past the scanner.
13:2    Command index
1:0     Generation bits 1:0
======= ======================================================================

4 Behaviour
===========

In this section, ``e`` is the entry of a command's index, ``p`` the path of a
response and ``g`` the generation in its command ID. ``TIMEOUT``, ``TICK``,
``ATTEMPT_LIMIT``, ``PATH_ENABLE`` and ``PATH_HEALTH`` are registers (section 5).

4.1 Intake
----------

A command is accepted at a transfer on ``hq_cmd``. Its entry becomes live, with
the issuing path, the allowed paths, attempt count 0, the generation, the
reserved timer slot, the host tag, and a copy on the issuing path only. Its
deadline slot is ``NOW + TIMEOUT[issuing path]``, with ``TIMEOUT`` read when the
command enters the reservation stage and ``NOW`` of a cycle after the
handshake. Commands in consecutive cycles and commands on one bank are legal,
and intake sustains one command every two cycles.

4.2 Completion
--------------

A completion may arrive at any time after the handshake of its command on
``hq_cmd``, but not in the same cycle. A completion whose command has not yet
been written waits for it. Completions are decided one at a time, in their order
on ``xp_cpl``. A response is valid when ``e`` is live or expired, its generation
equals ``g`` and its copies include ``p``. A valid response has the following
outcome in revision A0, whatever its status:

* the CQE retires on ``hq_ret`` (section 3.4),
* the entry becomes done, and ``p`` leaves its copies,
* if other copies remain, one cancel leaves on ``xp_req`` with those paths as
  its mask, and with the command ID, host tag and attempt count of the entry,
* a response with SCT 3 adds one to ``TYPE3_COUNT[p]``.

Any other response is late (the entry is done or free, the generation differs,
or ``p`` holds no copy). A late response is not passed to the host, and one
cancel leaves on ``xp_req`` with the mask ``1 << p``, the command ID as
received, and the host tag and attempt count of the entry.

The retirements of completions leave on ``hq_ret`` in the order of their
completions on ``xp_cpl``. Error retirements (section 4.4) can come between
them.

A completion is issued to the decision only when its bank and each of the
four output queues of the decision (retirement, request, timer operation and
hand-off to the failover selector) have a credit free. A completion claims one
timer operation credit and one hand-off credit from its handshake until it is
issued, and reissues and expiries leave the claimed credits alone.
``xp_cpl_ready`` is 0 while the unclaimed credits of either queue are too few
for one more completion and one reissue or expiry. Timer work that gathers on
one timer macro, and expiries that wait for the failover selector, therefore
hold completions before their handshake and never after it. With an empty
completion FIFO, no waiting intake, ``hq_ret_ready`` high and no reissue, cancel
or expiry that completions have already passed over 16 times, ``hq_ret_valid``
rises 6 ``core_clk`` edges after the handshake on ``xp_cpl``. Each cycle that a
completion waits for a retirement or request credit adds an edge. Without bank
contention a completion retires at most 8 cycles after its handshake, which is
the specification's limit. This holds at any completion rate and beside the
intake, while ``hq_ret_ready`` and ``xp_req_ready`` are high and no reissue,
cancel or expiry waits.

4.3 Expiry
----------

The tick counter (``NOW``) advances every ``TICK`` core cycles and holds while
the scanner lags 16 ticks behind it. A command expires no earlier than
``T x TICK`` core cycles after its filing, where ``T`` is the timeout of its
path. A first attempt is filed after its handshake on ``hq_cmd``, so no expiry
of it takes effect earlier than ``T x TICK`` core cycles after that handshake.
A reissue is filed in the tick of its reservation, which is no earlier than the
expiry that caused it and before the reissue leaves on ``xp_req``.

An expiry can be later than that bound. A full slot spills to the next, a
filing that wraps past the scanner waits one more lap, and the tick counter
holds while the scanner lags. Without spill or lap filing, and with
``xp_req_ready`` high, the reissue or cancel of an expiry leaves on ``xp_req``
no later than the sum of the parts in the table below, counted from the filing.

=============================================== ===================================
Part                                            Bound
=============================================== ===================================
Deadline passed by ``NOW``                      ``(T + 1) x TICK`` core cycles
Scanner lag at the deadline                     ``SCAN_LAG x TICK`` core cycles
Pipeline from the scan to ``xp_req``            32 core cycles
Arbitration wait of the expiry                  18 cycles with its credits available
Arbitration wait of its reissue or cancel       17 cycles with its credits available
=============================================== ===================================

The two arbitration waits arise only when completions fill the decision slot.
A filing that wraps past the scanner expires no later than
``(1024 + T + 1) x TICK + 64`` core cycles after it.

An expiry takes effect only when ``e`` is live, its generation bits match and
its slot field equals the slot that was scanned. It then clears
``PATH_HEALTH`` for the issuing path, makes the entry expired, and hands the
command to the failover selector. Any other expiry has no visible effect.

4.4 Failover
------------

The failover selector searches round-robin, from the path after the one it
picked last for a reissue, for a path that is allowed for the command, holds no
copy of it, is enabled in ``PATH_ENABLE`` and healthy in ``PATH_HEALTH``, and is
not the path that expired. After a reset the round-robin pointer is 7, so the
first search starts at path 0. A dropped reissue still moves the pointer.

* If such a path exists and the attempt count is below ``ATTEMPT_LIMIT``, the
  selector reserves a timer slot with that path's timeout and returns a reissue.
  If the entry is still expired with the same generation and attempt count, it
  becomes live on the new path with attempt count + 1, the reserved slot and the
  new path added to its copies. A reissue leaves on ``xp_req`` with the new path
  and attempt count.
* Otherwise (no such path, the attempt count at or above ``ATTEMPT_LIMIT``, or
  no such path in the decision of the expiry) the selector returns a cancel.
  If the entry is still expired with
  the same generation and attempt count, it becomes done. One cancel leaves on
  ``xp_req`` with the entry's copies as mask, and the error CQE leaves on
  ``hq_ret``.

A reissue or cancel that no longer matches the entry is dropped without a
visible effect.

4.5 Rate
--------

With command indices spread over the banks, the engine accepts one command and
one completion every two cycles, sustained, with expiries and reissues running.
The ``workload`` run measures both as at least 500 per 1,000 cycles. With every
command on one bank, the rate falls to at most one of each every three cycles.

5 Registers
===========

The registers are listed in the table below, by byte offset. Address bits 1:0
are ignored. Each byte of a write is applied when its strobe is set. Write bits
above a register's field are dropped, and a clamp then applies to the merged
field. Bits beyond a register's fields read 0. A write to a read-only register
is ignored with an OKAY response. A read of an unmapped address (``0x024`` to
``0x03C``, and ``0x080`` and above) returns 0 with SLVERR, and a write to one is
ignored with SLVERR.

================ ================== ======== ============== ===========================================================
Offset           Name               Access   Reset          Fields
================ ================== ======== ============== ===========================================================
``0x000``        ``ID``             RO       ``0x4D504345`` "MPCE"
``0x004``        ``STATUS``         RO       0              [0] memory clear done. [1] late-completion flag, 0 in A0
                                                            and write-one-to-clear in A1.
``0x008``        ``TICK``           RW       16             [15:0] core cycles per tick. A value below 16 stores 16.
``0x00C``        ``ATTEMPT_LIMIT``  RW       3              [2:0] most reissues of one command. 0 gives up at the
                                                            first expiry.
``0x010``        ``PATH_ENABLE``    RW       ``0xFF``       [7:0] path ``p`` may be chosen for a reissue
``0x014``        ``PATH_HEALTH``    RO, W1S  ``0xFF``       [7:0] cleared by an expiry on path ``p``, set by writing 1
``0x018``        ``REF_COUNT``      RO       0              [12:0] timer references held, reservations included
``0x01C``        ``SCAN_LAG``       RO       0              [4:0] ticks that the scanner lags behind ``NOW``
``0x020``        ``NOW``            RO       0              [9:0] tick counter
``0x040 + 4p``   ``TIMEOUT[p]``     RW       100            [9:0] ticks for path ``p``. 0 stores 1, 1,001 to
                                                            1,023 store 1,000.
``0x060 + 4p``   ``TYPE3_COUNT[p]`` RO       0              [15:0] valid responses from path ``p`` with SCT 3,
                                                            saturating
================ ================== ======== ============== ===========================================================

``ID`` is the only register with a field above bit 15, and its upper half is
``0x4D50``. Bits 16 to 19, 21, 23, 25, 28, 29 and 31 of ``axi_rdata`` are
therefore 0 in every response.

The clamps act on the field alone, after the bits above it are dropped. A write
of ``0x10020`` to ``TICK`` stores 32, and a write of ``0x10000`` stores 16.
A write of 1,024 (``0x400``) to ``TIMEOUT[p]`` leaves 0 in the field and stores
1, and a write of 2,000 (``0x7D0``) stores 976.

A new value of ``TIMEOUT``, ``ATTEMPT_LIMIT`` or ``PATH_ENABLE`` applies to
every filing or path choice that starts after the write's response. Those in
progress at the response use the old or the new value. A command takes its
``TIMEOUT`` when it enters the reservation stage, and a reissue when its path is
picked. A write to ``TICK`` takes effect one cycle after it is applied, and the
tick in progress ends by the old or the new count.

6 Resets
========

6.1 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. The table
below gives the ports that each reset holds at 0, from the edge given until the
reset ends. The edges count from the fall of the pin and allow for a first
synchronizer flop that resolves one cycle late.

================= ====================================================== ==============================================
Reset             Ports at 0                                             After, at the latest
================= ====================================================== ==============================================
``core_rst_n``    ``hq_cmd_ready``, ``xp_cpl_ready``, ``hq_ret_valid``,  The fourth rising ``core_clk`` edge
                  ``xp_req_valid``
``core_rst_n``    ``axi_awready``, ``axi_wready``, ``axi_arready``       The fifth rising ``core_clk`` edge
``ctrl_rst_n``    Every AXI4-Lite ready and valid output                 The fifth rising ``ctrl_clk`` edge
================= ====================================================== ==============================================

After a core reset, ``hq_cmd_ready`` and ``xp_cpl_ready`` stay 0 during the
256-cycle memory clear and rise within 264 ``core_clk`` cycles of the end of
the reset, together with ``STATUS[0]``. The AXI4-Lite slave raises its ready
outputs within 8 ``ctrl_clk`` cycles after a reset of either domain ends. After
a reset of both domains, the ctrl domain stays in reset until at least four
``ctrl_clk`` rising edges after ``ctrl_clk`` restarts, and the 8 cycles count
from there. A ctrl reset leaves the streaming ports running.

A core reset alone keeps ``ctrl_clk`` and its phase. A ctrl reset alone keeps
every register value and all traffic. The minimum low time is 4 ``core_clk``
cycles for ``core_rst_n`` and 4 ``ctrl_clk`` cycles (8 ``core_clk`` cycles) for
``ctrl_rst_n``. For a reset of both domains, the two pins must be low together
for at least 4 ``core_clk`` cycles, and neither pin needs a longer low time. A
shorter overlap may or may not restart the ``ctrl_clk`` phase (section 2.3).

6.2 Reset during a transfer
---------------------------

The outcome of a reset that meets a transfer is given in the table below for
each interface.

============== ============== ================================================================================
Interface      Reset          Outcome
============== ============== ================================================================================
``hq_cmd``     core           A command taken before the ready output falls is lost, with no retirement.
``xp_cpl``     core           A completion taken before the ready output falls is lost, with no retirement
                              and no cancel.
``hq_ret``     core           An offered retirement is withdrawn and lost. Every outstanding command is lost.
``xp_req``     core           An offered request is withdrawn and lost, along with every queued one.
AXI4-Lite      core           A transaction already accepted is completed. Its response is SLVERR with read
                              data 0 when it is formed while the register file is in reset, and otherwise the
                              normal response. The registers return to their defaults either way.
AXI4-Lite      ctrl           A transaction not yet applied to the register file is dropped with no response,
                              and the registers keep their values. A write already applied keeps its effect
                              and gets no response.
Streaming      ctrl           No effect.
============== ============== ================================================================================

The neighbours on both streaming edges must treat a core reset as the loss of
every outstanding command, and discard a valid that falls before its transfer.

6.3 First access after a reset
------------------------------

An access offered in the first cycle after a reset ends has the outcome given
in the table below. In every case the bench holds the request until it is
taken, and the outcome is then the normal one.

============== ================================================================================
Reset          Outcome of an access in the first cycle after it ends
============== ================================================================================
core           A command or completion waits for the end of the memory clear and is then taken.
               A register read returns the reset value, and ``STATUS[0]`` is 0 until the clear
               is done. A register write is taken once the slave is ready and is kept.
ctrl           A register read returns the value kept through the reset. A register write is
               taken once the slave is ready. Streaming ports are not affected.
both           As after a core reset. The slave is ready only after the ctrl-domain hold.
============== ================================================================================

7 Requests that meet
====================

7.1 One command
---------------

Operations on one command take effect in the order in which they pass the
decision slot. Among the operations waiting in one cycle, the slot takes a
reissue or cancel that has been passed over in 16 cycles first, then such an
expiry, then a completion, then a reissue or cancel, then an expiry. A
completion whose command is still in intake waits, and the others may pass it.
Each decision sees the result of the one before it, even in the next cycle. The outcomes of the
orders that can occur are given in the table below. Only one completion can
arrive in a cycle, so two responses for one command meet only in adjacent
cycles.

========================================== ===================================================================
Order in the decision slot                 Outcome
========================================== ===================================================================
Completion, expiry                         The CQE retires. The expiry has no effect.
Expiry, completion                         ``PATH_HEALTH`` of the expired path is cleared. The CQE retires.
                                           The reissue or cancel that follows is dropped, and nothing of it
                                           leaves.
Expiry, reissue, completion (old path)     The reissue leaves. The CQE retires, and one cancel for the new
                                           path follows.
Expiry, reissue, completion (new path)     The reissue leaves. The CQE retires, and one cancel for the old
                                           path follows.
Expiry, give-up, completion                Cancel of every copy and the error CQE. The completion is late and
                                           gets one cancel.
Completion, completion (another copy)      The first CQE retires and cancels the other copies. The second is
                                           late, and one more cancel goes to its path.
Completion, completion (same path)         The first CQE retires. The second is late, with one cancel to its
                                           path.
Reissue or cancel of an older attempt      Dropped without a visible effect.
Old response, intake of its index          A response of the older generation is late whether it is decided
                                           before or after the intake, and gets one cancel.
========================================== ===================================================================

For every order, the host receives exactly one retirement for each command (the
CQE of its first valid response, or the error CQE), every copy that a path
still holds after the retirement is cancelled, and every late response gives
exactly one cancel and nothing on ``hq_ret``.

7.2 One bank
------------

Operations on different commands of one bank in consecutive cycles, and intake
and decision writes to one bank in the same cycle, never change an outcome.
They only lower the rate (section 4.5). Operations on different commands are
decided in the same order as they would be on different banks.

7.3 One timer slot
------------------

More than four filings for one deadline slot spill to the next slot with a free
lane, so their expiries come later, never earlier. When no lane is free before
the scanner, the filing wraps past it and expires one lap later. A delete and
an insert of one slot word keep their order, and the scanner waits at a slot
that holds an unfiled reservation. None of these is visible at the ports except
as a later expiry, a higher ``REF_COUNT`` and a ``SCAN_LAG`` of at most 16.
When every command has retired, ``REF_COUNT`` returns to 0. A retired
command's reference is counted until its delete has been applied to its slot.

7.4 One register
----------------

The slave handles one transaction at a time, so a register is never written
and read at once over AXI4-Lite. When a write and a read are pending together,
the write goes first and the read returns the written value. The cases in which
the hardware and a transaction meet on one register are given in the table
below.

===================== ==========================================================================
Register              Outcome
===================== ==========================================================================
``PATH_HEALTH``       An expiry and a write of 1 to the same bit in the same core cycle leave
                      the bit cleared.
``TYPE3_COUNT[p]``    A read in the cycle of an increment returns the value before or after it.
``REF_COUNT``         A read returns the value of one core cycle during the transaction.
``SCAN_LAG``          As ``REF_COUNT``.
``NOW``               As ``REF_COUNT``.
``STATUS``            As ``REF_COUNT``.
===================== ==========================================================================

8 Rules for the neighbours
==========================

The engine relies on the rules below.

* The host reuses an index only after the retirement, or error retirement, of
  the previous command on it has been delivered on ``hq_ret``.
* Transport sends a completion only for a command that the host has sent it,
  which is never before the cycle after the command's handshake on ``hq_cmd``.
* The host gives each new command on an index the next generation of that index
  (modulo 16). After a core reset, the first command on an index may carry any
  generation.
* After a path has accepted a cancel, it drops its copy of the command and sends
  no response for it. A cancel for a copy that the path does not hold is
  ignored.
* A reissue gives the named path a copy of the command under the same command
  ID.

A response that a path sent before it accepted the cancel can still arrive. The
engine finds it late and sends one more cancel, which the path ignores.

The generation tells 16 commands on one index apart. A response, a copy held by
a path, or a request waiting on ``xp_req`` must therefore not outlive 15 reuses
of its command's index, or it can be taken for a newer command. Inside the
engine, a timer reference and an expiry carry only generation bits 1:0, and
the engine relies on neither outliving 3 reuses of its index. An expiry is
decided within 18 eligible cycles of reaching the head of its queue, so this
can fail only if an index is retired and reused three times in that wait.

9 Revision A1
=============

This section applies to revision A1 only. Revision A1 is built from the A0
sources with the patches in ``eco/`` (``make a1``). Everything in sections 1
to 8 holds for A1 except where this section says otherwise.

9.1 Path-related status
-----------------------

In A1 a valid response (section 4.2) with SCT 3 is not always retired. Its
outcome depends on the entry's state at its decision, on whether ``p`` holds
the last copy (the copies are exactly ``p``), and on the two conditions of the
decision below.

* An alternate path is available when some path other than ``p`` is allowed,
  holds no copy, is enabled in ``PATH_ENABLE`` and is healthy in
  ``PATH_HEALTH``.
* The attempt limit allows a reissue when the attempt count is below
  ``ATTEMPT_LIMIT``.

The outcomes are given in the table below. "Path down" means that the bit of
``p`` in ``PATH_HEALTH`` is cleared. A response with SCT 3 adds one to
``TYPE3_COUNT[p]`` in every case, as in A0.

==================================== ===========================================================================
Entry and response                   Outcome in A1
==================================== ===========================================================================
Live, ``p`` holds the last copy,     Path down. The entry becomes expired and ``p`` leaves its copies. Its
alternate available, limit allows    timer reference is deleted, and the command is handed to the failover
                                     selector as after an expiry, with ``p`` as the path that failed. Nothing
                                     leaves on ``hq_ret``, and no cancel is sent.
Live, ``p`` holds the last copy,     As in A0: the CQE retires with its status, the entry becomes done, and
no alternate or limit reached        ``PATH_HEALTH`` is unchanged.
Live, other copies remain            Path down, and ``p`` leaves the copies. The entry stays live with its
                                     timer reference. Nothing leaves on ``hq_ret`` or ``xp_req``.
Expired                              Path down. The entry is unchanged, ``p`` keeps its copy, and the
                                     failover already started goes on. Nothing leaves on ``hq_ret`` or
                                     ``xp_req``.
==================================== ===========================================================================

The failover selector then treats the command as in section 4.4, with ``p`` as
the path that expired. It searches again at its own time, so a health bit
cleared or a register written in between can still turn the reissue into a
give-up. When that happens after the first row, no copy is left, and the
give-up cancel leaves with an empty mask (bits 47:40 zero, path field 0). A
path holds nothing to drop for it.

A response that is not valid is late, exactly as in A0, whatever its status.

9.2 Late-completion flag
------------------------

``STATUS`` bit 1 is the late-completion flag in A1. It is set in the core cycle
after the decision of any late response (section 4.2). A type-3 response that
is not retired under section 9.1 is not late and does not set it. The flag
stays set until it is cleared by a write of 1 to ``STATUS`` bit 1 with
``axi_wstrb[0]`` set. A write of 0, or a write whose byte 0 is not strobed,
leaves it unchanged. A core reset clears it, and a ctrl reset keeps it. The
A1 entry for ``STATUS`` is given in the table below. Every other bit of
``STATUS`` stays read-only, and the write response is OKAY.

================ ================== ============ ============== =========================================
Offset           Name               Access       Reset          Fields
================ ================== ============ ============== =========================================
``0x004``        ``STATUS``         RO, bit 1    0              [0] memory clear done. [1] late-completion
                                    W1C                         flag.
================ ================== ============ ============== =========================================

9.3 Requests that meet in A1
----------------------------

The orders of section 7.1 that involve a type-3 response change as given in
the table below. Every other order keeps its A0 outcome.

============================================ ==================================================================
Order in the decision slot                   Outcome in A1
============================================ ==================================================================
Type-3 response (last copy), expiry          The response hands the command over and deletes its reference.
                                             The expiry, already scanned, finds the entry expired and has no
                                             effect. Exactly one reissue or give-up follows.
Type-3 response (last copy), reissue,        The stale expiry finds the entry live on another timer slot and
stale expiry                                 has no effect.
Expiry, type-3 response, reissue             The response only marks its path down. The reissue leaves, and
                                             the copy of ``p`` is cancelled when the command retires.
Expiry, reissue, type-3 response (older      The response marks the older path down and drops its copy. The
path)                                        command stays live on the new path.
============================================ ==================================================================

A late response and a clearing write of ``STATUS`` in the same core cycle leave
the flag set. A read of ``STATUS`` returns the flag of one core cycle during
the transaction.
