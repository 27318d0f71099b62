Design review
=============

The findings DR-1 to DR-15 came from the review of the plan, and cases R2-1
to R2-5 from a second reading of it. RV-1 to RV-5 came from a reading of the
signed-off layout, its runs, documents, constraints and scripts, with no flow
run. Each was worked through a concrete case, and each has the test or run
that covers it. Bench runs are named by their
``+test=`` plusarg in the testbench (tb/maltonic_wfs_tb.sv).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Band buffer chosen as band number mod 3. Band 15 and the next frame's
       band 0 share buffer 0, so slots 4 to 15 of the bottom row read rows
       that the next frame has already overwritten.
     - high
     - Free-running modulo-3 band pointer, advanced at every band, cleared
       only by ``rst_core_n``, carried in the slot context.
     - bench ``workload``: four frames back to back at full rate, every
       record and the final templates compared with the model
   * - DR-2
     - Metal5 straps only over the lower 38.8 um of each macro leave every
       VDDARRAY! pin (Metal4, 45.5 um to the far edge) unconnected.
     - high
     - Metal5 straps cross the whole macro height, counted in the Metal5
       track budget.
     - CI unconnected-supply check on the placed design; sign-off ``grid``
       and ``macros``
   * - DR-3
     - With a toggle request, ``trst_n`` alone or ``rst_core_n`` alone after a
       BIST run starts another run in mid-traffic and wipes the templates.
     - high
     - Four-phase level request held until done; the core starts only after
       it has seen the request low since its own reset, and only from an
       idle scheduler.
     - bench ``resets``: BIST run, then each reset alone in mid-traffic, no
       second run and records as the model predicts
   * - DR-4
     - "Five taps per rail" read as ten sources would sign off a grid that
       drops four times more on a chip that provides five.
     - high
     - Sign-off with five feed points per rail in all (three north, two
       south), TopMetal1 edge bars, straps budgeted for one-end feed.
     - sign-off ``ir`` with exactly these ``power.sources``
   * - DR-5
     - Configuration switched at ``pix_frame_start`` reaches slots 2 to 15 of
       the previous frame's last band, which have not started yet.
     - medium
     - Switch when the scheduler opens slot 0 of band 0; every slot carries
       its configuration set.
     - bench ``config``: writes in mid-frame and in the last band
   * - DR-6
     - A two-flop release of ``trst_n`` keeps the TAP in Test-Logic-Reset for
       two edges, so a sequence from the first edge loads no instruction.
     - medium
     - ``trst_n`` resets the controller and instruction register directly,
       removal timed against ``tck``.
     - bench ``tap``: IDCODE, BIST_START and SCAN_CONFIG from the first TCK
       edge; sign-off recovery and removal on ``tck``
   * - DR-7
     - The access table let ingest write "the other buffer", which is false
       once slot 0 starts before its band is complete.
     - medium
     - Fixed phases on every buffer, and a slot opens only when every word
       that it reads is written.
     - bench ``workload`` and ``gaps`` with the figure
       ``band_latency_cycles``
   * - DR-8
     - BIST runs all twelve macros at once, about 90 mW, twice the grid's
       design current.
     - medium
     - Grid over the template columns sized for about 85 mA per rail; the
       limit binds the functional workload only.
     - second sign-off configuration running ``power`` and ``ir`` on the BIST
       window of the ``tap`` run: 109 mW and 0.33% drop in run
       11_signoff_pass
   * - DR-9
     - ``test_clk`` drives the large ``clk_core`` tree and the small ``pclk``
       tree, whose insertion delays differ by more than 0.6 ns.
     - medium
     - ``pclk`` tree built to the ``clk_core`` tree's insertion delay.
     - skew script on ``test_clk`` in ``shift`` and ``capture``; sign-off hold
       in ``capture`` at the fast corner
   * - DR-10
     - About 1 ns of SRAM input hold at the slow corner on about 1,650 pins
       costs 4 to 7% of cell area in delay cells.
     - medium
     - Write and BIST data as shared buses delayed once before fan-out;
       macro clocks may lead their launch registers by up to 0.3 ns.
     - hold-buffer area script at the first full pass
   * - DR-11
     - The reason given for three band buffers was wrong: two fit at full
       rate.
     - low
     - Text corrected; the third buffer is slack for pixel gaps.
     - specification, section Band buffer phases
   * - DR-12
     - SRAM power line counted the noise-state macro at 0.75 accesses a
       cycle.
     - low
     - Text corrected to two accesses a slot.
     - none needed
   * - DR-13
     - A fit centred on the middle shift gives -1.5 for the sums 10, 20, 40,
       on the wrong side of the peak.
     - medium
     - Fit only where the peak has both neighbours and negative curvature,
       else the integer slope with a flag.
     - bench ``peaks``: peak at every shift, flat, convex and zero windows
   * - DR-14
     - ``presetn`` a few core cycles after a configuration request could let
       the core take a mix of old and default words.
     - medium
     - Transfer register without reset, held while the request is high; the
       core takes the set in one cycle.
     - bench ``config``: ``presetn`` at each phase of a transfer
   * - DR-15
     - March C- leaves the templates at zero, so every fit is 0/0.
     - medium
     - Records carry INVALID until a template-capture frame and a
       state-clear frame have run.
     - bench ``tap``: functional frames after BIST
   * - R2-1
     - Slot 0 opened at cycle 852 reads its last row near cycle 910; a
       100-cycle gap in ``pix_valid`` after pixel 895 makes it read row 7 of
       band ``b-3``.
     - high
     - A slot opens only after the last word of its window is written.
       The last record then leaves about 990 cycles after the band's last
       pixel.
     - bench ``gaps``: a 100-cycle gap after pixel 895
   * - R2-2
     - Sums over the whole window cover 64, 56 or 49 terms, so a background
       pulls the peak to zero shift (a spot of 300 on 100 displaced by one
       pixel gives 0.17 pixel).
     - high
     - Sum over the 36 interior pixels, for which every shifted template
       value exists.
     - bench ``peaks``: spot on a background displaced by one pixel
   * - R2-3
     - A core reset during a template write can damage a template through
       the macro's input hold window, but later records are not flagged.
     - medium
     - ``rst_core_n`` sets INVALID like a BIST run, cleared only after the
       capture and clear frames.
     - bench ``resets``
   * - R2-4
     - After ``rst_core_n`` alone the core runs on defaults while APB reads
       return the programmed values.
     - medium
     - The core asks for the whole set again after its reset, and ingest
       takes no frame until it arrives; with the APB side in reset the core
       runs on defaults.
     - bench ``resets``
   * - R2-5
     - After an early frame start the scheduler and ingest have no agreed
       recovery, so records stop or bands stay offset.
     - medium
     - Unstarted slots of the broken band are discarded, started ones
       finish, both units resynchronise at band 0, and the pointer advances
       only if a slot of the band had started.
     - bench ``errors``

Review of the signed-off design
-------------------------------

The RTL changes that these findings called for were made after the RTL
freeze, for the findings' reasons, and each run record says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - RV-1
     - The core was 3:2 (2,455.2 x 1,636.7 um), but the ring margins are
       56.7 um north and south and 19.2 um east and west, so the die that
       chip assembly receives was 2,493.6 x 1,750.1 um, an aspect of 1.425.
       The floorplan check tested the core only.
     - high
     - The die is derived at 3:2 on the site and row grid, and the core takes
       the shape left inside the margins at 52% utilisation (die 2,557.0 x
       1,704.8 um). The feed points moved with the outline.
     - floorplan check in CI, which holds the die to 3:2 within one site and
       refuses ``tests/cases/floorplan_die_margins.tcl``; sign-off goal
       ``die_area_um2``; run 13_die_outline
   * - RV-2
     - With ``trst_n`` tied high, ``rst_core_n`` in a BIST run ends the run
       without done. BUSY and the request stay set, Test-Logic-Reset does not
       clear them, and BIST_START sets a level already set, so no memory can
       be tested until power is cycled.
     - medium
     - Test-Logic-Reset clears the request and status as ``trst_n`` does. The
       core holds a refusal of a request that is still high after its reset,
       and the TAP then clears BUSY and sets ABORTED (status bit 122).
     - bench ``resets``: a core reset in a run, ABORTED with BUSY clear, then
       recovery through TMS alone and through ``trst_n``, each followed by a
       complete passing run
   * - RV-3
     - Two mutants survive: a clock gate's test enable stuck at 0, which no
       RTL run shows because none sets ``scan_mode``, and the record's held
       tag loaded in the wrong cycles, which no run reached.
     - medium
     - A bench run sets SCAN_CONFIG through the TAP in mid-frame and checks
       at the record port that the slot streaming at that moment takes the
       products of cycles without enable, and that after Test-Logic-Reset
       and a capture and clear frame every record matches the model again.
       The specification states what the block does with ``scan_mode`` set
       and ``scan_en`` low. The held tag's mutant is unreachable: a
       k-induction proof over the scheduler, correlator, peak fit, noise
       estimator and record stage shows that every record carries the same
       tag with and without it, because the next slot's context arrives at
       least 21 cycles after a record leaves.
     - bench ``scan`` (catches the clock-gate mutant); check-record-tag
       (finished proof, refusing a variant with the weight 32 cycles late)
   * - RV-4
     - The BIST request against a frame's last slot was aimed at a cycle found
       by trial and could miss without failing. INVALID was not checked for a
       slot opening within a few cycles of its clearing event.
     - low
     - The bench predicts the cycle in which the core's hold begins in
       simulation, where the request's synchroniser takes two core edges, and
       aims the request so that slot 255 opens exactly then, or one cycle
       later, and fails if either outcome differs. In silicon the hold can
       begin one edge later (specification, section Memory BIST). The
       specification gives the exact slot opening times and the first slot
       without INVALID, and the model predicts every opening.
     - bench ``tap``: both aimed cases; bench ``config``: six cases on either
       side of each clearing event, with INVALID compared on every slot of
       every run
   * - RV-5
     - The README gave skew for ``test_clk`` only, the size estimate of about
       31,000 cells without the measured count, and the IR limit not as the
       requirement states it.
     - low
     - check-skew reports every clock in func, mbist, shift and capture; the
       utilisation check counts the routed cells by class; the README and
       the specification give both, and the IR row states 2% at 1.25 times
       the peak power, held as 1.6% at the peak power.
     - check-skew and check-util in ``make signoff``; the README's table

Review of release 1.0 for integration
-------------------------------------

Release 1.0 was read again as chip integration and the test program use it.
The block was frozen, so the fix below was made as an ECO on release 1.0's
routed database (release 1.1), with its RTL and testbench changes as
patches. Release 2.0 takes both changes into rtl/ and tb/ and builds a new
layout from them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - RV-6
     - A BIST run with a stuck bit in template bank 2 ends with DONE and the
       FAIL bit of memory 5 set. ``rst_core_n`` is then pulsed, as a test
       program may do between steps. The core reset cleared the results but
       not DONE, so BIST_STATUS read DONE with every FAIL bit and address at
       zero, a pass for a memory that failed.
     - high
     - The 120 result registers lose their reset, so the results stay from
       done until the next run clears them, and DONE always shows the run's
       own results. The TAP is unchanged. A results-valid level crossing to
       ``tck`` was not taken, because a status captured in the two or three
       ``tck`` cycles before the TAP saw the level fall would still have
       read DONE over cleared results. The specification states the
       outcome of a core reset before, during and after done. Since release
       2.0 the change is part of the RTL, and the layout is built from it.
     - ECO testbench, run ``bist_status`` (in sign-off's bench): a passing
       run and a failing one (with ``scan_mode`` set every memory fails)
       across a core reset, a core reset in the first core cycle after DONE,
       and core resets just before and just after the TAP takes done; run
       ``bist_stuck`` (``make eco-bench``): memory 5 fails, the failure is
       kept across a core reset and reported again by a second run, and a
       BIST_START right after a release reaches ABORTED and DONE. The new
       checks fail on release 1.0's RTL where it differs
       (``make eco-bench-old``); the eight runs of release 1.0 pass
       unchanged; sign-off of the ECO configuration (runs 16_eco and
       17_release_1_1). Since release 2.0 both runs are part of the
       testbench, ``bist_status`` in sign-off's bench and ``bist_stuck`` in
       ``make bench-stuck`` (CI step bist-stuck).
   * - RV-7
     - Chip integration closes scan shift and capture at the top on
       ``test_clk``, and the Liberty views modelled func and mbist only, so
       the chip could not time its scan paths against the block.
     - low
     - Views for shift and capture at every corner, each written in a session
       of its own. The view writer put the ``pclk`` tree's arcs under
       ``clk_core`` when ``test_clk`` is on both pins, so the test views
       are written with a clock of the same waveform on ``pclk``. The
       integration notes list the arcs still left out (``scan_en``, whose
       value each mode fixes). Release 2.0 keeps this views flow unchanged
       and writes its views from the new layout.
     - ``make views-compare``: every port of every view within 50 ps of the
       flat block in func, shift and capture at three corners;
       ``make check-views`` reads every view back

Release 2.1
-----------

Release 1.1 left one case open (RV-8). Its first patch also let
``scan_mode`` clear DONE, so that a BIST run made with ``scan_mode`` set, as
a test program may make it, never reported DONE. That part was withdrawn
(run 16_eco), and release 2.0 asked for BIST_STATUS to be read before the
scan test instead. Release 2.1 fixes RV-8 as a metal-only ECO on release
2.0's spare cells. RV-9 to RV-11 came from a review of the release 2.1
plan against the requirements and release 2.0's documents, RTL,
constraints and spare scripts, and the plan was fixed as below. The runs
``scan_status`` and ``scan_request`` are added to the testbench by
``eco/tb.patch`` and named by their ``+test=`` plusarg in
``eco/design.json``, the ECO's sign-off bench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - RV-8
     - A BIST run with a stuck bit in template bank 2 ends with DONE and the
       FAIL bit of memory 5 set. The test program then runs the scan test
       (``scan_mode`` set, patterns shifted through the chains on
       ``test_clk``, ``tck`` held) and reads BIST_STATUS afterwards. DONE is
       still set, and FAIL and the addresses show what the last shift left
       in the result registers, which can be all zero, a pass for a memory
       that failed.
     - medium
     - Closed in release 2.1. DONE takes ``trst_n`` and not (``scan_mode``
       and ``scan_en``) as its asynchronous reset, made of the spares
       ``spare_tap2_nand2_2`` and ``spare_tap2_and2_1``. A scan shift clears
       DONE, and FAIL and the addresses then read zero. A run in scan mode
       with ``scan_en`` low still reports DONE, and DONE survives
       SCAN_CONFIG written back to 0 and a core reset. The path is constant
       by case analysis in every mode and takes no timing exception.
     - bench ``scan_status`` (stuck bit in template bank 2 through the
       fault-injecting SRAM model that ``+stuck_bank`` selects): DONE, then
       each combination of ``scan_mode`` and ``scan_en`` with the clocks
       held, DONE cleared only when both are high; a scan test with DONE
       set; a run in scan mode after it, whose DONE survives SCAN_CONFIG
       written back to 0 and a core reset; the IDCODE value. It fails on
       release 2.0's RTL (``make eco-bench-old``) and final netlist
       (``make eco-gate-old``).
   * - RV-9
     - A BIST request pending across the scan test, or a BIST_START after it
       without a core reset, reports DONE over shifted results. The last
       unload can leave the sequencer in RUN past QUIET, where the collars
       are cleared, with ``armed`` set again three core cycles after scan
       mode ends. A later BIST_START starts no run, the partial run reaches
       DONE, and DONE sets with FAIL clear for a memory that failed. If BUSY
       was set when the scan began, the unload can leave the sequencer in
       DONE with the request high, and DONE sets within four ``tck`` edges
       of leaving scan mode. Clearing DONE alone covers neither case.
     - high
     - ``bist_req`` takes the same reset as DONE, at no cell cost, so a
       shift drops a pending request as Test-Logic-Reset does. The
       interface states that ``tck`` is held during every shift and that
       ``rst_core_n`` is pulsed after the last shift and before the next
       BIST_START, and gives the outcome of each case.
     - bench ``scan_request``: BIST_START in scan mode, a scan test with the
       run pending, no DONE, BUSY or ABORTED afterwards, not even once the
       run would have ended; then a core reset and BIST_START, a complete
       run that reports the stuck bit. It fails on release 2.0's RTL and
       final netlist as above. BIST_START after a scan test without the
       core reset is not run, since its outcome is not defined.
   * - RV-10
     - Nothing checked the RV-8 wiring on the ECO netlist. Equivalence is
       proved with ``scan_en`` held at 0, where the new reset equals
       ``trst_n``, so a spare input left on its tie or put on the wrong net
       would pass, and the gate-level BIST and chain runs never raise
       ``scan_en`` with DONE set.
     - medium
     - The new runs are sign-off bench runs, so sign-off's gate simulation
       runs them on the ECO's netlist, and each fails on release 2.0's
       final netlist as well as its RTL. The specification and the
       integration notes state that equivalence covers the IDCODE bit and
       not the reset term.
     - ``scan_status`` and ``scan_request`` in the ECO's sign-off bench;
       ``make eco-gate`` on the ECO's final netlist; ``make eco-gate-old``
       and ``make eco-bench-old``
   * - RV-11
     - ``check-spares`` held every ``spare_`` cell to the free rules, so a
       used spare failed it unless renamed, and a rename reads as cells
       removed and added in the frozen comparison, against the ECO's target
       of none.
     - low
     - Used spares keep their names. ``check-spares`` takes
       ``eco/spare_edits.txt`` and holds the used spares to their wiring
       (unmoved, dont_touch, inputs off the ties, outputs loading the fix),
       the rest to the free rules, and gives the reach over the free spares
       left. A fix net that would pass the fanout limit of 8 takes a spare
       buffer, and the ECO stage checks the limit (no net of release 2.1
       reached it).
     - ``check-spares`` in the ECO's tree; ``check-spares-used-bad`` refuses
       release 2.0's own database with the ECO's list; sign-off's frozen
       check and goals ``cells_added`` and ``cells_removed`` at 0 in run
       19_release_2_1

Release 3.0
-----------

RV-12 to RV-17 came from a review of the plan for the 130 MHz grade against
the requirements, release 2.1's sign-off reports and its area. Release 2.1's
runs ``scan_status`` and ``scan_request`` are now part of the testbench and
of design.json. Figures name run 20_release_3_0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - RV-12
     - Register-based fixes of the correlator overrun the outline's area
       headroom: a second multiply stage (360 flip-flops, 22,860 um2) and
       carry-save accumulation (306 flip-flops, 19,430 um2) together reach
       53.3% of the core before any upsizing, where utilisation is held to
       52% within one point.
     - medium
     - The classes were fixed in logic first. The correlator multiply takes
       new registers (24 flip-flops, three copies of its pixel operand). The
       updater's stage register moved in front of its product and now holds
       26 bits of difference and gain where synthesis had kept the 16
       product bits that are read, so it adds 10 flip-flops: two classes
       take registers, against the plan's one, 34 flip-flops and about
       2,160 um2 in all. The rest met after synthesis at 130 MHz.
     - ``check-util`` at placement and after routing, with its area table
       by class: 51.96% after placement, 52.57% after routing
       (600,438 um2 of standard cells, release 2.1 587,385 um2); the
       specification's section Size gives the routed classes
   * - RV-13
     - Carry-save accumulation cannot be "no cycle added": the peak fit
       reads ``sum_values`` directly in its peak scan and fit operands, and
       each read would need a 34-bit carry-propagate add.
     - medium
     - Carry-save accumulation was not used. The accumulate class met as a
       plain adder after synthesis at 130 MHz, with no cycle added.
     - sign-off ``slack`` at 130 MHz, with the peak fit endpoints timed on
       sign-off's slow extraction in func: ``u_divider.divisor``
       +0.341 ns, ``held_denominator`` +0.444 ns, ``held_numerator``
       +1.019 ns, ``peak_x`` +0.855 ns, ``best_sum`` +0.795 ns, and
       ``sum_values`` itself +0.922 ns; sign-off's own WNS at 130 MHz is
       +0.173 ns, at a template read
   * - RV-14
     - The updater's added cycle was counted on the latency path and missed
       on the write schedule: word w is written in cycle 21 + 4w from data
       registered two cycles before, so one added product stage fits with
       no cycle to spare and a moved ``WRITE_ARM`` breaks the locked
       ``TEMPLATE_WRITTEN`` of 164.
     - low
     - No stage was added. The stage register now holds the difference and
       the gain, and the product is formed after it with the sum, in the
       cycle that formed the sum; ``WRITE_ARM`` and every write cycle are
       unchanged.
     - bench ``resets`` (the template-edge and invalid-flag cases, with
       ``template_edge(TEMPLATE_WRITTEN + 4, 0)``) at both grades on the RTL
       and, in sign-off's gate simulation, on the final netlist;
       ``check-template-readback``: 4,096 words of 256 updated templates
       read back from the banks after the workload run at 7.692 ns, equal to
       the model's on the RTL and on the final netlist;
       ``check-template-readback-bad`` refuses the product with the unstaged
       gain
   * - RV-15
     - Added cycles meet the updater's phase-locked start: a third cycle
       before ``peak_valid`` starts the updater at 86 instead of 82 and moves
       every template write by 4 cycles, which the locked testbench refuses.
     - medium
     - No cycle was added before ``peak_valid``, and the peak scan was
       fixed in logic (by synthesis at 130 MHz). The specification gives the
       cycle budget.
     - bench ``resets`` invalid-flag and template-edge cases on the RTL and
       the final netlist at both grades; band latency 964 cycles and
       ``peak_valid`` timing unchanged (sign-off's bench figures)
   * - RV-16
     - The IR share that the integration notes give the chip changes with
       the grade: about 0.32% of the chip's 2% at 115 MHz, about 0.38% at
       130 MHz, so a chip grid kept at 1.68% totals more than 2%.
     - low
     - The integration notes give each grade's share, and a swap of the
       130 MHz grade is conditional on the chip grid's share that is left.
     - sign-off ``ir`` at 130 MHz; ``check-ir-handoff`` writes
       ``ir_drop.txt`` and ``ir_drop_130.txt``: 0.260% at 42.5 mW at
       115 MHz and 0.293% at 47.9 mW at 130 MHz (estimates), shares of
       0.32% and 0.37% of the chip's 2% (integration notes, section
       Supplies)
   * - RV-17
     - Counting slips in the plan: 83 endpoints fail at 7.692 ns, not 80,
       and mbist takes the func constraints, so its worst path is the
       correlator multiply, not the template read.
     - low
     - Text corrected in the specification's section Release 3.0, which
       gives 83, and the mbist constraints are the func ones at each grade.
     - text; sign-off ``slack`` reports func and mbist with the same worst
       path at each grade

Release 4.0
-----------

RV-18 to RV-20 came from a review of the plan for the clock-gating
release against the requirements and release 3.0's sign-off reports.
Figures name run 21_release_4_0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - RV-18
     - The new test-enable net is constant in every mode, like ``scan_mode``'s
       fanout and the spare gates' tied inputs, so the flow repairs no slew
       on it, and sign-off's electrical check would fail on a small driver of
       a long wire as it did in release 3.0's run 20f (2.64 ns against
       2.51 ns).
     - medium
     - Release 3.0's span rule (773 drivers upsized on every net) is gone.
       Design repair bounds every net's wire to 600 um a stage at placement,
       and after the timing repairs on the global routes every size 1 or 2
       driver of a constant net over 150 um takes size 4 (329 drivers). The
       AND with ``scan_mode`` stays for its timing reason, and the interface
       note keeps ``scan_en`` low in functional use.
     - sign-off ``electrical`` at 115 and 130 MHz, clean; the flow's
       ``5_1_constant_nets.txt`` lists 1,603 constant trees with their
       longest stage, worst far-sink slew 0.562 ns on the test-enable net
       (79 sinks, 19 stages, longest stage 1,114 um on a ``sg13g2_buf_4``)
       and 0.444 ns on ``scan_mode``'s 740 sinks (run record, section
       Constant nets)
   * - RV-19
     - Opening an SRAM read register's gate changes no output, because the
       macro's output changes only on a read, so a mutant that forces the
       gate open survives; the same holds for other gates whose extra loads
       nothing uses.
     - low
     - Each SRAM wrapper asserts its power intent (the read register is
       clocked only after a read or in scan mode), and so do 22 other gates
       whose opening left every bench run passing, the template return and
       BIST step gates among them. The draw is not changed.
     - each assertion failed on a copy with its gate forced open (run record,
       section Gates and their tests); sign-off ``mutants``: 27 of 30 and
       19 of 20, against release 3.0's 30 of 30 and 19 of 20. Sign-off
       simulates mutants on Yosys's netlist, which holds no assertion, so
       the assertions catch no mutant there; two survivors open a read
       gate and one holds a gate's test pin low. This is open (README).
   * - RV-20
     - The plan's saving was understated (a flip-flop behind a closed gate
       takes almost nothing) and its reserve, the template and window taps,
       was empty, since the window stream runs in 98% of cycles.
     - low
     - Text corrected, the target set at 20% (38.3 mW at 130 MHz, 34.0 mW
       at 115 MHz), the taps left on the free-running clock.
     - sign-off ``power`` and its goal at both grades: 34.4 mW at 130 MHz
       and 30.5 mW at 115 MHz (estimates), with the instance breakdown
       before and after in the run record

RV-21 to RV-24 came from a review of the plan for the compact derivative
against the requirements and release 4.0's sign-off reports. Figures name
run 22_release_5_0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - RV-21
     - The compact core (373 rows of 4,680 sites, 3,167,289 um2) holds the
       twelve macros and release 4.0's routed cells at 65.8%, while the
       floorplan check failed any planned utilisation off 0.52 by more than
       0.01 and any placed one over 0.53, so the first compact run would
       have failed CI.
     - high
     - The 52% stays release 4.0's layout's target. The floorplan check and
       the utilisation check take each layout's own target (0.52 and 0.658)
       and hold it within one point.
     - floorplan check on both layouts in CI (compact: planned 0.650,
       placed 0.651, failures 0); check-util 52.00% and 65.96%
   * - RV-22
     - A 75 um bank channel leaves about 259 usable horizontal tracks for
       about 254 signals (98%), and release 4.0's 103.5 um channels still
       showed overflow at their mouths.
     - medium
     - The signal list is one shared write bus. The channel is 80 um (80.82
       um on the row grid, about 276 usable Metal3 and Metal5 tracks, 92%
       full) and the gap 56 um (58.14 um, about 190 tracks for 136 nets),
       both derived in the floorplan note with the capacity cuts, and both
       were judged on the global route's congestion map before the outline
       was fixed.
     - global route of the compact layout: 40 tracks over on 37 gcell
       edges and none short after repair, 6 of them at the lower channels'
       mouths (run record, section Floorplans); router violations 0;
       sign-off ``routing`` passed on the compact layout at 130 MHz (6 of 6)
   * - RV-23
     - With release 4.0's channels and gap the column, the band buffer row,
       the noise state macro, their halos and 40 um of rows need 1,492 um
       against a 1,409.9 um core, and the row rounding of each gap adds up
       to 3.78 um more.
     - medium
     - The noise state macro stays centred on the south edge under both
       columns, the band buffers on the north edge, and the column is cut
       by 104 um through the track-count widths of RV-22. With the rounding
       92.2 um stay above the column and 92.9 um below it. A 100 um
       channel does not fit, and the floorplan stage refuses it.
     - floorplan check on the compact placement, which measures the placed
       macros (channels 80.82 um, gap 58.14 um); the 100 um trial stops at
       the floorplan stage (run record)
   * - RV-24
     - 3,490,000 um2 is 19.94% below release 4.0's die, the track count
       used a 0.48 um pitch, and 65.6% was taken on the unrounded core.
     - low
     - The goal is 3,487,000 um2, the die on the grid 2,284.8 x 1,523.3 um
       (3,480,436 um2), tracks at 0.42 um, and 65.8% on the rounded core.
     - sign-off ``goals`` on both compact configurations (die area); the
       floorplan note's derivation

Release 5.1
-----------

RV-25 and RV-26 are defects of release 5.0's RTL found at the ports. Both
cases are legal inputs with a specified outcome. Sign-off takes twelve bench
runs at most, so both are covered by one run, ``breaks_scan_fit``, whose two
parts each fail on release 5.0's RTL and pass on release 5.1's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - RV-25
     - A complete frame followed by a frame start on each of the next 400
       cycles, or by 200 pairs of a frame start and a short line. Every
       break raised ``break_waiting`` and then ``band_break``, and the
       scheduler opened no slot while either was high, so band 15's slots
       waited for the run to end and its last record left 1,351 cycles
       after its last pixel, against 1,100.
     - high
     - A break stops only the broken band's slots. A window of an earlier,
       complete band opens while a break waits or is passed on, and the
       break's update of the pending count, column, band and buffer takes
       that opening into account (specification, section Scheduler and
       slot timing).
     - bench ``breaks_scan_fit``, break part: 1,000 frame starts on
       consecutive cycles and 500 pairs of a frame start and a short line
       after complete frames, so that band 15's last slot opens while
       ``band_break`` is high, each followed by a complete frame; six breaks
       aimed 1 to 4 edges before a slot of the broken band, two of them with
       a packed word still held; a frame broken on band 1's first pixel and
       one on the pixel after band 2's last row. The latency limit holds on
       every band, all 16 bands of each complete frame are judged, and
       FRAMES and ERRORS are read back. Band latency 965 cycles.
   * - RV-26
     - ``SCAN_CONFIG`` loaded with 1 through the TAP while the peak fit
       scans a slot's sums. The correlator's sum gate takes ``scan_mode`` as
       its test enable, so the sums load on every edge, and the assertion
       ``sums_held`` stopped the simulation although the datapath recovers.
     - medium
     - ``sums_held`` is checked only across edges at which ``scan_mode``
       was low, and guards in functional use what it guarded. The other
       datapath assertions were read for the same gap and have none.
     - bench ``breaks_scan_fit``, peak scan part: four rises of
       ``scan_mode`` aimed from the model's slot grid into the peak scan (73
       or 76 edges after a slot opens, within 3), each cleared 300 cycles
       later, then a capture and clear frame after which every record is
       checked.

The model now cuts a broken band's slots exactly: a slot due on the edge
after the one that takes the error pixel opens and must give its record,
and every later one must not open. This catches two mutants of the new
scheduler lines that sign-off's draw left alive at first, a
``break_waiting`` stuck at 0 in the opening condition and a slot buffer
not advanced when an earlier band's last slot opens in a cycle of
``band_break``. These weaknesses are listed and not closed:

- The bench builds only ``OFFSETS`` = 9, as every earlier run. Both parts
  were also run with ``OFFSETS`` = 5 on a scratch copy of the bench, with
  the same outcome, and that copy is not kept.
- The peak scan part aims at a ``sum_valid`` 70 edges after the opening, a
  figure of the RTL that the specification does not give. Its falls of
  ``scan_mode`` come 300 cycles into scan mode and do not exercise the
  edge just after a fall, which the TAP cannot place inside a scan.
- Slots that a BIST request may cut are still allowed to open or not
  within 24 cycles of the request. Record times are held to the band
  latency and overdue limits, not to each slot's opening.
- The model clears INVALID 164 cycles after slot 255 of the capture frame
  opened for both ``OFFSETS`` values, 4 cycles late for the cross set. No
  run places a slot in those 4 cycles.
- A mutant of the band port that never loads the updater's held read word
  (``phase == 2'd1`` stuck at 0 in ``upd_hold_enable``) survives. The
  updater takes the word on phase 0 of every slot, where the fresh word is
  always chosen, so the held word reaches no output outside scan shift,
  where the test enable opens the gate anyway. No port test can catch it.
