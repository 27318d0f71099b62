Reset bypass as one cell
========================

The last failure of 09_signoff_final was the reset crossing: synthesis had
rebuilt the scan bypass of each reset synchroniser from NAND gates with a
consensus term, so the raw reset still reached registers beyond the
synchroniser when ``scan_mode`` was held at 0. The bypass is now an
instantiated ``sg13g2_mux2_1``, kept through synthesis like the clock gates
(commit 6af3c14). We then ran ``make signoff`` on that commit, which
rebuilds from synthesis to GDS in an empty build folder and runs the whole
sign-off and the project's own checks. Synthesis to GDS took 6 minutes on
four threads, and sign-off 25 minutes.

.. code-block:: text

   PASS  crossings    12 of 12 items passed
           note: listed with a reason, and not verified: other/rst_core_n
   PASS  mutants      2 of 2 items passed   (26 of 30, 17 of 20 in control)
   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 1980, recorded as 2452 (within 0.02)
   SIGNOFF FAIL maltonic_wfs (not signed off): 29 passed; failed: record

Every other check passed. The record check compares the run's main figures
with runs/signoff.csv, which still held those of 09_signoff_final. The
excepted endpoints fell from 2,452 to 1,980 because the consensus gates had
carried the reset's exceptions to 472 more register pins, which the single
multiplexer no longer does under case analysis. The figures are renewed with
``make signoff SIGNOFF_FLAGS=--record`` once the testbench changes that follow
are in.

The own checks all passed on the routed netlist and database. check-bist,
which had failed in 09_signoff_final with a simulator error, ran the TAP run
on the gate netlist to BENCH PASS with ``bist_cycles`` 5,287.

=============================  ==================  ==================
figure                         09_signoff_final    this run
=============================  ==================  ==================
crossings passed               11 of 12            12 of 12
excepted endpoints             2,452               1,980
setup slack, slow, func        +0.858 ns           +0.738 ns
hold slack, fast               +0.043 ns           +0.040 ns
placed setup slack, ideal      +0.478 ns           +0.249 ns
global-route overflow, edges   29                  4
cell area                      580,162 um2         574,956 um2
utilisation                    51.9%               51.8%
IR drop, VDD and VSS           0.24%, 0.25%        0.24%, 0.24%
power, workload                40.3 mW             40.1 mW
test_clk skew, extracted       not run             0.249 ns
=============================  ==================  ==================

The outline did not move (2,455.2 x 1,636.7 um core, 2,493.6 x 1,750.1 um
die), so the supply feed points in the configuration still land on the edge
bars. The worst setup path at the slow corner is a correlator product:

.. code-block:: text

   Startpoint: u_correlator.window_delay[111]$_DFF_P_
   Endpoint: u_correlator.products[195]$_DFF_P_
                                           0.7376   slack (MET)

The slack is 0.12 ns below the last run's and still 8% of the period.
