Outline derived from the routed area
====================================

The first outline allowed 1.20 for the growth of the cell area from
synthesis to the finished layout. The first full pass on it routed cleanly,
but the layout ended above the utilisation target:

.. code-block:: text

   core 2421.1 x 1614.1 um, cells 573991 um2, macros 1506549 um2, utilisation 53.24%
   router violations 0
   antenna violations 0

The cells grew from 436,414 um2 to 573,991 um2, a factor of 1.315. Scan
flip-flops, tie cells and placement buffers had already taken the layout to
52.6% before the clock tree. The tree (782 buffers), hold repair (0.9% of
the cell area) and repair on the global routes added the rest.

Fix
---

The growth in ``flow/settings.tcl`` is now the measured 1.32, and the
floorplan check accepts 1.30 to 1.35. The core became 432 rows by 5,103
sites, 2,449.4 x 1,633.0 um, still 3:2 with the long side east-west. The
macro columns, channels and mirror gap keep their sizes, and the pixel gap
between band buffers 1 and 2 widened from 591 to 626 um.

===============================  ==================  ==================
figure                           growth 1.20         growth 1.32
===============================  ==================  ==================
core                             2,421.1 x 1,614.1   2,449.4 x 1,633.0
utilisation after placement      52.6%               51.4%
cell area, routed                573,991 um2         569,954 um2
utilisation, routed              53.24%              51.91%
setup WNS, func slow             +0.642 ns           +0.628 ns
hold WNS, func fast              +0.028 ns           +0.035 ns
gcell edges over adjusted cap.   37                  6
router violations                0                   0
===============================  ==================  ==================

The figures are the flow's own, on extracted wires with the kit's nominal
rules scaled by 1.12 and 0.88 for the slow and fast corners. The routed
layout misses 52% by 0.09 points, a third of one row's share (0.23 points).
