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
are those of q15 (commit 6cc691a), and ``make eco`` ran in an empty build
folder at 805512d.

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
minutes longer than q15's. It ended with one violation that iterations 7 to 16 did not remove, a
metal spacing on M2 at (109.312, 40.950) um between the macro of
``gen_bank[10].u_bank_port.u_sram`` and the net
``gen_bank[10].u_bank_port.port_data[38]`` (``5_2_route_c1_drc.rpt``). The
flow's ``route`` target printed ``route: 1 router violations left`` and
``make eco`` went on to the threshold swaps, whose setup step gave the
figures above (``7_1_eco_vt_setup.log``). Excerpts are in ``q16/flow.txt``.

Not done
========

The run was stopped in the hold step of the threshold swaps, ahead of the
buffer ECO, when this session's work was landed. The buffer ECO's rounds,
the port pass, both sign-offs, the A1 ECO and the project's own checks
were not run on q16, and the router's one violation stands. ``make route-resume`` (one more repair chunk) or a
reroute of that one net is the next step before the buffer ECO is run
again.
