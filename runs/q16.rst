======================================================================
q16: the layout of the completion claims, from an empty build folder
======================================================================

Run q16 lays out the RTL of 805512d, in which every completion accepted
on ``xp_cpl`` claims a timer operation credit and a hand-off credit until
it issues (``doc/plan.rst``, section 3.2). The change was needed because
completions already accepted waited for timer operation credits when a
tick's filings and the deletes of the commands filed four ticks earlier
met on one timer macro, and retired up to 31 edges after their handshake
against the specification's 8 cycles. The flow, constraints and floorplan
are those of q15 (commit 6cc691a). ``make eco`` ran in an empty build
folder at 805512d from synthesis to the threshold swaps, and the buffer
ECO and what follows it ran in the same folder at 4ea9882, 59098ea and
b638432, which add the marker step, the buffer beside an SRAM pin and
the last threshold swaps (the first final layout), and a third round ran
at b9a137e, which mends two SRAM leads (the final layout). The RTL is
that of 805512d throughout.

Fault and fix
=============

The timer operation queue returns a credit only when its head moves into
a macro queue, and a macro applies about one read-modify-write every two
cycles when its operations change words. With ``TIMEOUT[p]`` = 900 + 4p,
round trips of 64 cycles and one command and one completion a cycle, one
macro takes a tick's filings and the deletes of four ticks earlier, its
queue fills and the credits stop. ``xp_cpl_ready`` did not depend on
those credits, so completions that it had taken waited at the arbiter.
The bench's run ``cplcrowd`` (seed 11) of that case, on the RTL of
a1e963d and of 805512d, gave the figures in the table below.

================================================= ========= =========
Figure (``cplcrowd``, seed 11)                    a1e963d   805512d
================================================= ========= =========
Completions over 8 edges, of 1,200                245       0
Largest edges from handshake to ``hq_ret_valid``  21        6
================================================= ========= =========

On 805512d the 1,200 commands took 1,522 cycles and the completions 1,703,
because ``xp_cpl_ready`` now falls while the claims leave too few credits.
The failing run on a1e963d prints no such figures.

Seeds 1 to 20 on a1e963d gave 198 to 286 completions over 8 edges (largest
16 to 31), none after a bank wait. With the checker bound,
``head_has_claimed_credits`` fails at 440 ns on a1e963d, and the checker's
``every_retire_within_8_edges`` also fails in ``races``, ``wheel``,
``backpressure`` and ``pressure`` there, on hand-off waits of 2 to 3 cycles
and timer waits of up to 11. On 805512d every run of the lists passes with
and without the checker, and the workload still gives 500 commands and 500
completions per kcycle. The probe of ``runs/timer-credit.rst`` found no
completion over 8 edges without a bank wait in ``pressure`` seeds 1, 2 and
9, ``ratedcrowd`` 1, ``wheel`` 5, ``races`` 2 and ``workload`` 1 (before:
103 to 246 per ``pressure`` seed).

Stages
======

The table gives the flow's own figures, with q15's for comparison.

======================================== ================ ================
Figure                                   q15              q16
======================================== ================ ================
Synthesized cells                        76,268           76,353
Synthesized area                         24,970.0 um2     24,973.6 um2
Detailed placement WNS, TNS (ideal)      -38.4, -832.2 ps -29.8, -152.4 ps
Hold repair, slow corner, worst setup    -103.1 ps        -49.9 ps
Global route usage, overflow             24.31%, 0        24.07%, 0
Global route wire length                 1,080,089 um     1,070,507 um
Global route WNS, TNS                    -115.6, -8,388.5 -69.9, -1,007.6
Detailed route, 12 threads               3 h 3.5 min      3 h 50.0 min
Violations after iterations 0 to 16      33,931, 4,187,   34,434, 4,188,
                                         2,835, 57, 14,   2,638, 85, 12,
                                         14, 0            8, 8, then 1
Router peak memory                       41.58 GB         42.01 GB
Setup at SS before the threshold swaps   -49.8 ps         -32.8 ps
Setup at SS after the swaps              -0.7 ps          +6.2 ps
Hold at SS after the swaps               +11.5 ps         +15.6 ps
======================================== ================ ================

The detailed route shared the machine with bench and mutant runs for
about its first 80 minutes and with CI for its last 20, and took 47
minutes longer than q15's. It ended with one violation that iterations 7
to 16 did not remove, a metal spacing on M2 at (109.312, 40.950) um
between the macro of ``gen_bank[10].u_bank_port.u_sram`` and the net
``gen_bank[10].u_bank_port.port_data[38]`` (``5_2_route_c1_drc.rpt``).
The flow's ``route`` target printed ``route: 1 router violations left``
and ``make eco`` went on to the threshold swaps. Excerpts are in
``q16/flow.txt``.

Router marker
=============

The net drives ``wd_in[38]`` of that SRAM, whose pins stand on M4 along
its east edge (orientation MY). Its driver, the NAND2 ``_091393_``, sits
at (111.2, 42.1) um, 10 um above the pin at (109.3, 32.2) um, and the
router ran the net along the SRAM's edge on the first M3 track outside
it and turned onto M2 with the via's enclosure 15 nm from the SRAM's
obstruction, where the technology needs 18 nm. The SRAM's obstructions
count at their full width (``USEMINSPACING OBS OFF`` in the technology
LEF), so on M4 to M6 they also need the 72 nm of wide metal.

Commit 4ea9882 added a marker step to the buffer ECO
(``flow/eco_fix.tcl``) that lists each signal net on a marker of the last
routing chunk and routes it again in the ECO's windows. That did not
serve here. Routed alone in its window, the net made the same turn on M2
1.4 um higher. A trial with obstructions along the SRAM's edge (M2 36 nm
wide, M4 24 nm wide from 24 to 48 nm out, gaps at the pins), not kept,
gave an M4 wire 69 nm from the edge in one pass and a short with the new
obstruction in the next. Commit 59098ea puts a ``BUFx2`` (RVT) one micron
outside the pin at its height instead (``pinbuf``), so that the pin is
reached along its own M4 row as every other SRAM pin of the block is.
``eco_pin_28914`` was legalised 0.32 um from that place, and its window
group routed clean in its first pass, in 0.1 minutes. The step stops on
a missing report, on a net that is not in the database and on a marker
that names no signal net: given a report with one marker between two
cells, it stopped with ``a router marker names no signal net``.

Buffer ECO
==========

The table gives the flow's own figures of each stage of the ECO
(OpenROAD on extracted parasitics; setup and the check step at SS, the
hold step at FF). ``make eco-fix`` ran at 59098ea from its find steps,
with the marker step's list taken as the marker step writes it.

============================================ ====================================
Stage                                        q16
============================================ ====================================
Threshold swaps, setup step (SS)             -32.8 to +6.2 ps, 111 cells
Threshold swaps, hold step (FF)              -9.3 to -5.2 ps, 12 cells
Threshold swaps, check step (SS)             setup +6.2 ps, hold +15.6 ps, 12 kept
First round: fixes                           1 SRAM-pin buffer, 14 slew, 2 clock-
                                             gate delay cells (53 hold buffers at
                                             their registers' data inputs), 1 scan
                                             hold buffer, 4 clock leaves moved and
                                             1 split
First round: cells, nets, window groups      77 cells, 315 nets, 15 groups
First round: routing                         57 min (16:10 to 17:07), 46.1 min in
                                             the router; group 13 (792 tiles)
                                             22.6 min spaced, clean plain pass
Second round: hold swaps (FF)                0 (hold at FF +0.5 ps before)
Second round: check step (SS)                setup -6.0 ps, TNS -19.0 ps, into
                                             ``u_cmd_pipe.issued[11]``; hold
                                             +19.8 ps
Second round: fixes                          3 clock-gate delay cells, 36 hold
                                             buffers: 27 at the gated registers'
                                             data inputs, 5 on scan hops, 4 at
                                             SRAM read-data registers (kept by
                                             the reserve step, 487 to 608 ps of
                                             setup)
Second round: cells, nets, window groups     39 cells, 170 nets, 6 groups, 27 min;
                                             group 5 clean after a widened pass
Port pass                                    0 port moves, 1 scan hold buffer
                                             (``gen_bank[14]...read_data[14]``)
Last threshold swaps, setup step (SS)        -7.5 to +20.4 ps, 22 cells
Last threshold swaps, hold step (FF)         +1.1 to +3.1 ps, 9 cells
Last threshold swaps, check step (SS)        -1.4 to +5.7 ps, 7 kept and 2
                                             taken back; hold at SS +9.9 ps
============================================ ====================================

The second round's setup step mends only clock-gate enables, and its
check read -6.0 ps into ``u_cmd_pipe.issued[11]`` and -5.3 ps into
``issued[10]``, the issue counters that the completion claims' credit
check reads, both printed as ``no clock-gate enable, left as it is``. The
rounds' buffers, moved leaves and window routing move data paths too,
so commit b638432 ends ``make eco`` with ``make eco-vt-final``: the first
swaps' three steps on the extracted finished layout, then the finish.
Swaps keep every wire.

First final layout: sign-off
============================

``signoff run signoff/mpce.toml -j 7 --record`` on the layout of
``make eco-vt-final`` gave **SIGNOFF PASS**, 28 checks passed, in 1,590 s
(``q16/signoff_a0_first.txt``). The table gives its figures with q15's.

======================================== ================ ================
Figure (sign-off)                        q15              q16, first final
======================================== ================ ================
Setup, functional mode, SS / TT / FF     +11.6 / +153.6 / +5.7 / +168.7 /
                                         +231.3 ps        +241.4 ps
Hold, both modes, SS / TT / FF           +11.8 / +9.1 /   +9.9 / +5.3 /
                                         +3.2 ps          +3.1 ps
Clock slew, port skew                    passed           54.4 ps, 37.6 ps
IR drop, VSS / VDD                       9.7 mV, 1.38% /  9.8 mV, 1.40% /
                                         8.6 mV, 1.23%    8.6 mV, 1.23%
Power, workload at TT                    135.3 mW         135.1 mW
Placed cells                             95,972           95,749
Wire length                              907,057 um       898,339 um
Bench, gate simulation                   13 of 13, 20 of  14 of 14, 22 of
                                         20               22
Mutants caught, all / control            29 of 30, 19 of  29 of 30, 18 of
                                         20               20
======================================== ================ ================

The own checks (``make -k -o eco layout-check next-state sram-lead
scan-sim port-load xcheck``, ``q16/own_checks_first.txt``) gave next-state
slack 222.2 ps into ``wb_data`` against the 200 ps reserve (198.5 ps on
q15, now met), utilization 53.1% (pending), SLVT 8.0%, spares 2.59% with
the farthest logic cell 23.6 um from an island, scan shift and the
four-state check passing, and a timer macro port load of 41.7%. The SRAM
lead check failed: ``gen_bank[8]`` and ``gen_bank[9]`` led their
registers by 19.2 and 15.6 ps against the plan's 50 to 100 ps, the other
18 SRAMs 53.4 to 91.5 ps. Both hang on ``clknet_5_10__leaf_core_clk``,
whose driver stands about 100 um from their clock buffers; the tree step
had already left them at 32.7 and 29.9 ps on placement estimates. On the
extracted layout their clocks arrived 134 ps after that node, 45 ps in
the wire and 89 ps in each ``BUFx4`` behind the slow edge of that wire.

A1 on the first final layout
----------------------------

``make -o eco a1-eco`` took 18.5 minutes: 28 spare gates and 2 spare
flops, one window group of 993 tiles routed clean in its first pass
(10.7 minutes). ``signoff run signoff/mpce_a1.toml -j 7 --record``
(``q16/signoff_a1_first.txt``) gave SIGNOFF FAIL, 26 checks passed:

- setup at SS -507.4 ps on 11 endpoints, at TT -76.5 ps on 3, both into
  ``u_cmd_pipe.wb_data[0]`` through the decision chain (q15: -341.9 ps at
  SS, TT met);
- hold at FF +3.1 ps and data slew within the limit, so the pending rows
  of q15's hold and slew misses had nothing under them and failed as
  such;
- the frozen check's count of new VIA12s on spare pins, 63 (the tool row,
  tried again).

Bench (15 of 15), gate simulation (24 of 24), coverage, mutants, LVS,
DRC, routing, IR drop and equivalence passed. A0's own checks on A1
(``q16/own_checks_a1_first.txt``) gave 30 spares used of 30, the layer
comparison, four-state check and scan shift passing, a port load of
43.1%, next-state slack -507.4 ps and the same two SRAM leads as A0.

The worst A1 path reaches the decision term ``_119161_`` at 1,417 ps,
past the 1,393 ps required at ``wb_data[0]``, before any spare gate,
and then runs ``a1_keep_n`` (island 18), ``a1_timer`` (island 27, 29 fF,
102 ps), ``a1_last``, ``a1_retire_n`` and ``a1_reissue`` (island 17) and
``a1_state_0`` (island 29). ``flow/a1_eco.tcl`` chose each gate's island
from the A0 logic it connects to alone, so ``a1_timer`` went beside its
one A0 load, ``timer_op_valid``, and drove back across the block to
``a1_last``. Commit e1141e6 places the map's gates together; a trial of
it on this A0 layout (``make a1-route`` into a scratch folder, 3 threads)
put the chain in islands 28 and 29, routed clean, and ``make
next-state`` read -391.3 ps into ``wb_data``. ``a1_timer`` still drives
29.9 fF (its load ``timer_op_valid`` lies away from the chain).

Third round
===========

Commit b9a137e lets the lead step of ``make eco-again`` mend a lead below
50 ps: it tries each core_clk tree node within 30 um of the SRAM's clock
buffer with buffers of ``BUFx4`` to ``BUFx16f`` on the extracted wires,
and moves and resizes the buffer. On the first final layout it chose
``clknet_leaf_307_core_clk`` with a ``BUFx6f`` for ``gen_bank[8]``
(72.0 ps estimated) and ``clknet_leaf_0_core_clk`` with a ``BUFx16f``
for ``gen_bank[9]`` (78.6 ps). ``make eco-again`` ran once more on that
layout: no hold swaps, no other fix, one window group of 730 tiles
routed clean in 0.9 minutes. The extracted result read 73.2 and 74.0 ps
for the two SRAMs and all 20 within 53.4 to 85.6 ps (the SRAM lead check
on ``9_0_port_in.odb`` and ``9_1_extract.spef``). The port pass that
followed found 104 hold misses at FF of up to 8.5 ps (flow figures), all
at read-data registers of ``gen_bank[0]`` to ``gen_bank[2]``, whose SRAM
leads fell in the same round from 88.3, 91.5 and 85.9 ps to 75.2, 75.7
and 76.9 ps; which clock moved was not read. It buffered all 104 (the
reserve step kept each), routed 351 nets in 10 window groups in 42
minutes (group 4 clean after a widened pass), and ``make eco-vt-final``
swapped 10 cells for setup at SS (+5.7 to +20.5 ps) and 9 for hold at FF
(+0.2 to +2.0 ps), all 9 kept at the check (setup +5.7 ps). The round
took 78 minutes.

Final layout: sign-off
======================

``signoff run signoff/mpce.toml -j 7 --record`` on the final layout gave
**SIGNOFF PASS**, 28 checks passed, in 1,615 s (``q16/signoff_a0.txt``;
the first final layout's is ``q16/signoff_a0_first.txt``).

======================================== ================ ================
Figure (sign-off)                        first final      final
======================================== ================ ================
Setup, functional mode, SS / TT / FF     +5.7 / +168.7 /  +5.7 / +169.4 /
                                         +241.4 ps        +242.1 ps
Hold, both modes, SS / TT / FF           +9.9 / +5.3 /    +9.9 / +5.3 /
                                         +3.1 ps          +2.0 ps
Clock slew, port skew                    54.4, 37.6 ps    54.4, 36.8 ps
IR drop, VSS / VDD                       1.40% / 1.23%    1.40% / 1.23%
Power, workload at TT                    135.1 mW         135.1 mW
Placed cells, cell area                  95,749,          95,853,
                                         15,531.4 um2     15,539.2 um2
Wire length                              898,339 um       898,541 um
Mutants caught, all / control            29 of 30, 18 of  29 of 30, 18 of
                                         20               20
======================================== ================ ================

The own checks (``q16/own_checks.txt``) gave next-state slack 221.9 ps
into ``wb_data`` (reserve 200 ps, met), all 20 SRAMs within the lead band
at 53.4 to 85.6 ps (``gen_bank[8]`` 73.2, ``gen_bank[9]`` 74.0),
utilization 53.2% (pending), SLVT 8.0%, spares 2.59% with the farthest
logic cell 23.6 um from an island, scan shift and the four-state check
passing, and a timer macro port load of 41.7%.

A1 on the final layout
----------------------

``make -o eco a1-eco`` at e1141e6, whose gates are placed together, took
19.7 minutes: the decision chain in islands 28 and 29, 28 spare gates
and 2 spare flops, one window group of 952 tiles routed clean in its
first pass (12.0 minutes). ``signoff run signoff/mpce_a1.toml -j 7
--record`` gave SIGNOFF FAIL, 27 checks passed, its one failed item the
pending row of the first final layout's setup miss at TT, under which
nothing failed any more (setup at TT +9.6 ps). With that row taken out,
``signoff run signoff/mpce_a1.toml -j 6 --record`` on the same layout
gave SIGNOFF OPEN, 27 checks passed, in 1,937 s (``q16/signoff_a1.txt``):

- setup at SS -391.3 ps on 12 endpoints, into ``u_cmd_pipe.wb_data[0]``
  (-507.4 ps on the first final layout, -341.9 ps on q15), open under its
  pending row;
- the frozen check's count of new VIA12s on spare pins, 63 (the tool row,
  tried again).

Hold (+9.9, +5.3 and +2.2 ps at SS, TT and FF), electrical, clocks, bench
(15 of 15), gate simulation (24 of 24), coverage, mutants (29 of 30, 18
of 20), LVS, DRC, routing, IR drop, ``rtl`` and equivalence passed. The
worst path is the first final layout's up to the decision term
``_119161_`` (1,417.5 ps at its output); the spare gates behind it now
take 356 ps in islands 28 and 29, against 477 ps on the first final
layout, and ``a1_timer`` still drives 29.9 fF, for its A0 load
``timer_op_valid`` lies away from the chain.

A0's own checks on A1 (``q16/own_checks_a1.txt``) gave 30 spares used of
30, the layer comparison (only V1 and above differ), the four-state
check on the A1 RTL and the scan shift of the A1 final netlist passing, a
port load of 43.1%, all 20 SRAM leads at 53.4 to 85.6 ps, and next-state
slack -391.3 ps (pending; -507.4 ps on the first final layout, -281.2 ps
on q15).

Not done
========

A1's setup at SS (-391.3 ps) and next-state slack stay worse than q15's
(-341.9 and -281.2 ps), which the completion claims' change was not to
make worse; their cause lies in A0's decision terms, which a metal-only
revision cannot give more reserve. Utilization (53.2%) is missed as on
q15. The layout was not rebuilt by one clean ``make eco`` at b9a137e,
which would run the lead step in its second round and no third round.
