=================================================
p2: two-port timer filing, placement within 6 ps
=================================================

Commit 7aa9233 moved the intake deadline sum into ``cmd_intake``, which
alternates between two reservation ports held in flops, and made each slot
count a 4-bit thermometer code. Synthesis and placement ran with 8 threads
and ``OR_SEED`` 1 (``make place``); the figures come from
``flow/report_place.tcl`` on ``3_place.odb`` (excerpt in
``p2/report_place.txt``, picture in ``p2/layout.png``).

================================ ========= =========
Figure                            p1        p2
================================ ========= =========
Synthesized cells                 84,579    75,801
Placed cells (spares included)    98,105    80,837
Scan flops                        n/m       18,594
Clock gates                       n/m       1,231
SLVT share of cells               n/m       9.7%
Utilization                       55%       53%
Worst setup slack (ps)            -584.2    -5.9
Total negative slack (ps)         -126,814  -28.0
Next-state path slack (ps)        198.7     210.4
================================ ========= =========

Ten endpoints miss by up to 5.9 ps: an inferred clock gate's enable and the
head entry of the ``cmd_intake`` FIFO, which is loaded from the grant of a
reservation made under the north timer macros. The next-state path keeps
its 200 ps reserve with 10.4 ps to spare. Clock-tree timing, hold and
routing were not run.

The placed cell count, 80,837, misses the specification's figure of about
50,000. ``FIFO_DEPTH`` is already at its lower bound of 4, so the remaining
size is in the design: the timer wheel (about 30,600 cells, half of it the
1,024 slot counts) and the 16 bank ports (about 1,400 cells each).
