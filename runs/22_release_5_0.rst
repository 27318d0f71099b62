22_release_5_0: the compact layout
==================================

Release 5.0 lays release 4.0's netlist out a second time in a 3:2 die of
at most 3,487,000 um2, 20% below release 4.0's. Both layouts come from one
synthesized netlist in one make, release 4.0's in build/layout/ and the
compact one in build/layout_compact/ (``LAYOUT=compact``). Every run here
was built at 130 MHz on four threads from commit feba167's scripts, with
the compact settings changed only where a run says so.

Release 4.0's layout
--------------------

After the flow took the layout as a make variable, ``make route`` rebuilt
release 4.0's layout from synthesis. Its final DEF is byte for byte release
4.0's (md5 e2e7afb5), so the shared scripts still do exactly what they did.

Floorplans
----------

The outline is 373 rows of 4,680 sites (floorplan note, section Compact
layout). With the noise state macro under the columns, the height left for
the column decides the channel and gap widths. We took three floorplans to
the floorplan stage and, where they fitted, through global route:

- 22a, 80 um channels and a 56 um gap (80.82 and 58.14 um on the rows).
  After repair at global route: setup +0.262 ns, hold met, 40 tracks over
  on 37 gcell edges and none short. Six of the edges lie at the mouths of
  the two lower bank channels, the rest in the center near the template
  port, where release 4.0's layout had its four.
- 22b, 90 um channels. The row bands above and below the columns shrink to
  42 um, and the band buffer and noise state pins crowd them: 270 tracks
  over on 201 gcell edges, most of them along the west edge beside the
  mirror gap and at the west mouths, and setup +0.157 ns.
- 22c, release 4.0's 100 um channels. The floorplan stage stops, since the
  stack needs 1,418.9 um of the core's 1,409.9 um.

We chose 22a by these numbers and routed it. The congestion report's lines
at the lower channel mouths after repair:

.. code-block:: text

   violation type: Vertical congestion
   	comment: capacity:19 usage:20 congestion:1
   	bbox = (1461.6000, 532.8000) - (1468.8000, 540.0000) on Layer -
   violation type: Vertical congestion
   	comment: capacity:19 usage:20 congestion:1
   	bbox = (849.6000, 540.0000) - (856.8000, 547.2000) on Layer -

Each is one track over on a vertical edge where the channel's wires turn
at the mouth. The router cleared them: 0 router violations and 0 antenna
violations after fill.

Routed repair
-------------

The compact layout's routed repair reads the slow corner's wires for setup
and the fast corner's for hold, from copies of the kit's rules scaled as
sign-off scales them, with margins of 0.05 and 0.03 ns. Both layouts are
repaired at 130 MHz. ``make grade-timing`` times each final database on the
flow's own parasitics under both grades' functional constraints (its
130 MHz figures equal the final stage's report), and sign-off's whole runs
give its slack at each grade:

==============================  ===========  ===========  ===========  ===========
layout and grade                flow setup   sign-off     flow hold,   sign-off
                                (func)       setup        all modes    hold
==============================  ===========  ===========  ===========  ===========
release 4.0's layout, 130 MHz   +0.148 ns    +0.228 ns    +0.065 ns    +0.072 ns
release 4.0's layout, 115 MHz   +1.151 ns    +1.231 ns    +0.065 ns    +0.072 ns
compact layout, 130 MHz         +0.116 ns    +0.153 ns    +0.043 ns    +0.063 ns
compact layout, 115 MHz         +1.119 ns    +1.156 ns    +0.043 ns    +0.063 ns
==============================  ===========  ===========  ===========  ===========

Release 4.0's layout aims its repair 0.30 ns above the nominal extraction,
the compact layout at the corners' own extraction. The flow's hold column
is the worst of every mode in its final report (shift at the fast corner
for both layouts; the functional mode reads +0.079 and +0.066 ns), and
does not depend on the grade, since shift keeps its own clock.

The compact layout's worst path is the peak fit's gate enable, 0.116 ns on
the flow's extraction. The flow stays pessimistic by 37 ps against 80 ps
for release 4.0's layout.

Sign-off
--------

We first ran sign-off's ``slack``, ``electrical``, ``power`` and ``ir``
checks at each grade, then whole runs, one at a time, on commit 490ee24's
tree with eight jobs:

.. code-block:: text

   SIGNOFF FAIL maltonic_wfs_compact_130 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maltonic_wfs_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=30.259 period_ns=8.695 setup_slack_ns=1.1558 hold_slack_ns=0.06346

The first 130 MHz run passed every check but ``record``, since
runs/signoff.csv had no row for the new configuration yet (23 minutes, DRC
13 of them). The 115 MHz run with ``--record`` passed (21 minutes), and
commit 7343b4a holds its row. The 130 MHz run again with ``--record``, on
commit f8f98c7's tree, passed as well (21 minutes), and commit c653072
holds its row:

.. code-block:: text

   SIGNOFF PASS maltonic_wfs_compact_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutants and coverage are release 4.0's
(27 of 30 caught, 99.6% lines and 96.4% branches), with the same three
survivors. BIST takes 5,325 cycles at 115 MHz and 5,356 at 130 MHz on the
bench, and 5,322 on the compact final netlist (check-bist).

The own checks on the compact layout passed: utilisation 65.96% (target
65.8% within one point), hold buffers 1.05%, scan shift through every
chain, spares (40 groups, reach 307.6 um at most), SRAM lead 0.189 to
0.413 ns and skew 0.229 ns on the flow's extraction (0.229 to 0.439 ns and
0.274 ns on sign-off's slow extraction), the four-state reset check, BIST
on the netlist, the template read-back on the RTL and the compact netlist
at 130 MHz, and the floorplan rules, each bad case refused. The compact
hand-off views were written to build/handoff_compact/, read back
(check-views, with its bad case refused) and timed against the flat block
within 5 ps in every mode and corner (``make views-compare LAYOUT=compact``). CI passed 19 of 19 from a clean clone of
commit 16c8d39 with both layouts (309 s).

Before and after
----------------

=============================  ======================  ======================
figure                         release 4.0's layout    compact layout (22a)
=============================  ======================  ======================
die                            2,557.0 x 1,704.8 um,   2,284.8 x 1,523.3 um,
                               4,359,054 um2           3,480,436 um2
core                           2,518.6 x 1,591.4 um    2,246.4 x 1,409.9 um
utilisation                    52.00%                  65.96%
bank columns, x                19.2 and 1,752.96 um    19.2 and 1,480.8 um
bank channels, gap             103.5 um, 122.4 um      80.82 um, 58.14 um
noise state                    (886.08, 56.7), beside  (749.76, 56.7), under
                               the columns             both columns
global-route overflow          4 edges                 37 edges
setup, 130 MHz                 +0.228 ns               +0.153 ns
setup, 115 MHz                 +1.231 ns               +1.156 ns
TNS                            0                       0
hold                           +0.072 ns               +0.063 ns
worst gate check, 130 MHz      +0.594 ns (flow)        +0.116 ns (flow)
power, 130 MHz (estimate)      34.4 mW                 34.2 mW
power, 115 MHz (estimate)      30.5 mW                 30.3 mW
drop at peak, worst rail       0.260%, 0.231%          0.211%, 0.186%
BIST power, 130 and 115 MHz    113.3, 100.5 mW         113.2, 100.4 mW
BIST drop, 130 and 115 MHz     0.347%, 0.308%          0.353%, 0.312%
BIST cycles, netlist           5,322                   5,322
skew ``clk_core``              0.376 ns                0.274 ns
SRAM leads                     0.248 to 0.468 ns       0.229 to 0.439 ns
cell area                      577,685 um2             582,528 um2
hold-buffer area               0.97%                   1.05%
chains                         560 to 561, 3 lockups   558 to 559, 2 lockups
spares                         48 groups, 329.9 um     40 groups, 307.6 um
=============================  ======================  ======================

Power by class
--------------

Sign-off's instance reports (``power/instances.tsv``) of the whole runs,
grouped by ``runs/power_breakdown.py``, in mW (estimates at the typical
corner without cell delays). The compact layout's shorter wires take 0.58
to 0.65 mW off the clock tree; its repair adds 0.29 to 0.33 mW of other
buffers; the flip-flops, gates, logic and macros are the same netlist's.

===========================  ========  ========  ========  ========
class                        4.0, 115  compact,  4.0, 130  compact,
                                       115                 130
===========================  ========  ========  ========  ========
clock tree buffers              6.438     5.861     7.252     6.604
clock gates                     0.181     0.180     0.204     0.203
flip-flops and latches         13.776    13.855    15.557    15.649
other buffers and inverters     4.431     4.725     5.008     5.341
logic gates                     3.187     3.181     3.602     3.595
SRAM macros                     2.457     2.456     2.776     2.776
total                          30.469    30.259    34.400    34.168
===========================  ========  ========  ========  ========

Release runs of sign-off (``--release``) on commit 35eaa71, each with its
own output folder, then passed at both grades with the recorded figures
(12 and 11 minutes):

.. code-block:: text

   SIGNOFF PASS maltonic_wfs_compact_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maltonic_wfs_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI passed 19 of 19 again from a clean clone of commit e9b0d9d with an
empty ``HOME`` (365 s).

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
06ab522, with a build folder that began empty and only ``PATH`` and an
empty ``HOME`` in the environment, at four threads. It synthesized once,
built both layouts and ran sign-off under the four configurations one
after another, then every own check and its bad case on each layout
(13 bad cases refused on each). It ended with status 0 after 133 minutes:

.. code-block:: text

   SIGNOFF PASS maltonic_wfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS maltonic_wfs_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS maltonic_wfs_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS maltonic_wfs_compact_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record it wrote equals the committed runs/signoff.csv line for line,
so all four configurations' figures are those of the earlier runs. Release
4.0's final DEF is again byte for byte release 4.0's (md5 e2e7afb5), and
the compact layout's equals the working tree's (md5 f65fa680). In the same
build, ``make views-compare`` passed on both layouts (9 ps and 5 ps at
most), ``make lef-compare`` of release 4.0's layout against release 4.0's
abstract, rebuilt from commit 55d7046 in release 4.0's clean-checkout run,
found every item equal, antenna figures of all 438 pins included, and
``make signoff-bist`` passed on both layouts at both grades (100.46 and
113.26 mW on release 4.0's layout, 100.36 and 113.15 mW on the compact one).

Release runs of sign-off (``--release``) on commit 7a35775 (which adds
``make grade-timing`` and documents to 06ab522), each with its own output
folder and eight jobs, then passed under all four configurations with the
recorded figures:

.. code-block:: text

   SIGNOFF PASS maltonic_wfs_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maltonic_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maltonic_wfs_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maltonic_wfs_compact_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each took 10 to 12 minutes, and each passed its record, 21 of 21.

CI passed 19 of 19 from a clean clone of commit 9dbb5fd with an empty
``HOME`` and no other environment (327 s).

Not run
-------

Fill, density rules and ATPG were not run for either layout.
