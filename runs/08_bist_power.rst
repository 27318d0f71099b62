Supply drop under BIST
======================

``signoff/maltonic_wfs_bist.toml`` runs sign-off's power and IR checks on the
testbench's TAP run (``+test=tap``), which starts March C- on all twelve
macros three times, in mode mbist, on the layout of 07_signoff_full.

.. code-block:: text

   PASS  power        5 of 5 items passed
           40.23 mW on the run +test=tap, mode mbist, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed
           drop/VDD 0.21567 % (at most 1.6), 2.59 mV at rebuffer2159 (1117.51, 846.442)
           drop/VSS 0.2215 % (at most 1.6), 2.66 mV at clkbuf_7_29__f_clk_core (829.68, 745.049)

======================  ==============  ==============
figure                  func workload   TAP run
======================  ==============  ==============
power                   40.3 mW         40.2 mW
SRAM power              2.5 mW          5.8 mW
worst drop              2.91 mV         2.66 mV
======================  ==============  ==============

The TAP run lasts 488 us, and BIST runs for about 3 x 5,290 cycles (138 us)
of it, so these figures are averages over the whole run. The testbench prints
no time at which BIST starts or ends, so no window could be set, and the drop
during BIST alone is not measured yet. A figure for the BIST phase needs the
run to print its start and end as FIGURE lines, which power.from_ns and
power.to_ns can then name.
