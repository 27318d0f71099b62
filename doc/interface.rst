Maltonic-WFS interface
======================

This is what the block shows at its ports and registers in release 4.0,
with earlier releases' differences noted where they occur. Release 4.0
shows exactly release 3.0's ports, registers and cycle timing, at either
grade, and differs only in its IDCODE version. Its clock gates change no
port, register or cycle. Release 5.0 adds a compact layout of the same
RTL, so everything in this note holds for both layouts, the IDCODE
included. Release 5.1 mends the scheduler, so that a run of band breaks no
longer holds the records of a complete band (specification, section
Scheduler and slot timing), and changes nothing else at the ports. The
IDCODE stays at version 5. The function behind
it is in the specification, whose formulas this document refers to by
section.

Ports
-----

=====================  ===  ==============  =====  ======================================
port                   dir  width           clock  meaning
=====================  ===  ==============  =====  ======================================
clk_core               in   1                      core clock, 115 or 130 MHz by grade
rst_core_n             in   1               async  core reset, active low
pix_valid              in   1               core   pixel present
pix_frame_start        in   1               core   first pixel of a frame, with pix_valid
pix_line_start         in   1               core   first pixel of a line, with pix_valid
pix_data               in   12              core   pixel, unsigned
slope_valid            out  1               core   record present, one cycle
slope_record           out  64              core   record, see Record
mirror_in              in   136             core   mirror command from the west
mirror_out             out  136             core   mirror_in two cycles later
pclk                   in   1                      APB clock, 50 MHz
presetn                in   1               async  APB reset, active low
psel, penable, pwrite  in   1 each          pclk   APB3 control
paddr                  in   12              pclk   byte address, bits 1:0 ignored
pwdata                 in   32              pclk   write data
prdata                 out  32              pclk   read data
pready                 out  1               pclk   transfer done
pslverr                out  1               pclk   error response
tck                    in   1                      TAP clock, 20 MHz
trst_n                 in   1               async  TAP reset, active low
tms, tdi               in   1 each          tck    IEEE 1149.1
tdo                    out  1               tck    changes on the falling edge of tck
tdo_en                 out  1               tck    high while shifting IR or DR
scan_en                in   1               test   scan shift enable
scan_in                in   8               test   chain inputs
scan_out               out  8               test   chain outputs
=====================  ===  ==============  =====  ======================================

Every output comes from a register. The reset inputs are asserted
asynchronously and released synchronously inside the block. ``scan_out`` is
low until scan is inserted in the layout.

Pixel port
----------

A pixel is taken on every rising edge of ``clk_core`` with ``pix_valid`` high.
There is no backpressure. Pixels arrive in raster order, 128 per line and 128
lines per frame. ``pix_frame_start`` marks the first pixel of a frame and
``pix_line_start`` the first of every line; a frame start also counts as a
line start. Gaps of any length may fall anywhere. The outcome of a wrong line
length, an early frame start and a missing frame start is given in the
specification, section Errors and recovery. Pixels are dropped while
``rst_core_n`` is low, before the first accepted frame start after its
release, while ``CTRL.ENABLE`` is low at a frame start (in the last set that
the core has received, not the one applied), and from a BIST request until
the next frame start after the run.

Record port
-----------

``slope_valid`` is high for one cycle per record, with ``slope_record`` valid
in the same cycle. Records leave in subaperture order, one per slot, at most
one per 64 cycles, and the last record of a band leaves at most 1,100 cycles
after the band's last pixel.

=======  =============  ================================================
bits     field          meaning
=======  =============  ================================================
15:0     slope_x        signed, 12 fraction bits, pixels
31:16    slope_y        signed, 12 fraction bits, pixels
47:32    weight         unsigned, specification section Noise and weight
55:48    index          ``16*row + col`` of the subaperture
56       NOFIT_X        x slope is the integer peak
57       NOFIT_Y        y slope is the integer peak
58       INVALID        templates or noise state not trusted
59       CAPTURE        slot ran in a template-capture frame
63:60    frame tag      low four bits of the accepted-frame count
=======  =============  ================================================

Between records ``slope_record`` holds the last record. Both outputs are zero
during and after ``rst_core_n`` until the first record. The frame tag counts
the record's own frame, so records of the first frame accepted after
``rst_core_n`` carry tag 1. INVALID is set on every record after
``rst_core_n`` and after a BIST run, and clears for slots that open once a
complete template-capture frame and a complete state-clear frame have run
(specification, section Record).

Mirror bus
----------

``mirror_out`` equals ``mirror_in`` two ``clk_core`` cycles earlier, in every
cycle. While ``rst_core_n`` is low and for three cycles after (four where it
rises too close to a ``clk_core`` edge, one with ``scan_mode`` set),
``mirror_out`` is zero. The bus has no other function.

APB registers
-------------

APB3, 32-bit, with no wait states once the register side is out of reset.
``pready`` is high only in the access phase of a transfer, and ``prdata`` is
valid with it. The register side leaves reset on the second rising edge of
``pclk`` after ``presetn`` rises and answers from the edge after that. A
transfer whose setup phase is the cycle in which ``presetn`` rises therefore
completes with two wait states, one set up in the next cycle with one, and
every later transfer with none. Where ``presetn`` rises too close to a
``pclk`` edge, the register side can leave reset one edge later, and these
counts then start one cycle later (three, two, one, then none). A read or
write of an address outside the map, and a write to a read-only register,
gives ``pslverr`` and changes nothing; such a read returns zero. Writes take effect at the end of
the access phase. Fields not listed read as zero and ignore writes.

=======  ========  ======  =====================  =======  ==============================================
address  name      access  field                  reset    meaning
=======  ========  ======  =====================  =======  ==============================================
0x000    ID        RO      31:0                   note 1   block and OFFSETS
0x004    CTRL      RW      0 ENABLE               1        accept frames
                           1 CAPTURE              0        template-capture frames
                           2 CLEAR                0        state-clear frames
0x008    GAIN      RW      8:0                    16       template gain, out of 256; bits 31:9 ignored, 257 to 511 store 256
0x00C    THRESH    RW      11:0                   0        truncation threshold, pixel units
0x010    READVAR   RW      11:0                   0        read-noise variance, pixel units squared
0x014    SMOOTH    RW      2:0                    3        smoothing shift ``k``
0x018    STATUS    RO      0 VALID                0        core clears INVALID for new slots
                           1 READY                0        core holds a configuration set
                           2 PENDING              0        a written set, or the set fetched after a core reset, is still on its way to the core
                           3 BIST                 0        a BIST run is requested or running
0x01C    FRAMES    RO      15:0                   0        accepted frames, wraps
0x020    ERRORS    RO      7:0 LINE               0        line errors, saturating
                           15:8 FRAME             0        early frame starts, saturating
=======  ========  ======  =====================  =======  ==============================================

Note 1: ID reads ``0x5746_0000 + 256*OFFSETS + 1``.

CTRL, GAIN, THRESH, READVAR and SMOOTH form the configuration set. They reach
the core as a whole set, and the core applies the set when it opens slot 0 of
band 0 of a frame. STATUS, FRAMES and ERRORS are snapshots of the core, a few
cycles of each clock old; after ``presetn`` they read zero until the first
snapshot arrives. While ``rst_core_n`` is low they keep the last snapshot,
and after its release they show the core's reset values. The core counters
are cleared only by ``rst_core_n``. READY, once set, stays set until the
first snapshot after the next core reset, also across a reset of the APB
side.

Where requests meet
-------------------

=============================================  =========================================================
case                                           outcome
=============================================  =========================================================
correlator, ingest and updater on one buffer   fixed phases 0, 1 and 2 of a four-cycle count; no conflict
correlator and updater on template banks       banks ``c mod 8`` and ``(c-1) mod 8`` differ; no conflict
APB write while a set is in transfer           transfer finishes with the old set; the new set follows
two writes before the next frame switch        the later value is applied; intermediate sets may be skipped
set arriving while slots are in flight         slots keep the set they opened with
APB write against a core status update         status registers are read-only; write gives pslverr
APB read against a status update               order free: old or new snapshot, never a mix
``presetn`` during a transfer                  the core takes the whole set or none
``rst_core_n`` with a set applied              core returns to defaults, then receives the whole set again
``rst_core_n`` while APB is in reset           core runs on defaults and accepts frames
BIST request against traffic                   no new slot; frame dropped; started slots finish first
BIST_START during a run                        no effect
``rst_core_n`` while BUSY is set               ABORTED and BUSY cleared, or DONE if the TAP had taken done
``rst_core_n`` while DONE is set               DONE and the results are kept
scan shift while DONE is set                   DONE cleared at once; FAIL and the addresses read zero
scan shift while BUSY is set                   request dropped at once; BUSY clears, and neither DONE nor
                                               ABORTED sets before the next BIST_START
scan shift while ABORTED is set                ABORTED stays set
BIST run in scan mode, ``scan_en`` low         DONE is reported as usual; SCAN_CONFIG written back to 0
                                               and a core reset keep it
BIST_START after a scan test and core reset    a complete run; DONE with its results
BIST_START after a scan test, no core reset    not defined, and not allowed; a partial run from
                                               the shifted state can report DONE over wrong results
BIST_START while ``rst_core_n`` is low         BUSY until the core leaves reset, then ABORTED
Test-Logic-Reset while BUSY is set             request and status cleared; a started run finishes unreported
BIST against APB and mirror traffic            unaffected
=============================================  =========================================================

A scan shift here means ``scan_mode`` and ``scan_en`` both high.

TAP
---

IEEE 1149.1 with a 4-bit instruction register, captured as ``0001``. After
``trst_n`` or in Test-Logic-Reset the instruction is IDCODE. Unlisted codes
select BYPASS.

====  ===========  ====  ========================================================
code  instruction  DR    function
====  ===========  ====  ========================================================
0001  IDCODE       32    ``0x5574_6001``: version 5, part 0x5746, manufacturer 0
0100  BIST_START   1     bypass bit; Update-IR sets the BIST request
0101  BIST_STATUS  123   captures the results, see below
0110  SCAN_CONFIG  1     bit 0 is ``scan_mode``; captured and updated as usual
1111  BYPASS       1     bypass
====  ===========  ====  ========================================================

The manufacturer field is zero and is set at integration. Both grades of
release 4.0 read version 5, and release 3.0 reads ``0x4574_6001`` (version
4). Release 2.1 reads ``0x3574_6001`` (version 3),
release 2.0 ``0x2574_6001`` (version 2), and releases 1.0 and 1.1 read ``0x1574_6001``
(version 1).

Update-IR of BIST_START sets the BIST request, which BUSY shows. The request
is a level that the core synchronises, and the core starts a run only on a
request that it has seen low since its own reset. BIST_STATUS, shifted out
LSB first:

=========  =====================================================================
bits       meaning
=========  =====================================================================
0          DONE: the last requested run has finished
1          BUSY: a run is requested and not yet done
13:2       FAIL: one bit per memory
121:14     first failing address of memory ``m`` at bits ``14+9m`` up (9 bits)
122        ABORTED: the request was ended by a core reset, without a result
=========  =====================================================================

At most one of DONE, BUSY and ABORTED is set. Each flag changes on a rising
edge of ``tck`` as follows, except that ``trst_n`` and a scan shift clear
them at once, without a ``tck`` edge.

=======  ==========================================  ==================================================
flag     set                                         cleared
=======  ==========================================  ==================================================
BUSY     Update-IR of BIST_START                     when DONE or ABORTED sets, in Test-Logic-Reset,
                                                     by ``trst_n``, by a scan shift
DONE     the core reports the run done while BUSY    Update-IR of BIST_START, in Test-Logic-Reset,
                                                     by ``trst_n``, by a scan shift
ABORTED  the core refuses the request while BUSY     Update-IR of BIST_START, in Test-Logic-Reset,
                                                     by ``trst_n``
=======  ==========================================  ==================================================

Test-Logic-Reset acts on the BIST request and status on every rising edge of
``tck`` spent in that state, exactly as ``trst_n`` does, so the TAP must not
pass through Test-Logic-Reset between BIST_START and reading DONE. A run that
the core has already started still completes and returns the memories to
the datapath, but its result is not reported. A BIST_START loaded before that
run ends is answered by it, and the result is that of a complete run.

The core refuses a request that is still high when it leaves reset. This
covers ``rst_core_n`` asserted at any point of a run, for any length, and
also before the core has taken the request. The core holds the refusal until
the request falls, so even a pulse much shorter than a ``tck`` period is
seen. The refusal rises on the fifth or sixth rising edge of ``clk_core``
after ``rst_core_n`` is released, and ABORTED is set, with BUSY cleared, on
the third or fourth rising edge of ``tck`` after that, at most 253 ns after
the release at the nominal clocks. While ``rst_core_n`` is held low, BUSY
stays set. Once BUSY has cleared the core sees the request low, and the next
BIST_START starts a fresh, complete run.

The core takes its first sample of the request on the third or fourth rising
edge of ``clk_core`` after ``rst_core_n`` is released. With ``scan_mode``
set the reset bypasses its synchroniser, and this sample and the refusal
above each come two edges earlier. The request rises on the rising edge of
``tck`` that leaves Update-IR of BIST_START. A request that rises before the
core's first sample counts as held across the reset and is refused as
above, and one that rises later starts a complete run. Only a release of
``rst_core_n`` inside Update-IR, within about 30 ns of that edge at the
nominal clocks, can therefore lead to ABORTED. Any later BIST_START gives
DONE with the new run's results.

The core reports done as a level, and DONE sets on the third or fourth
rising edge of ``tck`` after it rises. The TAP has taken done once a rising
edge of ``tck`` has sampled the level high. A core reset after that edge
still ends in DONE with the run's results, since the results survive the
reset. A core reset after the core's done but before that edge ends the
level first, and the request is refused as above (ABORTED).

The results are held in the core from done until the next run starts.
``rst_core_n`` does not clear them, so after DONE a core reset of any length
leaves BIST_STATUS as the run left it. Each run clears the results before
its first compare. Release 1.0 cleared the results with ``rst_core_n`` and
left DONE set, so a failing run read as a pass after a core reset.

The result registers are scan flip-flops, and the scan test does not keep
them. A scan shift therefore resets DONE and the request, as Test-Logic-Reset
does. DONE clears, and with it FAIL and the addresses, and a pending request
is dropped, so that BIST_STATUS never shows shifted results as those of a
run. A scan shift does not clear ABORTED. With ``scan_en`` low the flags are
left as they are, so a BIST run made in scan mode with ``scan_en`` low ends
in DONE, and that DONE survives SCAN_CONFIG written back to 0 and a core
reset. Release 2.0 kept DONE set through the scan test over whatever results
the test had left, which could read as a pass for a memory that failed
(design review RV-8).

The scan test also shifts the state of the core's BIST sequencer. A run
requested after it without a core reset can start from that state, past the
point where the collars clear their results or already done, and DONE can
then set over results that belong to no complete run (RV-9). The scan
procedure under Test procedures therefore pulses ``rst_core_n`` before the
next BIST_START, and without that pulse the outcome of BIST_START is not
defined. It also holds ``tck`` during every shift, so that the reset of DONE
and the request never ends near a ``tck`` edge.

FAIL and the addresses read zero unless DONE is set. Memories 0 to 2 are the
band buffers, 3 to 10 the template banks 0 to 7, and 11 the noise state.
A BIST run takes under 6,000 core cycles from the request reaching the core
to done. It destroys the templates and the noise state, and later records
carry INVALID until a template-capture frame and a state-clear frame have run.

Test procedures
---------------

- Memory test: load BIST_START, wait 6,000 core cycles (or poll BIST_STATUS
  until DONE), read BIST_STATUS. A core reset may come between done and the
  read.
- Recovery without ``trst_n``: if BIST_STATUS shows ABORTED, load BIST_START
  again. If BUSY is still set 6,000 core cycles after BIST_START, hold TMS
  high for five ``tck`` cycles to reach Test-Logic-Reset, then load
  BIST_START. This sequence works from any state once ``rst_core_n`` is high
  and ``clk_core`` runs.
- Recovery with ``trst_n``: pulse ``trst_n`` low, then load BIST_START. It
  has the same effect on the BIST status as Test-Logic-Reset.
- Scan: read BIST_STATUS first if a BIST run came before, since the first
  shift clears DONE. Then load SCAN_CONFIG with 1, and shift and capture with
  ``test_clk`` on ``clk_core`` and ``pclk`` together and ``scan_en`` as
  usual. ``tck`` is held during every shift, and ``scan_en`` is low whenever
  ``tck`` runs in scan mode, so also while SCAN_CONFIG is loaded. The chain
  description lists the order and the lockup latches. After SCAN_CONFIG has
  been 1, with or without a shift, pulse ``rst_core_n`` before records are
  used, because INVALID is set only by ``rst_core_n`` and BIST and does not
  mark the templates and noise state that scan mode leaves.
- After a scan test: pulse ``rst_core_n`` after the last shift and before the
  next BIST_START. A BIST_START without that reset is not allowed.
- ``scan_en`` must be low in functional use and during BIST. The flip-flops'
  scan enables take ``scan_en`` itself, so a ``scan_en`` pulse with
  ``scan_mode`` low shifts the chains, in release 4.0 as before.
- After a BIST run or a core reset: one frame with CTRL.CAPTURE and
  CTRL.CLEAR set, then clear both.

Clock gates and test enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 clocks most register groups through clock gates, which load
them in exactly the cycles in which release 3.0 loaded them, so nothing
changes at the ports. The gates added in release 4.0 take one test-enable
net, ``scan_mode`` and ``scan_en``, formed once at the top:

==================================  =============================================
condition                           the added gates
==================================  =============================================
func, mbist (``scan_mode`` low)     follow their enables, whatever ``scan_en``
                                    does
capture (``scan_mode`` high,        follow their enables; the SRAM read registers
``scan_en`` low)                    load zero in every cycle, as before
shift (both high)                   pass every edge
==================================  =============================================

The correlator's two gates and the BIST sequencer's gate, which release 3.0
has, keep ``scan_mode`` as their test enable. A test program needs no
change.
