23_release_5_1: the mended RTL on both layouts
==============================================

Release 5.1 mends two defects of release 5.0's RTL (design review, RV-25
and RV-26). The scheduler mend changes the synthesized netlist (24,398
cells and 413,371 um2, against 24,888 and 417,418 um2), so both layouts
were built again from synthesis with the same make, at 130 MHz on four
threads. The peak fit's assertion is not synthesized.

The defects at the ports
------------------------

The bench runs written for the two defects fail on release 5.0's RTL and
pass on release 5.1's. On release 5.0's RTL the break runs gave:

.. code-block:: text

   ERROR cycle 34533: band 15 left its last record 1351 cycles after its last pixel
   ERROR cycle 52289: band 15 left its last record 1351 cycles after its last pixel
   FIGURE band_latency_cycles 1351

and the simulator stopped on the assertion ``sums_held``
(rtl/wfs_peak_fit.sv, line 290) a few core edges after each rise of
``scan_mode`` in a peak scan. With the mend the band latency of the break
runs is at most 965 cycles, against 964 at full rate without breaks, and no
assertion fires. The two cases share one bench run, ``breaks_scan_fit``,
because sign-off takes twelve runs at most. Sign-off's mutants first left
two of the new scheduler lines alive, a ``break_waiting`` stuck at 0 in the
opening condition and a slot buffer not advanced when an earlier band's last
slot opens in a cycle of ``band_break``. The model now cuts a broken band's
slots at the edge after the error pixel, six breaks are aimed at a slot of
the broken band, and the runs of breaks last 1,000 cycles, so that band 15's
last slot opens while ``band_break`` is high. Both mutants are caught: 27 of
30 overall and 19 of 20 in control logic, with 99.6% of the lines and 96.7%
of the branches covered by the design's own bench.

Routed repair on nominal wires (23a)
------------------------------------

The first run kept release 5.0's settings. The compact layout closed at
+0.046 ns at 130 MHz. Release 4.0's layout, which repaired its routed
timing on the nominal extraction with a 0.30 ns margin, ended at
-0.107 ns (TNS -0.351 ns) on the slow corner's extraction, at the
correlator's products. The repair itself read -0.017 ns against its
0.30 ns margin on the nominal wires, +0.28 ns, on template bank 1's read,
and its rounds changed nothing.

The nominal repair ranks its paths on the wrong wires. The compact layout
already repaired on the slow corner's extraction for setup and the fast
corner's for hold, so both layouts now do (margins 0.05 and 0.03 ns).

SRAM lead reach (23b)
---------------------

On the corners' extraction release 4.0's layout ended at -0.044 ns, on
template bank 1's read:

.. code-block:: text

   sram lead: u_template_port.g_bank[1].u_sram.memory from clknet_leaf_46_clk_core to clknet_7_3_0_clk_core through sram_clock_buffer_5 (190 um), clock 2.084 ns, read registers 2.069 ns, lead -0.016 ns

The lead stage had tried its eight best candidates within 400 um, and
every one clocked the macro late: the only early buffers in reach were
level-7 nets driven by ``sg13g2_buf_1`` (1.707 and 1.722 ns), whose wires
cost about 0.13 ns more than the ranking allows. A listing of every
ungated tree buffer near the bank found the nearest early ones 433 to 489
um away (``clkbuf_leaf_3``, ``sg13g2_buf_16``, 1.375 ns; ``clkbuf_4_0__f``,
1.220 ns). The reach is now 500 um. Every macro of release 4.0's layout
then leads its read registers by 0.245 to 0.394 ns at the clock-tree stage,
and the compact layout's by 0.124 to 0.409 ns.

Both layouts (23c, 23d)
-----------------------

The flow's slack (``make grade-timing``) beside sign-off's, for release
4.0's layout of 23c and the compact layout of 23d:

==============================  ===========  ===========  ===========  ===========
layout and grade                flow setup   sign-off     flow hold,   sign-off
                                (func)       setup        all modes    hold
==============================  ===========  ===========  ===========  ===========
release 4.0's layout, 130 MHz   +0.225 ns    +0.218 ns    +0.034 ns    +0.044 ns
release 4.0's layout, 115 MHz   +1.228 ns    +1.221 ns    +0.034 ns    +0.044 ns
compact layout, 130 MHz         +0.143 ns    +0.149 ns    +0.039 ns    +0.043 ns
compact layout, 115 MHz         +1.129 ns    +1.149 ns    +0.039 ns    +0.043 ns
==============================  ===========  ===========  ===========  ===========

The worst path of release 4.0's layout is template bank 7's read. Both
layouts route with no router or antenna violations. Global route ends with
10 gcell edges over by 10 tracks on release 4.0's layout and 42 edges over
by 44 tracks on the compact one (27 in 23c), none short. The compact
layout of 23c had its worst path at 115 MHz from ``scan_en`` into the
mirror bus (+0.821 ns), whose budget is a share of the period; in 23d it
is +1.149 ns.

The new placement stitches release 4.0's layout with lockup latches on
chains 6 and 7 only, and ``signoff/maltonic_wfs.layout.toml`` lists those
two. The synthesized area is 1% smaller while the routed cells are 1%
fewer too, so the growth from synthesis to the routed layout is 1.382 and
1.397, against the 1.32 that the floorplan check used for the planned
utilisation. The compact layout's planned figure fell to 0.648 against its
0.658 target and failed CI's floorplan rules. The allowance is now 1.38,
as measured, which plans 0.518 and 0.656. The routed layouts measure
51.85% and 65.80%.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran from a clean
clone of commit af1b1d5, with a build folder that began empty and only
``PATH`` and an empty ``HOME`` in the environment, the layout at four
threads and sign-off with eight jobs. It ended after 112 minutes:

.. code-block:: text

   SIGNOFF PASS maltonic_wfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS maltonic_wfs_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS maltonic_wfs_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS maltonic_wfs_compact_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed on release 4.0's layout and refused its bad case
(13 bad cases). On the compact layout every check but one passed and every
bad case was refused, and ``make signoff`` ended with status 2:

.. code-block:: text

   u_band_port.g_buffer[1].u_sram.memory        clock 1.445 ns  48 read registers 1.946 ns  lead  0.501 ns  over 0.5 ns
   sram lead: FAIL

The lead stage had held band buffer 1's candidates to 0.4 ns, then removed
the idle tree buffers, which lightened the tree above it and left 0.409 ns.
The stage now measures the lead again after that removal and puts the small
buffer in front where it has passed 0.4 ns (23d, commit 099ff48). Release
4.0's layout has no lead over 0.394 ns there, and its final DEF is byte for
byte that of af1b1d5 (md5 aa90b45b).

In the same build ``make views-compare`` passed on release 4.0's layout
(8 ps at most), ``make check-views`` read its views back, and ``make
lef-compare`` against release 5.0's abstract found the outline, the 462
pins with their direction, use, shapes and order, and the obstructions
equal, with the antenna figures of 382 of 438 pins different, as every
cell is placed anew. Release 5.0's abstracts were written by the hand-off
session on release 5.0's layouts, rebuilt at commit 9dd4f76 with release
5.0's DEFs (md5 e2e7afb5 and f65fa680). ``make signoff-bist`` gave 100.23 and
113.01 mW under BIST at 115 and 130 MHz on release 4.0's layout, with a
drop of 0.313% and 0.353%. A release run of sign-off (``--release``) on
commit 5e6b32b, which holds the record, passed on release 4.0's layout at
130 MHz:

.. code-block:: text

   SIGNOFF PASS maltonic_wfs_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

The compact layout at the lead fix (23d)
----------------------------------------

From a clean clone of commit 099ff48, with only ``PATH`` and an empty
``HOME``, both layouts were built again. Release 4.0's final DEF is byte for
byte that of af1b1d5 (md5 aa90b45b), and the compact layout's changes from
the clock tree on (md5 34203554): band buffer 1 now has the small buffer in
front and leads by 0.317 ns at the stage. Sign-off then ran under the
compact layout's two configurations with ``--record``, and the compact
layout's own checks after it:

.. code-block:: text

   SIGNOFF PASS maltonic_wfs_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS maltonic_wfs_compact_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   u_band_port.g_buffer[1].u_sram.memory        clock 1.563 ns  48 read registers 1.966 ns  lead  0.403 ns  ok
   u_template_port.g_bank[2].u_sram.memory      clock 1.550 ns  64 read registers 1.999 ns  lead  0.449 ns  ok

Every own check passed and refused its bad case (13 bad cases), with the
SRAM leads at 0.203 to 0.449 ns and the skew of ``clk_core`` at 0.305 ns on
sign-off's slow extraction. ``make views-compare`` passed (30 ps at most, at
``mirror_in[55]``'s setup), ``make check-views`` read the views back, and
``make lef-compare`` against release 5.0's compact abstract found every item
equal but the antenna figures of 387 of 438 pins. ``make signoff-bist`` gave
100.21 and 112.99 mW under BIST at 115 and 130 MHz, with a drop of 0.313%
and 0.353%. Commit 4cbb6c4 holds the two configurations' record.

Release runs
------------

Release runs of sign-off (``--release``) on commit 4cbb6c4, each with its
own output folder and eight jobs, on the builds of the two clean-checkout
runs (release 4.0's layout from af1b1d5, the compact layout from 099ff48),
one at a time, passed with the recorded figures, record 21 of 21 each:

.. code-block:: text

   SIGNOFF PASS maltonic_wfs_compact_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maltonic_wfs_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maltonic_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maltonic_wfs_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI passed 19 of 19 from a clean clone of commit 44f7844 with an empty
``HOME`` and no other environment (330 s), with the bench of twelve runs,
both layouts through placement and the floorplan rules at the 1.38
allowance.

Before and after
----------------

==============================  ======================  ======================
figure                          release 4.0's layout    compact layout
                                (5.0 / 5.1)             (5.0 / 5.1)
==============================  ======================  ======================
synthesized cells               24,888 / 24,398         the same netlist
cell area, um2                  577,685 / 571,443       582,528 / 578,463
utilisation                     52.00% / 51.85%         65.96% / 65.83%
setup, 130 MHz                  +0.228 / +0.218 ns      +0.153 / +0.149 ns
setup, 115 MHz                  +1.231 / +1.221 ns      +1.156 / +1.149 ns
hold                            +0.072 / +0.044 ns      +0.063 / +0.043 ns
power, 130 MHz (estimate)       34.4 / 34.1 mW          34.2 / 34.1 mW
power, 115 MHz (estimate)       30.5 / 30.2 mW          30.3 / 30.2 mW
drop at peak, 130 MHz           0.260% / 0.237%         0.211% / 0.206%
BIST power, 130 MHz             113.3 / 113.0 mW        113.2 / 113.0 mW
skew ``clk_core``               0.376 / 0.244 ns        0.274 / 0.305 ns
SRAM leads                      0.248 to 0.468 /        0.229 to 0.439 /
                                0.297 to 0.447 ns       0.203 to 0.449 ns
hold-buffer area                0.97% / 1.12%           1.05% / 1.89%
chains, lockups                 560 to 561, 3 / 560, 2  558 to 559, 2 / the same
spare groups, farthest          48, 329.9 / 45,         40, 307.6 / 40,
register                        315.4 um                300.4 um
global-route overflow           4 / 10 edges            37 / 42 edges
views against flat              9 / 8 ps                5 / 30 ps
mutants, coverage               27 of 30, 96.4% /       the same RTL
                                27 of 30, 96.7%
==============================  ======================  ======================

Not run
-------

No single ``make signoff`` over both layouts ran at commit 099ff48: release
4.0's layout rests on the run at af1b1d5, whose DEF the later clone
rebuilt byte for byte, and the compact layout on the run at 099ff48. Fill,
density rules and ATPG were not run for either layout. The bench
builds ``OFFSETS`` = 9 only; the runs for RV-25 and RV-26 were also made
with ``OFFSETS`` = 5 on a scratch copy of the bench, which is not kept.
