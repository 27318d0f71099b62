Integration notes
=================

Maltonic-WFS is handed to chip assembly as one flat hard block, a routed
2,493.6 x 1,750.1 um rectangle with signals on Metal1 to Metal5 and its supply
grid on Metal5 and TopMetal1. The chip joins it from TopMetal2 only, by five
taps per rail, and abuts it to its neighbours by the pin edges below. The
figures here come from run 12_signoff_final (commit 3b1904b) unless a row
names another source.

Hand-off files
--------------

``make signoff`` rebuilds the layout from the RTL, and ``make views`` then
writes the views into ``build/handoff/``. Each corner's timing view is
written in a session that loads only that corner's libraries.

============================  ==================================================
file                          content
============================  ==================================================
maltonic_wfs.gds              the routed layout with the kit's cells and macros
maltonic_wfs.lef              abstract: outline, pins and obstructions
maltonic_wfs.v                final netlist, with scan chains and BIST
maltonic_wfs_{slow,typ,fast}  Liberty timing views and SPEF of the three corners
maltonic_wfs_{mode}.sdc       constraints of func, mbist, shift and capture
scan_chains.txt               chain description: order, clocks, lockup latches
ir_drop.txt                   static IR drop at the peak workload
============================  ==================================================

The chain description and the IR result are written by the project's own
checks during ``make signoff``.

Supplies
--------

The block has one supply pair, VDD and VSS at 1.2 V nominal, on TopMetal1
bars over its north and south edges. The chip's TopMetal2 taps land on those
bars at the points below, three on the north edge and two on the south. The
sign-off IR check feeds the grid at exactly these points.

====  ==============================================================
rail  tap centres, um from the die's lower-left corner
====  ==============================================================
VDD   (425.2, 1731.4), (1233.2, 1731.4), (2073.2, 1731.4),
      (623.4, 18.7), (1870.2, 18.7)
VSS   (415.7, 1705.4), (1246.8, 1705.4), (2077.9, 1705.4),
      (623.4, 44.7), (1870.2, 44.7)
====  ==============================================================

The requirement allows 2% static drop per rail at 1.25 times the peak
workload's power, and the block is held to 1.6% at the workload's own power,
since static drop scales with current. Sign-off measured 0.23% on VDD and
0.24% on VSS at 40.1 mW (an estimate at the typical corner), so the block
uses about 0.3% at 1.25 times that power, and the remainder of the 2% is the
chip grid's share. During a BIST run the block draws 109 mW (an estimate,
73.8 mW of it in the macros) and drops 0.33% on VDD.

The GDS holds no metal fill, and the kit's density rules were not run on the
block. Fill and density are left to chip assembly.

Clocks and resets
-----------------

The three functional clocks are mutually asynchronous and enter on their own
pins. In ``shift`` and ``capture`` the tester drives ``clk_core`` and ``pclk``
from one 25 MHz source (``test_clk``), and the two trees are balanced to one
insertion delay for that purpose. Insertion delay from the clock pin to the
registers, sign-off's mean at each corner:

==========  =========  =========  =========
clock       slow ns    typical    fast ns
==========  =========  =========  =========
clk_core    1.63       1.05       0.71
pclk        1.76       1.10       0.74
tck         1.14       0.74       0.51
test_clk    1.64       1.05       0.71
==========  =========  =========  =========

Each reset (``rst_core_n``, ``presetn``, ``trst_n``) may be asserted
asynchronously and alone. The block synchronises the release of
``rst_core_n`` and ``presetn`` to their own clocks, so the chip needs no
synchroniser for them. ``trst_n`` acts on the TAP directly, and its release
must be timed against ``tck`` as IEEE 1149.1 requires (``tck`` held or
``tms`` high around it). What each reset does alone is given in the
specification, section Resets.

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

Test
----

- The TAP's IDCODE reads ``0x1574_6001``. Its manufacturer field is zero and
  is set at chip level.
- Memory BIST runs from the TAP instruction BIST_START and reports through
  BIST_STATUS, as the interface note gives.
- Scan needs SCAN_CONFIG loaded with 1 through the TAP before shifting. There
  are eight chains of 543 or 544 flip-flops, each from ``scan_in[n]`` to
  ``scan_out[n]``, non-inverting. Chains 5 to 7 pass from the ``clk_core``
  tree to the ``pclk`` tree through one lockup latch each. No ATPG patterns
  come with the block.

Abutment
--------

The pixel port and the core clock and reset enter on the north edge between
band buffers 1 and 2, the slope records leave on the south edge, the mirror
bus crosses from the west edge to the east edge through the gaps in the
template columns, and the APB, TAP and scan ports are on the east edge below
the east column. The exact pin positions are in the LEF.
