Release 2.1
===========

Release 2.1 is the first metal-only revision: release 2.0's routed database
with three spare gates wired in, which clear DONE and the BIST request on a
scan shift (RV-8, RV-9) and raise the IDCODE version to 3. Nothing below
Metal1 may change, and Metal4 and above were to stay as they were. The runs
below were made in the working tree on commits 68353a7 to 7225ce2, and then
from a clean clone.

The fix
-------

The nets were picked from release 2.0's final netlist. The reset of
``u_tap.done_flag`` and ``u_tap.bist_req`` comes from ``net11599``, a
``trst_n`` buffer with six loads. The ``u_tap.scan_mode`` register sits by the
TAP's east pins, about 1,500 um from the flags, and its buffer chain
inverts on the way; ``net13147`` is the nearest copy of true polarity (two
loads). ``scan_en`` has a deep tree with inverters, and
``net5689`` is a true copy with one load beside the ``spare_tap2`` group.
For the IDCODE the capture value of ``data_shift[28]`` comes from the
o21ai ``_47521_``, whose input A2 carries the status term. ``_23730_`` is
low exactly on an IDCODE capture and feeds the five bits that are 1, so an
AND2 of the two in front of A2 gives 1 there. Both choices keep every net
under the fanout limit of 8, so no spare buffer was needed.

Routing held to three layers
----------------------------

An incremental route on the database lets the router move neighbouring
wires to make room, on any layer, and ``_23730_``, which only gains a pin,
has wire on Metal4. The stage therefore routes in a scratch design read from the connected DEF,
where every other net's wire is special wiring, and the nets whose pins
change are the only regular nets. Nets that lose a pin are routed whole and
must hold nothing above Metal3; nets that only gain one keep their wire,
and the router added a branch to each. The first try wrote the whole
scratch DEF and stopped on a held patch 5 nm wide that cannot be written as
special wiring (ODB-0465); the scratch design now drops the held wires
before it writes. The splice then failed on ``_23730_``: its Metal3 segment
had been split where the branch joins it, so the check compares covered
area by layer instead of shapes one for one. ``check_wiring`` reported one
loop, on ``_05172_`` in Metal1, which release 2.0 already has; the splice
now holds the ECO to the start's count.

.. code-block:: text

   eco connect: 8 nets routed anew (_23868_ eco_idcode_28 eco_request_rst_n eco_scan_shift_n net11599 spare_tap2_low_0 spare_tap2_low_1 spare_tap_low_1), 3 branched (_23730_ net13147 net5689)
   router violations 0
   wiring faults 1 (1 in the start database)
   antenna violations 0

The scratch route took 3 seconds, with 0 violations and no wire of a
changed net above Metal3 but ``_23730_``'s own. Against release 2.0 the
wire grew by 0.96 um less on Metal1, 232.9 um more on Metal2 and 344.7 um
more on Metal3 (576.6 um in all), with 34 more vias; Metal4 and Metal5 are
unchanged to the micron.

Sign-off in the working tree
----------------------------

``signoff run signoff/maltonic_wfs-eco.toml`` on the ECO's database passed
30 checks and failed only the record, which still held release 1.1's rows
for this configuration:

.. code-block:: text

   PASS  frozen       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    12 of 12 items passed
   PASS  slack        84 of 84 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  goals        11 of 11 items passed
   FAIL  record       18 of 21 items passed

The crossings check needed no new entry for the reset path, and equivalence
passed with ``scan_en`` held at 0, which covers the IDCODE bit and not the
new reset term. The bench runs ``scan_status`` and ``scan_request`` cover
that term on the ECO's final netlist in sign-off's gate simulation, and
``make eco-gate-old`` shows both failing on release 2.0's netlist.

Closing runs
------------

We cloned commit 7225ce2 into an empty folder beside the locked limits,
with an empty build folder, and ran ``make signoff SIGNOFF_FLAGS=--record``
with only ``PATH`` and ``HOME`` (an empty folder) in the environment. It
built release 2.0 from the RTL and release 2.1 on its routed database,
signed off both and ran the own checks in both trees, and took 56 minutes
on four threads with status 0. Release 2.1's final DEF is byte for byte
that of the working tree's run.

.. code-block:: text

   SIGNOFF PASS maltonic_wfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       14 of 14 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  goals        11 of 11 items passed
   SIGNOFF PASS maltonic_wfs-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   eco-bench-old: release 2.0 fails every listed check, as it should
   eco-gate-old: release 2.0's netlist fails every listed check, as it should
   spares: PASS, 3 used, none consumed
   views compare: PASS, every port within 0.05 ns
   lef compare: PASS

Every own check passed and refused its bad case in both trees, 22
refusals in all, ``check-spares-used-bad`` among them. On release 2.0's
netlist the new runs failed with, for example:

.. code-block:: text

   ERROR cycle 458: IDCODE reads 25746001, expected 35746001
   ERROR cycle 17958: BIST_STATUS in the first tck cycle after a scan test with DONE set reads 3713d702ba308b788e875841d5a7ffd, expected 0000000000000000000000000000000
   ERROR cycle 12415: BIST_STATUS once that run would have ended reads 4000000000000000000000000000000, expected 0000000000000000000000000000000

Release 2.1's abstract equals release 2.0's in every item, the antenna
figures included, and its views matched the flat block within 10 ps in
func, shift and capture at three corners. ``make views-compare``,
``make lef-compare`` with release 1.1's abstract and ``make signoff-bist``
on release 2.0 and ``make signoff-bist`` on release 2.1 followed on the same
build and passed. The record's figures were committed as ca15b9a
(runs/signoff.csv alone). On that commit, in the same build, ``signoff run
--release`` with its own output folder took 20 minutes on release 2.1's
configuration:

.. code-block:: text

   PASS  record       21 of 21 items passed
   SIGNOFF PASS maltonic_wfs-eco: 31 passed; not applicable: rebuilt, levels, faults

and then 15 minutes on release 2.0's:

.. code-block:: text

   PASS  record       21 of 21 items passed
   SIGNOFF PASS maltonic_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI passed from a clean clone of commit ca15b9a with ``HOME`` set to an
empty folder and no other environment, 13 steps in 4 minutes.

Before and after
----------------

Both columns are from the closing run. Slack is sign-off's, setup at the
slow corner and hold at the fast one.

================================  ====================  ====================
figure                            release 2.0           release 2.1
================================  ====================  ====================
setup WNS func, mbist (slow)      +0.622 ns             +0.622 ns
setup WNS shift, capture (slow)   +4.022 ns             +4.022 ns
setup WNS func (typ, fast)        +2.580, +3.471 ns     +2.580, +3.471 ns
TNS, setup and hold               0                     0
hold WNS, every mode (fast)       +0.054 ns             +0.054 ns
skew ``clk_core``, ``pclk``       0.222, 0.029 ns       0.222, 0.029 ns
skew ``tck``, ``test_clk``        0.051, 0.224 ns       0.051, 0.224 ns
power, peak (estimate)            41.13 mW              41.13 mW
power, BIST (estimate)            110.37 mW             110.37 mW
IR drop VDD, VSS                  0.25%, 0.24%          0.25%, 0.24%
IR drop under BIST                0.34%, 0.32%          0.34%, 0.32%
placed cells, cell area           37,571, 587,385 um2   37,571, 587,385 um2
logic cells (sign-off size)       26,680                26,598
spares used, free                 0, 690                3, 687
nets rerouted                     --                    11 (8 whole, 3 branched)
wire Metal1, Metal2, Metal3       111,921, 586,034,     111,920, 586,267,
                                  1,234,399 um          1,234,744 um
wire Metal4, Metal5               unchanged             unchanged
vias                              292,713               292,747
masks changed                     --                    Metal1, Via1, Metal2,
                                                        Via2, Metal3
chains, lockups                   554 to 555, 3         554 to 555, 3
BIST cycles, final netlist        5,322                 5,322
hold-buffer area                  0.98%                 0.98%
DRC, LVS, antennas, router        0, pass, 0, 0         0, pass, 0, 0
spare reach, gates                315.0 um              316.1 um (and2)
views against flat block          10 ps                 10 ps
================================  ====================  ====================

No figure got worse beyond the rounding of the power. The and2 reach rose
by 3.5 um because ``spare_tap2_and2_1`` is no longer free. Sign-off's size
check counts the netlist that the patched RTL synthesizes to, which differs
from release 2.0's by 82 cells; the placed cells are release 2.0's.
