==============================================================
q6 and q7: clean rebuild, buffer ECO on the routed database
==============================================================

Run q6 rebuilds the layout of run q5 from a clean build folder on a new
machine (RTL of commit 9913f80, flow of commit af82738, ``OR_SEED`` 1,
8 threads and 12 for detailed routing), and adds the buffer ECO
(``flow/eco_fix.tcl``, ``doc/plan.rst`` 6.5) after the threshold swaps.
Run q7 repeats only the buffer ECO from the same swapped database, with
the slew buffers placed halfway between driver and loads (commit
1684b0e). Excerpts are in ``q6/``.

Why the runs were made
======================

Three misses of run q5 needed a cell and routing, which the threshold
swaps of ``flow/eco_vt.tcl`` cannot give: hold at FF by 4.7 ps on three
scan hops with no cell between the flops, slew at SS on five pins of long
nets (341.7 ps worst), and clock slew at TT on 15 register clock pins of
one leaf net (72.5 ps). The routed ECO of ``ECO_MODE=full`` begins with an
incremental routing pass over the whole block about as long as the
router's first iteration (run q4), so the buffer ECO routes only the
nets that it touches, in windows with every other net held as special
wiring, the steps built for revision A1.

Rebuild to the routed database
==============================

Synthesis to detailed routing repeated run q5: global routing ended with
no overflow at 24.69% of the resources and 1,096,912 um of wire, the FF
repair session added 4,221 hold buffers, and detailed routing went from
33,448 violations after iteration 0 to none after iteration 7, as in q5,
in 2 h 46 min with 12 threads and 42.0 GB at its peak. The threshold
swaps repeated q5 (90 cells for setup and slew, 2 for hold, none taken
back) (``q6/eco_flow.txt``).

Buffer ECO
==========

Each find step loads one corner with the flow's parasitics of the
swapped database. It found the same 13 fixes in q6 and q7
(``q6/eco_flow.txt``):

* hold at FF, margin 3 ps: three scan inputs with no cell in the hop,
  ``gen_bank[9]`` ``read_data[9]`` SI at -6.4 ps, ``spare_13_flop_2`` SI
  at -4.7 ps and ``u_timer_wheel.slot_level[98][3]`` SI at -1.4 ps, each
  given a ``BUFx2`` of RVT at the endpoint;
* slew at SS over 280 ps: nine nets, each given a ``BUFx12f`` that takes
  the loads over 200 ps (the scan-out net of ``gen_bank[10]`` among them);
* clock slew at TT over 55 ps: the leaf driver ``clkbuf_3_2_0__065411_``,
  moved from 226.2, 28.2 um to the centre of its 16 registers.

The edit step legalised each new or moved cell within 1.2 um of its
place with every other cell held, put the fill back and routed the 26
touched nets globally. They were routed in detail in five or six windows
of 2 um tiles, each in 1.0 to 3.0 minutes with no router marker, and the
whole buffer ECO took about 15 minutes in each run.

In q6 each slew buffer stood beside its driver. Sign-off then found three
loads of one of the nets (``place17580/A``, ``place17581/A`` and
``_086094_/A1``, behind ``place17582``) still over the limit, at 346.5 ps
at SS, 341.7 ps at TT and 341.5 ps at FF. A slew that hardly changes from
SS to FF is set by the wire, not by the driver: the buffer at 148.6,
48.6 um drove about 160 um of wire to loads between x = 223 and 271 um.
In q7 each slew buffer goes halfway between its driver and the middle of
its loads' box, so that each part of the wire has about a quarter of the
delay of the whole.

Sign-off
========

``signoff run signoff/mpce.toml`` with every check but mutants and rtl
(``q6/signoff_q6.txt``, ``q6/signoff_q7.txt``).

======================================== ============== ============== ==============
Figure                                   q5 (eco)       q6 (eco)       q7 (eco)
======================================== ============== ============== ==============
Worst setup slack, SS, func (ps)         +3.2           +3.2           +7.0
Worst hold slack, all corners (ps)       -4.7 FF (3)    +4.3 FF        +4.3 FF
Pins over the slew limit                 5 at SS        3 at SS, 2 at  0
                                         (341.7 ps)     TT and FF
                                                        (346.5 ps)
Clock pins over 60 ps slew, TT           15 (72.5 ps)   0 (53.1 ps)    0
Routing markers, sign-off routing        0              2              13
DRC markers judged                       0              0              2 (M4.S.2)
LVS, IR drop, gate simulation, equiv     pass           pass           pass
Power, workload at TT (mW)               134.9          134.9          134.9
Next-state slack (ps, reserve 200)       222.6          222.6          222.7
======================================== ============== ============== ==============

The own checks passed on both layouts (layout, next-state, scan shift;
port load on the RTL). Both runs end in SIGNOFF FAIL. Hold, slew and
clock slew are met, and their rows left ``signoff/pending``. What fails is
the routing of the ECO's windows: in q6, two corner spacings (M2 between
``_007941_`` and ``net18981`` at 296.077, 108.135 um, and M4 between
``clknet_0__066094_`` and ``eco_slew_net_28647``); in q7, the same M2 one
and twelve on M4 (four corner spacings, six end-of-line keep-outs, one
spacing and one end-of-line spacing), the spacing between
``eco_slew_net_28646`` and ``net18432`` at 255.976, 49.020 um also found
by the DRC deck (``q6/signoff_q7.txt``). Every marker lies between a net
routed in a window and a held net, and each group's router had reported
none. A script run on the q7 database found every wire of the 26 ECO
nets overlapping a tile of its group's window. The window keeps a held
net's shapes only where they overlap its tiles, and the M4 spacing lies
24 nm from the edge of a 2 um tile (x = 256.0 um), so the likely cause is
a neighbour just outside the window that the router never saw. Keeping
the held shapes of a halo around the window is the fix; it has not been
run. The corner spacing at 296.077, 108.135 um lies 77 nm and 135 nm from
tile edges, and the M4 markers near 161.4, 45.7 um lie farther from one,
so the halo may not explain every marker.

Revision A1 on the rebuilt layout
=================================

``make a1-eco`` on the q6 and on the q7 eco layout used 28 spare gates and
2 spare flops on 73 nets, in one window of 459 tiles, routed to no marker
in the window in 2.3 and 2.8 minutes (``q6/a1_eco.txt``). Only V1 and
above differ between the A0 and A1 GDS files (``q6/a1_layers.txt``).

The A1 synthesis is now renamed to the A0 names that the layout keeps
(``eco/a1_names.py``: the widened slot levels of the timer wheel by flat
index, and 38 of 52 unnamed flops by the named registers around them), and
the A1 patch forms ``health_clear_valid`` as the spare gates do. On the A1
layout of q6, sign-off's equivalence and LVS checks passed (3,958
registers differed and two shorts were found in run q5); the corner
spacing of the splice at 146.065, 18.189 um stayed. On the A1 layout of
q7, the A1 sign-off passed equivalence, LVS, electrical and clocks, and
missed setup at SS by 148.2 ps on 10 endpoints into
``u_cmd_pipe.handoff_valid``; ``make next-state`` on it read -134.1 ps
(``q6/a1_next_state.txt``). Its routing check found the 13 markers of
the A0 layout and the corner spacing of the splice at 146.065, 18.189 um;
its DRC check found the M4 spacing of A0 at 255.98, 49.02 um. The run
ended in SIGNOFF FAIL on DRC (its pending row was added after the run
began) and on ``record``, because ``runs/signoff.csv`` has no A1 row yet
(a run with ``--record`` makes it); setup, routing and frozen stood open
(``q6/signoff_a1_q7.txt``).
