Release 2.0
===========

Release 2.0 is a full-layer layout of release 1.1's function with the
IDCODE version at 2, built from the RTL through every stage, and it carries
spare cells for metal-only ECOs. Its outline, pins, macro places and power
grid had to stay release 1.1's. The runs below were made in the working
tree on the commits from fd90ce0 to 7e4521e, each from the stage that its
change touched, with the layout on four threads.

First spare groups
------------------

The first spare stage placed 42 groups in a grid over the standard-cell
area, one of them by the APB logic with the ``pclk`` flip-flops and one by
the TAP with the ``tck`` ones. Sign-off passed at +0.968 ns setup and
+0.061 ns hold, 584,179 um2 and 52.16%, but ``check-spares`` failed on
reach for both small domains, with 617 um for a ``pclk`` flip-flop and
1,990 um for a ``tck`` one against 350 um. The TAP's falling-edge registers
sit by the TAP pins, far from its other registers, and the APB read data
registers lie along the east pins. One group a domain cannot reach both
ends, so the stage now adds ``pclk`` and ``tck`` groups next to the
domain's registers, nearest the farthest one first, until every register of
the domain has a spare flip-flop of its own clock within the reach. That
gave three ``pclk`` groups and four ``tck`` groups.

Clock tree cells
----------------

With 47 groups and 705 spares, the tree builder was free to pick inverters
as well as buffers, and it built ``clk_core`` 13 levels deep with 1,270
cells. The flow closed at +0.625 ns setup, and its final report, on the
fast corner's extraction, gave +0.031 ns hold on ``scan_in[7]`` to
``u_apb.prdata[24]`` (scan data), which the routed repair had seen at
0.052 ns. That repair takes nominal capacitance, and the fast corner takes
0.88 of it, about 20 ps of hold on such a path, so the routed hold margin
went to 0.08 ns (+0.049 ns then). The tree now takes buffers alone (``cts_buffers``), which gave 882
cells and 8 levels for ``clk_core``, and sign-off passed at +0.668 ns and
+0.069 ns, 590,052 um2 and 52.31%.

Pins
----

That layout's abstract failed ``make lef-compare`` against release 1.1's:
410 pins had moved. The pin stage placed pins by region constraints, and
within a region the pin placer follows the netlist's connectivity, which
the spares and the new synthesis had changed. The stage now places every
signal pin at release 1.1's position, layer and size from a list that
``flow/pin_record.py`` wrote from release 1.1's abstract
(``flow/pin_places.tcl``, generated). The run that followed is the one
below. With the pins fixed the APB and TAP registers settled in other
places, and the groups came to 46 in all, three for each small domain.

Release 2.0's layout
--------------------

``make signoff`` on commit 7e4521e, from an empty build, then
``make views-compare``, ``make signoff-bist``, ``make lef-compare`` with
release 1.1's abstract and ``make picture``. The global router ended with
15 gcell edges over the adjusted capacity, each with free tracks, and the
detailed router with no violation. Sign-off passed every check except the
record, whose figures had changed and which takes new ones only with
``--record``:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       18 of 21 items passed
           fail cell_area_um2: 5.8738e+05, recorded as 5.6778e+05 (within 1.14e+04)
           fail excepted_endpoints: 2012, recorded as 1988 (within 0.02)
           fail power_mw: 41.131, recorded as 39.622 (within 0.792)
   SIGNOFF FAIL maltonic_wfs (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every own check passed and refused its bad case. The spare check gave:

.. code-block:: text

   46 groups, 690 spare cells, 138 tie cells, 36743 function cells, 4495 function registers
   or2        315.0 um of   350 ok      0 of 4495 registers beyond
   dff_pclk   269.8 um of   350 ok      0 of  159 registers beyond
   dff_tck    310.0 um of   350 ok      0 of  145 registers beyond
   wire delay, sg13g2_nand2_1 into sg13g2_sdfrbp_1 D at the slow corner, length of the or2 reach: 315.0 um adds 0.384 ns
   spares: PASS

and with group g39 removed it refused, with 12 registers beyond the reach
(474.4 um for a NAND gate). The abstract compared equal to release 1.1's
in every item but the antenna figures (376 of 438 pins differ, see the
*Integration notes*). A one-off comparison of the two routed DEF files
found the die, the 458 rows, the 12 macro placements and the whole power
grid (the special nets) identical. The views matched the flat block within
10 ps.

Closing runs
------------

We cloned commit e7adb58 into an empty folder beside the locked limits,
with an empty build folder and ``HOME`` set to an empty folder, and ran ``make signoff
SIGNOFF_FLAGS=--record``. It took 34 minutes on four threads and ended with
status 0. Its final DEF and netlist are byte for byte those of the run above.
``make views-compare``, ``make lef-compare`` with release 1.1's abstract,
``make check-lef-compare-bad`` and ``make signoff-bist`` followed on the
same build, about four minutes in all, and passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        84 of 84 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS maltonic_wfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   views compare: PASS, every port within 0.05 ns
   lef compare: PASS
   check-lef-compare-bad: refused as it should be

Every own check passed and refused its bad case, as in the run above. The
record's figures were committed as adea86f (runs/signoff.csv alone). On
that commit, in the same build, ``signoff run --release`` with its own
output folder took 15 minutes:

.. code-block:: text

   PASS  record       21 of 21 items passed
   SIGNOFF PASS maltonic_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of ``make signoff`` except the ``rtl`` check's
random compare points (214 against 240), whose count follows the time its
proof gets. CI passed from a clean clone of commit e7adb58 with ``HOME`` set to an
empty folder and no other environment, 10 steps in 3 minutes.

Before and after
----------------

Release 1.1's figures are those of run 17_release_1_1, except its tie
count, which was counted in its rebuilt netlist, and its power breakdown,
which a sign-off power run on its rebuilt database gave (39.62 mW, as
recorded). Slack is sign-off's, setup at the slow corner and hold at the
fast one.

================================  ====================  ====================
figure                            release 1.1           release 2.0
================================  ====================  ====================
function cells (placed)           36,173                36,743
logic cells (sign-off size)       26,901                26,680
spare cells                       0                     690 (46 groups)
tie cells, function and spares    1,471, 0              1,456, 138
cell area                         567,758 um2           587,385 um2
function cell area                567,758 um2           574,880 um2
utilisation                       51.75%                52.24%
setup WNS func, mbist             +0.610 ns             +0.622 ns
setup WNS shift, capture          +4.237 ns             +4.022 ns
TNS, setup and hold               0                     0
hold WNS, every mode              +0.035 ns             +0.054 ns
skew ``clk_core``                 0.142 ns              0.222 ns
skew ``pclk``                     0.025 ns              0.029 ns
skew ``tck``                      0.031 ns              0.051 ns
skew ``test_clk``                 0.163 ns              0.224 ns
hold-buffer area                  0.86%                 0.98%
power, peak (estimate)            39.6 mW               41.1 mW
power, BIST (estimate)            108.5 mW              110.4 mW
IR drop VDD, VSS                  0.23%, 0.22%          0.25%, 0.24%
IR drop under BIST                0.34%, 0.30%          0.34%, 0.32%
chains, lockups                   543 to 544, 3         554 to 555, 3
BIST cycles, final netlist        5,322                 5,322
DRC, antennas, router             0, 0, 0               0, 0, 0
spare reach (gates, flops)        --                    315.0, 310.0 um
views against flat block          22 ps                 10 ps
================================  ====================  ====================

Setup in func and mbist and hold in every mode are better than release
1.1's. These figures are worse, for the reasons below.

- Setup in shift and capture. The worst path is the recovery check of
  ``trst_n`` at ``u_tap.instruction[0]``, a register on the falling edge of
  ``tck``, with 4.022 ns left of the half period. The input budget is
  referenced to ``u_tap.data_shift[17]``, whose clock now arrives at
  1.194 ns, 0.136 ns after the falling-edge register's, because the
  ``tck`` tree also reaches the six spare ``tck`` flip-flops in their three
  groups and is longer (sign-off's mean arrival 1.137 ns against 0.92 ns).
- Skew. The earliest sink of ``clk_core`` and of ``tck`` is a spare
  flip-flop. Left out in a scratch measurement on the same extraction,
  ``tck`` skew was 0.031 ns, as in release 1.1, and ``clk_core`` 0.219 ns.
  The remainder comes from the buffer-only tree, 9 levels deep, which
  reaches 80 spare flip-flops in groups spread over the whole core,
  the macro channels included. Every skew is within the specification's
  0.6 ns.
- Power. The breakdown against release 1.1's is +0.96 mW clock, +0.47 mW
  sequential and +0.07 mW combinational. The tree has 892 cells against
  766 and 92 more clock pins, and the spare flip-flops' clock pins toggle
  every cycle while their data does not.
- IR drop follows the power, 0.02 points more on each rail, under 1.6%.
- Hold-buffer area rose with the routed hold margin of 0.08 ns (above).
- Logic cells. Sign-off's size check counts 221 fewer cells, since
  synthesis of the folded RTL differs from release 1.0's netlist with the
  ECO's cells. The function's placed cells rose by 570 with the deeper tree
  and repair.

Not run: ATPG, metal fill and the kit's density rules, and netlist runs of
``bist_stuck``, which needs the faulty SRAM model.
