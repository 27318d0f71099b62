Whole sign-off on the present RTL
=================================

The layout was rebuilt from a frozen copy of the working tree, with the
port buffers kept after repair and the ``tck`` to ``pclk`` bound removed
(outline 2,455.2 x 1,636.7 um, 580,162 um2 of cells, 51.9%), and went through
a whole ``signoff run signoff/maltonic_wfs.toml``.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, rtl, bench, coverage, gatesim
   PASS  placement, grid, antenna, routing, macros, parasitics
   PASS  electrical   37 of 37      PASS  slack        84 of 84
   PASS  exceptions   3 of 3        PASS  constrained  33 of 33
   PASS  clocks       38 of 38      PASS  sdc          40 of 40
   PASS  lvs          12 of 12      PASS  power        5 of 5
   PASS  ir           2 of 2        PASS  drc          3 of 3
   PASS  goals        5 of 5
   FAIL  crossings    11 of 12      reset/rst_core_n, as in 06_crossings
   FAIL  mutants      1 of 2        83.333 % (at least 85), 25 of 30 caught
           survivor 9: rtl/wfs_mbist_collar.sv:27 mismatch stuck at 0
           survivor 12: rtl/wfs_clock_gate.sv:9 u_tap.scan_mode stuck at 0

=============================  ===============  ==================
figure                         target           sign-off
=============================  ===============  ==================
setup slack, worst mode        0 ns or better   +0.858 ns
hold slack, worst mode         0 ns or better   +0.043 ns
hold slack, fast, func         0 ns or better   +0.175 ns
hold slack, fast, shift        0 ns or better   +0.066 ns
IR drop, VDD                   1.6%             0.24% (2.89 mV)
IR drop, VSS                   1.6%             0.25% (2.97 mV)
router violations              0                0
utilisation                    52%              51.9%
=============================  ===============  ==================

Against 07_signoff_full the port buffer and exception failures are gone,
and the testbench now passes, so bench, coverage and gatesim pass too. The
two remaining failures lie outside the layout: the reset crossing needs the
bypass mux kept as one cell, and the surviving mutants need testbench runs
that catch them. The verdict was SIGNOFF FAIL with 27 checks passed and
only mutants and crossings failed. The run's figures are in runs/signoff.csv.
