========================
Implementation run table
========================

Each row is one flow run that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) in functional mode (``scan_en`` held at 0), with
the specification's 30 ps setup uncertainty and 5% OCV derates (10% on the
typical-only SRAM view). Placement rows use ideal clocks and
placement-estimated parasitics, and have no hold, overflow or DRC figure.
Figures resting on the SRAM's typical-only model are estimates.

The table below lists the runs, newest last.

===== ========= =========== ========== ========= ============ ========= ======== ====== ====== ===================
Run   Commit    Stage       Synth      Placed    WNS (ps)     TNS (ps)  Hold     Ovfl   DRC    Core, utilization
                            cells      cells
===== ========= =========== ========== ========= ============ ========= ======== ====== ====== ===================
p0    (a)       global pl.  150,018    156,777   -349.8       -227,978  n/m      n/m    n/m    359.9 x 190.1, 53.3%
p1    a8db18f   placement   84,579     98,105    -584.2       -126,814  n/m      n/m    n/m    324.0 x 159.8, 55%
p2    7aa9233   placement   75,801     80,837    -5.9         -28.0     n/m      n/m    n/m    324.0 x 159.8, 53%
p3    54fdb91   placement   75,801     78,862    -39.3        -3,908.6  n/m      n/m    n/m    324.0 x 159.8, 52.9%
q1    74708d1   global rt.  n/m        96,753    -101.9 (b)   -10,320   n/m      0      n/m    324.0 x 159.8, 56% (c)
q2    5688208   sign-off    76,420     96,137    -140.3 (d)   n/m       -17.4    0      482 sh 324.0 x 159.8, 56.4%
q3    16460a2   sign-off    76,259     93,705    -170.0 (d)   n/m       -25.4    0      3,384  337.8 x 166.3, 52.9%
q4    26dc5f9   sign-off    76,259     94,514    -141.9 (d)   -20,990   -7.0     0      2,525  337.8 x 166.3, 53.0%
q5p   9913f80   placement   75,565     80,438    +19.8        n/m       n/m      n/m    n/m    337.8 x 166.3, 48.8%
q5    b6f9adc   sign-off    75,545     94,558    +3.2 (d)     0         -4.7     0      0      337.8 x 166.3, 52.9%
q6    af82738   sign-off    75,545     94,570    +3.2 (d)     0         +4.3     0      2 (e)  337.8 x 166.3, 52.9%
q7    1684b0e   sign-off    75,545     94,570    +7.0 (d)     0         +4.3     0      13 (e) 337.8 x 166.3, 52.9%
q8    5460f79   sign-off    75,545     94,570    +1.2 (d)     0         +4.3     0      5 (e)  337.8 x 166.3, 52.9%
q9    8966409   sign-off    75,545     94,570    +1.3 (d)     0         +4.3     0      5 (e)  337.8 x 166.3, 52.9%
q10   67aa2c1   sign-off    75,545     94,570    +3.8 (d)     0         +4.3     0      0      337.8 x 166.3, 52.9%
q11   cd28f23   sign-off    76,248     95,822    +11.8 (d)    0         -10.0    0      0      337.8 x 166.3, 53.2% (f)
q12   9ce9a16   sign-off    76,248     n/m       +7.0 (d)     0         -11.2    0      0      337.8 x 166.3, 53.2% (g)
q13   ff2b48a   sign-off    76,248     95,921    +15.0 (d)    0         -22.9    0      0      337.8 x 166.3, 53.2% (g)
q14   077f1ba   sign-off    76,248     96,049    +10.1 (d)    0         +1.7     0      0      337.8 x 166.3, 53.2% (h)
q15   6cc691a   sign-off    76,268     95,972    +11.6 (d)    0         +3.2     0      0      337.8 x 166.3, 53.2% (i)
q16   b9a137e   sign-off    76,333     95,853    +5.7 (d)     0         +2.0     0      0      337.8 x 166.3, 53.2% (j)
===== ========= =========== ========== ========= ============ ========= ======== ====== ====== ===================

(a) Working tree of the first full RTL, before commit 702f3cd; not
reproducible from a commit. n/m: not measured at this stage.
(b) Flow SDC with the 200 ps next-state reserve, propagated clocks,
global-route parasitics. (c) Design-area utilization that the router
reported, hold buffers and clock tree included. (d) Sign-off, func mode,
SS, extracted, after two detailed-routing iterations (q2 to q4) or the
full schedule and the threshold-swap ECO (q5); hold is the worst of SS, TT
and FF; DRC column: routing shorts (q2), router violations (q3 to q5). For
q4 the commit is that of the flow from the first routing chunk on;
synthesis to global routing repeated q3. For q5 it is the commit of the
ECO; synthesis to routing ran on the flow of cb72504.
(e) Sign-off routing markers between nets routed by the buffer ECO in
windows and held nets; detailed routing itself ended with 0 violations.
q6 is a clean rebuild of q5 with the buffer ECO; q7 repeats only the
buffer ECO with the slew buffers halfway along their nets. q8 repeats the
buffer ECO with a 72 nm spacing rule on its window routes (first pass),
and q9 with up to three passes, M2 and M3 in the first pass's rule;
q10 holds the held nets' patch rectangles in the windows (0 markers).
(f) Run q11 rebuilt A0 from synthesis on the flat-vector RTL of f5e9d3a
(flow of 6f3fe86 to the routed database; its buffer ECO's second pass,
which made the final layout, with the flow of cd28f23). Sign-off failed
on hold (-10.0 ps at FF on 17 endpoints), clock slew and port skew, and
data slew, all at cells or moves of the buffer ECO; rtl passed. Placed
cells and utilization from the layout check on the final layout.
(g) Runs q12 and q13 repeat only the buffer ECO on the swapped routed
database of q11 with the mends of 9ce9a16 (slew buffers split by span,
delay-cell hold extra and hold buffers) and, in q13, of ff2b48a (large
clock leaves split in two). q12 failed hold (-11.2 ps at FF on 7 scan
inputs) and clocks (clock slew 86.2 ps, port skew 60.5 ps), both on the
moved leaf, and was signed off without --record; q13 failed hold
(-22.9 ps at FF on 23 endpoints) and port skew (65.5 ps), both from the
unequal halves of a split leaf; electrical and clock slew pass
(``q12.rst``). Utilization from sign-off (q12) and the layout check (q13).

(h) Run q14 repeats the buffer ECO on the swapped routed database of q11
with the weighed leaf cut of bca9d81 (first round; groups from 6 on with
the widening step of 23402f9), then runs the second round on the finished
layout twice, with the flows of 98194d5 and 077f1ba (the commit in the
table). Its A0 sign-off with --record is SIGNOFF PASS, 28 checks
(``q14.rst``); the project's own checks miss utilization (53.2%) and the
next-state reserve (193.5 ps against 200), both in ``signoff/pending``.
The placed-cell figure is from the layout check.
(i) Run q15 rebuilds the layout of q14's inputs with ``make eco`` in an
empty build folder: synthesis to the buffer ECO's first round at b0a795e,
the rest of that round and the second round at 62e0043 (the same flow),
and the port pass (``make eco-port``) at 6cc691a, the commit in the table.
The second round's layout failed sign-off on port skew alone (59.5 ps at
SS on ``u_ret_out.ret_credit``, limit 50). After the port pass, A0's
sign-off with --record is SIGNOFF PASS, 28 checks (``q15.rst``); the
project's own checks miss utilization (53.2%) and the next-state reserve
(198.5 ps against 200), both in ``signoff/pending``. The placed-cell
figure is from the layout check.
(j) Run q16 lays out the completion claims of 805512d in an empty build
folder: synthesis to the threshold swaps at 805512d, the buffer ECO and
what follows at 59098ea and b638432 (the first final layout, SIGNOFF
PASS), and a third round at b9a137e that mends two SRAM leads. The
figures are those of the final layout: sign-off with --record is SIGNOFF
PASS, 28 checks (``q16.rst``); the own checks meet the next-state reserve
(221.9 ps) and the SRAM lead band, and miss utilization (53.2%).

Records
=======

- ``p0-first-placement.rst``: first synthesis and placement of the full RTL.
- ``p1-clock-gating.rst``: clock gating in synthesis and FIFO_DEPTH 4.
- ``p2-two-port-filing.rst``: timer wheel with two intake ports; timing
  within 6 ps of the period at placement (``p2/report_place.txt``,
  ``p2/layout.png``).
- ``p3-spare-reach.rst``: spares sized from the placed logic and blockages
  between pair backs; every logic cell within 22.1 um of an island, and the
  next-state path 34.6 ps short of its reserve (``p3/``).
- ``q1-first-full-pass.rst``: scan chains, clock tree and global route;
  detailed routing was cut off by a machine shutdown (``q1/``).
- ``q2-first-full-pass.rst``: the frozen RTL to GDS and the first full
  sign-off run, both modes (``q2/``).
- ``q3.rst``: the locked outline, placement and island changes against
  the detailed-routing hot spots of q2, scan chains re-ordered along the
  tree, two routing iterations, sign-off of the base layout (``q3/``).
- ``q4.rst``: repair on the global routes one corner a session, detailed
  routing in chunks, the timing ECO on extracted parasitics (its routing
  not finished), sign-off of the base layout (``q4/``).
- ``q5p.rst``: the RTL restructured for setup, through placement
  (``q5p/``).
- ``mutants.rst``: the mutant runs and their survivors.
- ``a1-bench.rst``: the revision A1 patch, its bench, mutant and model
  runs.
- ``a1-eco.rst``: the A1 ECO held to the A0 vias so that M1 stays as in
  A0, the trial map passing the layer comparison on the routed database of
  run q4, the real map's route, which did not finish, and the routing copy
  with every other net held as special wiring, tried on stand-ins of run
  q5.
- ``q5.rst``: the restructured RTL to GDS, detailed routing to no
  violation in one chunk, the threshold-swap ECO on the routed database,
  sign-off of the ECO layout and the real A1 map routed on it (``q5/``).
- ``q6.rst``: clean rebuild of q5 on a new machine and the buffer ECO on
  the routed database (q6, q7): hold, slew and clock slew met; routing
  markers from the ECO's windows; A1 equivalence and LVS pass (``q6/``).
- ``q8.rst``: why the buffer ECO's windows left routing markers (the
  router keeps only plain spacing to wiring held as special nets), the
  halo trial that changed nothing, the two-pass window route under a
  72 nm spacing rule (13 markers to 5, DRC clean), A1 on that layout and
  why its detour does not fit the next-state reserve (``q8/``).
- ``q9.rst``: window routing in up to three passes, M2 and M3 under the
  first pass's rule (the same 5 markers; the M4 ones lie against a patch
  rectangle of a held clock net that the window copy does not hold), the
  A1 type-3 rule behind the decision registers tried and estimated, A1
  on the q9 layout (``q9/``).
- ``q10.rst``: the window copies hold the held nets' patch rectangles,
  which the wire path iterator skips and against which all 7 markers of
  q9 lay; A0 routing 0 markers and every check that ran passes, A1
  routing 0 markers with setup still missed, hand-off views read in shift
  with ``scan_en`` free (``q10/``).
- ``q11.rst``: the timer wheel's slot levels as one vector, on which the
  ``rtl`` check passes; a full rebuild from synthesis, the clock-gate
  swap of the ECO's setup step, and the setup left on two clock-gate
  enables after it; the buffer ECO's first pass stopped on an M2 short in
  window group 3, and its second pass (held wiring over new cells
  released, delay cells ahead of clock gates) made the final layout, on
  which setup (+11.8 ps) and ``rtl`` pass and hold, clock slew, port skew
  and data slew fail at the ECO's own cells; A1 on it (``q11/``); not
  signed off.
- ``q12.rst``: runs q12 and q13, the buffer ECO again on the q11 routed
  database with slew buffers split by span and the delay cells' hold held
  15 ps above the margin (data slew and the delay cells' hold now met),
  probes showing that the moved leaf's slew is set by its wire, and large
  clock leaves split in two (clock slew met); hold and port skew fail on
  the split's unequal halves; A1, hand-off views and release runs on q13
  (``q12/``, ``q13/``); not signed off.
- ``q14.rst``: run q14, the weighed leaf cut, the window groups' widening
  step, the second round of the buffer ECO on the finished layout (hold at
  functional inputs, SRAM lead, port-register clocks) with its trials on
  q13's layout, which found the flow SDC's lost hold uncertainty on the
  write-back registers; A0 SIGNOFF PASS; next-state reserve and
  utilization missed (own checks); A1 built on it (``q14/``).
- ``q15.rst``: the layout rebuilt from an empty build folder with
  ``make eco``, the port pass that moves a port register's clock onto a
  full leaf, A0 SIGNOFF PASS; next-state reserve and utilization missed
  (own checks); A1 built on it and judged with the joint-reset run, the
  four-state check and the scan shift simulation (``q15/``).
- ``q16.rst``: the completion claims, the ``cplcrowd`` run that fails
  without them, and their layout from an empty build folder: the
  router's one marker mended by a buffer beside an SRAM pin, the last
  threshold swaps, a third round that mends two SRAM leads, A0 SIGNOFF
  PASS with the next-state reserve met; utilization missed (own checks);
  A1 built on it with the gates placed together, still worse in setup
  than on q15 (``q16/``).
- ``timer-credit.rst``: completions held by timer operation credits above
  the rated throughput, measured with a probe bound into the bench.
