Maltonic-WFS slope processor slice: specification
==================================================

Maltonic-WFS is one slice of the wavefront-sensor front end. It takes one
quadrant of a 256 x 256 detector, 128 x 128 pixels or 16 x 16 subapertures of
8 x 8 pixels, at one pixel per core cycle. Each subaperture window is
correlated against its own template at a set of shifts, the peak is fitted to
x and y slopes, the template and a noise estimate are brought up to date, and
one 64-bit record per subaperture goes to the reconstructor. The slice also
carries the reconstructor's 136-bit mirror-command bus across the block in
exactly two core cycles.

The block is one flat level, ``maltonic_wfs``, in IHP SG13G2 at 115 MHz, and
since release 3.0 also at 130 MHz (section Release 3.0), with
twelve single-port SRAM macros, full scan in eight chains, March C- memory
BIST and an IEEE 1149.1 TAP. What the ports and registers show is given in
the interface description, which is the document to
verify from. This document gives the function, the numbers and the reasons.

Geometry and data flow
----------------------

=====================  =========================================================
item                   value
=====================  =========================================================
quadrant               128 x 128 pixels, raster order, 12-bit unsigned pixels
subaperture            8 x 8 pixels, 16 x 16 subapertures, index ``16*row + col``
band                   8 detector rows (one subaperture row), 1,024 pixels
band word              four pixels, pixel ``p`` of the word in bits ``12p+11:12p``
band word address      ``32*r + w`` for row ``r`` (0 to 7) and word column ``w``
subaperture window     16 band words: rows 0 to 7, word columns ``2c`` and ``2c+1``
slot                   64 core cycles, one subaperture
frame                  16 bands, 256 slots, 16,384 cycles at full rate
=====================  =========================================================

Pixels are packed into one of three band buffers. A scheduler opens one
64-cycle slot per subaperture, in raster order of subapertures, once every
word of that subaperture's window has been written. In the slot the
correlator streams the window one pixel per cycle against the template, and
the peak fit turns the correlation sums into slopes. During the following
slot the template updater re-reads the window and the template and writes
the template back. The noise estimator works on the same window stream and
keeps one state word per subaperture. The record unit joins slopes, weight,
index and flags into one record.

Memories
--------

=============  =================================  =====  =============================================
group          macro                              count  contents
=============  =================================  =====  =============================================
band buffer    RM_IHPSG13_1P_256x48_c2_bm_bist    3      one band, four pixels a word
template bank  RM_IHPSG13_1P_512x64_c2_bm_bist    8      templates of two subaperture columns
noise state    RM_IHPSG13_1P_256x64_c2_bm_bist    1      smoothed flux and variance per subaperture
=============  =================================  =====  =============================================

Every macro sits behind a wrapper (``wfs_sram_256x48``, ``wfs_sram_512x64``,
``wfs_sram_256x64``) that ties ``A_DLY`` to 1 and both bit masks to all ones,
and brings out the functional port, the BIST port and the read data. Read
data is registered in a capture flip-flop at the macro's pin edge, with no
logic ahead of it, and used one cycle later. At the slow corner the 512x64
macro gives its data up to 6.99 ns after the clock with derates, which leaves
about 1.45 ns of the period for the wire and the capture flop's setup.

Template bank ``k`` holds the subaperture columns ``c`` with ``c mod 8 = k``.
A template is 64 values of 16 bits, four values a word in raster order (value
``v`` of the word in bits ``16v+15:16v``), 16 words a subaperture. The word
address in the bank is ``{c[3], row[3:0], word[3:0]}``. The noise state word
of subaperture ``i`` lies at address ``i``.

Ingest
------

``wfs_ingest`` counts columns (0 to 127), rows (0 to 127) and bands. A pixel
is taken when ``pix_valid`` is high. ``pix_frame_start`` and
``pix_line_start`` are read only with ``pix_valid`` and mark the first pixel of
a frame and of a line. A frame start also counts as a line start.

Pixels are packed four to a word. A complete word waits in one holding
register until the next write phase of the band buffers, which comes within
four cycles, so gaps in ``pix_valid`` never move the phases.

The band pointer selects the buffer that ingest writes. It is a free-running
count modulo 3, advanced at the end of every band and cleared only by
``rst_core_n``. A pointer cleared at frame start would put band 15 of one
frame and band 0 of the next into the same buffer, whose last slots are then
still unread. Every slot carries the pointer value of its band.

Ingest accepts a frame start only when the block is enabled (``CTRL.ENABLE``
of the staged set), the core holds a configuration set (see Configuration),
no BIST run is pending or running, and ``rst_core_n`` is released. Pixels
outside an accepted frame are dropped.

Errors and recovery
~~~~~~~~~~~~~~~~~~~

===========================  =========================================================
case                         outcome
===========================  =========================================================
short line                   line start before column 128: line error, frame dropped
long line                    pixel at column 128 without a line start (not after the frame's
                             last pixel): line error, frame dropped
frame start in mid-frame     frame error and the frame is cut short, also when the new frame
                             is refused; an accepted new frame starts at once
pixel without frame start    after a complete frame or a dropped one: pixel dropped, no count
===========================  =========================================================

When a frame is dropped or cut short by an early frame start, ingest and the
scheduler resynchronise at band 0 of the next accepted frame. A band is
complete once its last pixel is taken, and an error on a later pixel breaks
the next band. Slots of the broken band that have not started are
discarded, started slots finish and give their records. The band pointer
advances past the broken band only if a slot of it had started, because only
then may its buffer still be read.
Error counts are kept per kind, saturate at 255, and are seen in ``ERRORS``.

Scheduler and slot timing
-------------------------

``wfs_scheduler`` opens slots in subaperture order. Slot ``c`` of band ``b``
opens when both hold:

- the last word of its window (row 7, word column ``2c+1``) has been written
  to the band buffer, and
- the previous slot opened at least 64 cycles earlier.

A slot therefore never reads a word that is still to be written, whatever
the gaps in ``pix_valid``.

Slots open only on every fourth rising edge of ``clk_core``, counted from the
first edge that samples ``rst_core_n`` high (edge 0). A slot opens on the first
such edge that is at least 7 edges after the edge that takes the last pixel
of its window and at least 64 edges after the previous opening. A band break
stops only the slots of the broken band, so slots of earlier, complete bands
go on opening on this grid while the break is passed on. Of the broken band,
a slot due on the first rising edge after the edge that takes the error
pixel still opens, and the slots due later are discarded. No slot opens
while a BIST request holds the scheduler.

At full rate slot 0 of a band opens about 908 cycles after the band's first
pixel, slots then follow every 64 cycles, and the last record of the band
leaves about 990 cycles after its last pixel, against the limit of 1,100.

The slot context holds the subaperture index, the band buffer, the frame tag
(four bits, counted per accepted frame), the invalid flag and the
configuration set. It travels with the slot through the correlator, fit,
update, noise and record stages.

Band buffer phases
~~~~~~~~~~~~~~~~~~

Each band buffer is accessed on fixed phases of a free-running count of four
core cycles: the correlator reads on phase 0, ingest writes on phase 1 and the
updater reads on phase 2. Phase 3 is unused. The three users can meet on one
buffer because the slots of band ``b`` run while ingest writes band ``b+1``,
and sometimes still while it finishes band ``b``; the phases make the order
free of conflicts. A read and a write of the same word in one phase cycle
cannot occur, because a slot opens only after its words are written.

Three buffers are more than full rate needs. With two, band ``b``'s last
update would end about 108 cycles before ingest of band ``b+2`` overwrites
its buffer. The third buffer gives about 1,100 cycles of slack for slots that
slip behind pixel gaps.

Template bank access
~~~~~~~~~~~~~~~~~~~~

During slot ``s`` the correlator reads 16 words from bank ``k(s)`` and the
updater, working on slot ``s-1``, reads 16 words from bank ``k(s-1)`` and
writes 16. Consecutive columns never share a bank, column 15 to column 0
included, so a bank never sees both users in one slot.

Correlation
-----------

Shifts ``(dx, dy)`` are taken from the table below in order. ``OFFSETS``
selects the first 5 (the cross) or all 9. The order also breaks ties.

=====  =====  =====
index  dx     dy
=====  =====  =====
0      0      0
1      -1     0
2      1      0
3      0      -1
4      0      1
5      -1     -1
6      1      -1
7      -1     1
8      1      1
=====  =====  =====

The correlation sum for shift ``(dx, dy)`` over the 36 interior window pixels
is

.. code-block:: text

   C(dx, dy) = sum over x = 1..6, y = 1..6 of W(x, y) * T(x - dx, y - dy)

with ``W`` the 12-bit pixel and ``T`` the 16-bit template value. Products are
28 bits, sums 34 bits, unsigned. Only the interior counts, so every shifted
template value exists and every sum has the same 36 terms. With the edge
pixels included a diagonal shift would sum 49 products against 64 at zero
shift, and a flat background would pull the peak toward zero shift.

The window is streamed in raster order, one pixel per cycle, with the
template alongside it. The template value for shift ``(dx, dy)`` lies
``8*dy + dx`` places behind the current raster position, so a 19-tap delay
line gives all ``OFFSETS`` values. Products are registered before they are
accumulated.

Peak fit
--------

``wfs_peak_fit`` finds the integer peak ``(px, py)``: the first shift in table
order whose sum is strictly greater than every earlier one.

A sub-pixel fit along x is made only where the shifts ``(px-1, py)`` and
``(px+1, py)`` both exist and the curvature is negative:

.. code-block:: text

   cl = C(px-1, py)    c0 = C(px, py)    cr = C(px+1, py)
   d  = cl - 2*c0 + cr                   fit only if d < 0
   q  = floor(|cr - cl| * 4096 / (2 * |d|))
   slope_x = 4096*px + sign(cr - cl) * q

Otherwise ``slope_x = 4096*px`` and flag ``NOFIT_X`` is set. The y axis is the
same with ``(px, py-1)`` and ``(px, py+1)``. Since ``c0`` is the largest sum,
``|cr - cl| <= |d|`` and ``q <= 2048``. Slopes are signed 16-bit numbers with
12 fraction bits, in pixels, positive where the window's spot lies at larger
x or y than the template's. A peak on the edge of the shift set, a flat or
convex correlation, a zero window and a zero denominator all give the
integer slope and the flag. With the cross set, the fit along an axis exists
only where the peak is at ``(0, 0)``.

The quotient comes from a sequential restoring divider, 12 quotient bits.

Template update
---------------

``wfs_template_updater`` works on slot ``s`` during slot ``s+1``. With gain
``g`` (``GAIN``, 0 to 256) every template value with a source pixel inside
the window becomes

.. code-block:: text

   t = T(x, y)
   w = 16 * W(x + px, y + py)          (pixel in template units, 12.4)
   T'(x, y) = t + floor(g * (w - t) / 256)

and values whose source ``(x + px, y + py)`` lies outside the window keep
their value. ``floor`` is an arithmetic shift of the signed 26-bit product.
``T'`` always lies between ``t`` and ``w``, so no clamp is needed. ``g = 256``
replaces the template with the re-centred window.

In a template-capture frame (``CTRL.CAPTURE``) every value becomes
``16 * W(x, y)``, with no shift, because the template before it is not
trusted.

Noise and weight
----------------

``wfs_noise_estimator`` works on the window stream of the slot. With the
truncation threshold ``t`` (``THRESH``) and read-noise variance ``r``
(``READVAR``):

.. code-block:: text

   u(x, y) = W(x, y) - t  if W(x, y) > t, else 0     over all 64 pixels
   F = sum of u                                       18 bits
   n = count of u > 0                                 0 to 64
   V = F + n * r                                      19 bits

The state word holds ``Fs`` in bits 31:0 and ``Vs`` in bits 63:32, both with
eight fraction bits. With smoothing shift ``k`` (``SMOOTH``, 0 to 7):

.. code-block:: text

   Fs' = Fs + floor((256*F - Fs) / 2^k)
   Vs' = Vs + floor((256*V - Vs) / 2^k)

In a state-clear frame (``CTRL.CLEAR``) ``Fs' = 256*F`` and ``Vs' = 256*V``.
The state is read once and written once per slot. The reconstructor weight
is

.. code-block:: text

   f = Fs' >> 8     v = Vs' >> 8
   weight = 0                          if v = 0
          = 65535                      if f*f >= 65536*v
          = floor(f*f / v)             otherwise

from a sequential divider with 16 quotient bits.

Record
------

One record leaves per slot on ``slope_record`` with ``slope_valid`` high for
one cycle. There is no backpressure.

=======  =============  ==========================================================
bits     field          meaning
=======  =============  ==========================================================
15:0     slope_x        signed, 12 fraction bits, pixels
31:16    slope_y        signed, 12 fraction bits, pixels
47:32    weight         unsigned
55:48    index          ``16*row + col``
56       NOFIT_X        x slope is the integer peak
57       NOFIT_Y        y slope is the integer peak
58       INVALID        templates or noise state not trusted
59       CAPTURE        the slot ran in a template-capture frame
63:60    frame tag      low four bits of the accepted-frame count
=======  =============  ==========================================================

``INVALID`` is set on every record after ``rst_core_n`` and after a BIST run,
since either can leave the templates and the noise state damaged or at zero.
It stays set until both of these events have happened:

- the updater writes the last template word of subaperture 255 in a frame
  with ``CTRL.CAPTURE``, 164 cycles (160 with ``OFFSETS`` = 5) after that
  slot opened, and
- the noise stage sends the weight of subaperture 255 in a frame with
  ``CTRL.CLEAR``, 95 cycles after that slot opened, or 112 cycles where the
  weight needs the divider (``v > 0`` and ``f*f < 65536*v``).

Both may happen in the same frame. A slot carries no ``INVALID`` when it opens
at least two cycles after the later event, and the flag of a slot is fixed
when it opens. With the grid of openings, the first slot without the flag
therefore opens at least 168 cycles (164 with ``OFFSETS`` = 5) after slot 255
of the capture frame and at least 100 or 116 cycles after slot 255 of the
clear frame. The slots of those frames themselves carry the flag. If the next frame follows at full
rate, its slots open 64, 128 and 192 cycles after slot 255, so slots 0 and 1
still carry the flag when the template write is the later event, and slot 0
alone when the weight is.

Mirror pass-through
-------------------

``wfs_mirror_pipe`` registers ``mirror_in`` twice, so ``mirror_out`` follows it
by exactly two core cycles. The registers take ``rst_core_n`` through its
synchroniser, which ``scan_mode`` bypasses, so ``mirror_out`` is zero during
the reset and for the few cycles after it that the interface description
gives (section Mirror bus). Stage 1 is placed just inside the west edge and
stage 2 just inside the east edge.

Configuration
-------------

The register map is in the interface description. The APB side holds the
register file. Any write to a configuration register marks the set dirty. A
dirty set is copied into a transfer register and sent to the core by a
four-phase request and acknowledge. The core takes the whole set in one
cycle, so it never applies part of a set.

The core keeps the received set as staged and applies it when the scheduler
opens slot 0 of band 0 of a frame, not at ``pix_frame_start``. At full rate
the previous frame's last band is still being processed about 900 cycles into
the next frame, and each slot keeps the set that it opened with.

Resets
------

===============  =====================================================================
reset alone      effect
===============  =====================================================================
``rst_core_n``   pipeline, slots and records in flight dropped, mirror registers cleared,
                 staged and applied sets to defaults, ``INVALID`` set, BIST run ended
                 and shown as ABORTED at the TAP.
                 After release ingest waits for a frame start and for a configuration set.
``presetn``      register file to defaults; the core keeps its applied set. A transfer cut
                 by the reset is either taken whole by the core or not at all.
``trst_n``       TAP controller, instruction register, BIST request and scan configuration
                 cleared directly; the TAP follows TMS from the first TCK edge after release.
===============  =====================================================================

After a core reset the core asks the APB side for the whole set again, and
ingest accepts a frame start only once the set has arrived. Where the APB
side is itself in reset, the core runs on defaults and does not wait. Each
reset is asserted asynchronously and released synchronously in its own
domain, except ``trst_n``, whose release is timed against ``tck`` as IEEE
1149.1 requires. While a domain is in reset its port takes no transfer:
``pready`` is not driven high outside an APB access, pixels are dropped, and
TAP instructions are not loaded.

Memory BIST
-----------

One March C- sequencer in ``wfs_mbist`` drives all twelve macros at once
through their BIST ports at the core clock, with one collar per macro. The
sequence has ten operations per address:

.. code-block:: text

   up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)

over 512 addresses, one operation per cycle, so the run takes 5,120 cycles
plus the start handshake and the idle cycles around ``A_BIST_EN``, under
6,000. The collars of the 256-word macros stay idle on the upper half of each
sweep. Each collar keeps a fail flag and the first failing address.

A run is started from the TAP (``BIST_START``). The request is a level held
by the TAP until it sees the run done, and the core starts a run only after
it has seen the request low since its own reset, so that a reset of either
side alone never starts a run. The scheduler then opens no new slot, ingest
drops the current frame, the pipeline drains, and the memories are taken
with no functional access in the cycle before and after ``A_BIST_EN``
changes. Results stay stable from done until the next run starts, and a
core reset does not clear them. A run destroys the templates and the noise
state, so ``INVALID`` is set.

The hold on the scheduler starts on the third or fourth rising edge of
``clk_core`` after the rising edge of ``tck`` that leaves Update-IR with
``BIST_START``, since the request crosses a two-flop synchroniser. A slot
that opens on the third edge or earlier runs and gives its record, a slot
due on the fourth edge may open or not, and a slot due on a later edge does
not open.

A core reset ends a run in progress. A request that is still high
when the core leaves reset is refused, and the core holds the refusal until
the request falls. The TAP then clears the request and reports ABORTED, so
the next ``BIST_START`` starts a complete run without ``trst_n``.
Test-Logic-Reset clears the request and the status as ``trst_n`` does. The
status bits and their timing are given in the interface description, section TAP.

The result registers are in the scan chains, and a scan test overwrites
them. Since release 2.1 the TAP's DONE flag and BIST request therefore take
``trst_n`` and not (``scan_mode`` and ``scan_en``) as their asynchronous
reset. A scan shift clears DONE, so FAIL and the addresses read zero, and
drops a pending request, as Test-Logic-Reset does. ABORTED keeps ``trst_n``
alone and is not changed by a scan shift. A run in scan mode with
``scan_en`` low still reports DONE, and that DONE survives ``SCAN_CONFIG``
written back to 0 and a core reset, as release 1.1 specifies. The scan test
also leaves the sequencer in a shifted state, so the core must be reset
between the last shift and the next ``BIST_START`` (design review RV-8 and
RV-9). The interface description gives the outcome of each case and the
scan procedure.

Scan
----

Scan is inserted in the layout: eight chains stitched in placement order,
lengths within eight flip-flops of each other, with a lockup latch
(``sg13g2_dllrq_1``) where a chain passes between the ``clk_core`` and
``pclk`` trees. No chain ends on a synchroniser's first stage. The TAP's own
flip-flops hold the test configuration and stay out of the chains.

``SCAN_CONFIG`` sets ``scan_mode``. Then clock gates open through their test
enable, asynchronous resets come straight from the reset pins, and the
registers after each SRAM capture a known value, so that capture is free of
X. In the ``shift`` and ``capture`` constraints ``scan_mode`` is held at 1, and
``scan_en`` at 1 and 0.

With ``scan_mode`` set and ``scan_en`` low the core keeps running on its
functional paths, with two differences:

- every clock gate passes every edge, so the product and sum registers of the
  correlator load in every cycle, not only for interior pixels
- every SRAM read register gives zero

A slot whose window is read wholly in scan mode therefore has zero sums, and
its record carries both no-fit flags, zero slopes and weight zero. A slot
that is streaming when ``scan_mode`` rises also adds the products of the edge
pixels then in the delay line, which functional operation leaves out.
``scan_mode`` falls with ``SCAN_CONFIG`` written to 0, in Test-Logic-Reset and
with ``trst_n``, and the clock gates then follow their enables again. The
templates and noise state written in scan mode are not defined, and
``INVALID``, which only ``rst_core_n`` and a BIST run set, does not mark
them. The core is therefore reset after ``SCAN_CONFIG`` has been 1
(interface description, section Test procedures), and records match the
reference model again after one capture and clear frame.

Clocks and modes
----------------

=========  ===========  ========  ==========================================
clock      port         period    domain
=========  ===========  ========  ==========================================
clk_core   clk_core     8.695 ns  pixels, slots, macros, mirror bus, BIST;
                        7.692 ns  in the 130 MHz grade
pclk       pclk         20 ns     APB register file
tck        tck          50 ns     TAP
test_clk   clk_core,    40 ns     scan shift and capture; one tester source
           pclk
=========  ===========  ========  ==========================================

The three functional clocks are mutually asynchronous. Crossings:

- APB to core: the configuration transfer register, held while the request
  is high and taken by a two-flop synchroniser of the request.
- Core to APB: a status snapshot, sent the same way.
- Core reset and APB reset levels: synchronised, for the retransfer rule.
- TAP to core: the BIST request level, synchronised.
- Core to TAP: BIST done, synchronised; the results are read only once done
  is seen, and are stable by then.
- Core to TAP: the refusal of a request held across a core reset,
  synchronised.

Every crossing and asynchronous input is bounded by ``set_max_delay
-ignore_clock_latency`` of one destination period, with ``set_false_path
-hold``.

Modes: ``func``, ``mbist``, ``shift`` and ``capture``, in that order. In
``shift`` and ``capture`` the tester drives ``clk_core`` and ``pclk`` from one
25 MHz source, so ``test_clk`` is one clock on both ports and the ``pclk`` tree
is built to the ``clk_core`` tree's insertion delay.

Size
----

The plan estimated about 31,000 standard cells. With ``OFFSETS`` at its
largest value of 9, the block needs fewer logic cells than that, and the
routed layout holds more cells in all, because scan, the clock trees, port
buffers and repair add buffers and tie cells. We keep the function as
specified and neither pad nor cut it to meet the estimate. Release 5.1's
synthesized netlist holds 24,398 cells, of which sign-off's size check counts
23,516 as logic cells, buffers and ties aside. Release 4.0's layout of run
23_release_5_1, counted by the utilisation check, holds these cells, the
spares apart from the function's:

===============  ======  ==========
class            cells   area um2
===============  ======  ==========
flip-flops        4,541     286,318
latches               2          58
clock gates          81       2,498
logic gates      16,667     165,517
buffers and       9,924      71,306
inverters
clock buffers     1,011      18,683
delay cells         278       4,260
tie cells         1,456      10,567
antenna diodes        1           5
function         33,961     559,213
spare cells         675      11,251
spare ties          135         980
all              34,771     571,443
===============  ======  ==========

Of the 4,541 flip-flops, 4,396 are scan flip-flops in the chains, and the
TAP's 145 stay plain. The 90 spare flip-flops are counted with the spare
cells, and 84 of them (80 on ``clk_core``, 4 on ``pclk``) are in the chains
as well. With the twelve macros' 1,506,549 um2 the standard cells cover
51.85% of the core.

Release 1.1
-----------

Release 1.0 cleared the BIST results with ``rst_core_n`` and left the TAP's
DONE set, so a failing run read as a pass once the core had been reset.
Release 1.1 takes the reset off the result registers of the twelve
comparators (one fail flag and a 9-bit address each, 120 registers), so the
results stay until the next run clears them, and DONE always shows the last
run's own results. The TAP is unchanged. The interface description gives the
behaviour, and the design review gives the case (RV-6).

Release 1.0's RTL, testbench and scripts were kept as they were, and
``make`` still built its database. The change was a patch in ``eco/`` that
``make`` applied to a copy of the sources, and it reached the layout as an
ECO on release 1.0's routed database:

- the patched copy is synthesised with the same script,
- the register finder simulates both synthesised netlists over the same
  random values of every register output, port and macro output, and lists
  each register input whose values differ (here the 120 reset pins, and no
  data input),
- the ECO stage copies the new cone of each listed input into the database,
  ties constant inputs with one tie cell for each eight pins (the library's
  fanout limit), buffers any net that the new loads take over that limit,
  removes the cells that are left without a load, places the new cells with
  every start cell locked, and reroutes the nets that it touched,
- the final stage extracts, times and writes the database as for release
  1.0, and sign-off's equivalence check proves the result equal to the
  patched synthesis.

The stage refuses a patch that adds or removes registers, because it places
no new flip-flop and stitches none into the chains. This patch added none.

The ECO had its own targets, beside every limit of release 1.0:

=========================  =======  ==================================================
figure                     bound    reason
=========================  =======  ==================================================
start cells moved          0        the ECO places only its own cells
start cells resized        0        no repair of the old logic is needed
cells added                20       15 tie cells for 120 constant pins at eight a
                                    tie cell, and up to five repair buffers
cells removed              20       the reset buffers that fed only the 120 pins, at
                                    eight loads a buffer and their drivers
nets rerouted              counted  nets whose pins changed, and neighbours that the
                                    router moves
=========================  =======  ==================================================

Release 2.0
-----------

Release 2.0 is a new layout of the whole block, built from the RTL through
every stage of the flow. Its function is that of release 1.1, whose change
to the BIST results is now part of the RTL and whose runs are part of the
testbench. Only the IDCODE version differs. It is 2 (``0x2574_6001``),
where releases 1.0 and 1.1 reported 1.

The revision therefore changes the physical design alone, and it is
verified by the released testbench. Sign-off's bench runs the eight runs of
release 1.0 and ``bist_status``, and ``make bench-stuck`` runs
``bist_stuck`` with the stuck-bit SRAM model. The layout is held to the
same limits as release 1.0. Release 1.1's ECO targets no longer apply,
since no cell of this layout is frozen.

The layout carries spare cells, so that later changes can be made as
metal-only ECOs on release 2.0's routed database. The first of them is
release 2.1, below.

Spare cells
~~~~~~~~~~~

Spare gates, ties and flip-flops stand in groups over the standard-cell
area, so that a fix after release 2.0 can be made in the metal layers alone.
*Floorplan, power grid and scan*, section Spare cells, derives the mix, the
count and the pitch, and names the spares that the first fix is to use. The
spares are held to these targets:

=============================  ==================  ===============================================
figure                         target              reason
=============================  ==================  ===============================================
reach of each kind             at most 350 um      Manhattan, from every function register to the
                                                   nearest spare of the kind; the ``pclk`` and
                                                   ``tck`` flip-flops from the registers of their
                                                   own clock
spare cells                    1% to 3% of the     enough for several small fixes, and little
                               logic cells         area
utilisation, spares included   51% to 53%          the core's sizing rule
spare rules                    every spare         inputs tied, outputs open, gates and ties
                                                   dont_touch, flip-flops on their port's clock
                                                   and a reset of their domain
=============================  ==================  ===============================================

Run 18_release_2_0 measures the reach at 308.6 to 315.0 um for the gates and
ties, 308.9 um for ``dff_core``, 269.8 um for ``dff_pclk`` and 310.0 um for
``dff_tck``, against the target of 350 um. Its 690 spare cells are 2.6% of
the 26,680 logic cells, and utilisation is 52.24%. ``check-spares`` times a
wire of the worst reach (315.0 um) behind the weakest spare gate at 0.384 ns
at the slow corner, about 1.2 ps a micron, so a wire of the full 350 um adds
about 0.43 ns. The ``clk_core`` and ``pclk`` spare
flip-flops are in the scan chains, and the ``tck`` ones are not, like the
TAP's own.

Release 2.1 holds the spares that it uses to their wiring instead of the
spare rules (section Release 2.1).

Release 2.1
-----------

Release 2.1 is the block's first metal-only revision. It is release 2.0's
routed database with the connections of three spare cells changed, and with
the wires and vias that serve them. No cell is added, removed, moved or
resized, so release 2.0's base layers are used as they are. The release
changes two things:

- RV-8, with RV-9 folded in: ``u_tap.done_flag`` (DONE) and
  ``u_tap.bist_req`` (BUSY, the request) take ``trst_n`` and not
  (``scan_mode`` and ``scan_en``) as their asynchronous reset, as section
  Memory BIST describes. The term takes one spare NAND2 and one spare AND2
  from the TAP's groups.
- IDCODE version 3: ``0x3574_6001``, bit 28 from 0 to 1, through one spare
  AND2 on the capture of ``data_shift[28]``.

*Floorplan, power grid and scan*, section First metal-only fix, gives the
spares and the nets.

The new reset path is constant by case analysis in every mode, since
``scan_mode`` is held at 0 in ``func`` and ``mbist`` and ``scan_en`` is held
in ``shift`` and ``capture``. It therefore takes no timing exception, and
sign-off's crossings check passed with no new entry. ``tck`` is held during
every shift, as the interface description requires (section Test
procedures), so the reset never ends near a ``tck`` edge.

As for release 1.1, the released sources stay as they are. ``rtl/`` and
``tb/`` are release 2.0's (IDCODE ``0x2574_6001``), and ``make route``
still builds release 2.0. The RTL and testbench changes are patches in
``eco/`` that ``make`` applies to a copy, and the patched copy is
synthesised for sign-off's equivalence check. ``make eco`` then builds
release 2.1 from release 2.0's routed database in three steps:

- Connect. A copy of the routed database takes the connections that
  ``eco/spare_edits.txt`` lists. Each edit moves one pin off its net onto
  the named net, so the spare inputs leave their tie nets. The spares'
  dont_touch is lifted for the edit only and set again. A net that loses a
  pin, or is new, is routed whole and must hold no wire on Metal4 or above.
  A net that only gains pins keeps its wire and gets a branch. The step
  fails on a net over the fanout limit of 8, which would need a spare
  buffer, and counts the start's own wiring faults. No net of this release
  reached the limit.
- Route. A scratch design is read from the connected DEF, with the wire of
  every other net turned into special wiring, which the router takes as
  fixed. The changed nets are held to Metal1 to Metal3 and routed, global
  then detailed route, with no timing and no antenna repair. A branch net
  keeps its wire on the higher layers (``_23730_`` keeps its Metal4 wire).
- Splice. The changed nets' wires are read back from the scratch DEF into
  the connected database. Every shape that a net had must still be
  covered, and no new shape may lie on Metal4 or above or on Via3 or above.
  The router's check, the wiring check and the antenna check then run on the
  whole design, and the step fails on any router or antenna violation and on
  more wiring faults than the start had.

The flow's final stage then extracts the design and writes its DEF, netlist
and SPEF, and the GDS is merged from the DEF, as for release 2.0.

The masks that change are Metal1, Via1, Metal2, Via2 and Metal3. Metal4 and
above, Via3 and above, and every base layer are release 2.0's. Sign-off's
frozen check holds the design to release 2.0's routed DEF, keeping the base
layers, ports, pins, pin order, outline and clock tree, and the layers
Metal4, Metal5, TopMetal1, TopMetal2, Via3, Via4, TopVia1 and TopVia2.

Sign-off's equivalence check holds ``scan_en`` at 0, where the new reset
equals ``trst_n``. It covers the IDCODE bit and not the reset term. The
reset term is covered by the ECO's bench runs ``scan_status`` and
``scan_request``, which are part of the ECO's sign-off bench and so run on
the RTL and, in sign-off's gate simulation, on the ECO's netlist. ``make
eco-gate`` runs them on the ECO's final netlist, and ``make eco-bench-old``
and ``make eco-gate-old`` show them failing on release 2.0's RTL and final
netlist. The design review lists what each run covers.

``check-spares`` takes ``eco/spare_edits.txt`` in the ECO's tree. The used
spares are held to their wiring (unmoved, dont_touch, inputs off the ties,
outputs loading the fix) and the rest to the free rules, and the reach is
given over the free spares left (design review RV-11).

The ECO has its own targets, beside every limit of release 2.0:

=============  =========  ==============  =========================================
figure         bound      run             reason
                          19_release_2_1
=============  =========  ==============  =========================================
cells added    0          0               the fix uses spare cells only
cells removed  0          0               used spares keep their names
cells moved    0          0               the base layers are release 2.0's
cells resized  0          0               the base layers are release 2.0's
nets rerouted  11         11              the nets whose pins change in
                                          ``eco/spare_edits.txt``, eight routed
                                          anew and three branched
=============  =========  ==============  =========================================

In the same run sign-off gave a setup slack of +0.622 ns (``func``, slow
corner) and a hold slack of +0.054 ns, both equal to release 2.0's.

Release 3.0
-----------

Release 3.0 is a full-layer revision with release 2.1's function for a
faster speed grade. One layout is signed off at two grades:

=======  =========  ==================================  ==========================================
grade    period     sign-off configuration              constraints
=======  =========  ==================================  ==========================================
115 MHz  8.695 ns   ``signoff/maltonic_wfs.toml``       ``constraints/func.sdc``, ``mbist.sdc``
130 MHz  7.692 ns   ``signoff/maltonic_wfs_130.toml``   ``constraints/func_130.sdc``,
                                                        ``mbist_130.sdc``
=======  =========  ==================================  ==========================================

The two grades share the shift and capture constraints, every port budget
given in ns, the drivers and loads, 250 ps of setup and 50 ps of hold
uncertainty and 5% on-chip variation. The 130 MHz files set the core period
and source the 115 MHz ones. A frame of 16,384 cycles takes 126 us at
130 MHz, against 142 us at 115 MHz. The layout is built and repaired at
130 MHz, and the 115 MHz grade is the same layout at the longer period.

The function is release 2.1's, with the scan-shift reset term of the TAP's
DONE flag and request now written in ``wfs_tap`` and the IDCODE at version 4
(``0x4574_6001``). The outline, the macro places and orientations, every
pin place and the power grid are release 2.1's, so that the abstract
compares equal but for its antenna figures.

Budgets at 7.692 ns
~~~~~~~~~~~~~~~~~~~

=====================================  ========  ========  ======================================
path                                   115 MHz   130 MHz   how
=====================================  ========  ========  ======================================
register to register, after            8.445 ns  7.442 ns  period less 0.25 ns
uncertainty
pixel inputs, internal                 5.395 ns  4.392 ns  period less the 3.3 ns budget
slope outputs, internal                4.495 ns  3.492 ns  period less the 4.2 ns budget
mirror inputs and outputs, internal    4.945 ns  3.942 ns  period less the 3.75 ns budget
scan ports in func, budget             3.478 ns  3.077 ns  40% of the period
crossings into ``clk_core``            8.695 ns  7.692 ns  one destination period
template read, after the macro         1.70 to   0.70 to   period less 6.74 to 6.99 ns of
                                       1.96 ns   0.95 ns   derated read, before the lead
=====================================  ========  ========  ======================================

Every figure but the first is before uncertainty, and all are before setup
and the clock's skew. Release 2.1's layout met
8.695 ns with +0.622 ns, so the period falls by 1.003 ns and 83 endpoints of
that layout would fail at 7.692 ns, 61 of them template reads.

Changes for the grade
~~~~~~~~~~~~~~~~~~~~~

No cycle is added anywhere, so the slot, the band latency, the pass-through,
the BIST count and every event time of the testbench's model are release
2.1's. The changes are:

- Correlator. The pixel operand of the nine products is held in three
  copies of 12 bits, one for each group of three offsets, where one register
  drove the operand recoding of all nine through a buffer tree of about
  1 ns. That takes 24 flip-flops.
- Template updater. The stage register holds the 17-bit difference and the
  9-bit gain in place of the product, and the product is formed after it,
  with the 16-bit sum, in the cycle that already forms the sum. The gain is
  staged because a new update may load a new gain on the cycle that stages
  the last value of the one before. Synthesis had kept only the 16 product
  bits that the sum reads, so the stage grows by 10 flip-flops. The write
  schedule is unchanged (``WRITE_ARM`` stays 18).
- The plan lets one class take new registers, and two do: 34 flip-flops in
  all (4,495 to 4,529), about 2,160 um2 of the 30,400 um2 that the outline
  leaves up to 53% utilisation.
- SRAM clock lead. Each macro's clock pins are driven by a buffer of their
  own from an earlier point of the tree, so that the macro clocks its read
  0.2 to 0.45 ns ahead of its read-data registers (limit 0.5 ns). *Floorplan,
  power grid and scan*, section SRAM clock lead, gives the procedure and the
  measured leads.
- Synthesis builds data paths against a late derate 15% above the layout's,
  in place of 5%, so that it chooses fast carry structures on the products
  and sums that the estimate had let pass with ripple carries.

The accumulate, noise smoothing, peak fit and peak scan classes met after
synthesis at the 130 MHz constraints with no change of the RTL. Carry-save
accumulation, which would need a resolve cycle and about 306 flip-flops
(design review RV-13), was not needed.

Release 3.0's targets
~~~~~~~~~~~~~~~~~~~~~

==========================  ====================  ============================
figure                      bound                 run 20_release_3_0
==========================  ====================  ============================
setup slack, 130 MHz        0 ns or better        +0.173 ns (template read)
setup slack, 115 MHz        0 ns or better        +1.176 ns
hold slack, both grades     0 ns or better        +0.047 ns (fast corner)
SRAM clock lead             at most 0.5 ns        0.208 to 0.434 ns
IR drop at peak, 130 MHz    1.6% a rail           0.293% (47.9 mW, estimate)
outline                     release 2.1's         2,557.0 x 1,704.8 um
abstract                    release 2.1's but     equal but antenna figures
                            antenna figures
utilisation                 52%, within 1         52.57%
added registers             one class, within     34 in two classes (24, 10),
                            30,400 um2            about 2,160 um2
cycle figures               release 2.1's         64, 964, 2, BIST 5,325
                                                  (5,356 at 130 MHz)
model event times           unchanged             unchanged
==========================  ====================  ============================

Every limit of release 2.1 holds as well, at both grades. The chains hold
558 to 559 flip-flops with three lockup latches, skew stays within 0.27 ns
a domain, and hold buffers take 0.86% of the cell area.


Release 4.0
-----------

Release 4.0 is a full-layer revision of release 3.0 that lowers the power of
the peak workload. Its function, every cycle figure, the outline, the macro
places and orientations, every pin place, the power grid, the spare rules
and both grades are release 3.0's, so that integration can swap it in. The
IDCODE reads ``0x5574_6001`` (version 5). One layout is signed off at
115 MHz and at 130 MHz under the same limits as release 3.0.

Where the power went
~~~~~~~~~~~~~~~~~~~~

Release 3.0's sign-off power (typical corner, the bench's workload run,
activity of the final netlist) was 42.5 mW at 115 MHz and 47.9 mW at
130 MHz. At 115 MHz its flip-flops took 22.3 mW and its clock tree 9.8 mW.
A flip-flop's power is almost all the internal power of its clock pin, which
it takes whether it loads or not, and release 3.0 had three clock gates
(correlator products and sums, BIST sequencer). About 2,100 flip-flops held
their value through a recirculating multiplexer, and the 656 SRAM read
registers loaded on every edge.

Clock gating
~~~~~~~~~~~~

Release 4.0 clocks every register group of 8 bits or more that has one load
condition through a ``wfs_clock_gate`` (the kit's latch-based gate
``sg13g2_slgcp_1``), with that condition as the gate's enable. The
register's own enable is removed, so that the gate is its only enable. A
gated register loads in exactly the cycles in which release 3.0's loads, in
every mode, with two exceptions that no port shows:

- The SRAM read registers of all twelve wrappers load in the cycle after a
  functional or BIST read of their macro, and in scan mode. The macro's
  output changes only on a read, so they hold the same value as before.
- In shift, every added gate passes every edge.

Registers that load on every edge stay on the free-running clock: the mirror
stages, the correlator's template taps and window, the updater's window
taps, the pixel pack inputs, and the synchronisers. The window stream runs
in 98% of cycles, so the taps could hold only in its gaps. Groups under
8 bits keep their own enables, and so do the TAP's falling-edge registers.
The spare flip-flops stay on the ungated tree, since a spare gate in each
of the 48 groups would take about as much power as the 96 flip-flops save.

The table gives each gate's measured duty, the share of its clock's edges
at which the enable is high over the workload run (``make gate-duty``, on
the RTL), and the flip-flops that it clocks in the synthesized netlist. The
saving is estimated as 4.3 uW a flip-flop at 115 MHz times one less the
duty, scaled by the clock's frequency. Synthesis drops unread bits, so some
counts are below the RTL's widths.

.. list-table::
   :header-rows: 1

   * - group
     - unit
     - gates
     - flip-flops
     - enable
     - duty
     - saving uW (estimate)
   * - template bank read registers
     - template port
     - 8
     - 512
     - read of the bank in the cycle before, or ``scan_mode``
     - 0.061
     - 2,066
   * - band buffer read registers
     - band port
     - 3
     - 144
     - read in the cycle before, or ``scan_mode``
     - 0.160 to 0.166
     - 518
   * - noise state read register
     - noise estimator
     - 1
     - 64
     - read in the cycle before, or ``scan_mode``
     - 0.015
     - 271
   * - band word hold registers
     - band port
     - 2
     - 96
     - the word's second cycle at the read register
     - 0.246
     - 311
   * - template return registers
     - template port
     - 2
     - 128
     - the reader's word at the read registers
     - 0.246
     - 415
   * - read addresses, slot and sum context
     - correlator
     - 3
     - 100
     - a read request, ``slot_open``, the slot's last read
     - 0.015 to 0.246
     - 402
   * - divisors
     - peak fit, noise estimator
     - 2
     - 60
     - ``start``
     - 0.015, 0.031
     - 252
   * - remainders and quotients
     - peak fit, noise estimator
     - 2
     - 88
     - ``start`` or ``busy``
     - 0.261, 0.399
     - 251
   * - best sum and position, fit context, held operands, slopes
     - peak fit
     - 5
     - 167
     - ``sum_valid`` or a better candidate, ``sum_valid``, the second setup,
       divider done on each axis
     - 0.015 to 0.034
     - 704
   * - held fit, held weight, record
     - record output
     - 3
     - 128
     - ``fit_valid``, ``weight_valid``, the record's emit
     - 0.015
     - 542
   * - slot context, applied set, frame count
     - scheduler
     - 3
     - 111
     - slot open, the frame's first slot, frame start
     - up to 0.015
     - 474
   * - pixel pack, band word, error counts
     - ingest
     - 4
     - 124
     - pixel taken, word complete, an error below the count's limit
     - 0 to 0.982
     - 261
   * - slot, value and stream parameters
     - template updater
     - 4
     - 64
     - the update's launch, value and stream steps
     - 0.015
     - 271
   * - window address and word, stage, results, write word, template
       address
     - template updater
     - 8
     - 226
     - the window read, the word's arrival, a value step, the lane's stage,
       either stream's start
     - 0.246 to 0.982
     - 581
   * - slot settings, sums, smoothing, state address, square, weight
     - noise estimator
     - 6
     - 218
     - window first pixel, window pixel, sums ready, state access, square
       steps, weight ready
     - 0.015 to 0.982
     - 692
   * - response, settings, transfer, status (``pclk``)
     - APB registers
     - 6
     - 139
     - a read, a write to the register, a transfer, a status capture
     - 0 to 0.150
     - 250
   * - staged set, status snapshot (``clk_core``)
     - APB registers
     - 2
     - 74
     - a set taken, a snapshot started
     - 0 to 0.065
     - 308
   * - shared data register (``tck``)
     - TAP
     - 1
     - 123
     - Capture-DR or Shift-DR
     - 0
     - 92
   * - march step, collar results
     - BIST
     - 13
     - 133
     - a march step, a collar's clear or first failure; below the sequencer
       gate, closed in functional use
     - 0
     - 0
   * - total
     -
     - 78
     - 2,699
     -
     -
     - 8,662

Release 3.0's three gates clock 586 flip-flops, and save 1.2 mW by the
same estimate. With them, 81 gates clock 3,285 of the netlist's 4,541
flip-flops.

Test enable and power intent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 78 added gates take one test-enable net, ``scan_mode`` and
``scan_en``, formed once at the top, so that every added gate passes every
edge in shift and follows its enable in capture, func and mbist. In func and
mbist ``scan_mode`` holds the net at 0, so ``scan_en``'s budget of 40% of
the period never reaches a gate whose clock arrives 0.2 to 0.4 ns before
its registers'. The flip-flops' scan enables stay on ``scan_en`` itself, so
``scan_en`` must still be low in functional use. The three gates of release
3.0 keep ``scan_mode`` as their test enable.

A gate whose opening leaves every output unchanged is tested by a
power-intent assertion in its module, which fails the bench when the gate's
enable is high in a cycle where release 3.0's register would not have
loaded. The reference is computed inside the assertion, not by new
registers. 34 gates carry one, the twelve SRAM read gates among them; each
was seen failing on a copy with its gate forced open (run
21_release_4_0).

Each gate's enable must settle before the clock reaches the gate, 0.2 to
0.4 ns before its registers. The enables are registers or a few levels of
decode, but for the peak fit's best-sum compare and the noise estimator's
divide start. The flow and sign-off time every gate's enable in every mode
at both corners; the worst at 130 MHz is +0.593 ns (setup, the peak fit's
gate) and +0.236 ns (hold), so no enable is computed a cycle early.

Power budget
~~~~~~~~~~~~

The target is 20% below release 3.0 on the same workload and method:

=======  ===========  ==========  ==========================  ===================
grade    release 3.0  target      estimate from the table     release 4.0
=======  ===========  ==========  ==========================  ===================
115 MHz  42.5 mW      34.0 mW     33.8 mW, clock pins alone   30.5 mW (-28%)
130 MHz  47.9 mW      38.3 mW     38.1 mW, clock pins alone   34.4 mW (-28%)
=======  ===========  ==========  ==========================  ===================

The estimate takes the table's 8.7 mW of clock pins at 115 MHz (9.8 mW at
130 MHz) and nothing for the tree. The measured figures are sign-off's
``power`` check in run 21_release_4_0, at the typical corner on the final
netlist's activity, and are estimates in the same way as release 3.0's. The
tree below the gates toggles with them, so the clock tree's power fell as
well, from 9.8 to 6.6 mW at 115 MHz, and the flip-flops' from 22.3 to
13.8 mW. The power figures are each grade's sign-off goal (``[[goal]]`` on
``power_mw`` in ``signoff/maltonic_wfs.toml`` and
``signoff/maltonic_wfs_130.toml``).

Release 4.0's targets
~~~~~~~~~~~~~~~~~~~~~

==========================  ====================  ============================
figure                      bound                 run 21_release_4_0
==========================  ====================  ============================
power at 130 MHz            at most 38.3 mW       34.4 mW (estimate)
power at 115 MHz            at most 34.0 mW       30.5 mW (estimate)
setup slack, 130 MHz        0 ns or better        +0.228 ns (correlator
                                                  products)
setup slack, 115 MHz        0 ns or better        +1.231 ns
hold slack, both grades     0 ns or better        +0.072 ns (fast corner)
gate enable checks          0 ns or better        +0.593 ns setup, +0.236 ns
                                                  hold at 130 MHz
skew, every domain          at most 0.6 ns        0.376 ns
SRAM clock lead             at most 0.5 ns        0.248 to 0.468 ns
hold buffers                under 8%              0.97%
IR drop at peak, 130 MHz    1.6% a rail           0.260% (estimate)
outline                     release 3.0's         2,557.0 x 1,704.8 um
abstract                    release 3.0's but     equal but antenna figures
                            antenna figures
utilisation                 52%, within 1         52.00%
cycle figures               release 3.0's         64, 964, 2, BIST 5,325
                                                  (5,356 at 130 MHz), 5,322
                                                  on the netlist
model event times           unchanged             unchanged
spare groups                46 of 15, within      48 of 15, within 329.9 um
                            350 um                (two more for ``tck``)
mutants                     release 3.0's, 30     27 of 30, 19 of 20 (missed)
                            of 30, 19 of 20
coverage                    release 3.0's,        99.6%, 96.4% by the
                            99.5%, 96.6%          design's bench (branches
                                                  missed), 100% and 99.8%
                                                  with the extra TAP bench
==========================  ====================  ============================

The README gives the causes of the three misses. Every other limit of
release 3.0 holds at both grades: eight chains of 560 to 561 flip-flops
with three lockup latches, the shift simulation through every chain, the
four-state reset check, and DRC, LVS and antennas clean.

Release 5.0
-----------

Release 5.0 is a second layout of release 4.0's RTL in a die 20% smaller,
for a front end that gives each slice less room. Both layouts carry the
same RTL, netlist and function, so this specification, the interface note,
every cycle figure, the mutant and coverage figures and the IDCODE
(``0x5574_6001``) hold for both. Release 4.0's layout stays as it is and is
built by the same make from the same synthesized netlist. The compact
layout's outline, floorplan and derivation are in the floorplan note
(section Compact layout), and its targets are:

==========================  ====================  ============================
figure                      bound                 run 22_release_5_0
==========================  ====================  ============================
die area                    at most 3,487,000     3,480,436 um2, 2,284.8 x
                            um2, 3:2              1,523.3 um
utilisation                 65.8%, within 1       65.96%
power at 130 MHz            at most 35.1 mW       34.2 mW (estimate)
power at 115 MHz            at most 31.1 mW       30.3 mW (estimate)
IR drop at peak             1.6% a rail           0.211% at 130 MHz, 0.186%
                                                  at 115 MHz
==========================  ====================  ============================

The power goals are release 4.0's figures plus 2%, as ``[[goal]]`` on
``power_mw`` in ``signoff/maltonic_wfs_compact.toml`` and
``signoff/maltonic_wfs_compact_130.toml``. Every other target is release
4.0's, and the README gives each layout's results.

Release 5.1
-----------

Release 5.1 mends two defects of release 5.0's RTL on both layouts
(design review, RV-25 and RV-26). A band break now stops only the broken
band's slots (section Scheduler and slot timing), so a run of breaks no
longer holds the slots of a complete band, and the peak fit's check
``sums_held`` no longer fires when ``scan_mode`` rises during a peak scan.
Every cycle figure at full rate is release 5.0's (64 cycles a
subaperture, band latency 964 cycles, pass-through 2 cycles, BIST 5,325
cycles at 115 MHz), and so are the ports, registers and IDCODE
(``0x5574_6001``, since the TAP is unchanged). The mended netlist is
laid out again in both outlines, with release 5.0's targets and limits.
The README gives each layout's results, from run 23_release_5_1.
