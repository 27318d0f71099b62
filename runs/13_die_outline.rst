3:2 die
=======

The first outline made the core 3:2 and added the ring margins around it.
Those margins are 19.2 um east and west but 56.7 um north and south, where
the wide Metal5 ring sides and the TopMetal1 bars for the chip's taps stand,
so the die that chip assembly receives was 2,493.6 x 1,750.1 um, an aspect
of 1.425. The block must be 3:2, so the floorplan now derives the die at 3:2
and gives the core the shape that is left inside the margins, at the same
52% utilisation (commit d63bc70). The floorplan check holds the die's aspect
to within one site and refuses a die cut down to the core's shape.

We rebuilt the layout from the frozen RTL (commit 6af3c14) with the new
outline, printed the new feed points with ``make power-sources`` and ran the
whole sign-off on the routed build (``--out build/signoff/outline``).
Synthesis to GDS took 2 minutes 21 seconds on four threads, and sign-off 27
minutes.

.. code-block:: text

   floorplan: cells 439194 um2, macros 1506549 um2, core 2518.6 x 1591.4 um, die 2557.0 x 1704.8 um
   check floorplan: die 2557.0 x 1704.8 um (1.4999), core 2518.6 x 1591.4 um, utilisation planned 0.520, placed 0.513
   PASS  goals        6 of 6 items passed    (die_area_um2: 4.3591e+06, at most 4.4e+06)
   PASS  ir           2 of 2 items passed    (VDD 0.27633 %, VSS 0.23358 %, at most 1.6)
   SIGNOFF PASS maltonic_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The core is 44 um lower and 63 um wider. The correlator, whose product and
sum paths set the worst setup slack, sits a little closer to both bank
columns' channels, and setup improved by 0.11 ns. The drop on VDD rose from
0.23% to 0.28%, since the straps of the wider core are fed from the same
five points, and stays far below the 1.6% that the block is held to. The
record check still matched every recorded figure within its tolerance. While
this run's later checks were running, the working tree took the BIST
recovery change of the TAP, so only its layout figures are counted here: the
function checks are repeated on the new RTL by the closure run.

=========================  ====================  ====================
figure                     12_signoff_final      this run
=========================  ====================  ====================
die                        2,493.6 x 1,750.1 um  2,557.0 x 1,704.8 um
die aspect                 1.425                 1.4999
die area                   4,364,000 um2         4,359,000 um2
core                       2,455.2 x 1,636.7 um  2,518.6 x 1,591.4 um
utilisation                51.80%                51.92%
cell area                  574,956 um2           574,397 um2
setup slack, slow          +0.738 ns             +0.852 ns
hold slack, fast           +0.040 ns             +0.050 ns
global route overflow      4 edges               4 edges
router violations          0                     0
IR drop VDD, VSS           0.23%, 0.24%          0.28%, 0.23%
clock skew, test_clk       0.249 ns              0.219 ns
=========================  ====================  ====================
