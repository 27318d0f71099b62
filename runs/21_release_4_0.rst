Release 4.0
===========

Release 4.0 is a full-layer revision of release 3.0 that gates the clocks
of most register groups, to lower the peak workload's power by at least 20%
(38.3 mW at 130 MHz, 34.0 mW at 115 MHz), with release 3.0's function,
outline and pins and every other figure held. The runs below were made in
the working tree on commits 512d495 to 57a3b11, in scratch copies of it,
and then from a clean clone. The layout is built and repaired at 130 MHz,
every run is OFFSETS = 9 on four threads, and a layout run from synthesis
to GDS took about three minutes.

Measuring first
---------------

Release 3.0's instance report at 115 MHz gave 22.3 mW to flip-flops and
9.8 mW to the clock tree. We measured each gate's duty on the RTL, as the
share of its clock's edges at which its enable is high over the workload
run (``make gate-duty``, which counts the edges in the simulator and the
flip-flops on each gate's output in the synthesized netlist). The measured
duties are close to the plan's: 0.061 for a template bank's read register,
0.160 to 0.166 for a band buffer's, 0.015 for the once-a-slot registers and
0.246 for the return registers. The specification's table gives every
group. By the estimate of 4.3 uW a flip-flop at 115 MHz, the 78 new gates
save 8.7 mW of clock pins.

Gates and their tests
---------------------

The gates were written unit by unit, with the bench passing after each, in
the simulator that sign-off uses and in the four-state one. Where a gate
forced open left every run passing, the unit got a power-intent assertion
that fails when the gate's enable is high in a cycle where release 3.0's
register would not have loaded, with the reference computed inside the
assertion. Each of these was seen failing on a scratch copy with the gate's
enable tied to 1, for example:

.. code-block:: text

   [222000] %Error: wfs_sram_512x64.sv:72: Assertion failed in
     maltonic_wfs_tb.dut.u_template_port.g_bank[0].u_sram.power_intent: 'assert' failed.
   %Error: wfs_template_port.sv:129: Assertion failed in
     maltonic_wfs_tb.dut.u_template_port.corr_return_intent: 'assert' failed.
   %Error: wfs_mbist.sv:258: Assertion failed in maltonic_wfs_tb.dut.u_mbist.step_intent

The gates with such an assertion are the twelve SRAM read gates, the two
template return gates, the BIST step gate, the correlator's read address
and slot gates, the divider's remainder gate, the peak fit's context and
y-slope gates, the record output's held fit and held weight gates, the
scheduler's slot context gate, five of the updater's, three of the noise
estimator's and three of the APB registers'. The band word hold gates,
forced open, fail the bench on data (720 errors in ``workload``). In the
four-state simulator four of the first assertions failed just after each
reset, because their enables open during reset for the reset's own load;
their reset term is now left out of the check (d984abc). The four-state
runs had still ended in BENCH PASS, so the bench targets now also fail a
run whose simulator ends with a nonzero status.

The record-tag proof treats every flip-flop as clocked on each step, so a
gate left as a black box would have loaded its registers on every step.
Before the proof each gate is now folded into the load enable of the
flip-flops below it (``checks/gate_enables.py``), which stops on a cell it
cannot convert (seen on the noise weight register's async-load form before
that form was added). The proof passes and the late-weight bad case still
fails on ``tag_as_sent``.

Runs that decided
-----------------

=====  ===============================================  =========  ========  ==========
run    change                                           setup ns   hold ns   cell um2
                                                        130 MHz
=====  ===============================================  =========  ========  ==========
21a    19 gates (SRAM wrappers, ports, BIST), tree and  +0.060 t   +0.100 t  585,926
       repair
21b    SRAM lead ranked with the measured buffer        +0.231 t   +0.100 t  587,399
       delay, small buffer in front where a lead
       overshoots
21c    all 78 gates, wire-length bound on constant      +0.018 s   +0.072 s  577,678
       nets, span rule removed
21d    lead buffer renamed, routed repair aims at       +0.099 s   +0.072 s  577,680
       0.15 ns of setup
21e    routed repair aims at 0.30 ns                    +0.228 s   +0.072 s  577,685
=====  ===============================================  =========  ========  ==========

t: the flow's timing after the tree and its repair. s: sign-off's.

- 21a. With only the SRAM wrappers' read gates in, the tree builder hung the
  read registers below their gates, and few ungated tree buffers were left
  near the banks. The SRAM lead stage found for template bank 5 only its
  old leaf (lead 0.048 ns) and for bank 7 a buffer giving 0.089 ns, and the
  template reads kept +0.060 ns after the tree's repair. Its ranking took
  0.12 ns for the macro's own buffer and wire, where 0.23 ns was measured,
  so it passed over the buffer that clocks each bank's read gate as too
  early.
- 21b. With 0.23 ns in the ranking, every candidate up to the limit kept,
  and a ``sg13g2_buf_1`` put in front of the macro's buffer where the best
  candidate overshoots 0.4 ns, the leads came to 0.20 to 0.40 ns and the
  setup after the tree's repair to +0.231 ns (release 3.0 at that stage:
  +0.207 ns).
- 21c. All 78 gates, with the flow's constant-net bound (below). Global
  routing gave +0.252 ns and +0.089 ns with 4 tracks of overflow on 4 gcell
  edges and no edge short of tracks. The routed design lost 0.23 ns of
  setup: sign-off read +0.018 ns at the correlator's products, whose launch
  registers sit at the late end of a tree 0.6 ns wide. Sign-off's power run
  stopped, because the lead's delay buffer and its net had one name.
- 21d. Names apart; routed repair now aims at 0.15 ns of setup as well as
  hold. Its nominal extraction read +0.182 ns, and the final slow-corner
  extraction +0.016 ns: the slow corner carries 12% more capacitance than
  the repair sees. Sign-off: +0.099 ns at 130 MHz, +1.102 ns at 115 MHz,
  hold +0.072 ns, 34.41 mW at 130 MHz and 30.48 mW at 115 MHz, drop 0.261%
  and 0.231%.
- 21e. Routed repair aims at 0.30 ns. The flow's final reads +0.148 ns for
  5 um2 more cells, and sign-off +0.228 ns at 130 MHz, at the same products.
  This is the release layout (57a3b11).

Power at placement
------------------

Each change was judged after the tree with ``make power-estimate``, which
runs the workload on the stage's own netlist and reads its activity into a
typical-corner report with placement-estimated wires. On release 3.0's RTL
it read 39.6 mW at 115 MHz after the tree, 93% of sign-off's 42.5 mW; on
run 21c's tree it read 28.7 mW and 32.4 mW at 130 MHz (estimates), so the
layout was routed.

Constant nets
-------------

Release 3.0's span rule (773 drivers upsized) is gone. Design repair at
placement now bounds every net's wire to 600 um a stage, which also
buffers the nets that case analysis holds constant in every mode, since
the timer propagates no slew on them. After the timing repairs on the
global routes, every size 1 or 2 buffer or inverter that drives such a net
over more than 150 um takes size 4 (329 drivers). The flow's report
(``5_1_constant_nets.txt``) lists every constant tree with its longest
stage; the largest, on the routes of run 21e:

==============================  ==========  =====  ======  ==============  =======  ========
tree                            values      sinks  stages  longest stage   slew ns  far sink
                                f/s/c                      (pin span)               slew ns
==============================  ==========  =====  ======  ==============  =======  ========
test enable (``scan_mode`` and  0/1/0       79     19      1,114 um,       0.356    0.562
``scan_en``, as a NAND)                                    buf_4
``scan_mode`` register          0/1/1       740    228     605 um, inv_4   0.224    0.444
synthesis tie-high, resets      1/1/1       3,596  808     595 um, buf_4   0.128    0.506
tie-low at the peak fit         0/0/0       9      5       750 um, inv_4   0.140    0.140
spare ties (138)                0/0/0       6-8    1       119 um, tie     --       --
==============================  ==========  =====  ======  ==============  =======  ========

The report lifts the case analysis on ``scan_mode`` and ``scan_en`` to read
the slew. The worst far-sink slew of the 1,603 constant trees is 0.562 ns,
against 2.51 ns at the inverters that failed in release 3.0's run 20f, and
sign-off's electrical check is clean at both grades. The 600 um bound holds
on the placement's estimate; on the routes the test-enable net's longest
stage spans 1,114 um, on a size 4 buffer. A tie cell has no arc, so its own
stage has no slew figure.

Gate timing
-----------

The flow reports every gate's enable checks (setup and hold at the gate's
``GATE`` pin) in func, shift and capture at the slow and fast corners. At
130 MHz on the routed design of run 21e the worst are:

========  ======  ========  ======  ==========================================
mode      check   slack ns  corner  gate
========  ======  ========  ======  ==========================================
func      setup   +0.593    slow    ``u_peak_fit.u_peak_gate`` (34-bit compare)
func      hold    +0.309    fast    ``u_apb.u_response_gate``
shift     setup   +16.3     slow    ``u_apb.u_status_gate`` (``pclk``)
shift     hold    +0.236    fast    ``u_apb.u_response_gate``
========  ======  ========  ======  ==========================================

No enable had to be computed a cycle early. Sign-off's slack check times
the same checks at both grades.

Power by class and unit
-----------------------

Sign-off's instance report (``power/instances.tsv``) at 115 MHz, grouped by
``runs/power_breakdown.py``; release 3.0 is run 20_release_3_0. Combinational
cells are flattened by synthesis, so only flip-flops, latches and gates are
given by unit. At 130 MHz sign-off's own classes go from 47.91 to
34.41 mW in all, the clock from 11.08 to 7.46 mW and the sequential cells
from 25.09 to 15.56 mW.

===========================  ===========  ===========  ========
class, 115 MHz               release 3.0  release 4.0  change
===========================  ===========  ===========  ========
clock tree buffers             9.823        6.438       -3.385
clock gates                    0.012        0.181       +0.169
flip-flops and latches        22.253       13.776       -8.477
other buffers and inverters    4.671        4.431       -0.240
logic gates                    3.264        3.187       -0.078
SRAM macros                    2.456        2.457       +0.001
total                         42.480       30.469      -12.011
===========================  ===========  ===========  ========

===================  ===========  ===========  ========
flip-flops, latches  release 3.0  release 4.0  change
and gates, 115 MHz
===================  ===========  ===========  ========
u_correlator           5.853        5.442       -0.411
u_mirror               2.677        2.519       -0.159
u_updater              3.088        2.378       -0.710
u_noise                1.744        0.652       -1.092
u_template_port        2.963        0.610       -2.352
u_ingest               0.808        0.581       -0.226
u_band_port            1.259        0.522       -0.738
spares                 0.424        0.428       +0.003
u_peak_fit             1.188        0.334       -0.854
u_scheduler            0.659        0.149       -0.510
u_apb                  0.768        0.142       -0.626
u_mbist                0.077        0.085       +0.008
u_record               0.581        0.076       -0.505
u_tap                  0.154        0.024       -0.130
===================  ===========  ===========  ========

The flip-flops saved 8.5 mW, where the gating table estimates 8.7 mW, and
the tree below the gates 3.4 mW more. The correlator and the mirror stages
keep most of their power, since their registers load on every edge.

Closing run
-----------

We cloned commit 55d7046 into an empty folder beside the locked limits and
ran ``make signoff SIGNOFF_FLAGS=--record`` with only ``PATH`` and ``HOME``
(an empty folder) in the environment. It took 63 minutes on four threads,
and the final DEF is byte for byte the working tree's of run 21e (md5
e2e7afb5).

.. code-block:: text

   SIGNOFF PASS maltonic_wfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS maltonic_wfs_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  goals        7 of 7 items passed
   mutants all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   sram lead: PASS
   views: PASS

Every own check passed and refused its bad case, and ``make signoff`` ended
with status 0. ``make views-compare`` (within 9 ps), ``make lef-compare``
against release 3.0's abstract (built from the layout of commit 29bb7da;
equal but antenna figures, 393 of 438 pins) and ``make signoff-bist`` at
both grades followed and passed, in eight minutes. The record was
committed as 5d5189f, and ``signoff run --release`` on it with its own
output folders passed at 130 MHz and 115 MHz (30 passed each, record 21
of 21, about 17 minutes each), with the same figures.

Before and after
----------------

Release 3.0's column is run 20_release_3_0. Slack, power and drop are
sign-off's; power figures are estimates at the typical corner.

================================  ====================  ====================
figure                            release 3.0           release 4.0
================================  ====================  ====================
power at 115 MHz                  42.48 mW              30.47 mW (-28%)
power at 130 MHz                  47.91 mW              34.40 mW (-28%)
``clock_power_mw`` 115, 130 MHz   9.84, 11.08           6.62, 7.46
``sequential_power_mw``           22.25, 25.09          13.78, 15.56
``combinational_power_mw``        7.93, 8.97            7.61, 8.61
``macro_power_mw``                2.46, 2.78            2.46, 2.78
power during BIST, 115, 130 MHz   111.5, 125.7 mW       100.5, 113.3 mW
IR drop, worst rail, 115 MHz      0.260%                0.231%
IR drop, worst rail, 130 MHz      0.293%                0.260%
IR drop during BIST, 115, 130     0.348%, 0.393%        0.308%, 0.347%
setup WNS at 115 MHz              +1.176 ns             +1.231 ns
setup WNS at 130 MHz              +0.173 ns             +0.228 ns
TNS                               0                     0
hold WNS, fast                    +0.047 ns             +0.072 ns
worst gate check, 130 MHz         --                    +0.593 ns setup,
                                                        +0.236 ns hold
skew ``clk_core``, ``test_clk``   0.266, 0.266 ns       0.376, 0.376 ns
skew ``pclk``, ``tck``            0.070, 0.088 ns       0.088, 0.104 ns
SRAM clock lead                   0.208 to 0.434 ns     0.248 to 0.468 ns
cell area, utilisation            600,438 um2, 52.57%   577,685 um2, 52.00%
clock gates                       3                     81 (78 added)
chains, lockups                   558 to 559, 3         560 to 561, 3
spare groups, cells               46, 690               48, 720
BIST cycles                       5,325 RTL, 5,322      5,325 RTL, 5,322
                                  gates, 5,356 at       gates, 5,356 at
                                  130 MHz               130 MHz
band latency                      964 (945 to 968)      964 (945 to 968)
mutants                           30 of 30, 19 of 20    27 of 30, 19 of 20
line, branch coverage             99.5%, 96.6%          99.6%, 96.4% (own
                                                        bench); 100%, 99.8%
================================  ====================  ====================

Failed or unchecked
-------------------

- Mutants are worse than release 3.0's, which the target did not allow.
  Two survivors force an SRAM read gate open (bank 4's ``read_done`` stuck
  at 1, and band buffer 2's BIST read term with ``bist_men`` stuck at 1),
  one holds a gate's test pin low (``u_updater.u_stage_gate``). Sign-off
  draws and simulates its mutants on Yosys's netlist, which keeps no
  assertion, so the power-intent assertions that fail the bench on a
  forced-open gate catch none of them, and its proof cuts the macros out
  and cannot set them aside. An open read gate would show only as a stale
  word after ``scan_mode`` falls without a read, which the locked testbench
  never does; the test pin only in shift. The extra TAP testbench reaches
  neither. The draw was not changed.
- Branch coverage by the design's own bench fell from 96.571% to 96.436%:
  48 covered enable branches went with the gates, and the 17 uncovered
  ones are release 3.0's but one fewer. The extra TAP bench covers 16 of
  them, but sign-off counts only the design's bench at a release.
- The spare plan has 48 groups, not 46 (floorplan note, section Spare
  cells).
- Sign-off's ``rtl`` check rested 295 of 4,541 registers' next states on
  64 random runs of 20,000 cycles, with no difference, not on a proof.
- The power figures are estimates (typical corner, activity without cell
  delays), and the gating table's savings are estimates by a per-flip-flop
  figure.
- The gate checks are read from the flow's extraction; sign-off times them
  within its ``slack`` check at both grades but names no gate figure.
