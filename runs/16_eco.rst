Release 1.1 ECO
===============

Release 1.0 left DONE set when a core reset cleared the BIST results, so a
failing memory read as passing after ``rst_core_n`` (design review RV-6).
Release 1.0 is frozen, so the fix is a patch in ``eco/`` and an ECO stage on
release 1.0's routed database. These runs were made in the working tree on
commits b4cb7e9 to e66849c, with release 1.0 rebuilt by ``make route`` from
its unchanged sources.

First patch
-----------

The first patch took the reset off the 120 result registers and also made
``scan_mode`` clear the TAP's DONE, since scan shifting passes through the
results. The register finder, which compares every register input of the
two synthesised netlists, first compared their structure and called 3,018
registers changed, because synthesis had restructured logic far from the
patch. Simulating both netlists over the same 16,384 random values of every
register output, port and macro output found 121 changed inputs, the 120
reset pins and the D input of ``u_tap.done_flag``, with a cone of 20 cells.

The ECO stage placed those cells with every start cell locked. Two of the
new TAP gates took ``u_tap.state[1]`` to 10 loads and ``u_tap.state[3]`` to
9, over the library's fanout limit of 8, and the first fix, a buffer for
the new loads alone, still left 9 on ``state[1]`` because the buffer is a
load too. The stage now moves as many old loads behind the buffer as the
limit needs. Sign-off of the ECO then passed every layout and timing check
(DRC, LVS, antennas, equivalence with the patched synthesis, frozen) but
failed the bench:

.. code-block:: text

   FAIL  bench        12 of 13 items passed
           fail run/test=tap,seed=6: BENCH FAIL, after: ERROR cycle 16581: BIST never reported DONE

Release 1.0's ``tap`` run starts BIST with ``scan_mode`` set and ``scan_en``
low, and the patch kept DONE clear for as long as ``scan_mode`` was set. A
test program may do the same, and such a run is complete and correct, so the
TAP change was withdrawn. The specification now tells the test program to
read BIST_STATUS before the scan test, and the TAP is as released.

Final patch
-----------

The patch takes the reset off the result registers only. The finder lists
the 120 reset pins and no data input. The stage adds 15 tie cells, one for
each eight pins, removes 16 reset buffers that fed only those pins, moves
no start cell and takes 38 seconds with the final stage. ``make
eco-signoff`` (commit e66849c) ended with every check passed but
``record``, whose rows for the ECO's configuration did not exist yet:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF FAIL maltonic_wfs-eco (not signed off): 30 passed; failed: record

Every own check passed on the ECO's netlist and database and refused its bad
case, and the views of the ECO's database matched the flat block within
22 ps in func, shift and capture at three corners.

===========================  ===================  ===================
figure                       release 1.0          release 1.1 ECO
===========================  ===================  ===================
cells added, removed         --                   15, 16
start cells moved            --                   0
nets rerouted                --                   46
placed cells                 36,174               36,173
cell area                    567,782 um2          567,758 um2
setup WNS, slow, func        +0.610 ns            +0.610 ns
setup WNS, slow, shift       +4.237 ns            +4.237 ns
hold WNS, fast               +0.035 ns            +0.035 ns
TNS, setup and hold          0                    0
router, DRC, antennas        0, 0, 0              0, 0, 0
IR drop, VDD                 0.23%                0.23%
chains                       543 to 544           543 to 544
BIST cycles, final netlist   5,322                5,322
===========================  ===================  ===================

Release 1.0's figures are those of runs 15_release and 17_release_1_1, which agree. Sign-off counted 46 rerouted nets
where the stage destroyed the wires of 26: the router also moved wires of
neighbouring nets.
