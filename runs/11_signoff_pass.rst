Sign-off passes
===============

After 10_reset_bypass the testbench gained exact checks for the surviving
mutants that the specification could settle: the wait states of the first APB
transfers after ``presetn``, FRAMES read right after ``presetn``, a core reset
in the middle of a BIST run, a BIST request against the opening of a frame's
last slot, and the INVALID flag of every record predicted slot by slot. The
specification now states the wait states and the cycle at which INVALID
clears. The TAP run also prints the start and end of its first BIST run, so
that the supply drop under BIST can be taken over that window alone. No RTL
changed.

We ran ``make signoff SIGNOFF_FLAGS=--record`` on commit 996fccd, from an
empty build folder, and committed the recorded figures (81bb1e3).

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  mutants      2 of 2 items passed
           mutants all     96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
           mutants control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
           survivor 12 (all): rtl/wfs_clock_gate.sv:9: u_tap.scan_mode stuck at 0 at pin SCE of u_correlator.u_sum_gate.gating_cell
           survivor 109 (control): rtl/wfs_record_out.sv:42: u_peak_fit.fit_valid inverted as the condition of 'if (fit_valid) begin', in the logic of u_record.held_tag
   SIGNOFF PASS maltonic_wfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A second ``make signoff`` on the commit with the record (81bb1e3), again from
an empty build folder, rebuilt the same layout and compared its figures with
the record:

.. code-block:: text

   PASS  record       21 of 21 items passed
   SIGNOFF PASS maltonic_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks and their bad-input cases ran after each run, and all
passed: every check passed on the routed design and refused its planted
fault. check-bist measured 5,322 cycles on the gate netlist.

The two survivors cannot be caught by a test of the RTL at its ports:

- Survivor 12 removes the test enable of one clock gate. It changes only
  scan shift and capture, which the RTL does not have. check-scan shifts a
  pattern through every chain of the routed netlist, including the registers
  behind that gate, and would break on it there.
- Survivor 109 changes the tag that the record stage holds only when the
  next slot's sums arrive before the record leaves. A record leaves at most
  44 cycles after its own sums, and sums are at least 64 cycles apart, so no
  run shows a difference. The proof that it is equivalent did not finish in
  sign-off's time.

Supply drop under BIST
----------------------

``make signoff-bist`` then ran power and IR on the TAP run's first BIST run
alone (23,632 to 68,432 ns), in mode mbist:

.. code-block:: text

   PASS  power        5 of 5 items passed
           note: activity is counted from 23632 to 68432 ns of the run's 1.20666e+06
           total 109.1 mW on the run +test=tap, mode mbist, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed
           drop/VDD 0.32875 % (at most 1.6), 3.94 mV at _28640_ (1250.54, 317.163)
           drop/VSS 0.3165 % (at most 1.6), 3.8 mV at _40070_ (1081.42, 872.89)

==========================  =================  ==================  ==================
figure                      func workload      TAP run, averaged   BIST window
==========================  =================  ==================  ==================
power                       40.1 mW            41.1 mW             109.1 mW
SRAM power                  2.5 mW             not kept            73.8 mW
worst drop, VDD             2.80 mV (0.23%)    2.62 mV (0.22%)     3.94 mV (0.33%)
worst drop, VSS             2.92 mV (0.24%)    2.67 mV (0.22%)     3.80 mV (0.32%)
==========================  =================  ==================  ==================

The averaged column is 10_reset_bypass's layout with the whole TAP run. BIST
draws more than the plan's estimate of 90 mW, mostly in the twelve macros, and
the worst drop is still about a fifth of the functional limit. All power figures are estimates
at the typical corner, from a simulation without cell delays.
