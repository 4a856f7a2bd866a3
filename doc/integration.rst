==================================
Cheddar-MPCE integration notes
==================================

``mpce`` is a hard block of the DPU, placed four times, once for each NVMe-oF
queue group. It sits in a row between two neighbours, with the transport
engines on its west edge, the host queue manager on its east edge, and
AXI4-Lite, clock, resets and scan on its south edge. It is built for 1.0 GHz on
ASAP7 and is delivered in two revisions, A0 and A1, with one outline, one set
of pins and one abstract. The behaviour at the ports and registers is
specified in ``doc/interface.rst``, and the design behind it in
``doc/plan.rst``.

The figures in these notes are those of run q8 unless another run is named.
Run q6 took the RTL of commit 9913f80 to a routed layout and mended its
timing in place with threshold swaps, as run q5 had done (``runs/q6.rst``),
and run q8 added the buffer ECO of commit 5460f79 on that routed database
(``runs/q8.rst``). Runs q9 and q10 repeated that buffer ECO with the
window routing of commits 8966409 and 67aa2c1 (``runs/q9.rst``,
``runs/q10.rst``): they placed the same 13 fixes as q8 and routed only the
ECO's 26 nets, and their sign-offs give the same figures as q8 within
2.6 ps and 0.1 mW (section 10), so the q8 figures of the other sections
stand for them. Revision A1 is the metal-only ECO on the q10 layout. The
A0 and A1 hand-off views were built from the q10 layouts by ``make
handoff`` (flow of commit d385995) and read back (``runs/q10/handoff.txt``).
Run q13 (``runs/q12.rst``) is the latest layout: the RTL of commit f5e9d3a
(the slot levels as one vector, on which sign-off's ``rtl`` check passes),
routed in run q11, with the buffer ECO of commit ff2b48a. Its sign-off
status is in section 10, its hand-off views were built and read back as
in section 12 (``runs/q13/handoff.txt``), and the other sections keep the
figures of q8 and q10 where q13 was not measured. Neither revision is
signed off yet. The open items are listed in section 10, and a figure
that an open item touches says so where it is given.

1 Outline
=========

The block is a rectangle about twice as wide as tall. Its sizes are given in
the table below, as the LEF abstract and the sign-off of run q8 give them.
They are locked, and revision A1 keeps them.

============================== ======================== ==============
Item                           Size                     Area
============================== ======================== ==============
Die                            342.144 x 170.640 um     58,383 um2
Core                           337.824 x 166.320 um     56,187 um2
Margin, each side              2.160 um
Origin                         Lower left die corner
============================== ======================== ==============

The core is 782 placement sites of 0.432 um wide and 77 units of 2.16 um
high. Its size follows from 52% utilization, spare cells included, on the
cell area of the first full pass. In run q8 the core holds 15,692 um2 of
standard cells (392 um2 of spares and 1,735 um2 of clock tree included) and
14,045 um2 of SRAMs in 94,570 placed cells, which is 52.9% of the core
(``make layout-check``).

The block routes its signals on M1 to M7 and carries its supply pins on M8.
The LEF abstract of run q8 obstructs M1 to M8 and the threshold-implant layers
over the full width, from the south edge up to y = 168.851 um, which is
1.789 um below the north edge. Chip wiring may cross the block on M9 only and
must keep out of its margin. The LEF files of A0 and A1 are identical, and
the GDS of each revision has the outline of the LEF (read back by KLayout).

2 Pins
======

2.1 Signal pins
---------------

Every signal pin is a rectangle 0.3 um deep from the die edge, as wide as the
minimum width of its layer (0.024 um on M4 and M5, 0.032 um on M6). The west
and east pins are centred on the core's mid-height, where the edge FIFOs sit.
They alternate between M4 and M6, and each layer carries every second pin on
its own tracks at a pitch of 0.576 um. The south pins sit on M5 in the gap of
the south macro row. The table below gives each edge as the LEF of run q8
holds it, with the pin centres along the edge in die coordinates.

======= ===================================== ====== ================ ======== =========================
Edge    Ports                                 Pins   Layers           Pitch    Pin centres
======= ===================================== ====== ================ ======== =========================
West    ``xp_cpl_*``, ``xp_req_*``            204    M4 102, M6 102   0.576 um y 56.028 to 114.512 um
East    ``hq_cmd_*``, ``hq_ret_*``            196    M4 98, M6 98     0.576 um y 57.180 to 113.360 um
South   ``axi_*``, clock, resets, scan, phase 127    M5 127           0.480 um x 138.924 to 199.404 um
North   none
======= ===================================== ====== ================ ======== =========================

The order along each edge is given in the table below, from the lowest
coordinate. Within a bus the bits rise with the coordinate from bit 0.

======= ==================================================================================
Edge    Order
======= ==================================================================================
West    ``xp_cpl_valid`` (M4, y 56.028 um), ``xp_cpl_ready``, ``xp_cpl_data``,
        ``xp_req_valid`` (y 95.772 um), ``xp_req_ready``, ``xp_req_data``
East    ``hq_cmd_valid`` (M4, y 57.180 um), ``hq_cmd_ready``, ``hq_cmd_data``,
        ``hq_ret_valid`` (y 76.188 um), ``hq_ret_ready``, ``hq_ret_data``
South   ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``core_rst_n``, ``ctrl_rst_n``, ``scan_en``,
        ``scan_in``, ``core_clk`` (x 171.084 um), ``ctrl_clk_phase``, ``scan_out``,
        ``axi_ar*``, ``axi_r*``
======= ==================================================================================

2.2 Supply pins
---------------

The rails are M1 and M2 follow-pins, joined by M5 and M6 straps over the
whole core and by M7 and M8 straps at a coarse pitch. The M8 straps are the
block's supply pins ``VDD`` and ``VSS``, on which the chip grid lands from M9.
The straps of ``flow/pdn.tcl`` are given in the table below.

================= ========== ========== ========== ===========================================
Layer             Width      Pitch      Offset     Role
================= ========== ========== ========== ===========================================
M1, M2            0.018 um   0.54 um    0          Follow-pins on every row
M5                0.12 um    5.4 um     0.3 um     Core straps
M6                0.288 um   5.4 um     0.513 um   Core straps
M7                0.544 um   21.6 um    2.0 um     Join to M8
M8                1.6 um     21.6 um    4.0 um     Supply pins, ``VDD`` and ``VSS``
M5 over SRAMs     0.12 um    2.7 um     1.0 um     Cross the SRAM's M4 rails, join M6
================= ========== ========== ========== ===========================================

The LEF of run q8 holds eight M8 pin shapes for each net, 1.6 um high, from
x = 2.16 to 339.984 um over the full core width. The lower edges of the
``VSS`` shapes lie at y = 5.36 + 21.6k um (k = 0 to 7), and the ``VDD``
shapes 2 um above them, so a pair of one ``VDD`` and one ``VSS`` strap repeats
every 21.6 um. The chip grid must put its M8 to M9 vias on the pin shapes
themselves, because the abstract obstructs the rest of M8.

3 Clocks
========

``core_clk`` is the only clock pin. It runs at 1.0 GHz and enters at the
middle of the south edge, where the block's clock tree starts. ``ctrl_clk`` is
made inside the block by one clock gate whose enable toggles every cycle, so
it runs at 500 MHz and rises at every second rising edge of ``core_clk``. The
hand-off SDC defines it on the gate output
(``u_clk_rst.u_ctrl_clk_gate.u_icg/GCLK``) as a generated clock with the
source edges 1, 2 and 5. It runs through a reset of either domain alone and
stops only while both resets are asserted.

``ctrl_clk_phase`` is 1 in each core cycle that ends with a rising edge of
``ctrl_clk``. The AXI4-Lite master must be clocked by a 500 MHz clock aligned
to it, and must sample and drive the ``axi_*`` pins at the ``core_clk`` edges
that end a cycle with ``ctrl_clk_phase`` at 1. After the two reset pins have
been low together, the phase may restart and the master must align again.
In ``shift`` mode every clock gate is open and ``ctrl_clk`` equals
``core_clk``.

The block's own tree delay from the ``core_clk`` pin is given in the table
below, as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
``core_clk`` in the A0 Liberty models of run q8 (``mpce_ss.lib``,
``mpce_tt.lib`` and ``mpce_ff.lib``). The models carry no derate. Those of A1
differ by at most 0.2 ps. The chip's tree must deliver ``core_clk`` to the
pin early by about this delay, so that the block's registers and the chip's
own registers are clocked together.

======== ============== ============== ============== ==============
Corner   Min, rise      Max, rise      Min, fall      Max, fall
======== ============== ============== ============== ==============
SS       247.1 ps       387.8 ps       260.2 ps       417.8 ps
TT       192.6 ps       300.1 ps       200.5 ps       319.6 ps
FF       160.9 ps       254.7 ps       165.4 ps       266.8 ps
======== ============== ============== ============== ==============

Sign-off of run q8 (A0, extracted, 5% OCV) puts the mean clock arrival at the
port registers at 424.7 ps (SS), 313.0 ps (TT) and 252.1 ps (FF) for
``core_clk``, and at 405.6, 290.7 and 228.1 ps for ``ctrl_clk``. The 886
``core_clk`` port registers lie within 35.3 ps of their mean at SS (limit
50 ps) and the 53 ``ctrl_clk`` port registers within 1.3 ps (limit 100 ps).
The clock slew at the 18,417 register clock pins is at most 53.1 ps at TT,
within the limit of 60 ps.

4 Resets
========

Both reset pins are active low and asynchronous at the pin. Each passes a
two-flop synchronizer on its own clock and is synchronous inside. The pins
carry a bound of 500 ps (3.0 ns in ``shift``) from the pin to the first
synchronizer flop and no hold check. In the A0 views of run q8 the worse of
the two paths (``ctrl_rst_n``) takes 72.6 ps at SS and has 402.0 ps of slack
against that bound. The minimum low time of each reset and the effect of a
reset of one domain alone are given in the table below.

================== ================================= ===================================== =====================================
Reset              Minimum low time                  Resets                                Keeps
================== ================================= ===================================== =====================================
``core_rst_n``     4 ``core_clk`` cycles             The engine, every FIFO, the register  ``ctrl_clk`` and its phase, and the
alone                                                file (defaults), both memories        AXI4-Lite slave, which holds its
                                                     (cleared in 256 cycles after the      ready outputs low
                                                     end). Every outstanding command is
                                                     lost.
``ctrl_rst_n``     4 ``ctrl_clk`` cycles             The AXI4-Lite slave. A transaction    Register values, the engine and all
alone              (8 ``core_clk`` cycles)           not yet applied is dropped with no    streaming traffic
                                                     response.
Both               Low together for at least 4       All of the above and the clock        Nothing
                   ``core_clk`` cycles, and neither  divider, so ``ctrl_clk_phase``
                   pin needs a longer low time       may restart
================== ================================= ===================================== =====================================

The minimum lengths are twice what the RTL needs, as margin for a first
synchronizer flop that resolves late (``doc/plan.rst``, section 6.2). No port
accepts a transfer while the logic behind it is in reset. After a core reset,
``hq_cmd_ready`` and ``xp_cpl_ready`` rise within 264 ``core_clk`` cycles of
its end, together with ``STATUS[0]``. The AXI4-Lite slave raises its ready
outputs within 8 ``ctrl_clk`` cycles after a reset of either domain ends.
The neighbours on both streaming edges must treat a core reset as the loss of
every outstanding command. The full rules, including the edges at which each
port falls, are in ``doc/interface.rst``, section 6.

5 Timing
========

5.1 Port budgets
----------------

The block is built for the external delays in the table below, given as the
part of the clock period taken outside the block. The minimum delay of every
port is 0. Every input is assumed driven by ``BUFx2_ASAP7_75t_R``, and every
output drives 5 fF.

========================================== ============ ============ ==============
Ports                                      Input delay  Output delay Clock
========================================== ============ ============ ==============
``xp_*`` (west)                            400 ps       400 ps       ``core_clk``
``hq_*`` (east)                            500 ps       500 ps       ``core_clk``
``axi_*`` (south)                          900 ps       900 ps       ``ctrl_clk``
``scan_*``, ``ctrl_clk_phase``             500 ps       500 ps       ``core_clk``
All ports in ``shift`` (10 ns period)      3.0 ns       3.0 ns       ``core_clk``
========================================== ============ ============ ==============

The delays count from the mean clock arrival at the block's own registers, not
from the ``core_clk`` pin. The hand-off SDC therefore names a register clock
pin as the reference pin of each input and output delay. Every valid, ready
and data output comes from a register, and no output depends on an input
through logic alone. In the sign-off of run q8 (A0) every port path meets
setup and hold at every corner. The worst setup slack of the block, +1.2 ps
at SS, lies on an input path (``hq_ret_ready`` into ``u_ret_out``), and the
worst output setup slack is 180.0 ps at SS (``hq_cmd_ready``). Every output
meets hold, with 33.3 ps or more at FF. The input path from ``scan_in[1]``
into ``gen_bank[9]``, which missed hold at FF by 1.1 ps in run q5, has had a
hold buffer since run q6.

5.2 Liberty models
------------------

One timing model is delivered for each corner in the table below. Each is
written in an OpenROAD session that has only that corner loaded, because with
several corners loaded the fast model takes the slow corner's clock-to-output
delay.

======== ===================================== ========= ============ ===============
Model    Standard-cell views                   Voltage   Temperature  SRAM view
======== ===================================== ========= ============ ===============
SS       ``WC_NLDM`` (SS)                      0.63 V    100 C        Typical
TT       ``TC_NLDM`` (TT)                      0.70 V    25 C         Typical
FF       ``BC_NLDM`` (FF)                      0.77 V    0 C          Typical
======== ===================================== ========= ============ ===============

The models describe functional mode with ``scan_en`` at 0, which has no arc.
They are written from ``constraints/mpce_model.sdc``, without an input driver,
port delays or derates, so the chip applies its own OCV. The tool makes arcs
only against clocks defined on pins, so the model SDC leaves ``ctrl_clk``
undefined and the ``axi_*`` arcs relate to ``core_clk`` with the clock gate's
delay included. The chip timing must give every path to and from an ``axi_*``
pin the two-cycle ``ctrl_clk`` period (a multicycle of 2 for setup and 1 for
hold, against the edges marked by ``ctrl_clk_phase``).

The input constraints of the A0 models of run q8 are given in the table below,
as setup and hold in ps. Each is the largest constraint of any pin of the
group, rising or falling, read from the timing groups of ``mpce_ss.lib``,
``mpce_tt.lib`` and ``mpce_ff.lib`` in ``build/handoff/a0/``. Every arc
relates to the rising edge of ``core_clk`` at the pin and includes the block's
tree delay. A negative setup lets the input change after the edge. The reset
pins carry the 500 ps bound of section 4 as a setup arc and have no hold arc.

==================================== ================ ================ ================
Inputs, setup / hold (ps)            SS               TT               FF
==================================== ================ ================ ================
``xp_cpl_valid``, ``xp_cpl_data``    12.5 / 262.5     -22.5 / 210.7    -39.9 / 181.5
``xp_req_ready``                     100.8 / 221.2    54.0 / 185.1     35.9 / 168.2
``hq_cmd_valid``, ``hq_cmd_data``    -1.5 / 268.4     -13.9 / 192.7    -21.6 / 155.2
``hq_ret_ready``                     22.9 / 222.3     -6.2 / 185.0     -22.1 / 164.6
``axi_*`` inputs                     -171.7 / 275.2   -138.7 / 210.2   -119.0 / 175.6
``scan_in``                          -144.9 / 262.0   -135.6 / 200.5   -120.6 / 175.5
``core_rst_n``                       -286.3 / none    -229.4 / none    -196.8 / none
``ctrl_rst_n``                       -251.3 / none    -195.4 / none    -162.9 / none
==================================== ================ ================ ================

The clock-to-output delays of the same models are given in the table below.
Each is the range over the pins of the group, rising and falling, at a load of
5 fF interpolated in the model's load table.

==================================== ================ ================ ================
Outputs, clock to output (ps)        SS               TT               FF
==================================== ================ ================ ================
``xp_cpl_ready``                     562.7 to 563.9   422.7 to 423.5   343.0 to 343.9
``xp_req_valid``, ``xp_req_data``    512.1 to 569.7   383.2 to 419.1   310.9 to 335.6
``hq_cmd_ready``                     622.7 to 625.3   479.6 to 486.1   395.4 to 404.3
``hq_ret_valid``, ``hq_ret_data``    449.5 to 527.3   337.3 to 393.9   272.7 to 319.2
``axi_*`` outputs                    463.5 to 624.3   337.0 to 451.8   265.0 to 356.1
``ctrl_clk_phase``                   522.0 to 527.7   393.7 to 394.6   320.1 to 320.6
``scan_out``                         481.6 to 596.8   357.5 to 453.3   287.7 to 371.9
==================================== ================ ================ ================

The A1 models differ from these by at most 0.7 ps in any figure of the two
tables (the setup of ``core_rst_n`` at SS). Pin by pin the largest
difference is 5.3 ps, in the hold arcs of ``xp_cpl_data[31]`` at SS (at
most 180.5 ps in A0 and 175.6 ps in A1), below the group's largest hold. The pins below have no arc in either revision,
because the logic ignores them or drives them constant:

* ``hq_cmd_data[63:43]``, ``xp_cpl_data[135:131]``, ``axi_araddr[1:0]``,
  ``axi_awaddr[1:0]``, ``axi_wdata[31:16]`` and ``axi_wstrb[3:2]``,
* ``xp_req_data[63:48]``, ``axi_bresp[0]``, ``axi_rresp[0]`` and the ten bits
  of ``axi_rdata`` that every register reads as 0 (16 to 19, 21, 23, 25, 28,
  29 and 31).

The hold constraints are large because they include the block's tree delay.
Read back around a
one-instance top with zero external delay and a propagated chip clock, the A0
models give a worst hold slack of -275.2 ps (SS, at ``axi_wdata[5]``),
-210.7 ps (TT) and -181.5 ps (FF), both at ``xp_cpl_data[3]``. That is met
once the chip clocks the pin early by the tree delay (section 3).

5.3 Parasitics and constraints
------------------------------

The SPEF is extracted with OpenRCX and the platform's extraction rules, in the
same session as each corner's model. The platform has one set of rules, so
the three SPEF files of run q8 are equal past their date line, and equal to
the flow's own ``6_final.spef``. The SDC of each mode (``func`` and ``shift``)
is the project's constraint file as read on the routed block with the SS
views and the SS parasitics, written out by ``write_sdc``.

Read back into OpenSTA on the netlist, one corner a session, the ``func``
views of run q13 give the worst slacks in the table below
(``runs/q13/handoff.txt``). They equal those of sign-off within 0.1 ps
(A0 +15.0 ps, A1 -296.2 ps at SS; hold -22.9 ps at FF in both). The hold
misses and the A1 setup miss at SS are open items (section 10). In run
q10 the clock-to-output arcs of the three views differed by corner
(``hq_ret_valid``: 517, 387 and 314 ps at SS, TT and FF), because each
view is written in a session with one corner loaded.

============================ ============ ============ ============
Worst slack, ``func``        SS           TT           FF
============================ ============ ============ ============
A0 setup                     +14.96 ps    +156.37 ps   +234.46 ps
A0 hold                      -6.97 ps     -16.61 ps    -22.93 ps
A1 setup                     -296.18 ps   +81.91 ps    +232.57 ps
A1 hold                      -6.97 ps     -16.61 ps    -22.93 ps
============================ ============ ============ ============

In ``shift``, OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1 by case analysis, as the shift SDC holds ``scan_en``.
In a plain OpenSTA session of the views 15,329 endpoints behind the gates
are then unclocked, and the generated ``ctrl_clk``, whose gate in
``u_clk_rst`` has its test enable on ``scan_en``, gets no source latency:
its registers launch at the ``core_clk`` edge while their ``core_clk``
loads capture after the whole tree. That reads hold at -140.4 ps (FF)
and -182.5 ps (SS) into ``u_clk_rst.ctrl_rise`` on the views of run q13
for A0, and within 0.2 ps of that for A1 (-122.3 and -153.0 ps on the
views of run q10). With the
case analysis on ``scan_en`` lifted, which times both inputs of every
scan mux and gives ``ctrl_clk`` its latency through the gate, that path
had +14.8 ps at FF (read on the views of run q9), and the worst hold in
``shift`` on the views of run q13 is the functional miss of section 10,
-22.93 ps at FF in both revisions, as sign-off's shift mode gives; shift
setup is then at least +3.72 ns at SS. ``make handoff`` reads each shift view both ways
(``flow/handoff_sta.tcl``). An OpenSTA user at the chip should read the
block's shift timing with ``scan_en`` free, or take it from sign-off,
which times the gates. The chip needs shift timing only at the scan pins.

6 Power and IR drop
===================

The specification limits the static drop to 3% of 0.70 V on each rail at the
typical corner. The drops of the block grid and of the chip grid add, so the
limit is shared between them. The shares and the block's own drop in run q8
are given in the table below.

=============================================== ================================
Item                                            Value
=============================================== ================================
Limit per rail, 3% of 0.70 V                    21 mV
Block grid share, from its M8 pins to the cells 10.5 mV (1.5%)
Chip grid share, to the block's M8 pins         10.5 mV (1.5%)
Block drop, ``VSS``, run q8                     9.82 mV (1.40%), estimate
Block drop, ``VDD``, run q8                     8.71 mV (1.24%), estimate
Block power, ``workload`` run at TT, run q8     134.9 mW, estimate
Current per rail, 134.9 mW / 0.70 V             193 mA, estimate
=============================================== ================================

The block drops are the sign-off ``ir`` figures of A0 (static, with every
M8 pin shape held at the ideal supply). Those of A1 are 9.82 mV and 8.71 mV
as well. The worst point of both rails is the clock buffer of timer SRAM 0,
near the north edge at x = 139.5 um. The power behind them is sign-off's
``power`` figure of the ``workload`` bench run, of which 106.6 mW are the 20
SRAMs. Each SRAM counts there at about 5.3 mW, which is the 2.8 mW of its
typical Liberty view and the 2.5 mW that the specification gives it, added
together. The other 28.3 mW are the standard cells.

The chip grid must keep the drop at every M8 supply pin within 10.5 mV of
the supply, at about 193 mA a rail spread along the straps. The drops then add
to at most 20.3 mV on ``VSS`` and 19.2 mV on ``VDD`` in run q8, within the
21 mV of the specification.

7 Scan
======

The block has eight scan chains. Chain ``c`` runs from ``scan_in[c]`` to
``scan_out[c]`` through the scan flops of the ``c``-th of eight slices of the
core, counted from the west, in the order of the clock tree. Each ``scan_in``
and ``scan_out`` pin has a buffer beside it. ``scan_en`` selects the scan
input of every flop and is the test enable of every clock gate. It is 0 in
``func`` and 1 in ``shift``, and shift runs at 100 MHz. The spare flops are in
the chains, and no chain ends on the first stage of a synchronizer.

The chain lengths of run q8 are given in the table below. They were traced
from the final netlist of each revision (``6_final.v``) with
``tests/scan/trace_chains.py``, and A1 has the chains of A0. The chains hold
all 18,417 scan flops, the 416 spare flops included. They were stitched by
slice after placement and re-ordered along the clock tree after it was built,
each keeping its flops.

========= ======= ======= ======= ======= ======= ======= ======= =======
Chain     0       1       2       3       4       5       6       7
========= ======= ======= ======= ======= ======= ======= ======= =======
Flops     2,302   2,302   2,302   2,302   2,302   2,302   2,302   2,303
Output    true    true    true    true    true    true    true    inverted
========= ======= ======= ======= ======= ======= ======= ======= =======

Every stage inverts, because the ASAP7 scan flop has only an inverted output,
and no chain holds a further inverter. A chain of an even length therefore
shows at ``scan_out[c]`` the bits shifted in, and chain 7 shows them
inverted. The shift simulation of the A0 netlist (``make scan-sim``) passed
75,247 comparisons with the resets released and as many with them asserted.
Shift timing meets setup and hold at SS, TT and FF. Three scan hops that
missed hold at FF in run q5 each have a hold buffer since run q6, one of
them behind ``scan_in[1]``.

8 Spare cells
=============

Spare cells for metal-only changes stand in 51 islands. Each island holds 45
gates (6 NAND2, 6 NOR2, 6 inverters, 4 AND2, 4 OR2, 4 AOI21, 4 OAI21, 4 AO22,
3 AOI22, 2 XOR2 and 2 buffers), eight scan flops on ``core_clk`` leaves and
one tie cell for each of its rows (seven, or eight in the south gap). The gate
inputs are tied low to the island's own tie nets (``spare_N_lo_*``), and the
gates are ``dont_touch``. The four islands of the south gap hold two more
flops each on ``ctrl_clk``. The island kinds and their places are given in
the table below. The centres are the mean of the cell origins in the A1 DEF,
rounded to 1 um.

=========== ============================================ =====================================
Islands     Place                                        Centres
=========== ============================================ =====================================
0 to 5      North SRAM pin channels, mid height          y 147 um
6 to 9      South SRAM pin channels, mid height          y 22 um
10 to 13    Ends of the north and south SRAM rows        y 147 and 23 um
14 to 17    South gap, with the ``ctrl_clk`` flops       x 153 and 188 um, y 12 and 33 um
18          Beside the decision pipeline (``cmd_pipe``)  x 107 um, y 63 um
19 to 34    Band row below the centre line, west to east x 8 to 333 um, y 64 um
35 to 50    Band row above the centre line, west to east x 8 to 333 um, y 105 um
=========== ============================================ =====================================

The pool is 392 um2, 2.61% of the standard-cell area of run q8, and no logic
cell lies more than 23.7 um from an island centre (``make layout-check``,
limit 25 um).

The A1 change of run q8 used 28 gates and 2 flops of the pool, in the islands
given in the table below (``eco/spare_count.tcl`` on the A0 and A1
databases, ``runs/q8/a1_eco.txt``), as in runs q5 to q7. A spare
is counted as used when any of its data inputs (every input of a gate, ``D``
of a flop) is on a net other than its island's tie nets. In A0 every data
input of all 2,711 spare gates and flops is on a tie net, and the count agrees
with the count of run q5 from ``6_final.v`` of A1 (``runs/q5/a1_eco.txt``).

======= ================================= ====== ====== ==================================================
Island  Place                             Gates  Flops  Cells used
======= ================================= ====== ====== ==================================================
14      South gap, x 153 um, y 12 um      8      1      2 AND2, 2 NAND2, 2 NOR2, 1 inverter, 1 OAI21, 1 flop
15      South gap, x 153 um, y 33 um      1             1 OAI21
18      Beside ``cmd_pipe``               4      1      1 AND2, 2 AO22, 1 XOR2, 1 flop
23      Lower band row, x 94 um           13            4 AND2, 3 AO22, 2 NAND2, 2 XOR2, 1 inverter, 1 OR2
24      Lower band row, x 116 um          2             1 AO22, 1 AOI21
All                                       28     2
======= ================================= ====== ====== ==================================================

Every other island is untouched. The cells left for a later change are given
in the table below, by type, for the whole pool.

=================== ========= ============= ===========
Cell                In pool   Used in A1    Left
=================== ========= ============= ===========
NAND2               306       4             302
NOR2                306       2             304
Inverter            306       2             304
AND2                204       7             197
OR2                 204       1             203
AOI21               204       1             203
OAI21               204       2             202
AO22                204       6             198
AOI22               153       0             153
XOR2                102       3             99
Buffer              102       0             102
Gates in all        2,295     28            2,267
Flops, ``core_clk`` 408       2             406
Flops, ``ctrl_clk`` 8         0             8
=================== ========= ============= ===========

9 Revisions A0 and A1
=====================

Revision A1 is a metal-only respin of A0. It has the same outline, pins,
supply pins, cells and placement, and every layer through M1 is equal to A0,
so the LEF abstract serves both. In run q8 the layer comparison of the two
GDS files (``eco/layer_compare.py``) finds only V1 and above changed. Each
revision has its own timing models, SPEF and netlist. The differences at the
ports and registers are given in the table below (``doc/interface.rst``,
section 9, and ``eco/a1_rtl.patch``).

================================= ================================== ==========================================
Case                              A0                                 A1
================================= ================================== ==========================================
``STATUS[1]``                     Reads 0, a write is ignored        Late-completion flag. Set when a response
                                                                     arrives for a command already retired or
                                                                     cancelled, kept until a write of 1 with
                                                                     ``axi_wstrb[0]`` clears it. A core reset
                                                                     clears it, and a ctrl reset keeps it.
Valid completion with status      Retires on ``hq_ret``, cancels     When the responding path holds the last
code type 3 (path-related)        the other copies and adds one to   copy, a healthy alternate path exists and
                                  ``TYPE3_COUNT[p]``                 the attempt limit allows, the path is
                                                                     marked down in ``PATH_HEALTH``, the
                                                                     command is reissued on ``xp_req`` and
                                                                     nothing leaves on ``hq_ret``. When other
                                                                     copies remain, the path is marked down and
                                                                     loses its copy. Otherwise as in A0.
Type-3 response for an expired    As any valid response              Only marks the path down
entry
Ports, widths, resets, timing     Equal                              Equal
budgets
================================= ================================== ==========================================

``TYPE3_COUNT`` counts type-3 responses in both revisions. Both revisions fit
the same floorplan and pins, so the chip can take either. At the pins their
Liberty models differ by at most 0.7 ps in the figures of section 5.2.
Inside the block, A1 misses setup at SS by 149.0 ps on the decision path
(run q10, section 10).

10 Sign-off status
==================

Neither revision is signed off. The sign-offs of run q13 ran every check,
at commit ff2b48a (A0, ``runs/q13/signoff_a0.txt``; A1,
``runs/q13/signoff_a1.txt``). The misses of A0 are given in the table
below; the first two are not in ``signoff/pending``, so ``make signoff``
fails on them, and the last two are the project's own checks.

=============================== ============================================================
Item                            Figure of run q13, A0
=============================== ============================================================
Hold, both modes                -22.9 ps at FF on 23 endpoints, -16.6 ps at TT and -7.0 ps
                                at SS on 2: registers of the two halves of a clock leaf that
                                the buffer ECO split, clocked 68 ps apart at FF
Port skew, ``core_clk``         65.5 ps at SS on ``u_ret_out.ret_credit`` (limit 50), a
                                register of the late half
Utilization                     53.2% against 52% +/- 1 (``make layout-check``)
SRAM clock lead                 ``u_timer_wheel.u_sram_3`` 111.9 ps against 50 to 100 ps
                                (``make sram-lead``)
=============================== ============================================================

Setup in both modes at SS, TT and FF (+15.0 ps at SS), data slew and
capacitance, clock slew (59.0 ps at TT, limit 60), ``rtl`` (proved equal
to the RTL), equivalence, routing (0 markers), DRC, LVS, IR drop (1.38%),
gate simulation, the bench, coverage and mutants pass for A0 in run q13,
as do the next-state reserve (206.1 ps), the scan shift simulation and
the port-load meter.

The open items of A1 are given in the table below, from its sign-off on
the q13 layouts.

=============================== ============================================================
Item                            Figure of run q13, A1
=============================== ============================================================
Setup at SS, ``func``           -296.2 ps on 10 endpoints into ``u_cmd_pipe.ret_kind``
Next-state reserve              -249.2 ps into ``u_cmd_pipe.wb_data`` against 200 ps
Data slew at SS                 323.7 ps on 14 pins of the decision term
                                ``u_cmd_pipe.timer_op_valid`` (limit 320), which the ECO
                                loads with two spare gate inputs
Hold and port skew              As A0
Frozen layers, M1               66 new VIA12s on spare pins counted as M1 changes (a tool
                                limit), with the layer comparison standing in
=============================== ============================================================

Routing (0 markers), ``rtl`` against the A1 RTL, equivalence with the A1
RTL's synthesis, LVS, DRC, IR drop and gate simulation pass for A1.

The A1 spare gates read decision terms that reach their registers with
about 66 ps to spare at SS, and add six levels of drive-1 gates (about
194 ps), so the detour does not fit; the 200 ps reserve of the plan stands
on ``wb_data``, not on those terms (``runs/q8.rst``). A fix of any A1 item
changes the A1 views.

11 Estimates
============

The SRAMs (``fakeram_256x64``) have a typical view only, which is used at
every corner with a derate of 10% each way on their own delays. The figures in
the table below rest on it and are estimates.

================================================= ===============================================
Figure                                            Reason
================================================= ===============================================
Internal slack of paths to and from an SRAM, at   SRAM delays from the typical view
every corner
SRAM hold at its inputs (55 ps derated)           SRAM checks from the typical view
SRAM power, 106.6 mW in run q8                    Typical view's power and the specification's
                                                  2.5 mW each, no characterized power
Block power and current per rail (section 6)      Include the SRAM power
IR drop of the block grid (section 6)             Fed by that power
================================================= ===============================================

The arcs at the block's pins do not pass through an SRAM, because every port
is registered, so the Liberty models at the pins do not rest on it.

12 Hand-off views
=================

``make handoff`` builds the views of revision A0 from its final database and,
once the database of A1 exists, those of A1 (``make handoff REVISION=a1``
builds A1 alone). Each view is then read back by the tool that consumes it,
and a missing or unreadable view stops the target. The views of each revision
are written to ``build/handoff/<revision>/`` and are listed in the table
below. Those of run q13 were built from its A0 layout and from its A1
layout, and every read-back passed (``runs/q13/handoff.txt``); those of
run q10 too, and there the LEF abstracts of the two revisions were
identical (``runs/q10/handoff.txt``); q13's were not compared.

============================ ====================================================== ========================
File                         Content                                                Read back by
============================ ====================================================== ========================
``mpce.gds``                 Final layout (SRAMs as empty cells)                    KLayout
``mpce.lef``                 Abstract, pins and obstructions                        OpenROAD
``mpce_ss.lib`` and others   Timing models at SS, TT and FF                         OpenROAD, one-instance
                                                                                    top
``mpce.v``                   Netlist without physical-only cells                    OpenSTA
``mpce_ss.spef`` and others  Extracted parasitics at SS, TT and FF                  OpenSTA
``mpce_func.sdc``            Functional mode constraints                            OpenSTA
``mpce_shift.sdc``           Scan shift constraints                                 OpenSTA
============================ ====================================================== ========================

The read-backs of runs q10 and q13 found 527 signal pins in the LEF and in
the Liberty of each corner, and a GDS outline equal to that of the LEF. The SRAMs are
empty cells in the GDS, so the chip must merge the SRAM layout of the memory
provider.
