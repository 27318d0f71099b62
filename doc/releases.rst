Releases
========

Each release is signed off from a commit of its own, and later commits
change only what a later release needs. This note keeps each release's
status, targets and open items as they stood when it was signed off, and
says how to build an older release from its commit.

Release 5.1
-----------

Release 5.1 is signed off on commit 4cbb6c4 under all four configurations.
It mends two defects of release 5.0's RTL (design review, RV-25 and RV-26)
and lays the mended netlist out again in both outlines, with release 5.0's
targets and limits. The IDCODE stays ``0x5574_6001``, and every cycle
figure at full rate is release 5.0's. Three flow settings changed with the
new layouts (run 23_release_5_1): both layouts repair their routed timing
on the corners' extraction, the SRAM lead stage reaches 500 um and measures
each lead again after the idle tree buffers go, and the floorplan's growth
allowance is 1.38.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` from a clean
checkout of commit af1b1d5, with an empty build folder and only ``PATH``
and an empty ``HOME``, built both layouts from one netlist and ended in
SIGNOFF PASS under the four configurations (29 passed each) after 112
minutes. Every own check passed on release 4.0's layout and refused its
bad case, and so did every one on the compact layout but the SRAM lead
check (band buffer 1 at 0.501 ns against 0.5 ns), so ``make signoff``
ended with status 2. Commit 099ff48 mends the lead stage and leaves
release 4.0's layout byte for byte. From a clean checkout of it the
compact layout passed sign-off under its two configurations with
``--record`` (29 passed each) and every own check, each refusing its bad
case. Commit 4cbb6c4 holds the record of both runs. Views compared with
the flat blocks within 8 and 30 ps, both abstracts compared equal to
release 5.0's but for antenna figures, and the BIST power and IR runs
passed on both layouts at both grades. Release runs of sign-off
(``--release``) on commit 4cbb6c4 passed under all four configurations
(30 passed each, record 21 of 21). The figures are in the README and in
run 23_release_5_1.

Open items and known weaknesses, besides those of release 5.0 that the
RTL change does not touch:

- Mutants: 27 of 30 overall and 19 of 20 in control logic. The survivors
  overall are release 4.0's three. The control survivor holds the band
  port's phase term for the updater's held read word at 0. The updater
  takes its word on phase 0 of every slot, where the fresh word is always
  chosen, so the held word reaches no output outside scan shift.
- No single ``make signoff`` over both layouts ran at commit 099ff48
  (README, Open items).
- The IDCODE does not tell release 5.1 from releases 4.0 and 5.0.
- The bench builds ``OFFSETS`` = 9 only, and the scan part of
  ``breaks_scan_fit`` aims at a ``sum_valid`` cycle that the specification
  does not give (design review, Release 5.1).

Release 5.0
-----------

Release 5.0 is signed off on commit 7a35775 under all four configurations.
It adds a compact layout of release 4.0's RTL and netlist, 2,284.8 x
1,523.3 um (3,480,436 um2, 20% below release 4.0's die), beside release
4.0's layout, which the same make still builds byte for byte. Both carry
the IDCODE ``0x5574_6001``. The compact layout's derivation is in
*Floorplan, power grid and scan*, section Compact layout, and its use in
*Integration notes*.

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
06ab522, with an empty build folder and only ``PATH`` and an empty
``HOME``, built both layouts from one netlist and ended in SIGNOFF PASS
under ``signoff/maltonic_wfs.toml``, ``signoff/maltonic_wfs_130.toml``,
``signoff/maltonic_wfs_compact.toml`` and
``signoff/maltonic_wfs_compact_130.toml`` (29 passed each), with every own
check passing and refusing its bad case on both layouts, status 0, 133
minutes. Its record equals the committed one. Views compared with each
flat block within 9 and 5 ps, release 4.0's abstract compared equal to
release 4.0's with its antenna figures, and the BIST power and IR runs
passed for both layouts at both grades. Release runs of sign-off
(``--release``) on commit 7a35775 passed under all four (30 passed each,
record 21 of 21). The figures are in the README and in run
22_release_5_0; the open items are the README's.

Release 4.0
-----------


Release 4.0 is signed off on commit 5d5189f at both grades. It is a
full-layer revision of release 3.0's function in release 3.0's outline,
with release 3.0's macro places, pins, power grid and spare rules, so that
the abstract compares equal but for its antenna figures. It clocks 3,285
of its 4,541 flip-flops through 81 clock gates, 78 of them new, each of
which loads its registers in exactly the cycles in which release 3.0
loaded them. The IDCODE reads ``0x5574_6001`` (version 5).

=======  =========  =================================  ======================  ===========================
grade    period     sign-off configuration             setup, hold (slow,      power, peak workload
                                                       fast)                   (estimate)
=======  =========  =================================  ======================  ===========================
115 MHz  8.695 ns   ``signoff/maltonic_wfs.toml``      +1.231 ns, +0.072 ns    30.5 mW (goal 34.0,
                                                                               release 3.0 42.5)
130 MHz  7.692 ns   ``signoff/maltonic_wfs_130.toml``  +0.228 ns, +0.072 ns    34.4 mW (goal 38.3,
                                                                               release 3.0 47.9)
=======  =========  =================================  ======================  ===========================

The power falls by 28% at both grades, where 20% was the target: the
flip-flops' power from 22.3 to 13.8 mW at 115 MHz and the clock tree's from
9.8 to 6.6 mW. The SRAM read registers are clocked only after a read of
their macro, and the other gated registers only in the cycles in which
they load. No cycle was added, so every cycle figure and every event time
of the testbench's model is release 3.0's (*Maltonic-WFS slope processor
slice: specification*, section Release 4.0).

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
55d7046, with an empty build folder and only ``PATH`` and ``HOME`` (an empty
folder) in the environment, built release 4.0 from the RTL and ended in
SIGNOFF PASS at both grades (29 passed each; frozen, rebuilt, levels,
faults and record not applicable), with both power goals met. Every own
check passed and refused its bad case, and ``make signoff`` ended with
status 0 after 63 minutes. The views were compared with the flat block
within 9 ps, the abstract compared equal to release 3.0's but for antenna
figures, and the BIST power and IR runs passed at both grades. Commit
5d5189f adds the figures that the run recorded in runs/signoff.csv, and
release runs of sign-off (``--release``) on it passed at both grades
(130 MHz and 115 MHz: 30 passed each, record 21 of 21). The runs are in run 21_release_4_0. Sign-off covered
``func``, ``mbist``, ``shift`` and ``capture`` at the slow, typical and
fast corners, and the design is flat, so this timing is the block's flat
timing. Later commits change documents only.

Release 3.0 (commit 29bb7da, signed off on e314610), releases 2.0 (commit
adea86f) and 2.1 (commit ca15b9a), and releases 1.0 (commit 68b3f83) and
1.1 (commit 4f81ba3, whose design is that of commit 10412d5) are signed off
as well and are built from their own commits (section Earlier releases).
Release 2.1 is release 2.0's routed database with three spare gates wired
in by a metal-only ECO. Release 4.0 keeps the spare rules and the generic
ECO stage for the next metal fix.

Open items and known weaknesses:

- Mutants: sign-off's draw catches 27 of 30 overall and 19 of 20 in control
  logic, against release 3.0's 30 of 30 and 19 of 20, so the target "no
  worse than release 3.0" is missed. Two survivors open an SRAM read
  register's gate (``read_done`` stuck at 1, and a BIST read term stuck at
  1) and one holds a gate's test pin low. An open read gate reloads the
  macro's unchanged output, which shows at no port in the runs that the
  locked testbench makes; it would show only as a stale word after
  ``scan_mode`` falls without a read. The wrappers' power-intent assertions
  fail the bench on such a gate (seen on forced-open copies), but sign-off
  simulates mutants on a netlist without assertions, and its proof leaves
  these mutants undecided since the macros are cut out. The held test pin
  shows only in shift. We tried the assertions, an extra testbench (which
  reaches no read register) and a reading of each survivor; none gives a
  test through the ports, and the draw is not changed.
- Branch coverage by the design's own testbench is 96.4% (460 of 477),
  against release 3.0's 96.6% (507 of 525): the gates removed 48 enable
  branches that were all covered, and the uncovered ones (the TAP's pause
  states and one scheduler branch) are release 3.0's. An extra testbench for
  the TAP's pause and exit states brings it to 99.8% in ``make signoff``,
  but sign-off counts only the design's own bench at a release. Line
  coverage rose from 99.5% to 99.6%.
- The spare plan has 48 groups (720 spares, 144 ties) where release 3.0 had
  46: the TAP's 123-bit data register now spreads over 1.5 by 1.0 mm on the
  placement, toward the BIST collars, and its domain takes five groups
  instead of three (four at best by an exact cover). Every register is
  within 310.6 um of a spare gate of each kind and 329.9 um of a spare
  flip-flop of its clock.
- Some enables come from deep logic, the peak fit's best-sum compare and
  the noise estimator's divide start; the worst gate check is +0.593 ns at
  130 MHz. No enable had to be computed a cycle early.
- The routed timing margin at 130 MHz is +0.228 ns at the correlator's
  products, whose launch registers sit at the late end of a clock tree that
  the gated subtrees widen to 0.6 ns. A change of the RTL or of the flow
  moves these paths by up to 0.2 ns, so every such change needs a full
  sign-off at 130 MHz.
- Hold at the fast corner is +0.072 ns, at the SRAM data inputs. The flow
  repairs hold with margins of 0.1 ns before and 0.08 ns after detailed
  routing, on its own extraction.
- The template read-back compares the banks' contents at the end of one
  workload run, without delays; a wrong write that a later one overwrites
  is not seen.
- BIST_START after a scan test without a ``rst_core_n`` pulse has no
  defined outcome. The interface note forbids it, and no run tests it.
- The ``scan_status`` and ``scan_request`` runs hold every clock while they
  step ``scan_mode`` and ``scan_en``. A ``scan_en`` pulse with ``scan_mode``
  low and the clocks running is not run.
- In the RTL there are no chains, so with ``scan_mode`` and ``scan_en``
  high the gated registers load their functional data where release 3.0's
  RTL held them. In the netlist every flip-flop shifts in both releases.
- The spare reach is a straight Manhattan distance, and its delay is that
  of an unbuffered wire of that length.
- The record stage's held tag, loaded in cycles without ``fit_valid``,
  changes no output; ``make check-record-tag`` proves it by k-induction,
  with each clock gate folded into its flip-flops' enables.
- The ``rtl`` check rested 295 of 4,541 registers' next states on random simulation (64 runs of 20,000 cycles, no difference) in
  run 21_release_4_0, not on a proof. The count varies from run to run.
- Only ``OFFSETS`` = 9 is built and simulated.
- The stuck-bit model is the template banks' model in sign-off's bench, and
  equals the kit's model unless ``+stuck_bank`` names a bank.
- The Liberty views leave out the arcs that the integration notes list, and
  serve both grades.
- Power is taken at the typical corner on a simulation without cell delays,
  so the power figures are estimates, and so are the gating table's savings.
- Metal5 carries supply only over the macros and the ring; the standard-cell
  rails are fed from TopMetal1 straps by via stacks (floorplan note).
- The kit's density rules are not run, and the GDS has no metal fill.
- No ATPG was run. Scan is checked by shifting a pattern through all eight
  chains on the routed netlist, not by a fault-coverage figure.
- No design review finding is open but RV-19's mutant figure above, and no
  sign-off item is pending.

Targets and results of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~


The figures are release 4.0's and come from run 21_release_4_0: sign-off's
from its release runs on commit 5d5189f, which gave the same figures as
``make signoff`` on commit 55d7046, and the own checks' from that ``make
signoff``. They are sign-off's unless marked, and bench figures are the
sign-off bench's, on the RTL. Skew is check-skew's, on sign-off's slow
extraction. The run record sets them beside release 3.0's.

=============================  ======================  ======================  ================================
item                           target                  result                  from
=============================  ======================  ======================  ================================
power, peak workload,          at most 38.3 mW         34.4 mW (estimate)      sign-off ``power``, goal,
130 MHz                                                                        typical corner
power, peak workload,          at most 34.0 mW         30.5 mW (estimate)      sign-off ``power``, goal
115 MHz
setup slack at 130 MHz         0 ns or better          +0.228 ns (func)        sign-off ``slack``, slow corner
hold slack at 130 MHz          0 ns or better          +0.072 ns (fast)        sign-off ``slack``, every mode
setup slack at 115 MHz         0 ns or better          +1.231 ns (func)        sign-off ``slack``, slow corner
hold slack at 115 MHz          0 ns or better          +0.072 ns (fast)        sign-off ``slack``, every mode
clock gate checks, 130 MHz     0 ns or better          +0.593 ns setup,        sign-off ``slack``; flow's
                                                       +0.236 ns hold          final gate report
cycles per subaperture         at most 64              64                      bench ``workload``
band latency                   at most 1,100 cycles    964 (945 to 968)        bench, all runs
mirror pass-through            exactly 2 cycles        2                       bench, every cycle
BIST, 12 macros                under 6,000 cycles      5,325 RTL, 5,322 gates  bench ``tap``, check-bist
                                                       at 115 MHz; 5,356 RTL
                                                       at 130 MHz
IDCODE                         ``0x5574_6001``         ``0x5574_6001``         bench ``tap``, ``scan_status``
updated templates read back    equal to the model      4,096 words equal,      check-template-readback
at 130 MHz                                             RTL and netlist
IR drop, peak workload,        2% a rail at 1.25 x     0.231% VDD, 0.196% VSS  sign-off ``ir``, 5 points a rail
115 MHz                        peak power, held as
                               1.6% at peak power
IR drop, peak workload,        as above                0.260% VDD, 0.222% VSS  sign-off ``ir``, 130 MHz
130 MHz
IR drop, during BIST           recorded                0.308%, 0.271% at        ``make signoff-bist``
                                                       115 MHz; 0.347%,
                                                       0.305% at 130 MHz
power, during BIST             recorded                100.5 mW at 115 MHz,    ``make signoff-bist``, typical
                                                       113.3 mW at 130 MHz
                                                       (estimates; release
                                                       3.0 111.5, 125.7)
die, outline                   release 3.0's,          2,557.0 x 1,704.8 um,   sign-off ``goals``,
                               2,557.0 x 1,704.8 um    4,359,054 um2           ``make lef-compare``
utilisation                    52%, 51% to 53% with    52.00%                  check-util
                               spares
SRAM clock lead                at most 0.5 ns          0.248 to 0.468 ns       check-sram-lead
skew, ``clk_core``             0.6 ns                  0.376 ns (func, mbist)  check-skew
skew, ``pclk``                 0.6 ns                  0.088 ns (func, mbist)  check-skew
skew, ``tck``                  0.6 ns                  0.104 ns (every mode)   check-skew
skew, ``test_clk``             0.6 ns                  0.376 ns (shift,        check-skew
                                                       capture)
hold-buffer area               under 8%                0.97%                   check-holdbuf
scan chains                    8, within 8 flops       560 to 561, 3 lockups   check-scan (shift passes)
outputs after reset            no X                    none unknown            check-reset
line and branch coverage       90%, no worse than      99.6%, 96.4% by the     sign-off ``coverage``
                               release 3.0 (99.5%,     design's bench (100%,
                               96.6%)                  99.8% with the extra
                                                       TAP bench); branches
                                                       missed
mutants caught                 no worse than release   27 of 30, 19 of 20;     sign-off ``mutants``
                               3.0 (30, 19 of 20)      missed
DRC, LVS, antennas             clean                   0, pass, 0              sign-off ``drc``, ``lvs``
router violations              0                       0                       sign-off ``routing``
clock gates added              every group of 8 bits   78 gates, 2,699         ``make gate-duty``,
                               or more with one load   flip-flops              specification
                               condition
cells                          about 31,000            23,881 logic, 34,642    sign-off ``size``, check-util
                                                       function placed
                               (estimate)
spare cells                    46 groups of 15         48 groups, 720, 144     check-spares, check-util
                                                       ties, 11,942 um2
spare reach, every kind        at most 350 um          310.6 um gates, 329.9   check-spares
                                                       um flip-flops
abstract against release 3.0   equal but antenna       equal, antenna figures   ``make lef-compare``
                                                       of 393 of 438 pins
                                                       differ
                               figures
timing views against flat      within 50 ps, func,     9 ps at most            ``make views-compare``
                               shift, capture
hand-off read-back             every view agrees       pass                    check-views
=============================  ======================  ======================  ================================

Earlier releases
----------------

Earlier releases are built from their own commits with the commands of
their time.

- Release 5.0: ``git checkout 7a35775``, then ``make signoff``, and
  ``make views`` and ``make views LAYOUT=compact`` for the views. Its
  abstracts in build/handoff/ and build/handoff_compact/ are the
  references of release 5.1's ``make lef-compare``.
- Release 4.0: ``git checkout 5d5189f``, then ``make signoff``, or ``make
  route`` and ``make views``. Its abstract in build/handoff/ is the
  reference of ``make lef-compare`` for release 4.0's layout at later
  commits, which build the same layout.
- Release 3.0: ``git checkout 29bb7da`` (signed off on e314610), then
  ``make signoff``, which builds it from the RTL and signs off both grades,
  or ``make route`` and ``make views`` for the layout and its views. Its
  abstract in build/handoff/ is the reference of release 4.0's ``make
  lef-compare``.
- Release 2.1: ``git checkout ca15b9a``, then ``make signoff``, which
  builds release 2.0 from the RTL and release 2.1 on its routed database by
  the metal-only ECO (``make route`` and ``make eco``), and signs off both.
  Release 2.1's views are written into build/eco/handoff/; its abstract
  there was the reference of release 3.0's ``make lef-compare``. The build
  folder must be the default one, because the ECO's design description at
  that commit names its patched sources under build/eco.
- Release 2.0: ``git checkout adea86f``, then ``make signoff``, or ``make
  route`` for the layout alone.
- Release 1.0: ``git checkout 68b3f83``, then ``make route`` and
  ``make views`` (build/layout/ and build/handoff/). Its sign-off is
  ``signoff run signoff/maltonic_wfs.toml``, which must come before
  ``make views``, since the views take the IR result from its report.
  ``make signoff`` at that commit does all of it from an empty build, with
  the own checks.
- Release 1.1: ``git checkout 4f81ba3``, then ``make route``, ``make eco``
  and ``make eco-signoff``. ``make signoff`` at that commit builds and signs
  off both releases from an empty build, in the default build folder.

Make gives ``PDK_ROOT`` no default at the commits of releases 1.0 and 1.1,
so it must be set in the environment there (the kit is installed in
/opt/pdk). Every check then runs from the checkout except sign-off's lock
check, which compares the checkout with the locked files beside the working
folder. Those hold release 5.1's files now, so the lock check passes on an
older release only with that release's locked files in place.
