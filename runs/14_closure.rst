Closure after the review of the signed-off design
==================================================

This run rebuilds the design with every change that the review findings RV-1
to RV-5 called for (the design review's table gives each finding). Two are
post-freeze RTL changes made for finding RV-2: the TAP clears the BIST
request in Test-Logic-Reset, and the core refuses a request that is still
high after its own reset, which the TAP shows as ABORTED with BUSY cleared
(commit 9e446fd). The others change the outline (3:2 die, run
13_die_outline), the testbench (scan-mode run, aimed BIST and scan-mode
requests, INVALID on every slot, BIST recovery), the own checks (skew in
every mode, cells by class, the record-tag proof) and the documents.

We ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
83a6852 with an empty build folder. Synthesis to GDS took about 4 minutes on
four threads, sign-off 30 minutes, and the whole target 33 minutes. The
record mode renews runs/signoff.csv, and therefore leaves the lock and
record checks out; the release run checks both against it.

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  mutants      2 of 2 items passed   (30 of 30, 19 of 20 in control)
   PASS  crossings    12 of 12 items passed
   PASS  goals        6 of 6 items passed   (die_area_um2 4.3591e+06, at most 4.4e+06)
   SIGNOFF PASS maltonic_wfs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every own check passed and refused its bad case: scan shift through all
eight chains (543 or 544 flip-flops, three lockup latches), the four-state
reset check, BIST on the final netlist (5,322 cycles), utilisation 51.75%,
skew in all four modes, hold buffers 0.86%, the IR hand-off and the views'
read-back. The record-tag proof (check-record-tag) came in after this
commit. On the next commit it finished in 12 seconds by k-induction, and
it refused its bad variant with a counterexample.

The clock-gate mutant, which survived before, is now caught by the bench's
``scan`` run. The held-tag mutant still shows as a survivor in sign-off's
count, since sign-off's own proof does not finish on it. Our proof shows
that it cannot change an output.

Setup slack fell from +0.852 ns to +0.610 ns. The worst path is now the
template updater's product (``value_shift_x`` to ``stage_product``) in place
of the correlator's, after a new synthesis and placement, and it still has
0.61 ns to spare. The logic count rose by 8 cells with the new synchroniser
and status registers. BIST measures one cycle more in the testbench (5,325),
where the aimed requests changed the TAP traffic ahead of the run, and
5,322 on the final netlist as before.

=========================  ====================  ====================
figure                     13_die_outline        this run
=========================  ====================  ====================
die                        2,557.0 x 1,704.8 um  2,557.0 x 1,704.8 um
core                       2,518.6 x 1,591.4 um  2,518.6 x 1,591.4 um
utilisation                51.92%                51.75%
cell area                  574,397 um2           567,782 um2
setup slack, slow          +0.852 ns             +0.610 ns
hold slack, fast           +0.050 ns             +0.035 ns
global route overflow      4 edges               5 edges
router violations          0                     0
IR drop VDD, VSS           0.28%, 0.23%          0.23%, 0.22%
logic cells                26,602                26,610
mutants caught             29 of 30, 19 of 20    30 of 30, 19 of 20
BIST cycles, bench         5,324                 5,325
=========================  ====================  ====================
