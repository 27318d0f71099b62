Release 1.0
===========

Release 1.0 is commit 68b3f83, which holds the design of the closure run
with the record-tag proof, the integration notes and the size figures added.
``make signoff`` took 31 minutes.
We cloned it into an empty folder with an empty build folder and ran, in
order: ``make signoff`` (synthesis to GDS, sign-off, the own checks and the
views), ``make views``, ``make check-views`` and ``make views-compare``, then
``signoff run signoff/maltonic_wfs.toml --release`` with its own output
folder, and last ``make signoff-bist`` and ``make picture``. The whole
sequence took about 51 minutes on four threads.

Sign-off in ``make signoff``, closing lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed   (30 of 30, 19 of 20 in control)
   PASS  goals        6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS maltonic_wfs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run, closing lines:

.. code-block:: text

   PASS  gatesim      16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS maltonic_wfs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check compares the project's limits with the locked copy that sits
beside the working folder, which a clone in another folder does not have,
so both runs show it as not applicable. We therefore ran ``signoff run --only lock`` on the release build from the
working folder, where the locked copy is present, and it passed (2 of 2
items).

The project's own checks, after sign-off:

.. code-block:: text

   chain 0: 543 flops, 257 bits intact   ...   chain 7: 544 flops, 256 bits intact
   SCAN PASS
   RESET PASS
   check-bist: bist_cycles 5322 of 6000 on build/layout/final.v
   utilisation          51.75 %  (target 52 % within 1)
   clk_core 0.142 ns, pclk 0.025 ns, tck 0.031 ns (func, mbist); test_clk 0.163 ns (shift, capture)
   share                 0.86 %  (limit 8 %)
   ir_check pass
   views: PASS
   [record_tag] DONE (PASS, rc=0)
   every bad case: refused as it should be (scan, reset, bist, util, skew, holdbuf,
   ir-handoff, views, record-tag)

The views' read-back and comparison:

.. code-block:: text

   abstract maltonic_wfs, 2556.960 x 1704.780 um
     DEF  outline 0.000 0.000 2556.960 1704.780
     GDS  outline 0.000 0.000 2556.960 1704.780
     460 signal pins checked against the edge lists
     Metal1 to Metal5 obstructions cover 100.00 % of the outline
     RM_IHPSG13_1P_512x64_c2_bm_bist    netlist  8  GDS  8
     func, mbist, shift, capture constraints: 0 unmatched names, 0 outside references
     maltonic_wfs_slow.spef: 37106 nets, 0 of 37106 netlist nets missing
   views: PASS
   views compare: PASS, every port within 0.05 ns

Every figure equals the closure run's, since the flow repeats exactly at a
fixed thread count and the commits since then changed no input of the
layout: setup +0.610 ns, hold +0.035 ns, IR 0.23% and 0.22%, 567,782 um2 of
cells, 26,610 logic cells. Under BIST the block drew 108.5 mW (estimate) and
dropped 0.34% on VDD and 0.30% on VSS.

The timing-view comparison moved. The integration notes of the release commit
still gave the comparison made on the layout before the 3:2 die and the TAP
change, and a later document commit replaced it with this run's: the
largest difference between view and flat timing is now 22 ps (``tms``, slow)
against 19 ps before, and the optimism of the three ``scan_in`` arcs that
cross to ``pclk`` fell from 1.65 to 1.28 ns at the slow corner.

What was not run: the kit's density rules and metal fill, ATPG, and any
``OFFSETS`` value but 9.
