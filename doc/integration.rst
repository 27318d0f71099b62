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

Timing views
------------

The Liberty views model the flat block as one cell, with setup and hold
arcs from the clock pins to every timed input, clock to output arcs, and the
insertion delay of each clock tree. Each corner's view is written by
``make views`` from the routed database and that corner's SPEF, in a session
that holds only that corner's libraries, under the hand-off func constraints
with their ``set_driving_cell`` lines taken out. The chip's own driver then
enters each arc once, at the top. The views describe the func mode, which
mbist shares. The test modes have no view.

A port budget in the constraints is stated against the clock arrival at one
reference register near the tree's mean. A top that times the view must give
each budget as the figure in the port table plus that register's arrival for
an input, and less it for an output. We take the late arrival for the latest
input, the early one for the earliest input, and the reverse for outputs.
The arrivals, late and early, are these:

=======  ============  ============  ============
corner   clk_core ns   pclk ns       tck ns
=======  ============  ============  ============
slow     1.652, 1.495  1.837, 1.662  1.151, 1.041
typical  1.029, 0.931  1.135, 1.027  0.720, 0.652
fast     0.674, 0.609  0.755, 0.683  0.479, 0.433
=======  ============  ============  ============

The views must be timed with the constraints' derates (0.95 early and 1.05
late) acting on the block's arcs, as in the comparison below.

Comparison with the flat block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-compare`` times the routed block (its database, the corner's
SPEF and the hand-off func constraints) and a wrapper that instantiates the
view and the abstract, under the same constraints, at every corner. The
wrapper's constraints differ only where the block's inside is named. The
case analysis on the TAP's scan configuration register is dropped, and each
budget against a reference register is moved by that register's arrival as
above. For each port we compare these figures:

- setup, the time before the capturing clock edge at the block's clock pin
  by which an input must arrive,
- hold, the time after that edge for which it must stay,
- clock to output, latest and earliest, from the launching edge at the clock
  pin.

We hold every port to 50 ps, a fifth of the 0.25 ns setup uncertainty on
each clock, so that the view cannot hide a miss that the uncertainty would
have covered. The table gives the worst figure of each interface in the flat
block and the largest difference at any of its ports (view less flat). Every
port is within 19 ps.

===========  ================  =======  ======  =======  ======  =======  ======
ports        figure            slow ns  diff    typ ns   diff    fast ns  diff
===========  ================  =======  ======  =======  ======  =======  ======
pixel        setup             -0.056   -0.004  0.051    -0.003  0.118    -0.003
pixel        hold              -0.679   -0.004  -0.452   -0.004  -0.306   -0.003
mirror_in    setup             0.448    -0.004  0.301    -0.003  0.229    -0.003
mirror_in    hold              -0.219   -0.004  -0.216   -0.004  -0.207   -0.003
APB in       setup             2.145    +0.005  1.358    +0.005  0.889    +0.004
APB in       hold              -0.405   0.000   -0.319   0.000   -0.279   0.000
TAP in       setup             24.887   +0.019  25.001   +0.015  25.072   +0.014
TAP in       hold              0.526    +0.017  0.288    +0.014  0.155    +0.012
scan in      setup             2.008    -0.004  1.342    -0.003  0.945    -0.003
scan in      hold              -0.432   -0.004  -0.340   -0.004  -0.279   -0.003
slope        clock to out max  2.831    +0.007  1.740    +0.005  1.118    +0.004
slope        clock to out min  2.203    +0.004  1.365    +0.003  0.894    +0.002
mirror_out   clock to out max  4.512    +0.005  2.684    +0.004  1.644    +0.004
mirror_out   clock to out min  2.760    +0.004  1.672    +0.003  1.072    +0.003
APB out      clock to out max  3.077    +0.001  1.866    0.000   1.200    0.000
APB out      clock to out min  2.261    0.000   1.394    0.000   0.918    0.000
TAP out      clock to out max  26.582   +0.003  26.000   +0.001  25.668   +0.001
TAP out      clock to out min  26.424   +0.001  25.900   +0.001  25.601   0.000
scan out     clock to out max  3.837    +0.005  2.315    +0.004  1.450    +0.004
scan out     clock to out min  2.493    +0.004  1.521    +0.003  0.986    +0.003
===========  ================  =======  ======  =======  ======  =======  ======

TAP figures count from the rising edge of ``tck``, and the TAP's
falling-edge registers put them near half of its 50 ns period. Slack at the outputs is up to 0.145 ns smaller in
the wrapper (APB outputs, slow corner), because the flat block removes the
clock path that the launching register shares with the reference register
and the wrapper cannot. The view is pessimistic there, and at the inputs the
slacks agree within 4 ps.

Arcs that the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``scan_in[5]`` to ``scan_in[7]`` start chains in the ``pclk`` tree, so in
  func their paths cross from ``clk_core`` to ``pclk`` and are bound by a
  maximum delay that ignores clock latency. The view folds the ``pclk``
  insertion delay into its setup arcs, and the setup of these three ports
  comes out 1.65 ns (slow), 1.03 ns (typical) and 0.68 ns (fast) short of
  the flat figure. The ports are idle in func, and these arcs must not be
  used to time them. They are shown by ``make views-compare`` and not held
  to the tolerance.
- ``rst_core_n`` and ``presetn`` have only a setup arc to ``clk_core`` and
  ``pclk``. The constraints bound them by a maximum delay of one core period
  that ignores clock latency, with no hold or removal check, and the view
  cannot state that bound. They are left out of the comparison.
- The writer drops exceptions with ``-through`` or ``-to``, which in the
  func constraints are the clock crossings. Paths between registers never
  enter a view, and the only port paths that these exceptions bound are the
  three scan inputs above.
- ``paddr[1:0]`` and ``pwdata[31:12]`` have no arc in the view and no timed
  path in the block, since nothing in the block reads them.
- The shift and capture modes (``test_clk`` on ``clk_core`` and ``pclk``)
  have no view. The top times them flat, or with the hand-off constraints of
  those modes on the netlist and SPEF.

The views were written and compared on the routed layout of the present
branch. ``make views`` takes about 30 seconds once the layout is up to date,
of which the three view sessions take 2 to 5 seconds each. ``make
views-compare`` adds six sessions of about 3 seconds, and
``make check-views`` takes 3 seconds.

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
