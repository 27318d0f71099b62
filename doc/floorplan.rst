Floorplan, power grid and scan
==============================

Maltonic-WFS is laid out flat as a 3:2 rectangle, long side east-west, with
its twelve SRAM macros around the edges and the datapath in the middle. The
template banks stand in two columns on the west and east edges, the band
buffers line the north edge, and the noise state macro sits on the south
edge. Every macro turns its pin edge toward the logic that reads it. The
layout scripts in ``flow/`` build this by query from the synthesized
netlist, one database per stage, and ``flow/settings.tcl`` holds their
settings by stage.

Outline
-------

Utilisation counts standard cells and macros over the core, as sign-off
counts it. We size the core from the synthesized cell area, grown by the
factor that scan, the clock tree and repair added in the first routed layout:

.. code-block:: text

   core area = (macro area + 1.32 x synthesized cell area) / 0.52

The block that chip assembly receives is the die, so the die is the 3:2
rectangle. Its margins are fixed by the ring: 19.2 um (40 sites) east and west
and 56.7 um (15 rows) north and south, where the ring's wide Metal5 sides and
the TopMetal1 bars for the chip's taps stand. With a core of height h and
width w, the die is 3:2 when

.. code-block:: text

   w + 2 x 19.2 = 1.5 (h + 2 x 56.7),   so   (1.5 h + 131.7) h = core area

With OFFSETS = 9 synthesis of release 2.0 gives 439,626 um2 of cells (the
floorplan of run 18_release_2_0 counts 439,769 um2 with the kept cells), and
the twelve macros take 1,506,549 um2. The core is then 4,014,000 um2, and h
solves to 1,592.4 um. Rounded to 421 rows of 3.78 um, the core is 1,591.4 um
high, the die 1,704.8 um high, and 1.5 times that less the margins gives
5,247 sites of 0.48 um. The core measures 2,518.6 x 1,591.4 um (4,008,000 um2)
and the die 2,557.0 x 1,704.8 um (4,359,000 um2, aspect 1.4999, within one
site of 3:2). The core itself is no longer 3:2 but 1.58, because the north
and south margins are three times the east and west ones.

Release 3.0 keeps this outline, so that the 130 MHz grade takes release
2.1's place on the chip. The floorplan no longer derives the core but takes
its 421 rows and 5,247 sites from the settings, and prints the utilisation
that the synthesized area gives with the growth allowance. The floorplan
check still holds that figure to 52% within one point.

The first outline made the core 3:2 (2,455.2 x 1,636.7 um), which left the
die at 2,493.6 x 1,750.1 um, an aspect of 1.425. The floorplan check now
holds the die to 3:2 within one site of width and refuses the die of
``tests/cases/floorplan_die_margins.tcl``.

The first floorplan allowed 1.20 for the growth, and its routed layout (run
03_outline) reached 53.2% with 573,991 um2 of cells, a growth of 1.315, so
the allowance was 1.32. Clock gating and the corner-read repair raised the
growth, and run 23_release_5_1 measured 1.382 on release 4.0's layout
(571,443 um2 of routed cells on 413,371 um2 synthesized) and 1.397 on the
compact one, so the allowance is 1.38. The floorplan check holds the
setting to 1.35 to 1.40.

The core must also hold the macro columns. A column of four banks with two
100 um bank channels and the 120 um mirror gap is 1,085.4 um tall. With a
macro row and two halos above and below it, and 40 um of rows between each
macro row and the column, the core needs at least 1,483 um of height. The
floorplan stage stops if the derived core is lower.

Macros
------

===================  ================  ==============  ======  ====================================
macro                instance          place           orient  pin edge faces
===================  ================  ==============  ======  ====================================
band buffer 0 to 2   ``g_buffer[k]``   north edge      R0      south, into ingest and the band port
template bank 0, 4   ``g_bank[k]``     column top      R0      south, into the upper bank channel
template bank 1, 5   ``g_bank[k]``     column          MX      north, into the upper bank channel
template bank 2, 6   ``g_bank[k]``     column          R0      south, into the lower bank channel
template bank 3, 7   ``g_bank[k]``     column bottom   MX      north, into the lower bank channel
noise state          ``u_state``       south edge      MX      north, into the noise estimator
===================  ================  ==============  ======  ====================================

- Banks 0 to 3 form the west column and banks 4 to 7 the east column, each
  flush with its core edge and centred on the core's mid-height.
- The two banks of a pair face each other across a channel of 103.5 um. The
  channel holds the capture registers, address selects and BIST collars, and
  opens toward the correlator.
- The pairs of a column are 122.4 um apart. The mirror bus enters through the
  west gap and leaves through the east one.
- Band buffers 0 and 1 start at the north-west corner, 40 um apart, and band
  buffer 2 is flush with the north-east corner. The 689 um between buffers 1
  and 2 take the pixel, clock and reset pins.
- The noise state macro is centred on the south edge.

Upper positions are rounded up to the row grid and lower ones down, so that
neither the channels nor the mirror gap shrink below their settings.

Every macro keeps a 20 um halo. The rows are cut around it, and a hard
placement blockage over the same halo keeps the global placer out as well. A
soft blockage 60 um deep stands just outside the open end of each bank
channel, so that general logic does not fill the mouth that the channel's
wires leave by.

Pins
----

=====  =========================================================  =======================
edge   ports                                                      where
=====  =========================================================  =======================
north  ``pix_*``, ``clk_core``, ``rst_core_n``                    between band buffers 1 and 2
south  ``slope_*``                                                east of the noise state macro
west   ``mirror_in``                                              in the west mirror gap
east   ``mirror_out``                                             in the east mirror gap
east   APB (``p*``), TAP (``t*``), ``scan_en``, ``scan_in``,      below the east column
       ``scan_out``
=====  =========================================================  =======================

Pins on the east and west edges use Metal3 and Metal5, those on the north and
south edges Metal2 and Metal4. Signals route on Metal1 to Metal5.

Release 2.0 places every signal pin where release 1.1 has it, so that the
abstract keeps release 1.1's pin shapes and pin order. ``flow/pin_record.py``
wrote these places from release 1.1's abstract into ``flow/pin_places.tcl``,
which the pin stage sources. The places follow the edges above.

Power grid
----------

=========  ============================  ========  ==========================
layer      role                          width um  pitch um
=========  ============================  ========  ==========================
Metal1     rails along the rows          0.44      3.78
TopMetal1  straps, north to south        16        120 a net, VSS first at 30
Metal5     straps across every macro     1.6       25 a pair
Metal5     ring sides, north and south   20        two rings 6 um apart
TopMetal1  ring sides, east and west     4         two rings 2 um apart
TopMetal1  bars over the north and       20        one a net and edge
           south ring sides
=========  ============================  ========  ==========================

The rails take their supply straight from the TopMetal1 straps through via
stacks. Metal5 straps over the rows would run parallel to the rails, reach
none of them and block the stacks, and their tracks are wanted by the mirror
bus and the template buses, so Metal5 carries supply only over the macros and
in the ring.

Each macro has its supply pins on Metal4 in two bands: VDD! along the pin
edge, VDDARRAY! from 45.5 um to the far edge, and VSS! over the full height.
The macro straps cross the whole height at a 25 um pitch, so that in either
orientation at least one VDD strap meets the VDD! band and the others meet
VDDARRAY!. The floorplan check looks for a via on every supply pin of every
macro.

The chip feeds each supply through five taps, three on the north edge and two
on the south, which land on TopMetal1 bars over the ring's Metal5 sides. VDD
holds the outer ring and its straps run out to both outer bars. The inner VSS
bar is cut where a VDD strap crosses it, and its pieces are tied to the Metal5
ring side below by via arrays every 40 um. Both nets' straps therefore reach a
bar at each end.

The straps cover 26.7% of TopMetal1, above the layer's least density of 25%.

We estimate the static drop at 40 mA per rail, the design current of the
functional workload, with each strap fed from one end:

======================================  =========  ===========
part                                    budget mV  estimate mV
======================================  =========  ===========
taps and edge bars                      4          1.5
TopMetal1 straps, 20 a net              6          2.1
Metal5 and via stacks                   5          0.1
Metal1 rails                            2          0.1
margin                                  2
======================================  =========  ===========

Fed from both ends, as the straps now are, the strap drop is a quarter of
the figure above. Under BIST, at about 85 mA per rail mostly in the bank
columns, the straps stay near 1 mV. These are hand estimates, and sign-off's
IR check on the routed layout decides.

Scan
----

The flip-flops are swapped for their scan twins after the floorplan and
before the grid (``sg13g2_dfrbp_*`` to ``sg13g2_sdfrbp_*`` and
``sg13g2_dfrbpq_*`` to ``sg13g2_sdfrbpq_*``). The TAP's own flip-flops stay
plain. After global placement the flip-flops are dealt into eight horizontal
stripes of equal count from north to south, one chain a stripe. A chain runs
west along the upper half of its stripe and back east along the lower half,
so that both its ends lie near its ports on the east edge.

- Within a stripe the smaller clock tree comes first and the larger one
  follows, so a chain changes tree at most once and ends on a ``clk_core``
  flip-flop. A chain that ended on a ``pclk`` flip-flop would give a ``pclk``
  path to ``scan_out``, which the functional constraints time on ``clk_core``.
- A lockup latch (``sg13g2_dllrq_1``) sits at each change of tree. It is open
  while the launching clock is low, and its reset is tied high.
- A first synchroniser stage never ends a chain. If one falls last, it swaps
  places with the nearest flip-flop of the same tree before it.
- The chain order and the latches are written to ``scan_chains.txt`` in the
  layout build folder.

In run 23_release_5_1 the chains of release 4.0's layout hold 4,480
flip-flops (4,396 of the function and 84 spares, 80 on ``clk_core`` and 4 on
``pclk``), 560 each. Those of the compact layout hold 4,468 (the same 4,396
and 72 spares, 70 on ``clk_core`` and 2 on ``pclk``), 558 or 559 each. In
both layouts the ``pclk`` flip-flops (163 and 161) fall into the two
southern stripes, so chains 6 and 7 carry one lockup latch each.

Capture registers
-----------------

The 512-word banks give read data 6.42 to 6.99 ns after their clock at the
slow corner, which leaves about 1.45 ns for the wire and the setup of the
capture register. After global placement every ``A_DOUT`` pin's register,
with the single-fanout cells between them (a port buffer and the scan-mode
gate), is moved to just outside the halo in front of the pin, and
legalisation gives them sites in the channel. This happens before the chains
are stitched, so that the chains follow the registers.

Spare cells
-----------

The layout carries groups of spare cells, so that small fixes after release
2.0 can be made in the metal layers alone. ``flow/spares.tcl`` places them
after global placement, when the registers have their places, and before the
chains are stitched.

Each group holds the gates that small fixes take, one spare tie cell of each
kind, and flip-flops of one clock:

===========  ===================  =====  =========================================
kind         cell                 count  use
===========  ===================  =====  =========================================
nand2        ``sg13g2_nand2_1``   2      gating, decoding, set and reset terms
nor2         ``sg13g2_nor2_1``    2      the same in the other polarity
and2, or2    ``_and2_1``,         1, 1   terms without an inversion
             ``_or2_1``
inv          ``sg13g2_inv_1``     2      polarity
buf          ``sg13g2_buf_2``     1      a load at the far end of the reach
mux2         ``sg13g2_mux2_1``    1      a select or a hold path
xor2         ``sg13g2_xor2_1``    1      a compare or a bit flip
tiehi,       ``sg13g2_tiehi``,    1, 1   a constant changed, such as an IDCODE
tielo        ``sg13g2_tielo``            bit
dff_core     ``sg13g2_sdfrbp_1``  2      a register on ``clk_core``, grid groups
dff_pclk     ``sg13g2_sdfrbp_1``  2      a register on ``pclk``, APB groups only
dff_tck      ``sg13g2_dfrbp_1``   2      a register on ``tck``, TAP groups only
===========  ===================  =====  =========================================

What binds is reach, the largest Manhattan distance from any register of
the function to the nearest spare of each kind. We hold it to 350 um, the
specification's target. The worst reach of release 4.0's layout in run
23_release_5_1 is 315.4 um, and ``check-spares`` times a wire of that length
from a ``sg13g2_nand2_1`` at 0.385 ns at the slow corner. A fix that takes a
gate from the nearest group therefore adds well under a nanosecond to a
path, which the control paths that such fixes touch can spare.

A grid of at most 350 um over the core (2,518.6 x 1,591.4 um) has 8 columns
and 5 lines, 314.8 x 318.3 um apart. A register is at most half a pitch
from a grid point in each direction, 316.5 um in all. Each point moves to the
nearest place on a row, so that no group lands in a macro or its halo, and
a point is kept only if a register lies within 330 um of it. Then, while a
register is still farther than 330 um from every group, a group goes to the
farthest one. The 20 um below the target leave room for legalisation. On
release 4.0's layout in run 23_release_5_1 all 40 grid points are kept and
none is added, and the farthest register lies 311.5 um from a group at
global placement.

The ``pclk`` and ``tck`` registers get groups of their own, with the same
gates and that clock's flip-flops. The first stands beside the register
nearest to the domain's mean place, and more follow at the farthest register
until every register of the domain has one within 330 um. On release 4.0's
layout ``pclk`` takes two groups (``apb`` and ``apb1``, the second by the
APB pins, farthest register 240.8 um) and ``tck`` three (``tap`` and
``tap2`` inside the core, ``tap1`` by the TAP pins, where the falling-edge
registers stand, farthest register 301.4 um).

=======================  =========  ===========  ============
item                     count      area um2     share
=======================  =========  ===========  ============
groups                   45
spare cells              675        11,251       2.0% of the
                                                 cell area
tie cells of the spares  135        980
=======================  =========  ===========  ============

These are the counts of release 4.0's layout in run 23_release_5_1, 15 cells
and three ties a group. The share is taken against the 571,443 um2 of
standard cells that ``check-util`` counts.
Spares are counted apart from the function's cells wherever cells are
counted, and utilisation includes them.

- Every input is tied low, one ``sg13g2_tielo`` to at most eight pins as in
  the ECO stage. Outputs are left open. Gates and ties are dont_touch, so that
  repair and sweeps keep them.
- A flip-flop takes its clock from its port's net and is left free for the
  tree builder, which would stop at a dont_touch sink. Its reset comes from
  the nearest register of its clock that is reset like most of the domain's
  reset registers (the core and APB reset bypasses, ``trst_n``), so that a
  fix needs to connect only D and Q.
- The ``clk_core`` and ``pclk`` spares are scan flip-flops, and the stitcher
  takes them into the chains like any other. A fix that uses one then leaves
  the chains, the scan enable and the test clock as they are, the block stays
  full scan, and the chain flush tests the spare today.
- The ``tck`` spares stay plain, like the TAP's own flip-flops. ``tck`` is
  held during the scan test, and a register on it that a fix adds must keep
  its state through that test, which a chain would overwrite.

``check-spares`` measures the reach of every kind on the routed database
and holds the spares to the rules above. In run 23_release_5_1 it finds no
rule fault and these reaches:

==============  ======================  ======================
kind            release 4.0's layout,   compact layout, um
                um
==============  ======================  ======================
gates and ties  304.6 to 315.4          292.5 to 300.4
``dff_core``    313.1                   300.3
``dff_pclk``    247.5                   190.6
``dff_tck``     313.9                   272.6
==============  ======================  ======================

First metal-only fix
~~~~~~~~~~~~~~~~~~~~

Release 2.1 is a metal-only ECO on these spares. It fixes RV-8 of the design
review, with RV-9 folded in, and reports IDCODE version 3. It uses the three
spares that release 2.0 planned for it, all in the TAP groups, ``tap2`` for
``done_flag`` and ``tap`` for ``data_shift[28]``:

===========================  ========  =======================  ============
fix site                     kind      spare                    distance um
===========================  ========  =======================  ============
``u_tap.done_flag``          nand2     ``spare_tap2_nand2_2``   139.6
``u_tap.done_flag``          and2      ``spare_tap2_and2_1``    146.9
``u_tap.data_shift[28]``     and2      ``spare_tap_and2_1``     76.4
===========================  ========  =======================  ============

The distances are run 18_release_2_0's, well inside the reach. Release
2.1 listed the connections in ``eco/spare_edits.txt``, which release 3.0
keeps as ``tests/cases/spare_edits_release_2_1.txt``:

- RV-8 and RV-9: ``done_flag`` and ``bist_req`` in the TAP take ``trst_n``
  and not (``scan_mode`` and ``scan_en``) as their reset.
  ``spare_tap2_nand2_2`` takes ``net13147``, a buffered copy of
  ``scan_mode``, and ``net5689``, a buffered copy of ``scan_en``. It drives
  ``spare_tap2_and2_1``, whose other input is ``net11599``, the ``trst_n``
  branch that reset both registers, and the output ``eco_request_rst_n``
  drives ``RESET_B`` of both. FAIL and the addresses already read zero
  while DONE is clear, so no other status bit needed a change. A flag that
  ``scan_mode`` clears and a new run sets would have broken release 1.1's
  rule for a run in scan mode, and was not taken. The request takes the
  same reset, so a shift also drops a pending run (RV-9), and the core must
  still be reset after the scan test and before the next BIST_START,
  because the sequencer's state is shifted too.
- IDCODE version 3: bit 28 goes from 0 to 1. Synthesis folded the constant
  0 into the capture logic of ``data_shift[28]``, whose next value comes
  from ``_47521_``, an o21ai. Its input A2 held ``_23868_``, the status
  term, through which the 0 reached the register on an IDCODE capture.
  ``spare_tap_and2_1`` takes ``_23868_`` and ``_23730_``, which is low
  exactly on an IDCODE capture and already feeds the bits that are 1, and
  drives A2 in its place, so the o21ai gives 1 then.

No net reached the fanout limit of 8, so no spare buffer was needed. The
ECO routes eight nets anew (``_23868_``, ``eco_idcode_28``,
``eco_request_rst_n``, ``eco_scan_shift_n``, ``net11599``,
``spare_tap2_low_0``, ``spare_tap2_low_1``, ``spare_tap_low_1``), which
are the new nets and those that lose a pin, the spares' tie nets among them,
and branches three (``_23730_``,
``net13147``, ``net5689``), which keep their wire. In run 19_release_2_1 it
ended with no router or antenna violation and one wiring fault, a Metal1
loop on net ``_05172_`` that release 2.0's database already had.

The used spares keep their names. With the ECO's list, ``check-spares``
holds them to their wiring (unmoved, dont_touch, inputs off the ties,
outputs loading the fix) and every other spare to the free rules, and
measures each kind's reach over the free spares that are left. *Netlist and
database checks*, section Used spares, gives the check and its figures.

Clock trees
-----------

The trees for ``clk_core``, ``pclk`` and ``tck`` are built with leaf clusters
of at most eight sinks, the library's fanout limit, and a skew bound of
0.3 ns, half the limit within a domain. The tree builder balances each clock
port's net on its own, also under the shift constraints where ``test_clk``
drives both ports. Buffers are then added at the ``pclk`` root until its
mean register arrival is within 50 ps of that of ``clk_core`` at the slow
corner, so that capture paths between the two trees hold in the test modes.

In run 18_release_2_0 the trees came out as below, with the spare flip-flops
among the registers. The ``pclk`` tree arrived at 0.60 to 0.64 ns, about
1.1 ns ahead of the mean of ``clk_core`` (1.740 ns). Nine buffers at its
root bring its mean arrival to 1.718 ns, and to 1.752 ns in the latency
report after legalisation, both within the 50 ps.

==============  =========  ======  ============================
tree            registers  levels  arrival at the slow corner
==============  =========  ======  ============================
``clk_core``    4,283      9       1.469 to 1.783 ns
``pclk``        165        3       1.743 to 1.762 ns, root delay
                                   included
``tck``         144        7       1.131 to 1.142 ns
==============  =========  ======  ============================

Release 4.0 clocks 3,285 flip-flops through 81 clock gates (the
specification's section Release 4.0). The tree builder takes each gate as
a sink of its clock's tree, at the leaf level, and builds a tree of its own
below the gate's output, so a gated register's clock passes the tree down
to the gate, the gate (about 0.2 ns) and one to three levels of buffers
below it. On release 4.0's layout in run 23_release_5_1 the builder reports
that ``clk_core`` reaches a gate 1.05 ns before its last register. Gated
subtrees lengthen the tree to 142 mm of wire in 10 levels, against 113 mm in
10 levels in release 3.0, and after routing the registers of ``clk_core``
arrive at 1.485 to 2.019 ns at the slow corner by the flow's extraction
(release 3.0: 1.358 to 1.875 ns). A buffer below a gate would stop whatever
it clocks while the gate is closed, so the SRAM lead takes only buffers that
reach the ``clk_core`` port through buffers alone, and the spare-cell groups
count no gate cell as a register.

Release 2.0's plan allowed a macro to lead its launch and capture registers
by at most 0.3 ns, and release 3.0's allows 0.5 ns (section SRAM clock lead
below). The flow's reports give no arrival at the SRAM clock pins, so in run
18_release_2_0 we measured it once, by a timing query on sign-off's slow
extraction in func. The largest lead of an SRAM clock pin over the earliest
of the registers that drive its address and data or take its output is
0.279 ns (band buffer 1), and the noise state and band buffer 2 follow at
0.268 and 0.244 ns. Against the mean arrival of all ``clk_core`` registers
(1.761 ns), band buffer 1 and the noise state lead by 0.317 and 0.307 ns.

SRAM clock lead
~~~~~~~~~~~~~~~

At 130 MHz the 512-word banks leave 0.45 to 0.7 ns of the period for the
wire and the capture register's setup after the uncertainty. The tree
builder clocks a macro as one more sink, at about the time of its read
registers, and in the first 130 MHz run (run 20_release_3_0, 20a) a template
bank's clock pin arrived 0.15 ns after its read register's. The read then
missed by the macro's clock-to-output alone. Release 3.0 therefore clocks
every macro ahead of its read registers:

- After the tree is built, each macro's two clock pins (``A_CLK`` and
  ``A_BIST_CLK``) leave their leaf net for a net of their own, driven by a
  ``sg13g2_buf_4`` (``sram_clock_buffer_0`` to ``_11``) placed at the pins.
- That buffer's input goes to the ungated tree buffer whose output arrival,
  with 0.23 ns for the new buffer and its wire to the pins and 0.1 ns a
  millimetre of wire to the tree buffer, comes nearest 0.35 ns before the
  mean clock arrival of the macro's read-data registers. The tree buffer
  must lie within 500 um, because the nearest ungated buffers early enough
  for template bank 1 lie 433 to 489 um away, and it must have room for one
  more load under the fanout limit of 8. Up to eight candidates are tried on
  the placement's wires, and the one nearest the aim that keeps the lead
  under 0.4 ns is kept. Where a
  candidate overshoots, it is tried again with a ``sg13g2_buf_1``
  (``sram_clock_delay_*``) in front of the macro's buffer, which takes back
  about 0.1 ns.
- Release 4.0's read registers hang below their read gates, and few ungated
  tree buffers are left near the banks. With release 3.0's 0.12 ns for the
  new buffer, the stage passed over the buffer that clocks each bank's read
  gate as too early, and found leads of 0.05 ns (bank 5) and 0.09 ns
  (bank 7) (run 21_release_4_0, 21a). The measured 0.23 ns and the small
  buffer in front bring the leads back (21b).
- Removing the idle tree buffers (next item) lightens the tree above the
  macro, so the lead is measured again afterwards, and the small buffer goes
  in front where it has passed 0.4 ns. Without this the compact layout's
  band buffer 1 kept 0.409 ns at the stage and reached 0.501 ns on
  sign-off's extraction (run 23_release_5_1).
- A leaf buffer whose only sinks were the macro's clock pins then drives
  nothing. The old nets of both pins are searched, since ``A_CLK`` and
  ``A_BIST_CLK`` may sit on different leaves. Such a buffer is removed with
  its net, and so is the buffer before it if that one is left idle in turn
  (14 buffers in run 20_release_3_0). A first version searched only
  ``A_CLK``'s old net and left three buffers driving nets with no load and
  no wire, which the hand-off read-back refused.
- A first version hung the macro's pins on the tree buffer directly. Its two
  pins then took two loads (sign-off counted fanout 9 on two buffers), and
  their large capacitance slowed the buffer's other sinks.

The lead costs the macro's inputs as much as the read gains. Their setup
slack was +1.875 ns at 115 MHz (``A_WEN``), so they keep about 0.4 ns at
130 MHz after the lead, and their hold improves by the same amount.
``check-sram-lead`` measures every macro's lead on sign-off's slow-corner
extraction in func mode, as the mean arrival of its read-data registers
less the arrival at ``A_CLK``, and fails on a lead over 0.5 ns. On release
4.0's layout in run 23_release_5_1 the lead stage gave the leads below. The
distance is that from the chosen tree buffer to the macro's clock pins.

================  ===========  =========  ============  =============  =======
macro             distance um  delay      clock pin ns  read           lead ns
                               cell                     registers ns
================  ===========  =========  ============  =============  =======
band buffer 0     54                      1.731         2.063          0.332
band buffer 1     50                      1.726         2.050          0.323
band buffer 2     53                      1.661         2.055          0.394
noise state       193                     1.694         2.066          0.372
template bank 0   385                     1.797         2.105          0.308
template bank 1   433          yes        1.721         2.069          0.348
template bank 2   154                     1.758         2.099          0.341
template bank 3   466                     1.753         2.068          0.315
template bank 4   499                     1.717         2.080          0.363
template bank 5   416          yes        1.704         2.079          0.375
template bank 6   455          yes        1.673         2.057          0.384
template bank 7   496                     1.827         2.073          0.245
================  ===========  =========  ============  =============  =======

The arrivals are the stage's, at the slow corner in func on the placement's
wires, and the read registers' figure is the mean of their clock arrivals
below their read gates. The lead spans 0.245 to 0.394 ns, under the 0.5 ns
limit. On the routed layout ``check-sram-lead`` reads 0.297 to 0.447 ns on
sign-off's slow-corner extraction, and template bank 7's read, with the
smallest lead, is the worst path at 130 MHz, +0.218 ns by sign-off's
slow-corner timing in func.

What else moved against release 2.1 in release 3.0: the macros, their orientations, the
pins, the power grid and its feed points, the spare groups' places and the
outline are release 2.1's. Every standard cell is placed anew from the new
netlist, and the twelve macro clock buffers are new.

Hold repair added 1.12% of the cell area of release 4.0's layout in run
23_release_5_1 (493 repair buffers and 77 other delay cells, 6,399 um2), and
1.89% of the compact layout's (751 and 128, 10,908 um2).

Setup and hold are then repaired with the constraints read again on the
built tree. Every mode is timed at both corners in one session (func, shift
and capture, each at the slow and fast corner, mbist being the func
constraints), and hold is repaired with a margin of 0.1 ns, as it is again
on the global routes.

Routing
-------

Global routing uses Metal1 to Metal5 for signals, with its capacity cut by
0.5 on Metal2, 0.4 on Metal3 and 0.15 on Metal4 and Metal5. The first route
with the stock cuts for this kit (0.65 and 0.5 on the lower two layers)
overflowed at the mouth of the west lower bank channel and where the mirror
bus crosses the correlator, with free tracks under every edge. Setup and hold
are repaired again on the global routes. Antennas are repaired with
``sg13g2_antennanp`` diodes at a 10% margin.

Nets that case analysis holds constant in every mode get no slew repair,
because the timer propagates no slew on them: the ``scan_mode`` register's
fanout, the test-enable net of the clock gates, the tie cells' nets and the
spare gates' tied inputs. Sign-off's electrical check reads them all the
same, and once read 2.64 ns on ``scan_mode``'s fanout against the 2.51 ns
limit (run 20_release_3_0). Release 3.0 therefore upsized every size 1 or 2
buffer or inverter whose pins spanned more than 600 um, on every net (773
drivers). Release 4.0 covers the constant nets alone:

- Design repair at placement bounds every net's wire to 600 um a stage,
  which buffers the constant nets as well.
- After the timing repairs on the global routes, every size 1 or 2 buffer
  or inverter that drives a constant net over more than 150 um takes size 4
  (317 drivers on release 4.0's layout in run 23_release_5_1).
- ``5_1_constant_nets.txt`` lists every constant tree with its longest stage
  and the slew at its far sinks, read with the case analysis on
  ``scan_mode`` and ``scan_en`` lifted.

On release 4.0's layout in run 23_release_5_1 the worst far-sink slew of
the 1,595 constant trees is 1.196 ns, on the test-enable net (79 sinks, 21
stages, longest stage a ``sg13g2_inv_4`` spanning 959 um on the routes), and
``scan_mode``'s 740 sinks see at most 0.417 ns.

Detailed routing is followed by repair on the corners' extraction, read as
sign-off reads it: setup on a copy of the kit's rules with every capacitance
12% higher, hold on one with every capacitance 12% lower, and setup once
more. The copies are written into the build folder. The repair then sees
the corners' own wires, so its margins need not cover the scaling and are
0.05 ns of setup and 0.03 ns of hold. Plain fill cells
(``sg13g2_fill_1`` to ``_8``) follow, since the kit's decap cells break rule
M1.b. The final stage extracts with the kit's
nominal rules, scales the capacitance by 1.12 for the slow corner and 0.88 for
the fast one as sign-off does, and writes the database, DEF and netlist. The
GDS is merged from the DEF and the kit's cell and SRAM layouts with KLayout.

Sign-off feeds each supply at five points on the TopMetal1 bars, three on the
north edge (at a sixth, a half and five sixths of the die width) and two on
the south edge (a quarter and three quarters). The points follow the outline,
so ``flow/power_sources.tcl`` prints them for the routed database whenever
the outline changes.

Flow
----

========================  ===========================  ==========================================
database                  script                       step
========================  ===========================  ==========================================
``2_1_floorplan``         ``flow/floorplan.tcl``       outline, rows, tracks, routing layers
``2_2_macros``            ``flow/macros.tcl``          macros, halos, channel mouths
``2_3_pins``              ``flow/pins.tcl``            pins at release 1.1's places
``2_4_scan_swap``         ``flow/scan_swap.tcl``       scan flip-flops
``2_5_grid``              ``flow/grid.tcl``            supply nets, grid, edge bars
``3_1_global``            ``flow/global_place.tcl``    timing-driven global placement
``3_2_spares``            ``flow/spares.tcl``          spare cell groups, inputs tied
``3_3_stitched``          ``flow/scan_stitch.tcl``     chains by location
``3_4_placed``            ``flow/detail_place.tcl``    port buffers, repair, legalisation
reports                   ``flow/timing.tcl``          slow corner with derates and uncertainty
``4_1_cts``               ``flow/clock_tree.tcl``      clock trees, ``pclk`` root delay, SRAM
                                                       clock lead (``flow/sram_lead.tcl``)
``4_2_repaired``          ``flow/cts_repair.tcl``      setup and hold in every mode and corner
``5_1_grt``               ``flow/global_route.tcl``    global route, repair, antennas
``5_2_route``             ``flow/detail_route.tcl``    detailed route, repair, fill
``final``                 ``flow/final.tcl``           extraction, reports, DEF, netlist, SPEF
``final.gds``             ``flow/stream_gds.py``       GDS from the DEF and the kit's layouts
``eco/eco_connected``     ``flow/eco_connect.tcl``     metal-only ECO: spare connections on a copy
                                                       of ``final``
``eco/eco_scratch.def``   ``flow/eco_route.tcl``       changed nets routed on Metal1 to Metal3,
                                                       every other wire fixed
``eco/5_2_route``         ``flow/eco_splice.tcl``      changed nets' wires spliced back, checks
``eco/final``             ``flow/final.tcl``           as for ``final``, then the GDS
========================  ===========================  ==========================================

Each stage reads the database before it and writes its own. Make restarts a
stage only when the content of one of its inputs has changed. The targets
are ``synth``, ``floorplan``, ``place``, ``cts``, ``route``, ``views``,
``picture``, ``ci-flow``, ``equiv``, ``eco`` and ``signoff``. ``make views``
writes the GDS, the abstract LEF, the netlist, a Liberty view and SPEF for each of
the slow, typical and fast corners (each view in a session that holds only
its corner's libraries) and the constraints of each mode to the hand-off
folder, the constraints of both grades among them. ``make signoff`` starts
from an empty build, routes release 3.0, and runs sign-off at 115 MHz and
at 130 MHz and the project's own checks.

The flow builds and repairs the layout under the 130 MHz grade's
constraints (``constraints/func_130.sdc`` and ``mbist_130.sdc``), the
faster of the two. Repair after the tree and on the global routes aims for
0.1 ns of setup slack, because the routed design read up to 0.2 ns below
its global route at 130 MHz.

``make eco`` keeps the metal-only ECO stage that built release 2.1 from
release 2.0's ``final``. It moves no cell and routes only the nets whose
pins change, on Metal1 to Metal3, in a scratch design that holds every
other wire fixed. The specification's section on release 2.1 gives the
steps and their checks. A later fix on release 3.0 brings its own patches,
edit list and configuration.

``make ci-flow`` reads each mode's constraints on the placed database and
fails on a name that matches nothing, an unconstrained endpoint, a register
without a clock or a loop. It then holds the database and the settings to the
floorplan and scan rules with ``flow/check_floorplan.tcl``: utilisation,
outline, macro legality, orientation and facing pairs, mirror gap, halos and
channel mouths, pin edges, routing layers, supplies, and the chains traced
from port to port. ``make check-floorplan-bad`` shows the check refusing the
raised routing layer of ``tests/cases/floorplan_top_layer.tcl`` and the die
of ``tests/cases/floorplan_die_margins.tcl``, which is not 3:2.

Results
-------

Figures of release 4.0's routed layout in run 23_release_5_1, OFFSETS = 9,
at 130 MHz. Timing is sign-off's, in the worst of func, mbist, shift and
capture. Skew is check-skew's, on sign-off's extraction, macro clock pins
aside.

=============================  ==============  =====================
item                           target          routed
=============================  ==============  =====================
utilisation                    52%             51.85%
die aspect, long side E-W      3:2             1.4999
setup WNS, slow corner         0 ns or better  +0.218 ns
setup TNS                      0 ns            0 ns
hold WNS, fast corner          0 ns or better  +0.044 ns
hold buffers                   under 8%        1.12% of the cell area
skew within a clock            0.6 ns          0.244 ns (``clk_core``,
                                               ``test_clk``)
chain lengths                  within 8        560
lockup latches                 one a change    2
global route overflow          0 short edges   10 edges over adjusted
router violations              0               0
antenna violations             0               0
=============================  ==============  =====================

The worst setup paths are the template reads of bank 7. Release 2.0's
layout (run 18_release_2_0) met 8.695 ns with +0.622 ns, release 3.0's
met 7.692 ns with +0.173 ns and release 4.0's with +0.228 ns.

The design is flat, with no hardened partition, so the timing that sign-off
reports on the routed layout is already the flat timing of the block. No
timing view of a lower level enters it.

Open points
-----------

- The feed points in the sign-off configuration follow the outline, and are
  printed again by ``make power-sources`` after every change of it.
- The router's global view still has a few gcell edges over its adjusted
  capacity (10 on release 4.0's layout and 27 on the compact one in run
  23_release_5_1), each with free tracks, and detailed routing clears them.

Compact layout
--------------

Release 5.0 lays release 4.0's netlist out a second time in a die 20%
smaller, for a front end that gives each slice less room. The macros, the
edges and order of the pins, the grid plan, the tree plan, the spare and
scan rules and the routed repair are release 4.0's. ``LAYOUT=compact``
selects it, and ``flow/settings_compact.tcl`` holds the settings that its
outline moves.

Outline
~~~~~~~

The goal is a die of at most 3,487,000 um2, 80% of release 4.0's
4,359,054 um2, still 3:2 and long side east-west. With release 4.0's ring
margins the die is 3:2 when the core is 1.5 h + 131.7 um wide, so

.. code-block:: text

   (1.5 h + 131.7 + 38.4) (h + 113.4) <= 3,487,000 um2,   h <= 1,410.6 um

373 rows give 1,409.94 um, and 1.5 times the die height less the margins
gives 4,680 sites (2,246.4 um). The die is 2,284.8 x 1,523.3 um
(3,480,436 um2, aspect 1.4999). The twelve macros (1,506,549 um2) and
release 4.0's routed cells (577,685 um2) fill 65.8% of the 3,167,289 um2
core, so the compact layout's utilisation target is 0.658, held within one
point by the floorplan check. The 52% of the requirements stays release
4.0's target. In run 23_release_5_1 the synthesized cells with the 1.38
allowance plan 0.656, and the routed layout measures 65.83%.

Height stack
~~~~~~~~~~~~

The core width leaves 677.4 um between the two bank columns, 637.4 um
inside the halos, so the 784.5 um noise state macro cannot stand between
them unturned. Turned (R90), it would stand as a 784 um wall in the middle
of the center and cut every path between the columns below Metal5. We keep
it centred on the south edge, pins north toward the noise estimator, and
raise both columns above it. Each column then stands between the band
buffer row and the noise state macro:

.. code-block:: text

   1,409.9 = 2 x 118.8 (band buffer, noise state) + 4 x 191.3 (banks)
             + 2 x channel + gap + 2 x (halo + rows + halo)

With release 4.0's 100 um channels and a 56 um gap, 40 um of rows and
20 um halos, the stack needs 1,418.9 um and the floorplan stage stops. The
channels and the gap are therefore taken from their track counts. Metal3
and Metal5 run east-west at 0.42 um, and the global router keeps 60% of
Metal3 and 85% of Metal5, 3.45 usable tracks a micron. A bank channel
carries about 254 signals out of its mouth (2 x 64 read data, the shared
64-bit write bus, 2 x 12 addresses and controls and at least 38 BIST
wires), so 80 um (276 tracks, 92% full) is the least width that leaves room
for the via stacks of the TopMetal1 straps. The mirror gap carries the 136
mirror nets, and 56 um gives about 190 tracks. The row grid rounds the
gap up to 58.14 um and the channels to 80.82 um, and leaves 92.2 um
between the band buffers and the columns and 92.9 um between the columns
and the noise state macro, each 52 um of rows inside the halos.

Floorplans tried
~~~~~~~~~~~~~~~~

Each floorplan was taken through global route at 130 MHz with gates, OCV
and uncertainty (run 22_release_5_0):

=========================  ==============  ================  ==================
floorplan                  setup after     overflow after    result
                           repair (slow)   repair
=========================  ==============  ================  ==================
channels 80 um, gap 56 um  +0.262 ns       40 tracks on 37   chosen, routed
                                           edges, 6 at the   with 0 router
                                           channel mouths    violations
channels 90 um, gap 56 um  +0.157 ns       270 tracks on     the 42 um row
                                           201 edges         bands crowd
channels 100 um, gap 56    none            none              does not fit
=========================  ==============  ================  ==================

Macros and pins
~~~~~~~~~~~~~~~

================  =======================  ====================  ======
macro             lower-left corner, um    pin edge faces        orient
================  =======================  ====================  ======
band buffers      (19.2, 1345.68),         south                 R0
                  (655.68, 1345.68),
                  (1668.96, 1345.68)
banks 0 and 4     x 19.2 and 1480.8,       south, channel        R0
                  y 1062.18
banks 1 and 5     y 790.02                 north, channel        MX
banks 2 and 6     y 540.54                 south, channel        R0
banks 3 and 7     y 268.38                 north, channel        MX
noise state       (749.76, 56.7)           north                 MX
================  =======================  ====================  ======

The pins keep release 4.0's edges, layers, shapes and order along each
edge. ``flow/pin_query.tcl`` finds each region from the compact outline and
the macro places, as release 1.0 did: the pixel, clock and reset pins
between the second and third band buffer (1,272.2 to 1,649.0 um), the
mirror bus in each column's gap (731.9 to 790.0 um), APB, TAP and scan pins
below the east column (56.7 to 248.4 um) and the slope records east of the
noise state macro (1,554.2 to 2,245.6 um). A pin keeps its distance from
the start of its region where the region is long enough, which holds on the
north and south edges, and the group is scaled into the region where it is
not (0.473 for the mirror bus, 0.832 for the east pins), one track apart on
each layer. The places are recorded in ``flow/pin_places_compact.tcl``, so
that later releases keep this abstract.

Grid, taps, trees and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 4.0's plan on the new outline, built by the same
script: Metal1 rails fed from TopMetal1 straps at 120 um, Metal5 straps over
the macros, the ring, and TopMetal1 bars along the north and south edges
with five taps a rail, three north and two south at the same shares of the
die's width. The integration notes give the tap centres.

The clock trees, the gates, the SRAM clock lead stage and the spare grid are
built by release 4.0's scripts. In run 23_release_5_1 the lead stage gives
the macros leads of 0.124 to 0.374 ns (template bank 6 to the noise state
macro, with the small buffer in front of band buffer 1), and on the routed
layout ``check-sram-lead`` reads 0.203 to 0.449 ns and ``check-skew`` 0.305
ns on ``clk_core``, both on sign-off's slow-corner extraction. The spares
take 40 groups, 35 on the grid, one for ``pclk`` and four for ``tck`` (600
spares, 120 ties), every register within 300.4 um of a spare of each kind.
The chains are stitched in the compact placement's order, 558 or 559 flip-
flops, with lockup latches on chains 6 and 7.
