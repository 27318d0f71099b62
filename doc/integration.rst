Integration notes
=================

Maltonic-WFS is handed to chip assembly as one flat hard block, a routed
2,557.0 x 1,704.8 um rectangle (3:2, long side east-west) with signals on
Metal1 to Metal5 and its supply grid on Metal5 and TopMetal1. The chip joins
it from TopMetal2 only, by five taps per rail, and abuts it to its neighbours
by the pin edges below. This note describes release 5.1, laid out in release
4.0's outline and in the compact outline of release 5.0. Release 4.0 is a
full-layer revision of release 3.0 with clock gates for power, signed off at
two speed grades, 115 MHz and 130 MHz, on one layout with release 3.0's
outline and pins. Figures that name run 21_release_4_0 are release 4.0's
(``make signoff`` on commit 55d7046 in an empty build folder, followed by the
views comparison, the BIST power and IR runs and the abstract comparison).
Figures that name run 20_release_3_0 are release 3.0's, and hold for release
4.0 where the text says so. Figures that name run 23_release_5_1 are those of
both layouts built again from synthesis of release 5.1's netlist.

Release 5.1
-----------

Release 5.1 mends the scheduler and one check of the RTL and lays the
mended netlist out again in both outlines. Ports, registers, cycle counts,
test procedures, constraints, outlines, pins, supply taps and the IDCODE
(``0x5574_6001``) are release 5.0's.

=======  ===================  ===================  ==============  ==============
grade    power, release       power, compact       drop, release   drop, compact
         4.0's outline        outline              4.0's outline   outline
         (estimate)           (estimate)
=======  ===================  ===================  ==============  ==============
115 MHz  30.2 mW (30.5)       30.2 mW (30.3)       0.210%          0.182%
130 MHz  34.1 mW (34.4)       34.1 mW (34.2)       0.237%          0.206%
=======  ===================  ===================  ==============  ==============

Release 5.0's figures are in parentheses, and the drop is that of the
worst rail at peak, from the whole sign-off runs of run 23_release_5_1.
Under BIST (``make signoff-bist``) the block takes 113.0 mW at 130 MHz on
either outline, with a drop of 0.353% on both. To swap release 5.1 in
for release 5.0 on either outline, chip assembly must:

- take release 5.1's GDS, netlist, SPEF and Liberty views of that outline
  in place of release 5.0's, since every cell is placed and routed anew.
  The abstract's outline and pins are release 5.0's (``make lef-compare``
  against release 5.0's abstract: equal but the antenna figures of 382 and
  387 pins), so floorplan and routing at the top
  stay valid, but a chip-level antenna check must read release 5.1's
  abstract;
- take the new ``scan_chains.txt`` into the test program: the chains keep
  their scan ports and lengths within 8 flip-flops (560 on release 4.0's
  outline, 558 or 559 on the compact one), but the flip-flops on each
  chain follow the new placement, and release 4.0's outline now has
  lockup latches on chains 6 and 7 only.

Compact layout (release 5.0)
----------------------------

Release 5.0 adds a second layout of release 4.0's design for a chip that
gives each slice less room. Both layouts carry the same RTL and netlist,
the same ports, registers, IDCODE (``0x5574_6001``), cycle counts, test
procedures and constraints, so the chip's own ID tells them apart. The
compact layout is a routed 2,284.8 x 1,523.3 um rectangle (3,480,436 um2,
3:2, long side east-west), 20% smaller than release 4.0's die, with signals
on Metal1 to Metal5 and its grid on Metal5 and TopMetal1. Its views are
written into build/handoff_compact/ under the same cell name,
``maltonic_wfs``.

The pins stand on release 4.0's edges, on release 4.0's layers and in its
order along each edge, at places computed from the compact outline and
recorded in ``flow/pin_places_compact.tcl``:

=====  ============================================  ======================
edge   ports                                         span, um from the
                                                     die's lower-left corner
=====  ============================================  ======================
north  ``pix_*``, ``clk_core``, ``rst_core_n``       x 1,332.96 to 1,564.32
south  ``slope_*``                                   x 1,554.72 to 1,673.76
west   ``mirror_in``                                 y 732.06 to 789.60
east   ``mirror_out``                                y 732.06 to 789.60
east   APB, TAP and scan ports                       y 56.70 to 247.38
=====  ============================================  ======================

The chip feeds each rail through five TopMetal2 taps, three on the north
edge and two on the south edge, which land on the TopMetal1 edge bars:

====  ====================================================================
rail  tap centres, um from the die's lower-left corner
====  ====================================================================
VDD   (380.9, 1504.64), (1145.2, 1504.64), (1903.9, 1504.64),
      (571.2, 18.7), (1713.2, 18.7)
VSS   (380.9, 1478.64), (1142.4, 1478.64), (1893.2, 1478.64),
      (571.2, 44.7), (1713.6, 44.7)
====  ====================================================================

=======  ===================  ==============  ====================  =============
grade    power, peak          drop, worst     block's share at      power during
         (estimate)           rail            1.25 x peak power     BIST
=======  ===================  ==============  ====================  =============
115 MHz  30.3 mW (30.5)       0.186%          0.23% (0.29%)         100.4 mW
130 MHz  34.2 mW (34.4)       0.211%          0.26% (0.33%)         113.2 mW
=======  ===================  ==============  ====================  =============

Release 4.0's layout's figures are in parentheses. They come from the
compact layout's whole sign-off runs in run 22_release_5_0, and the BIST
power from ``make signoff-bist``'s configurations, under which the drop is
0.312% at 115 MHz and 0.353% at 130 MHz. To
use the compact layout in place of release 4.0's, chip assembly must:

- take the compact layout's GDS, LEF, netlist, SPEF and Liberty views from
  build/handoff_compact/ and give the slice the compact outline, with its
  pins and taps as above. The netlist's function is release 4.0's, but its
  cells and wires differ, so no view of one layout serves the other;
- move the TopMetal2 taps to the compact outline's points;
- keep the test program, since chains, their lengths within 8 flip-flops
  and the scan ports are as before, although the flip-flops on each chain
  follow the compact placement (``scan_chains.txt`` of each layout).

Release 4.0
-----------

Release 4.0 has release 3.0's ports, registers, reset and test procedures,
cycle counts, outline, pins, supply taps and grades, and takes less power.
Most register groups are clocked through clock gates, which load them in
exactly release 3.0's cycles (the specification's section Release 4.0).

=======  ===================  ==============  ====================  =============
grade    power, peak          drop VDD, VSS   block's share at      power during
         (estimate)                           1.25 x peak power     BIST
=======  ===================  ==============  ====================  =============
115 MHz  30.5 mW (42.5)       0.231%, 0.196%  0.29% (0.32%)         100.5 mW
130 MHz  34.4 mW (47.9)       0.260%, 0.222%  0.33% (0.37%)         113.3 mW
=======  ===================  ==============  ====================  =============

Release 3.0's figures are in parentheses. To swap release 4.0 in for
release 3.0, integration must:

- take release 4.0's GDS, netlist, SPEF and Liberty views in place of
  release 3.0's. The abstract's pins and outline are unchanged (section
  Abstract against release 3.0), so floorplan and routing at the top stay
  valid, but antenna checks at the top must use release 4.0's figures;
- keep ``scan_en`` low in functional use and during BIST, as before. The
  added gates take ``scan_mode`` and ``scan_en`` together, so ``scan_en``
  alone opens none of them, but the flip-flops' scan enables still take
  ``scan_en`` itself;
- expect IDCODE version 5 (``0x5574_6001``) in the test program.

Nothing else changes: the constraints, port budgets, clocks and test
procedures are release 3.0's. The chip grid may keep the share that it
left release 3.0, which release 4.0 undercuts at either grade.

Abstract against release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lef-compare`` with release 3.0's abstract (built from commit
29bb7da) as the reference holds the outline, the pins with their direction
and use, their port shapes and the pin order equal, and compares the
obstructions and antenna figures by layer. In run 21_release_4_0 every item
was equal but the antenna figures, which differ on 393 of 438 pins, since
every standard cell is placed and routed anew. A chip-level antenna check
must therefore read release 4.0's abstract; floorplan, pin access and
routing at the top stay valid.

Grades
------

=======  =========  =================================  ==================================
grade    period     constraints in the hand-off        sign-off
=======  =========  =================================  ==================================
115 MHz  8.695 ns   ``maltonic_wfs_func.sdc``,         ``signoff/maltonic_wfs.toml``
                    ``maltonic_wfs_mbist.sdc``
130 MHz  7.692 ns   ``maltonic_wfs_func_130.sdc``,     ``signoff/maltonic_wfs_130.toml``
                    ``maltonic_wfs_mbist_130.sdc``
=======  =========  =================================  ==================================

Both grades share ``maltonic_wfs_shift.sdc`` and ``maltonic_wfs_capture.sdc``,
every port budget that is given in ns, the drivers and loads and the
uncertainty. In func and mbist the 130 MHz grade differs only in the core
period, and with it the budget of the idle scan ports (40% of the period)
and the bound on the crossings into ``clk_core`` (one period). The block is
one layout, so the GDS, abstract, netlist, SPEF and Liberty views serve both
grades. The Liberty views hold delay and check arcs, which do not depend on
the period.

Changes in release 3.0
----------------------

Release 3.0 added the 130 MHz grade to release 2.1's function.

- The IDCODE reads ``0x4574_6001`` (version 4) at either grade. Release 2.1
  reads ``0x3574_6001``.
- Ports, registers, reset and test procedures and every cycle count are
  release 2.1's. The scan-shift reset of DONE and of the BIST request is
  now part of the RTL, with the same behaviour.
- The abstract compares equal to release 2.1's in the outline, the pins,
  their direction, use, port shapes and order, and the obstructions; only
  antenna figures differ (section Abstract against release 2.1).
- The supply taps are at release 2.1's points. The block's share of the
  chip's IR budget depends on the grade (section Supplies).

To swap the 130 MHz grade in for release 2.1, integration must:

- take release 3.0's GDS, netlist, SPEF and Liberty views in place of
  release 2.1's; the abstract's pins and outline are unchanged, so floorplan
  and routing at the top stay valid, but antenna checks at the top must use
  release 3.0's figures;
- time the block with the 130 MHz constraints in func and mbist, drive
  ``clk_core`` at 7.692 ns, and hold the chip's own budgets at the block's
  ports as for 115 MHz (they are given in ns and do not change);
- leave the chip grid no more than the share of the 2% that the 130 MHz
  grade leaves it (section Supplies), which is smaller than at 115 MHz;
- expect IDCODE version 4 in the test program.

Abstract against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lef-compare`` with release 2.1's abstract (built from commit
ca15b9a) as the reference holds the outline, the pins with their direction
and use, their 506 port shapes and the pin order equal, and compares the
obstructions and antenna figures by layer. In run 20_release_3_0 every item
was equal but the antenna figures, which differ on 387 of 438 pins, since
every standard cell is placed and routed anew. A chip-level antenna check
must therefore read release 3.0's abstract; floorplan, pin access and
routing at the top stay valid.

Changes in release 2.1
----------------------

- BIST_STATUS across the scan test. A scan shift (``scan_mode`` and
  ``scan_en`` both high) clears DONE and drops a pending BIST request, as
  Test-Logic-Reset does, and FAIL and the addresses then read zero. ABORTED
  is kept. A BIST run made in scan mode with ``scan_en`` low still reports
  DONE. In release 2.0 DONE stayed set over whatever the scan test left in
  the result registers, which could read as a pass for a memory that failed
  (design review RV-8).
- The scan protocol under Test has two new rules, for this reset and for
  the BIST sequencer's state, which the scan test also shifts (design review
  RV-9).
- The IDCODE reads ``0x3574_6001`` (version 3). Release 2.0 reads
  ``0x2574_6001``.
- The layout is release 2.0's routed database with the connections of three
  spare cells changed (``spare_tap2_nand2_2``, ``spare_tap2_and2_1`` and
  ``spare_tap_and2_1``), and the wires of the eleven nets whose pins change.
  No cell is added, removed, moved or resized. The three spares keep their
  names and now drive the TAP, so a chip-level list of unloaded spare
  outputs no longer holds them.
- The masks that change are Metal1, Via1, Metal2, Via2 and Metal3. Metal4
  and above, Via3 and above and every base layer are release 2.0's, and so
  are the outline, the pins and their order, the clock trees and the power
  grid. Sign-off's frozen check against release 2.0's routed DEF passed in
  run 19_release_2_1.
- The GDS, netlist, SPEF and timing views are release 2.1's own, written
  from the ECO's database.

In run 19_release_2_1 the ECO added, removed, moved and resized no cell and
rerouted 11 nets, and sign-off gave a setup slack of +0.622 ns (``func``,
slow corner) and a hold slack of +0.054 ns, both equal to release 2.0's.
The new reset term is constant by case analysis in every mode and takes no
timing exception. Sign-off's equivalence check holds ``scan_en`` at 0, so it
covers the IDCODE bit and not the reset term. The ECO's bench runs, which
sign-off also runs on the ECO's netlist, cover that term.

Views of release 2.1
~~~~~~~~~~~~~~~~~~~~

Release 2.1's views are written from the ECO's final database in
``build/eco/layout``, in the ECO's own build tree, into
``build/eco/handoff/``. ``make eco-signoff``, which ``make signoff`` runs
after release 2.0's sign-off, writes them, reads them back with ``make
check-views`` and times them against the flat ECO block with ``make
views-compare``, in func, shift and capture at every corner, each port
within the tolerance of section Comparison with the flat block. In run
19_release_2_1 every port matched within 10 ps (largest ``tdo``
clock-to-output, +0.010 ns at the slow corner), as for release 2.0.

Abstract against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-signoff`` also compares release 2.1's abstract with release
2.0's, by ``make lef-compare`` with release 2.0's abstract in
``build/handoff/`` as the reference. The outline, the pins with their
direction and use, their port shapes and the pin order must be equal, and
the obstructions and antenna figures are compared by layer and may differ.
In run 19_release_2_1 every item was equal, the antenna figures of all 438
pins and the obstructions included, so a chip-level check made with release
2.0's abstract holds for release 2.1.

Changes in release 2.0
----------------------

- The IDCODE reads ``0x2574_6001`` (version 2). Releases 1.0 and 1.1 read
  ``0x1574_6001``.
- The function is release 1.1's, BIST status included. Its change is now
  part of the RTL, and the layout is built from the RTL through the whole
  flow, not as an ECO. Placement, repair, wiring and parasitics therefore
  differ from release 1.1's, and release 1.1's timing views and SPEF do not
  describe it.
- The GDS and the netlist hold spare cells for later metal-only ECOs. Their
  instance names start with ``spare_``, they are marked ``dont_touch``, and
  their outputs drive nothing but the scan path of the spare flip-flops. A
  chip-level check that lists unloaded outputs will list them, and they must
  be kept, because a later release wires them in. The floorplan note
  (*Floorplan, power grid and scan*, section Spare cells) names them.
- The 86 spare flip-flops of the ``clk_core`` and ``pclk`` groups (80 and
  6) sit inside the scan chains, which now hold 554 or 555 flip-flops each
  against 543 or 544 in release 1.1. The six spare flip-flops on ``tck`` are
  not in the chains, like the TAP's own flip-flops. The chain description in
  the hand-off gives the new order.
- The outline, the pins and their order, the macro places and the power
  grid are kept from release 1.1, and so are the supply tap positions. The
  antenna figures of the pins differ.

Abstract against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run 18_release_2_0 we compared release 2.0's abstract with release 1.1's
by ``make lef-compare``. The reference is release 1.1's abstract as the
hand-off writes it from the ECO's database of commit 4f81ba3. The units,
class, origin and size, all 462 pins with their direction and use, their 506
port shapes, the pin order and the obstructions on Metal1 to TopMetal1 are
equal. The one difference is in the antenna figures, which differ on 376 of
the 438 pins that carry them. The comparison allows a difference there,
since antenna figures follow the wiring inside the block. The largest
antenna ratios are lower than release 1.1's:

==============================  ===========  ===========
antenna figure                  release 1.1  release 2.0
==============================  ===========  ===========
largest side-area ratio (CAR)   5,163        523
largest area ratio (CAR)        1,146        116
largest gate area, um2          0.7254       0.7254
largest diffusion area, um2     2.015        1.414
==============================  ===========  ===========

The largest ratios of release 1.1 were those of ``tdi``, and in release 2.0
they are those of ``tck``. In release 1.1 the inputs ``tdi`` and ``tms``
carried a diffusion area of 2.015 um2, and in release 2.0 no input carries
one. The largest diffusion area of release 2.0 is that of the output ``tdo``
(1.414 um2, as in release 1.1).

.. code-block:: text

   item             block                      reference                  result
   size             2556.96 BY 1704.78         2556.96 BY 1704.78         equal
   pins             462                        462                        equal
   direction, use   462 pins                   462 pins                   equal
   port shapes      506 shapes                 506 shapes                 equal
   pin order        462 pins                   462 pins                   equal
   antenna          438 pins                   438 pins                   376 pins differ, allowed
   obs Metal1       1, 4359054.269 um2         1, 4359054.269 um2         equal
   obs TopMetal1    1, 4359054.269 um2         1, 4359054.269 um2         equal
   lef compare: PASS

In the same run we also compared the routed DEF with release 1.1's, section
by section, as a one-off comparison. The die area, all 458 rows, the 12
fixed macro placements and the whole SPECIALNETS section (the power grid)
are identical.

For integration, release 2.0 differs from release 1.1 in these points:

- A chip-level antenna check must read release 2.0's LEF, because the
  antenna figures of 376 pins have changed.
- The timing views, SPEF, netlist and chain description are release 2.0's
  own, and release 1.1's do not describe it.
- The reference-register arrivals under Timing views are new, and the port
  budgets of a top that times the views must use them.
- The IDCODE version is 2.

Changes in release 1.1
----------------------

- BIST_STATUS: ``rst_core_n`` no longer clears the BIST results. After DONE
  the status reads the run's own results whatever core resets follow, until
  the next BIST_START. In release 1.0 a core reset after DONE cleared the
  results and left DONE set, so a failing memory read as passing. The TAP,
  its instructions and the register's layout are unchanged.
- Timing views for shift and capture at every corner, besides func and
  mbist.
- The layout is release 1.0's with 15 tie cells added and 16 reset buffers
  removed, no other cell moved or resized, and the same outline, pins, grid
  and clock trees. Release 1.0's hand-off views stay valid for floorplanning.

Hand-off files
--------------

``make signoff`` builds release 3.0 from the RTL in an empty build folder,
runs sign-off at both grades and the project's own checks, and writes the
views into ``build/handoff/``. The views are taken from the
final routed database. Each corner's Liberty view is written in a session
that loads only that corner's libraries, and the chain description and the
IR result come from the own checks that read the same database.

===================================  ==================================================
file                                 content
===================================  ==================================================
maltonic_wfs.gds                     the routed layout with the kit's cells and macros
maltonic_wfs.lef                     abstract: outline, pins, obstructions on Metal1 to
                                     TopMetal1, supply pins on TopMetal1
maltonic_wfs.v                       final netlist, with scan chains and BIST
maltonic_wfs_{slow,typ,fast}.lib     Liberty timing views of func and mbist, three
                                     corners
maltonic_wfs_shift_{corner}.lib      Liberty timing views of shift, three corners
maltonic_wfs_capture_{corner}.lib    Liberty timing views of capture, three corners
maltonic_wfs_{slow,typ,fast}.spef    parasitics of the three corners
maltonic_wfs_{mode}.sdc              constraints of func, mbist, shift and capture at
                                     115 MHz
maltonic_wfs_{func,mbist}_130.sdc    constraints of func and mbist at 130 MHz
scan_chains.txt                      chain description: order, clocks, lockup latches
ir_drop.txt                          static IR drop at the peak workload, 115 MHz
ir_drop_130.txt                      static IR drop at the peak workload, 130 MHz
===================================  ==================================================

``make check-views`` reads every view back in a fresh session. It checks that
the LEF's outline equals the die of the GDS and the DEF, that every port lies
on the edge that the floorplan gives it, that the obstructions cover Metal1
to Metal5 and the supply pins are on TopMetal1, that each mode's constraints
read on the final netlist with no name that matches nothing and no file
outside the folder, that the netlist and the GDS have the same top cell and
macro count, that each SPEF annotates every net, and that every timing view
reads with the abstract's pins, the three clock pins and its own corner's
conditions. On release 2.0's views in run 18_release_2_0 it found:

.. code-block:: text

   abstract maltonic_wfs, 2556.960 x 1704.780 um
     DEF  outline 0.000 0.000 2556.960 1704.780
     GDS  outline 0.000 0.000 2556.960 1704.780
     460 signal pins checked against the edge lists
     Metal1    obstruction covers 100.00 % of the outline
     Metal5    obstruction covers 100.00 % of the outline
     RM_IHPSG13_1P_512x64_c2_bm_bist    netlist  8  GDS  8
     func constraints: 0 unmatched names, 0 outside references
     maltonic_wfs_slow.spef: 37901 nets, 0 of 37901 netlist nets missing
     maltonic_wfs_shift_slow.lib    460 pins, 1.08 V 125.0 C, clock to output up to 5.804 ns
   views: PASS

Supplies
--------

The block has one supply pair, VDD and VSS at 1.2 V nominal, on TopMetal1
bars over its north and south edges. The chip's TopMetal2 taps land on those
bars at the points below, three on the north edge (at a sixth, a half and
five sixths of the die's width) and two on the south edge (a quarter and
three quarters). The sign-off IR check feeds the grid at exactly these
points. The outline is that of release 1.1, so the points are too, in every
release since.

====  ==============================================================
rail  tap centres, um from the die's lower-left corner
====  ==============================================================
VDD   (426.2, 1686.1), (1278.5, 1686.1), (2130.7, 1686.1),
      (633.2, 18.7), (1917.7, 18.7)
VSS   (426.2, 1660.1), (1278.5, 1660.1), (2130.7, 1660.1),
      (639.2, 44.7), (1925.2, 44.7)
====  ==============================================================

The requirement allows 2% static drop per rail at 1.25 times the power of
the peak workload. Static drop scales with current, so the block is held to
1.6% at the workload's own power. The peak workload's power scales with the
core clock, so the block's share of the chip's 2% depends on the grade:

=======  =================  ==============  ====================  ===============
grade    power, peak        drop VDD, VSS   block's share at      chip grid's
         (estimate)                         1.25 x peak power     share of the 2%
=======  =================  ==============  ====================  ===============
115 MHz  30.2 mW            0.210%, 0.203%  0.26%                 1.74%
130 MHz  34.1 mW            0.237%, 0.229%  0.30%                 1.70%
=======  =================  ==============  ====================  ===============

The drops are sign-off's ``ir`` check on release 4.0's outline in run
23_release_5_1, with the supply fed at the taps above. ``ir_drop.txt`` and
``ir_drop_130.txt`` in the hand-off hold each grade's figures. Release 4.0
dropped 0.260% at 34.4 mW, and release 3.0 0.293% at 47.9 mW, at 130 MHz.

The chip grid's share is what is left of the 2% on the worse rail. A chip
built for release 3.0 or later takes release 5.1 at either grade as it is,
since its share is smaller at both. Both power figures are estimates at the typical
corner. During a BIST run (``make signoff-bist``, the window of the TAP run
in which all twelve macros are tested) the figures were as below, against
release 4.0's 100.5 and 113.3 mW:

=======  ==========  ==============
grade    power       drop VDD, VSS
=======  ==========  ==============
115 MHz  100.2 mW    0.313%, 0.279%
130 MHz  113.0 mW    0.353%, 0.315%
=======  ==========  ==============

The GDS holds no metal fill, and the kit's density rules were not run on the
block. Fill and density are left to chip assembly.

Clocks
------

The three functional clocks are mutually asynchronous and enter on their own
pins on the north edge (``clk_core``) and the east edge (``pclk``, ``tck``).
Insertion delay from the clock pin to the registers, sign-off's mean over
the port registers at each corner, in run 18_release_2_0:

============  =========  ==========  =========
clock         slow ns    typical ns  fast ns
============  =========  ==========  =========
``clk_core``  1.68       1.05        0.70
``pclk``      1.76       1.10        0.74
``tck``       1.14       0.72        0.48
``test_clk``  1.68       1.06        0.70
============  =========  ==========  =========

In ``shift`` and ``capture`` the tester drives ``clk_core`` and ``pclk`` from
one 25 MHz source (``test_clk``). For that, the ``pclk`` tree is delayed at
its root until its mean register arrival is within 50 ps of that of
``clk_core`` at the slow corner, on the placement's wire estimates when the
tree is built, and the two trees act as one. On the routed block the means
above differ by 0.08 ns at the slow corner, and sign-off's capture paths
between the trees pass. Skew within
each clock in run 18_release_2_0, from check-skew on sign-off's slow
extraction:

============  ===============  =========
clock         modes            skew ns
============  ===============  =========
``clk_core``  func, mbist      0.222
``pclk``      func, mbist      0.029
``tck``       every mode       0.051
``test_clk``  shift, capture   0.224
============  ===============  =========

The earliest sink of ``clk_core`` and of ``tck`` is a spare flip-flop.

Resets
------

Each reset (``rst_core_n``, ``presetn``, ``trst_n``) may be asserted
asynchronously and alone, in any order, and no order of release is
required. The block synchronises the release of ``rst_core_n`` and
``presetn`` to their own clocks, so the chip needs no synchroniser for them.
``trst_n`` acts on the TAP directly, and its release must be timed against
``tck`` as IEEE 1149.1 requires (``tck`` held or ``tms`` high around it).

===============  =====================================================================
reset alone      what the chip sees
===============  =====================================================================
``rst_core_n``   records in flight are lost, the mirror registers clear, later records
                 carry INVALID until a capture and clear frame, and a BIST run ends and
                 shows ABORTED at the TAP. The results of a finished run are kept.
                 After release the core fetches the register set again and waits for
                 a frame start.
``presetn``      the registers return to their defaults, and the core keeps running on
                 the set it last applied. A transfer set up in the cycle in which ``presetn``
                 rises takes two wait states, one set up in the next cycle one, and
                 later transfers none. Where ``presetn`` rises too close to a ``pclk``
                 edge, these counts can start one cycle later (three, two, one, then
                 none).
``trst_n``       the TAP, the BIST request and status, and ``scan_mode`` clear. A BIST
                 run already started finishes unreported.
===============  =====================================================================

At power-up all three resets should be asserted together with the clocks
running, and released in any order. The interface description gives each
case in full.

Port timing
-----------

The input and output delays below are the outside world's share of the
period, counted from the mean clock arrival at the block's registers, which
is how the constraints and the Liberty views state them. Inputs are taken as
driven by ``sg13g2_buf_4``. Outputs drive 20 fF, and ``slope_*`` 50 fF.

==========================  ===================  ==============================
ports                       clock                outside delay, max
==========================  ===================  ==============================
``pix_*``                   clk_core             3.3 ns in
``slope_*``                 clk_core             4.2 ns out
``mirror_in``               clk_core             3.75 ns in
``mirror_out``              clk_core             3.75 ns out
APB                         pclk                 40% of the period, in and out
TAP (``tms``, ``tdi``,      tck                  40% of the period, in and out
``tdo``, ``tdo_en``)
``scan_*``                  test_clk             40% of the period
==========================  ===================  ==============================

``tdo`` changes on the falling edge of ``tck``. The minimum outside delay is
zero on every port.

Timing views
------------

The Liberty views model the flat block as one cell, with setup and hold
arcs from the clock pins to every timed input, clock to output arcs, and the
insertion delay of each clock tree. ``make views`` writes one view for each
mode and corner from the routed database and that corner's SPEF. Each view
is written in a session that holds only that corner's libraries, under the
mode's hand-off constraints with their ``set_driving_cell`` lines taken out,
so that the chip's own driver enters each arc once, at the top.

========================================  ===========  ==================================
file                                      modes        clock pins
========================================  ===========  ==================================
maltonic_wfs_{slow,typ,fast}.lib          func, mbist  ``clk_core``, ``pclk``, ``tck``
maltonic_wfs_shift_{slow,typ,fast}.lib    shift        ``clk_core`` and ``pclk`` on
                                                       test_clk, ``tck``
maltonic_wfs_capture_{slow,typ,fast}.lib  capture      as in shift
========================================  ===========  ==================================

The test views hold ``scan_mode`` at 1, and ``scan_en`` at 1 in shift and
at 0 in capture, as the constraints do. Each arc starts at the clock pin of
the tree that clocks its register. That is ``pclk`` for the APB registers
and the first registers of the chains that start on the ``pclk`` tree
(chains 6 and 7), and ``clk_core`` for the rest, so the top must bring its
test clock to both pins.

The view writer relates every arc of a clock to the clock's first port.
With ``test_clk`` on both pins, the arcs of the ``pclk`` tree came out under
``clk_core``, which made the clock to output of the APB outputs too long and
the hold of the inputs on that tree too short. The test views are therefore
written with ``test_clk`` on ``clk_core`` and a clock of the same waveform
and uncertainty on ``pclk``. The hand-off constraints keep the one
``test_clk``.

A port budget in the constraints is stated against the clock arrival at one
reference register near the tree's mean. A top that times the view must give
each budget as the figure in the port table plus that register's arrival for
an input, and less it for an output. We take the late arrival for the latest
input, the early one for the earliest input, and the reverse for outputs.
The arrivals, late and early, in run 18_release_2_0 are these. They differ
from release 1.1's, because the layout is new:

=======  ============  ============  ============  ============
corner   clk_core ns   pclk ns       tck ns        test_clk ns
=======  ============  ============  ============  ============
slow     1.714, 1.551  1.835, 1.660  1.160, 1.050  1.719, 1.555
typical  1.055, 0.954  1.133, 1.025  0.715, 0.647  1.058, 0.957
fast     0.682, 0.617  0.753, 0.681  0.463, 0.419  0.684, 0.619
=======  ============  ============  ============  ============

The views must be timed with the constraints' derates (0.95 early and 1.05
late) acting on the block's arcs, as in the comparison below.

The views take the database named by ``LAYOUT_DIR`` (or ``FINAL``). A
database outside ``build/layout``, such as that of a later ECO, is taken as
it stands, with its DEF, GDS, netlist and three SPEF files beside it.
Release 2.0's views come from the final database in ``build/layout``, and
release 2.1's from the one in ``build/eco/layout``.

Comparison with the flat block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-compare`` times the routed block (its database, the corner's
SPEF and a mode's hand-off constraints) and a wrapper that instantiates the
mode's view and the abstract, under the same constraints, in func, shift and
capture at every corner. The wrapper's constraints differ only where the
block's inside is named. The case analysis on the TAP's scan configuration
register is dropped, and each budget against a reference register is moved
by that register's arrival as above. For each port we compare these
figures:

- setup, the time before the capturing clock edge at the block's clock pin
  by which an input must arrive,
- hold, the time after that edge for which it must stay,
- clock to output, latest and earliest, from the launching edge at the clock
  pin.

We hold every port to 50 ps, a fifth of the 0.25 ns setup uncertainty on
each clock, so that the view cannot hide a miss that the uncertainty would
have covered. A figure that only one side has also fails.

The figures below come from release 2.0's views in run 18_release_2_0
(``make views-compare`` after sign-off on commit 7e4521e). Every port is
within 10 ps in every mode (22 ps in release 1.1), and the largest difference
(view less flat) is the latest clock to output of ``tdo`` in each of them:

=======  ========  ========  ========
mode     slow ns   typ ns    fast ns
=======  ========  ========  ========
func     +0.010    +0.008    +0.007
shift    +0.010    +0.008    +0.007
capture  +0.010    +0.008    +0.007
=======  ========  ========  ========

The func table gives the worst figure of each interface in the flat block
and the largest difference at any of its ports.

===========  ================  =======  ======  =======  ======  =======  ======
ports        figure            slow ns  diff    typ ns   diff    fast ns  diff
===========  ================  =======  ======  =======  ======  =======  ======
pixel        setup             -0.144   -0.002  -0.033   -0.002  0.033    -0.001
pixel        hold              -0.749   -0.003  -0.514   -0.002  -0.381   -0.001
mirror_in    setup             0.626    -0.003  0.443    -0.002  0.342    -0.001
mirror_in    hold              -0.035   -0.003  -0.075   -0.002  -0.099   -0.001
APB in       setup             3.119    +0.004  1.820    +0.003  1.136    +0.003
APB in       hold              -0.336   0.000   -0.252   0.000   -0.228   0.000
TAP in       setup             24.820   -0.008  24.966   -0.007  25.061   -0.006
TAP in       hold              0.912    -0.008  0.458    -0.007  0.223    -0.007
scan in      setup             2.437    -0.003  1.565    -0.002  1.037    -0.001
scan in      hold              -0.473   -0.003  -0.348   -0.002  -0.274   -0.001
slope        clock to out max  3.130    +0.005  1.896    +0.004  1.195    +0.002
slope        clock to out min  2.204    +0.002  1.355    +0.002  0.881    +0.001
mirror_out   clock to out max  4.401    +0.003  2.604    +0.002  1.584    +0.002
mirror_out   clock to out min  2.921    +0.003  1.754    +0.002  1.123    +0.001
APB out      clock to out max  2.968    +0.001  1.807    +0.001  1.169    0.000
APB out      clock to out min  2.305    -0.001  1.423    0.000   0.938    0.000
TAP out      clock to out max  26.611   +0.010  26.010   +0.008  25.667   +0.007
TAP out      clock to out min  26.427   +0.008  25.892   +0.007  25.590   +0.006
scan out     clock to out max  3.884    +0.004  2.315    +0.003  1.436    +0.002
scan out     clock to out min  2.433    +0.003  1.475    +0.002  0.950    +0.001
===========  ================  =======  ======  =======  ======  =======  ======

TAP figures count from the rising edge of ``tck``, and the TAP's
falling-edge registers put them near half of its 50 ns period.

In shift and capture the figures count from the clock pins of the same
trees as in func, and every port keeps its func figures within 1 ps, with
three exceptions. The resets are timed, the scan inputs of the chains that
start on the ``pclk`` tree get setup and hold against that tree, and
``scan_en`` has no figure.
The shift figures of the scan, reset and APB ports are below, and capture
is within 1 ps of shift in every figure.

===========  ================  =======  ======  =======  ======  =======  ======
ports        figure            slow ns  diff    typ ns   diff    fast ns  diff
===========  ================  =======  ======  =======  ======  =======  ======
resets       setup             3.997    -0.002  2.507    -0.002  1.653    -0.001
resets       hold              -0.814   -0.003  -0.530   -0.002  -0.370   -0.001
scan in      setup             0.161    -0.003  0.152    -0.002  0.152    -0.001
scan in      hold              -0.473   -0.003  -0.348   -0.002  -0.274   -0.001
scan out     clock to out max  3.884    +0.004  2.315    +0.003  1.436    +0.002
scan out     clock to out min  2.433    +0.003  1.475    +0.002  0.950    +0.001
APB in       setup             3.119    +0.004  1.820    +0.003  1.136    +0.003
APB in       hold              -0.336   0.000   -0.252   0.000   -0.228   0.000
APB out      clock to out max  2.967    +0.001  1.807    +0.001  1.169    0.000
APB out      clock to out min  2.305    -0.001  1.423    0.000   0.938    0.000
===========  ================  =======  ======  =======  ======  =======  ======

Slack at the outputs is up to 0.146 ns smaller in the wrapper in func (slope
and APB outputs) and up to 0.126 ns in shift and capture (scan outputs),
both at the slow corner. The flat block removes the clock path that the
launching register shares with the reference register, and the wrapper
cannot. The view is pessimistic there, and at the inputs the slacks agree
within 8 ps in every mode.

Arcs that the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``scan_en`` has no arc in the shift and capture views. The constraints
  hold it at 1 in shift and at 0 in capture by case analysis, so the block,
  its sign-off and its views all leave its change between the two modes
  untimed. The top must allow for that change on its own.
- ``scan_in[6]`` and ``scan_in[7]`` start chains in the ``pclk`` tree, so
  in func their paths cross from ``clk_core`` to ``pclk`` and are bound by
  a maximum delay that ignores clock latency. The func view folds the
  ``pclk`` insertion delay into its setup arcs, and in run 18_release_2_0,
  where ``scan_in[5]`` started on that tree as well, the setup of these
  ports came out 1.65 to 1.67 ns (slow), 1.02 to 1.03 ns (typical) and 0.68
  to 0.69 ns (fast) short of the flat figure.
  The ports are idle in func, and these arcs must not be used to time
  them. They are shown by ``make views-compare`` and not held to the
  tolerance. The shift and capture views time them against ``test_clk``
  within 1 ps of the flat block.
- ``rst_core_n`` and ``presetn`` have only a setup arc to ``clk_core`` and
  ``pclk`` in the func view. The func constraints bound them by a maximum
  delay of one core period that ignores clock latency, with no hold or
  removal check, and the view cannot state that bound. They are left out of
  the func comparison. In shift and capture they reach the registers
  directly, and their arcs are compared as above.
- The writer drops exceptions with ``-through`` or ``-to``. In func these
  are the clock crossings, and the only port paths that they bound are the
  scan inputs above. In shift and capture they are the crossings
  between ``tck`` and ``test_clk``, which bound no port path.
- ``paddr[1:0]`` and ``pwdata[31:12]`` have no arc in any view and no timed
  path in the block, since nothing in the block reads them.

The run times of ``make views``, ``make views-compare`` and the read-back in
``make check-views`` were not measured in run 18_release_2_0.

Test
----

Test access is through the TAP (IEEE 1149.1, 4-bit instructions, TCK at 20
MHz). The IDCODE reads ``0x3574_6001``, and its manufacturer field is zero
and is set at chip level.

====  ===========  ====  ==============================================
code  instruction  DR    use
====  ===========  ====  ==============================================
0001  IDCODE       32    identification, selected after reset
0100  BIST_START   1     Update-IR starts a memory BIST run
0101  BIST_STATUS  123   DONE, BUSY, a fail bit and first failing
                         address per memory, ABORTED
0110  SCAN_CONFIG  1     ``scan_mode``
1111  BYPASS       1     bypass, also for every unlisted code
====  ===========  ====  ==============================================

Memory BIST runs March C- on all twelve macros at once, at the core clock.
The sequence is: load BIST_START, wait at least 6,000 ``clk_core`` cycles
(or poll BIST_STATUS until DONE), then read BIST_STATUS. In run
18_release_2_0 a run took 5,325 cycles from the request to done in the RTL
testbench and 5,322 on the final netlist in check-bist. A run erases the
templates and the noise state, so the first frame afterwards must have
CTRL.CAPTURE and CTRL.CLEAR set. If a core reset ends a run, BIST_STATUS
shows ABORTED, and BIST_START can be loaded again at once. A core reset
after DONE keeps the results, so the status may be read after it. If BUSY is still set 6,000 core cycles
after BIST_START, five TCK cycles with TMS high (or ``trst_n``) clear the
request, and BIST_START then starts a fresh run. The TAP must not pass
through Test-Logic-Reset between BIST_START and reading the status. The
first scan shift clears DONE, so a run's results must be read before the
scan test if they are wanted.

Scan uses eight chains from ``scan_in[n]`` to ``scan_out[n]``, non-inverting,
with ``scan_en`` shared. The protocol is:

- load SCAN_CONFIG with 1 through the TAP, which sets ``scan_mode``: the
  clock gates open, the resets bypass their synchronisers and follow
  ``rst_core_n`` and ``presetn`` directly, and the SRAM read registers
  capture zero,
- drive ``clk_core`` and ``pclk`` together from the 25 MHz ``test_clk`` and
  hold ``rst_core_n`` and ``presetn`` high,
- shift with ``scan_en`` high and capture with it low, holding ``tck``
  during every shift, so that ``scan_en`` is low whenever ``tck`` runs in
  scan mode, also while SCAN_CONFIG is loaded,
- leave with SCAN_CONFIG loaded with 0, Test-Logic-Reset or ``trst_n``,
- pulse ``rst_core_n`` after the last shift and before the next BIST_START,
  because the scan test leaves the BIST sequencer in a shifted state.
  Without that reset the outcome of BIST_START is not defined, and a
  partial run can report DONE over wrong results,
- pulse ``rst_core_n`` before records are used, also where SCAN_CONFIG was
  1 without a shift, because INVALID does not mark the templates and noise
  state that scan mode leaves, and then run one frame with CTRL.CAPTURE and
  CTRL.CLEAR set.

The chains in run 23_release_5_1 are these. They hold 4,480 flip-flops in
release 4.0's layout and 4,468 in the compact layout, among them 84 and 72
spare flip-flops on ``clk_core`` and ``pclk``.

=======  ============  ============  ======  =========================
chain    flip-flops,   flip-flops,   lockup  clock trees
         release 4.0   compact
=======  ============  ============  ======  =========================
0        560           558           0       clk_core
1        560           559           0       clk_core
2        560           558           0       clk_core
3        560           559           0       clk_core
4        560           558           0       clk_core
5        560           559           0       clk_core
6        560           558           1       pclk, then clk_core
7        560           559           1       pclk, then clk_core
=======  ============  ============  ======  =========================

The lockup latches (``sg13g2_dllrq_1``) sit where a chain passes from the
``pclk`` tree to the ``clk_core`` tree, in chains 6 and 7 of both layouts.
``scan_chains.txt`` gives the order of every chain. The TAP's own flip-flops
and the spare flip-flops on ``tck`` are not in the chains. Check scan shifts
a pattern through every chain on the final netlist. No ATPG patterns come with the block.

Abutment
--------

The pixel port and the core clock and reset enter on the north edge between
band buffers 1 and 2, the slope records leave on the south edge, the mirror
bus crosses from the west edge to the east edge through the gaps in the
template columns, and the APB, TAP and scan ports are on the east edge below
the east column. The exact pin positions are in the LEF.

Known limitations
-----------------

- No metal fill, and the kit's density rules were not run on the block.
- No ATPG patterns. Scan is shown by shifting through every chain.
- Power figures are estimates at the typical corner, from a simulation
  without cell delays.
- The Liberty views leave out the arcs listed under Timing views, among them
  ``scan_en`` in the test modes.
- Sign-off's equivalence check holds ``scan_en`` at 0, so on release 2.1
  it proves the IDCODE bit and not the new reset of DONE and the BIST
  request. That term is covered by the ECO's bench runs on its netlist.
- The scan test clears the BIST status, and BIST_START after a scan test
  has no defined outcome unless ``rst_core_n`` was pulsed in between.
- Only ``OFFSETS`` = 9 is built. Other values are parameters of the RTL that
  no layout has used.
