=================================================
p3: spares sized from the placed logic, blockages
=================================================

Commit 54fdb91 keeps the RTL of p2 and changes the flow: the spare pool is
sized to 3% of the logic area after global placement, two band rows sit at
the band centre +-18 um, and hard placement blockages fill the spaces
between the backs of neighbouring macro pairs, where no island reaches. The
run is the flow part of ``make ci`` in a fresh clone with 8 threads and
``OR_SEED`` 1 (1,014 s from synthesis to the floorplan check). Excerpts are
in ``p3/report_place.txt``, ``p3/floorplan_check.txt`` and ``p3/early.txt``.

================================ ========= =========
Figure                            p2        p3
================================ ========= =========
Placed cells (spares included)    80,837    78,862
Spare islands, share of logic     90 (a)    53, 3.09%
Farthest logic cell from island   n/m       22.1 um
Utilization                       53%       52.9%
SLVT share of cells               9.7%      9.9%
Worst setup slack (ps)            -5.9      -39.3
Total negative slack (ps)         -28.0     -3,908.6
Next-state path slack (ps)        210.4     165.4
================================ ========= =========

(a) The p2 islands were laid out for a 106 um band and came to about 5% of
the logic area.

The floorplan check passed every item, and ``signoff run --early`` passed
lock, placement, exceptions, constrained and sdc.

Timing got worse with the blockages, because the logic that had spread
into the spaces between the pair backs now packs into the band. The worst
endpoints are the ``cmd_intake`` FIFO fill flags and two clock-gate enables
(-39.3 ps), which are within the -50 ps allowed at placement. The
next-state path now misses its 200 ps reserve by 34.6 ps. It runs from the
read register of bank 10, in the south-west row, through the AND-OR
reduction of the sixteen banks to the write-back register in ``cmd_pipe``:

.. code-block:: text

   58.57   58.57 ^ gen_bank[10].u_bank_port.read_data[62]/QN (SDFHx1)
  139.20  320.71 ^ _100083_/Y (AND4x1)
  181.76  601.70 ^ _100084_/Y (AND5x1)
   84.35  758.52 ^ _100085_/Y (AND4x1)
   24.20  782.72 v _100086_/Y (AOI211x1)
          165.39   slack (MET)

Two repeaters precede each wide AND, and the AND5 alone takes 182 ps on
its wire. The reduction tree is not placed along the half-row buses that
the floorplan provides, which is the first thing to fix (grouping each
half row's reduction at its mouth, or sizing the tree), before the clock
tree stage. The reserve is listed in ``signoff/pending``.
