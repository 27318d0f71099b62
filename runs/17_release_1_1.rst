Release 1.1
===========

We cloned commit 10412d5 into an empty folder beside the locked limits, with
an empty build folder, and ran ``make signoff SIGNOFF_FLAGS=--record``. It
built release 1.0 from the RTL to GDS, made the ECO on its routed database,
and ran sign-off and the own checks on both. It took 59 minutes on four
threads and ended with status 0. ``make signoff-bist`` (6 minutes) and
``make eco-picture`` followed. The record renewed release 1.0's rows of
runs/signoff.csv unchanged and added the ECO's.

Sign-off, closing lines:

.. code-block:: text

   SIGNOFF PASS maltonic_wfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS maltonic_wfs-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The lock check passed in both (the clone sat beside the locked copy). The
ECO's frozen check and its own targets:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 16 changes
   PASS  goals        10 of 10 items passed
   cells_added=15 cells_removed=16 cells_resized=0 cells_moved=0 nets_rerouted=46

Every own check passed and refused its bad case on both final netlists
(check-scan, check-reset, check-bist, check-util, check-skew,
check-holdbuf, check-ir-handoff, check-record-tag, check-views), the
register finder passed and refused its swapped gate, and release 1.1's
views matched the flat block within 22 ps (``views compare: PASS, every
port within 0.05 ns``).

Before and after, both from this run (slack is sign-off's, at the slow
corner for setup and the fast one for hold):

=============================  ==================  ==================
figure                         release 1.0         release 1.1
=============================  ==================  ==================
cells added, removed, moved    --                  15, 16, 0
cells resized                  --                  0
nets rerouted                  --                  46
placed cells                   36,174              36,173
cell area                      567,782 um2         567,758 um2
setup WNS func, mbist          +0.610 ns           +0.610 ns
setup WNS shift, capture       +4.237 ns           +4.237 ns
hold WNS, every mode           +0.035 ns           +0.035 ns
TNS, setup and hold            0                   0
router, DRC, antennas          0, 0, 0             0, 0, 0
IR drop VDD, VSS               0.23%, 0.22%        0.23%, 0.22%
IR drop under BIST             0.34%, 0.30%        0.34%, 0.30%
power, peak, BIST (estimates)  39.6, 108.5 mW      39.6, 108.5 mW
chains                         543 to 544, 3       543 to 544, 3
                               lockups             lockups
BIST cycles, final netlist     5,322               5,322
coverage, lines and branches   99.5%, 96.5%        99.5%, 96.5%
mutants                        30 of 30, 19 of 20  30 of 30, 19 of 20
rtl random compare points      236                 214
=============================  ==================  ==================

The ``rtl`` check leaves 214 or 236 correlator products to random cycles
where its proof runs out of time; both counts have been seen on both
releases, so the difference is the proof's time limit and not the ECO. The
ECO's equivalence check with the patched synthesis is a full proof.

Release runs
------------

On the same build, after pulling commit 4f81ba3 (the record and documents
only), we ran ``signoff run --release`` with its own output folder on each
configuration, one after the other, 15 minutes each:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS maltonic_wfs-eco: 31 passed; not applicable: rebuilt, levels, faults

   SIGNOFF PASS maltonic_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI passed from a clean clone of commit 4f81ba3 with an empty HOME, 11 steps
in 3 minutes, among them the patch, the ECO's testbench in both simulators,
its failure on release 1.0's RTL, and the ECO's bench in sign-off.

Not run: ATPG, metal fill and the kit's density rules, and netlist runs of
``bist_stuck``, which needs the faulty SRAM model.
