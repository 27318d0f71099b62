First whole sign-off
====================

The layout of 06_crossings (outline 2,461.0 x 1,640.5 um, 577,398 um2 of
cells) went through a whole ``signoff run signoff/maltonic_wfs.toml``, from a
frozen copy of the working tree so that the RTL, the netlist and the layout
matched. It took 60 minutes on four cores.

.. code-block:: text

   PASS  placement    3 of 3      PASS  slack        84 of 84
   PASS  grid         7 of 7      PASS  clocks       38 of 38
   PASS  antenna      1 of 1      PASS  constrained  33 of 33
   PASS  routing      6 of 6      PASS  sdc          40 of 40
   PASS  macros       15 of 15    PASS  corners      18 of 18
   PASS  parasitics   3 of 3      PASS  power        5 of 5
   PASS  ir           2 of 2      PASS  drc          3 of 3
   PASS  lvs          12 of 12    PASS  equiv, rtl, structure, size, goals
   FAIL  electrical   36 of 37   port_buffers: trst_n
   FAIL  exceptions   2 of 3     set_max_delay at constraints/func.sdc:69,
                                 set_false_path at constraints/func.sdc:70
   FAIL  crossings    11 of 12   reset/rst_core_n (see 06_crossings)
   FAIL  bench        11 of 12   test=resets,seed=7: APB transfer to 008 got no pready
   ERROR coverage, mutants; FAIL gatesim: the same testbench run
   SIGNOFF FAIL maltonic_wfs (not signed off): 22 passed

=============================  ===============  ==================
figure                         target           sign-off
=============================  ===============  ==================
setup slack, worst mode        0 ns or better   +0.701 ns
hold slack, worst mode         0 ns or better   +0.038 ns
clock skew                     0.6 ns           0.341 ns
port register skew                              0.134 ns
clock slew at typical          150 ps           58.3 ps
IR drop, VDD / VSS             1.6%             0.240% / 0.242%
power, func workload                            40.3 mW
router violations              0                0
DRC markers (862 rules)        0                0
utilisation                    52%              51.6%
=============================  ===============  ==================

Causes and fixes
----------------

- ``trst_n``: setup repair after the tree removed the port buffer and hung
  two TAP flip-flops straight on the port. Each repair stage now gives every
  read input port that lost its buffer a new one.
- The two exceptions bounded paths from ``tck`` to ``pclk``, which existed
  only through the reset bypass. With ``scan_mode`` held at 0 in func there is
  no such path, so the exceptions were removed.
- The reset crossing and the testbench runs are outside the layout. The
  first needs the bypass mux kept as one cell, and the second is a failure of
  the testbench's reset run on the RTL as well as on both netlists.

The IR drop is taken with exactly five feed points per rail (three north,
two south), and its worst points lie near the core's middle, about 900 um
from the nearest tap.
