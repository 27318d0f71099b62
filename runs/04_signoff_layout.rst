Sign-off of timing and layout on the new outline
================================================

The routed layout on the 1.32 outline went through
``signoff run signoff/maltonic_wfs.toml --only timing,layout``, which
extracts its own parasitics and times func, mbist, shift and capture at the
slow, typical and fast corners.

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   ERROR power        0 of 1 items passed
           error run: yosys exited with 1: final.v:129975: ERROR: Cannot add cell
           `\scan_lockup_5' because a signal with the same name was already created
   ERROR ir           0 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       15 of 15 items passed
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 5 of 36976 loaded nets have no or partial parasitics
           (unrouted or open?): scan_lockup_5, scan_lockup_6, scan_lockup_7,
           scan_lockup_tie_6, scan_lockup_tie_7
   PASS  electrical   37 of 37 items passed
   PASS  slack        84 of 84 items passed
   PASS  corners      18 of 18 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       38 of 38 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          40 of 40 items passed

=========================  =============  ==============
figure                     flow           sign-off
=========================  =============  ==============
setup WNS, func slow       +0.628 ns      +0.667 ns
hold WNS, fast             +0.035 ns      +0.049 ns
hold WNS, func slow        +0.241 ns      +0.244 ns
clock skew                                0.189 ns
port register skew                        0.112 ns
clock slew at typical                     62.9 ps
utilisation                51.91%         51.91%
=========================  =============  ==============

Cause and fix
-------------

The scan stitcher named the net behind each lockup latch, and the net of its
tie cell, exactly like the cells themselves. The router and the timer keep
nets and cells apart, but sign-off's netlist reader does not, so the power
and IR checks could not load the netlist, and the extractor left the five
nets out. The nets are now ``scan_lockup_q_N`` and ``scan_lockup_high_N``.
The layout is otherwise the same, and the run that followed was the first
whole sign-off.
