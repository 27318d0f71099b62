Final sign-off
==============

The testbench then gained the INVALID checks for slots that open between the
noise state's write and the weight of a clear frame, and the model now takes
a clear frame as complete when that weight leaves, as the specification's
section Record states. No RTL or layout input changed. We ran ``make signoff``
on commit 3b1904b from an empty build folder.

.. code-block:: text

   PASS  bench        12 of 12 items passed
   PASS  coverage     3 of 3 items passed      (99.47% of lines, 96.52% of branches)
   PASS  mutants      2 of 2 items passed      (29 of 30, 19 of 20; survivors 12 and 109)
   PASS  record       21 of 21 items passed
   SIGNOFF PASS maltonic_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every sign-off figure equals the one recorded by 11_signoff_pass, since the
flow repeats exactly at four threads. The own checks ran after it:

.. code-block:: text

   SCAN PASS     8 chains of 543 to 544 flip-flops, every pattern intact
   RESET PASS    4508 samples of slope_valid, pready, pslverr, tdo and tdo_en, 0 unknown
   check-bist:   bist_cycles 5322 of 6000 on build/layout/final.v
   utilisation:  PASS   51.80 %
   clock skew:   PASS   test_clk 0.249 ns in shift and capture, extracted
   hold buffers: PASS   0.91 %
   ir_check pass, verdict PASS

All seven bad-input cases were refused for their planted faults.
``make signoff-bist`` on the same layout gave 109.1 mW and 0.33% drop on VDD
over the BIST window, as in 11_signoff_pass.

On the same build, ``signoff run signoff/maltonic_wfs.toml --release`` with
its own output folder also ended in SIGNOFF PASS (30 passed; frozen, rebuilt,
levels and faults not applicable). At a release of over 10,000 cells its DRC
leaves out the kit's extra rules, which the ``make signoff`` run had checked
and passed.
