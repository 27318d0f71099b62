Release 3.0
===========

Release 3.0 is a full-layer revision of release 2.1's function for a
130 MHz speed grade (7.692 ns), in release 2.1's outline and with its pins,
signed off on one layout at 115 MHz and at 130 MHz. The layout is built and
repaired at 130 MHz from the first run. The runs below were made in the
working tree on commits aeb803b to 4ec74e4 and in scratch copies of it, and
then from clean clones. Every run is OFFSETS = 9 on four threads, and a
whole layout run took about two and a half minutes.

Where 7.692 ns failed
---------------------

The first run took release 2.1's RTL, folded into the sources, with the
130 MHz constraints in synthesis and layout and the outline held to release
2.1's (run 20a). Synthesis at the new clock already built faster adders and
products than release 2.1's netlist has, so most of the plan's 83 failing
endpoints met after placement:

.. code-block:: text

   corner slow_1p08V_125C, placed, ideal clocks
   setup_wns_ns -0.297
   setup_tns_ns -1.957

Twenty endpoints failed after placement with ideal clocks: ``scan_en`` into
the template banks' read registers through a chain of repair inverters
(-0.297 ns), the correlator's products (-0.296 ns) and template reads
(-0.11 ns). Repair after the tree met all of them (+0.038 ns), global
routing kept +0.030 ns, and the routed design missed by 0.174 ns at four
endpoints: three correlator products and one template read. The correlator
path spent 1.0 ns in a buffer tree that spreads one operand bit's recoding
to all nine products. The template bank's clock pin arrived 0.15 ns after
its read register's, so the read missed by the macro's clock-to-output
alone.

Runs that decided
-----------------

The flow's own final timing and sign-off's differed by up to 0.13 ns in
either direction on these runs, so the decisions below rest on sign-off's
slack where it is marked ``s``.

=====  ===============================================  =========  ===========  ==========
run    change                                           routed     hold ns      cell um2
                                                        WNS ns
=====  ===============================================  =========  ===========  ==========
20a    release 2.1's RTL at 130 MHz                     -0.174     +0.059       590,959
20b    three operand copies in the correlator, macro    -0.017 s   +0.057 s     590,244
       clock pins moved up the tree
20c    updater stage holds difference and gain, repair  -0.164     +0.071       592,616
       aims for 0.1 ns, tree buffer fanout kept
20d    synthesis derate 1.20, each macro clock          +0.034 s   +0.063 s     596,390
       driven by its own buffer, lead aimed at 0.30
20e    lead aimed at 0.35                               +0.108 s   +0.062 s     595,956
20f    idle tree buffers removed after the lead         +0.185 s   +0.056 s     --
20g    second design repair on the global routes        +0.127 s   +0.062 s     --
20h    the same with scan_mode's case analysis lifted   +0.105 s   +0.059 s     --
20i    small drivers of long wires upsized              +0.184 s   +0.059 s     601,606
20j    idle buffers removed on both clock pins' nets    +0.173 s   +0.047 s     600,438
=====  ===============================================  =========  ===========  ==========

- 20b. The correlator's pixel operand, one register for nine products, was
  held in three copies, one for each group of three offsets (24 flip-flops).
  Each macro's clock pins were moved to the tree buffer whose arrival was
  nearest 0.3 ns before its read registers. Sign-off's setup slack came to
  -0.017 ns at one endpoint, the updater's ``value`` to ``stage_product``
  (lane select, difference and product in one cycle), and its electrical
  check failed on two tree buffers that now drove nine pins: the macro's two
  clock pins had been counted as one load.
- 20c. The updater's stage register now holds the difference and the gain,
  and the product is formed after it with the sum. Repair after the tree and
  on the global routes aims for 0.1 ns of setup. The correlator's products
  failed again by 0.164 ns: launched 0.17 ns late and captured early, with a
  ripple carry at the end of the product.
- Scratch copies of 20c decided the next step, each changed in one way:
  synthesis at high effort kept its medium build (the same netlist); a tree
  skew bound of 0.15 ns left the spread at 0.63 ns and the correlator at
  -0.129 ns; nine operand copies (96 flip-flops) left -0.126 ns, with 2.5 ns
  of the path in the product's final carry chain; that with the 0.15 ns bound
  gave -0.050 ns at the updater's new second stage. Synthesis with a late
  derate of 1.15 gave -0.153 ns, with 1.20 +0.135 ns and with 1.25
  +0.109 ns, all by the flow's own timing. The derate decides how fast an
  adder synthesis builds, and at 1.10 its estimate let ripple carries pass
  that routing then missed, so we took 1.20 and kept three copies.
- 20d. With the derate, and with the macros' clock pins on a buffer of their
  own (so that a tree buffer above takes one small load and its other sinks
  keep their time), sign-off gave +0.034 ns at 130 MHz. The worst endpoints
  were template reads of bank 6, whose routed lead was 0.174 ns.
- 20e. With the lead aimed at 0.35 ns the routed leads are 0.21 to
  0.43 ns, and sign-off's setup slack is +0.108 ns at 130 MHz and +1.111 ns
  at 115 MHz, hold +0.062 ns, electrical clean. A first closing run
  stopped at sign-off's netlist reader, because the macro clock buffer and
  its net had the same name; they were renamed (ef09e81), and the layout
  came out the same but for the names.
- The closing run on ef09e81 from a clean clone gave SIGNOFF PASS at both
  grades (29 passed each; at 115 MHz setup +1.111 ns, hold +0.059 ns,
  42.4 mW, 0.258% drop), and the final DEF was byte for byte the working
  tree's. The hand-off read-back then failed: the SPEF lacked 13 clock nets,
  those of leaf buffers whose only sink had been a macro and which drove
  nothing after the lead. The lead stage now removes such a buffer with its
  net, and the one before it if that is left idle in turn (20f).
- 20f failed sign-off's electrical check on seven pins: a buf_1 in the
  fanout of the ``scan_mode`` register drove 1.5 mm of wire, and sign-off
  read 2.64 ns of slew at its far inverters against 2.51 ns. The flow's own
  report showed no slew there at all, because case analysis holds that net
  constant in every mode and its slews are not propagated. A second design
  repair after the timing repairs left 2.75 ns (20g), and one with the case
  analysis lifted 2.54 ns (20h).
- 20i. Every size 1 or 2 buffer or inverter whose pins span more than
  600 um takes size 4 after the timing repairs on the global routes (773
  drivers). Sign-off's electrical check is clean, setup +0.184 ns at
  130 MHz and +1.187 ns at 115 MHz, hold +0.059 ns. This layout (02d0d4e)
  passed sign-off at both grades, but its hand-off failed the read-back
  (first closing run below).
- 20j. The lead stage now collects the old nets of both clock pins of a
  macro before it moves them, and removes idle buffers on each. A macro
  whose ``A_BIST_CLK`` sat on another leaf than its ``A_CLK`` had left that
  leaf's buffer driving nothing. 14 buffers are removed in all, and no
  clock net is left without a load. Every stage before the tree is
  unchanged; from the tree on, repair and routing find a slightly
  different layout. Sign-off: setup +0.173 ns at 130 MHz (template bank 7's
  read) and +1.176 ns at 115 MHz, hold +0.047 ns, electrical clean. This is
  the release layout (4ec74e4).

Classes of the plan
-------------------

The plan lists seven classes that fail or lose their margin at 7.692 ns.
Two took RTL changes, one a change in the clock tree, and the rest met
after synthesis at the 130 MHz constraints with the higher derate. The
plan lets one class take new registers; two did, 34 flip-flops in all
(4,495 to 4,529, about 2,160 um2 of the 30,400 um2 of headroom). The
updater's 10 were not planned: its new stage holds all 26 bits of
difference and gain, where synthesis had kept only the 16 bits of the
product that the sum reads.

=========================  =========================================  ============================
class                      fix                                        added registers
=========================  =========================================  ============================
correlator multiply        three copies of the pixel operand          24
correlator accumulate      synthesis at 130 MHz                       0
template read              macro clock lead, 0.21 to 0.43 ns routed   0
noise smoothing            synthesis at 130 MHz                       0
updater                    stage holds difference and gain, product   10 (26 bits of difference
                           after the stage                            and gain for the 16 product
                                                                      bits that were read)
peak fit                   synthesis at 130 MHz                       0
peak scan                  synthesis at 130 MHz                       0
=========================  =========================================  ============================

No cycle was added, so band latency, pass-through, the slot and the BIST
count are release 2.1's, and no event time of the testbench's model moved.

Closing runs
------------

We cloned commit 02d0d4e (20i) into an empty folder beside the locked limits
and ran ``make signoff SIGNOFF_FLAGS=--record`` with only ``PATH`` and
``HOME`` (an empty folder) in the environment. It took 67 minutes on four
threads, and the final DEF was byte for byte the working tree's.

.. code-block:: text

   SIGNOFF PASS maltonic_wfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS maltonic_wfs_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL maltonic_wfs_slow.spef misses 3 nets, first clknet_leaf_3_clk_core clknet_leaf_6_clk_core clknet_leaf_8_clk_core
   views: FAIL, 3 faults

Every other own check passed and every bad input was refused, so ``make
signoff`` ended with status 2 on check-views. The three nets belonged to
leaf buffers that fed only the ``A_BIST_CLK`` pin of the noise state and of
template banks 4 and 5, whose ``A_CLK`` sat on another leaf; the lead stage
removed idle buffers on ``A_CLK``'s old net alone. The record of that run
(08b52e0) and its release runs (30 passed at each grade) stand in the
history; run 20j fixed the lead stage.

The second closing run took commit 4ec74e4 (20j) the same way, in a new
clone with an empty build folder, on a freshly installed machine with the
same tool versions. It took 64 minutes, and the final DEF is byte for byte
the working tree's (md5 4dde7adb).

.. code-block:: text

   SIGNOFF PASS maltonic_wfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS maltonic_wfs_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   views: PASS
   sram lead: PASS

Every own check passed and refused its bad case, and ``make signoff`` ended
with status 0. ``make views-compare`` (within 8 ps), ``make lef-compare``
against release 2.1's abstract (rebuilt from commit ca15b9a; equal but
antenna figures, 387 of 438 pins) and ``make signoff-bist`` at both grades
followed and passed, in nine minutes. The record was committed as e314610,
and ``signoff run --release`` on it with its own output folders
passed at 130 MHz and 115 MHz (30 passed each, record 21 of 21, 17
minutes each), with the same figures.

Before and after
----------------

Release 2.1's column is run 19_release_2_1. Slack is sign-off's.

================================  ====================  ====================
figure                            release 2.1           release 3.0
================================  ====================  ====================
setup WNS at 115 MHz              +0.622 ns             +1.176 ns
setup WNS at 130 MHz              (83 endpoints fail)   +0.173 ns
TNS                               0                     0
hold WNS, fast                    +0.054 ns             +0.047 ns
cell area, utilisation            587,385 um2, 52.24%   600,438 um2, 52.57%
added registers                   --                    34 (24 and 10)
power, peak (estimate)            41.13 mW              42.48 mW, 47.91 mW
                                                        at 130 MHz
IR drop, worst rail               0.25%                 0.260%, 0.293% at
                                                        130 MHz
skew ``clk_core``, ``test_clk``   0.222, 0.224 ns       0.266, 0.266 ns
SRAM clock lead                   up to 0.28 ns         0.208 to 0.434 ns
chains, lockups                   554 to 555, 3         558 to 559, 3
BIST cycles                       5,322 gates           5,322 gates, 5,356
                                                        RTL at 130 MHz
band latency                      964 (945 to 968)      964 (945 to 968)
================================  ====================  ====================

