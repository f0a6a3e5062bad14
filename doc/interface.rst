Bluethroat-IFE interface
========================

Bluethroat-IFE takes Bayer frames on a four-pixel stream, corrects them and
passes them on to demosaic. After every frame it runs four test rows through
the same stages, compresses them into signatures and compares those with golden
values that software has loaded, so that a fault in the live datapath raises
``sfy_alarm``. This document gives everything that can be seen at the ports,
the register map, the arithmetic of every stage and the order of events where
two requests meet. The reference model in ``model/`` follows it bit for bit.

The parameter ``BANDS`` (2 to 8) sets the number of column bands per signature
tap. Everything below holds for any value in that range.


Ports
-----

All ports are registered at the block edge, apart from the path from
``pix_in_eof`` to ``pix_in_ready``. Inputs are sampled on the rising edge of
their clock and outputs change only after it, except that ``pix_in_ready`` and
``pix_out_valid`` also fall when ``rst_n`` falls, and ``sfy_req_ready`` and
``sfy_rsp_valid`` when ``srst_n`` falls (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Main clock, 943 ps in the functional mode
   * - ``rst_n``
     - in
     - async
     - Main reset, active low
   * - ``pix_in_valid``
     - in
     - clk
     - Input beat valid
   * - ``pix_in_ready``
     - out
     - clk
     - Input beat accepted when high together with ``pix_in_valid``
   * - ``pix_in_data[47:0]``
     - in
     - clk
     - Four 12-bit pixels, pixel k in bits ``12k+11:12k``, pixel 0 leftmost;
       or one configuration command
   * - ``pix_in_sof``
     - in
     - clk
     - First beat of a frame
   * - ``pix_in_eol``
     - in
     - clk
     - Last beat of a line
   * - ``pix_in_eof``
     - in
     - clk
     - Last beat of a frame
   * - ``pix_in_cfg``
     - in
     - clk
     - The beat is a configuration command
   * - ``pix_in_ctx[3:0]``
     - in
     - clk
     - Camera context of the frame or command, 0 to 11
   * - ``pix_out_valid``
     - out
     - clk
     - Output beat valid
   * - ``pix_out_ready``
     - in
     - clk
     - Output beat taken when high together with ``pix_out_valid``
   * - ``pix_out_data[55:0]``
     - out
     - clk
     - Four 14-bit pixels, pixel k in bits ``14k+13:14k``
   * - ``pix_out_sof``, ``pix_out_eol``, ``pix_out_eof``
     - out
     - clk
     - Frame start, line end and frame end, as on the input
   * - ``pix_out_ctx[3:0]``
     - out
     - clk
     - Context of the frame
   * - ``sclk``
     - in
     - 
     - Safety-island clock, 5 ns, asynchronous to ``clk``
   * - ``srst_n``
     - in
     - async
     - Safety reset, active low
   * - ``sfy_alarm``
     - out
     - sclk
     - Self-test mismatch alarm, held until cleared
   * - ``sfy_alarm_clear``
     - in
     - sclk
     - Clears ``sfy_alarm`` while high
   * - ``sfy_req_valid``, ``sfy_req_ready``
     - in, out
     - sclk
     - Status request handshake
   * - ``sfy_req_ctx[3:0]``
     - in
     - sclk
     - Context whose status is requested
   * - ``sfy_rsp_valid``, ``sfy_rsp_ready``
     - out, in
     - sclk
     - Status response handshake, one 32-bit word a transfer
   * - ``sfy_rsp_data[31:0]``
     - out
     - sclk
     - Response word
   * - ``sfy_rsp_last``
     - out
     - sclk
     - Last word of a response packet
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - Scan shift enable and test mode; 0 in functional use
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 
     - Scan chains 0 to 7 on ``clk``, chain 8 on ``sclk``; stitched in the
       layout, ``scan_out`` reads 0 in the RTL

Both streams follow the usual valid and ready rules. A transfer happens at a
rising edge where valid and ready are both high. Once ``pix_out_valid`` or
``sfy_rsp_valid`` is high, it stays high and its data stays unchanged until the
transfer. ``pix_in_ready`` can depend on ``pix_in_eof`` in the same cycle, but
neither ready depends on the valid input in the same cycle.


Input stream
------------

The input stream carries frames and configuration commands. A beat with
``pix_in_cfg`` high is a command. Any other beat is a pixel beat.

A frame starts with a pixel beat that has ``pix_in_sof`` set and ends with the
pixel beat that has ``pix_in_eof`` set. ``pix_in_eol`` marks the last beat of
every line, and ``pix_in_eof`` implies the end of a line. The context of a frame
is the ``pix_in_ctx`` of its first beat, and ``pix_in_ctx`` is ignored on its
other beats. A frame of context 12 to 15 is accepted and discarded, and runs no
self-test slot.

The first line sets the frame's width W, which is 4 to 512 beats (16 to 2048
pixels). A frame has 1 to 4096 lines; taller frames are not supported.
``pix_in_eof`` without ``pix_in_eol`` on a full-length line is legal. The block keeps the frame's geometry
whatever arrives, and sets the sticky protocol error of the frame's context on
each of these events:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - What the block does
   * - First line of fewer than 4 beats
     - The line is padded to 4 beats with zero pixels, and W is 4
   * - First line reaches 512 beats without ``pix_in_eol`` or ``pix_in_eof``
     - W is 512, and the line is cut as below
   * - A later line ends before W beats
     - The line is padded to W beats with zero pixels
   * - A later line goes past W beats
     - The beats after the W-th are dropped up to and including the one that
       carries ``pix_in_eol``. That beat's ``pix_in_eof`` is kept, so the frame
       can end there
   * - ``pix_in_eof`` on a short line
     - The line is padded, and the frame ends with the last padding beat
   * - A command inside a frame
     - The command is dropped
   * - ``pix_in_sof`` inside a frame
     - The flag is ignored and the beat is a pixel beat of the frame

Padding beats are inserted by the input stage, which holds the following beats
meanwhile. A command takes effect at least one cycle before the first beat of a
frame that follows it copies its registers. A pixel beat outside a frame (no
``pix_in_sof`` seen since the last frame) is discarded and sets the protocol
error of its ``pix_in_ctx``, if that is below 12.

Pixels are numbered by row r (0 at the top of a segment) and column c (0 at the
left). Pixel (r, c) has the Bayer channel ``ch = 2*(r mod 2) + (c mod 2)``.


Configuration commands
----------------------

A command beat holds ``op = data[47:44]``, ``addr = data[43:32]`` and
``value = data[31:0]``. Commands are legal only between frames. They take
effect in the order accepted.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - op
     - Command
     - Effect
   * - 0
     - no operation
     - None
   * - 1
     - register write
     - Register ``addr`` (0 to 9) of context ``pix_in_ctx`` takes ``value``
   * - 2
     - stage
     - Bits ``32q+31:32q`` of the 128-bit staging register take ``value``,
       with ``q = addr[1:0]``
   * - 3
     - golden word
     - Word ``addr`` (0 to 19) of the context's golden set takes the staging
       register, and the context's golden-valid flag is cleared
   * - 4
     - golden commit
     - The context's golden-valid flag is set
   * - 5
     - grid word
     - Grid word ``addr[7:0]`` takes staging bits ``63:0``
   * - 6
     - stored-row word
     - Stored-row word ``addr[7:0]`` takes the staging register
   * - 7 to 15
     - 
     - Dropped, and the protocol error of the context is set

A register write to an index above 9, or a golden word above 19, is dropped and
sets the protocol error, and leaves the golden-valid flag as it was. Ops 1, 3 and 4 with a context of 12 to 15 are dropped
without an error. Ops 2, 5 and 6 are global and ignore the context. The staging
register is not cleared by a command, so one staged value can be written to
several words. Its value after a reset is undefined.


Registers of a context
----------------------

Each of the twelve contexts has its own bank. The values of a frame are copied
from its bank when the frame's first beat is accepted, and the frame's test rows
use the same copy. A register write that is accepted while an earlier frame of
the same context is still in the pipe therefore changes only later frames. The
main reset sets every bank to the values below.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 70

   * - Index
     - Name
     - Reset
     - Fields
   * - 0
     - CONTROL
     - 0x0
     - bit 0 INJECT (run the test rows after each frame), bit 1 DPC_EN,
       bit 2 NF_EN, bit 3 LSC_EN; writing bit 31 as 1 clears the protocol
       error, and the write sets bits 3:0 as well. Other bits are ignored
   * - 1
     - BLACK_A
     - 0x0
     - Black level of channel 0 in ``11:0``, of channel 1 in ``27:16``
   * - 2
     - BLACK_B
     - 0x0
     - Black level of channel 2 in ``11:0``, of channel 3 in ``27:16``
   * - 3
     - GAIN_A
     - 0x01000100
     - White-balance gain of channel 0 in ``11:0``, of channel 1 in ``27:16``,
       unsigned with 8 fraction bits (0x100 is 1.0)
   * - 4
     - GAIN_B
     - 0x01000100
     - Gains of channels 2 and 3, as GAIN_A
   * - 5
     - SHADING
     - 0x88
     - Grid cell width ``2^SX`` pixels with SX in ``3:0``, cell height ``2^SY``
       rows with SY in ``7:4``; values below 5 are taken as 5 and above 8 as 8
   * - 6
     - DPC
     - 0x3fff
     - Defect threshold T in ``13:0``
   * - 7
     - NOISE
     - 0x0
     - Filter strength K in ``2:0``
   * - 8
     - TEST
     - 0x0
     - Pattern of test row i in bits ``2i+1:2i``, seed S in ``31:16``
   * - 9
     - BANDWIDTH
     - 0x80
     - Band width BW in beats in ``8:0``; 0 is taken as 1

Each context also has a sticky protocol error and a golden-valid flag. The main
reset clears both. The protocol error is set as listed above and cleared by a
CONTROL write with bit 31 set. Errors and clears take effect in the order of
the beats that cause them. The golden-valid flag is set by op 4 and cleared by
op 3. Op 4 sets the flag whatever words were written since the last op 3,
so software writes every golden word that ``BANDS`` uses before op 4.


Memories loaded by commands
---------------------------

The gain grid holds 16 by 16 points. Word ``16*gy + gx`` holds point (gy, gx),
with the gain of channel ``ch`` in bits ``16ch+15:16ch`` as an unsigned number
with 12 fraction bits (0x1000 is 1.0).

The stored row holds 2048 pixels. Word w holds pixels ``8w`` to ``8w+7``, pixel
``8w+j`` in bits ``16j+11:16j``.

The golden set of a context is 20 words of 128 bits. Word ``4t + b/2`` holds
the signature of tap t and band b, the even band in bits ``63:0`` and the odd
band in bits ``127:64``. Bands at and above ``BANDS`` are ignored.

None of these memories is cleared by a reset. The grid and stored row are
undefined until loaded, and a context's golden set is undefined until loaded;
a context's golden-valid flag is clear until op 4.


Pipeline
--------

Beats pass the stages in this order, each with the frame's copy of the
registers:

1. injection point, where the test rows join the stream after each frame
   (tap 0);
2. black level and white-balance gain (tap 1);
3. lens shading (tap 2);
4. defect-pixel correction (tap 3);
5. noise filter (tap 4);
6. output, which drops the test rows.

A segment is either a frame or the four test rows that follow it. Every stage
treats a segment as an image of its own, with rows counted from 0. The test
segment has the frame's width, context and register copy.

Black level and white balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For an input pixel x (12 bits) of channel ch, with black level B and gain G of
that channel::

    p   = max(x - B, 0)
    out = min((p * G + 32) >> 6, 16383)

The result has 14 bits, and a gain of 1.0 scales the 12-bit input to the 14-bit
range.

Lens shading
~~~~~~~~~~~~

With LSC_EN clear the pixel passes unchanged. Otherwise, for pixel (r, c) of
channel ch with the shifts SX and SY::

    gx  = min(c >> SX, 15)        gx1 = min(gx + 1, 15)
    gy  = min(r >> SY, 15)        gy1 = min(gy + 1, 15)
    ux  = (c mod 2^SX) << (8 - SX)
    uy  = (r mod 2^SY) << (8 - SY)
    V0  = P[gy][gx]  + (((P[gy1][gx]  - P[gy][gx])  * uy) >> 8)
    V1  = P[gy][gx1] + (((P[gy1][gx1] - P[gy][gx1]) * uy) >> 8)
    g   = V0 + (((V1 - V0) * ux) >> 8)
    out = min((x * g + 2048) >> 12, 16383)

P is the grid gain of channel ch. The shifts are arithmetic, so they round
towards minus infinity, and g lies between the smallest and largest of the four
points.

Window of the defect correction and the noise filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both stages look at the same-colour neighbours of pixel (r, c) in a 5 by 5
window: the pixels (r + dr, c + dc) with dr and dc each in {-2, 0, 2}. A row
outside the segment is replaced by row r, and a column outside the line by
column c, each on its own. A neighbour in the corner beyond both edges is
therefore the centre pixel itself. No stage ever reads a row of another segment.

Defect-pixel correction
~~~~~~~~~~~~~~~~~~~~~~~

With DPC_EN clear the pixel passes unchanged. Otherwise the eight neighbours
are sorted into s0 <= s1 <= ... <= s7, and with the threshold T::

    if x > s7 + T or x + T < s0:   out = (s3 + s4) >> 1
    else:                          out = x

The sums are taken without overflow.

Noise filter
~~~~~~~~~~~~

With NF_EN clear the pixel passes unchanged. Otherwise the nine same-colour
pixels p_i of the window, the centre x included, are weighted by their
difference to the centre, with the strength K::

    w_i = max(0, 8 - (|p_i - x| >> K))
    S   = sum(w_i * p_i)
    W   = sum(w_i)                                  (8 to 72)
    R   = (65536 + W // 2) // W
    out = min((S * R + 32768) >> 16, 16383)

R is a fixed table of 65 entries.


Test rows
---------

After each frame of a context with INJECT set, the block injects four test rows
of the frame's width as a segment of their own. While it does so,
``pix_in_ready`` is low, although the input stage's skid buffer may already
have taken up to five beats of the next frame or command. Beats that are
discarded (pixel beats outside a frame, and a frame of context 12 to 15 up to
its last beat) are taken meanwhile. The pattern of test row i (0 to 3) is field
i of TEST, and S is the seed.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Pattern
     - Pixel of column c
   * - 0
     - ramp
     - ``(S + 7c + 256i) mod 4096``
   * - 1
     - checkerboard
     - 4095 if ``((c >> 1) + i)`` is odd, else 0
   * - 2
     - LFSR noise
     - Pixel k of a beat is bits ``12k+11:12k`` of a 48-bit state L
   * - 3
     - stored row
     - Stored-row pixel c

The LFSR state is set at the start of the row to ``{S, ~S, S ^ i}`` (S in bits
``47:32``, i in the low bits). After each beat it steps as
``L = ((L << 1) mod 2^48) ^ (L[47] ? 0x000018000003 : 0)``.

The output stage drops every test beat, so demosaic never sees them, and the
frame that follows is the same bit for bit as without the test rows.


Signatures
----------

Tap 0 is the injection point and taps 1 to 4 are the outputs of the four
stages. Tap 4 is the entry of the output stage. Each tap has ``BANDS`` 64-bit
multiple-input signature registers (MISRs), one per column band. A test beat
with beat index j in its line (0 to W-1) belongs to band
``b = min(j // BW, BANDS - 1)``.

The word that a test beat adds is::

    d[14k+13:14k] = pixel k of the beat (at tap 0, the 12-bit pixel with zeros above)
    d[56]         = last beat of the segment
    d[57]         = last beat of a line
    d[58]         = first beat of the segment
    d[63:59]      = 0

On the first test beat every MISR of the tap is cleared. Each test beat then
updates the MISR m of its band, in the cycle in which it passes the tap::

    m = ((m << 1) mod 2^64) ^ (m[63] ? 0x1b : 0) ^ d

Frame beats change no MISR. A band's signature is final once the last test row
has passed its columns. A band that no test beat reaches is final once the
first test row has passed the tap. Every final signature is compared with the
golden value of its tap and band, which the block reads from the golden set of
the frame's context when the frame's last beat leaves the input stage. The
golden-valid flag is copied at the same moment, and only that copy decides the
alarm, so a golden load that sets the flag during the slot changes only later
frames. A compare that finds a difference raises the alarm if the copy is set.
A mismatch with the copy clear is recorded but raises no alarm, and the
mismatch map of a slot whose golden set was never loaded has no defined value.
Since the taps are compared band by band, a mismatch at taps 0 to 3 can raise
the alarm before the test rows have reached tap 4. A band of an early tap that
is final before its golden word has arrived (possible only with lines of a few
beats and many bands) is compared during the capture instead, so its alarm
comes later. Tap 4's last band is never affected.


Alarm
-----

The alarm request crosses to the safety domain as a level that stays high until
acknowledged. The safety domain sets ``sfy_alarm`` and holds it until
``sfy_alarm_clear`` is sampled high. The request is acknowledged at the edge
that sets the alarm, and a request and a clear in the same ``sclk`` cycle leave
the alarm set. A request that arrives while ``sfy_alarm`` is already high is
merged into it, and a clear sampled at a later edge clears both, so software
reads the status of every context after a clear. Further mismatches while a
request is pending are merged into it.


Status
------

After its compare, the block writes each context's captured signatures and
status word into a memory of its own. The status word of a context is 64 bits:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 39:0
     - Mismatch map of the last slot: bit ``8t + b`` for tap t and band b
   * - 55:40
     - Slot count: self-test slots of the context since the main reset,
       modulo 65536, counted when the capture starts, so both status words of
       a capture carry the new count. The map and golden-valid bit of the
       word written with busy set have no defined value
   * - 56
     - Busy: the captured words are being written
   * - 57
     - Protocol error, read live when the word is sent
   * - 58
     - Golden valid, as used by the last compare
   * - 63:59
     - 0

The captured words of a context are written with busy set in the status word
before the first of them, and busy clear after the last. A capture never waits
for a status read, and it ends within 100 cycles of the end of the compare.

Each response word crosses the clock domains with a request and an acknowledge
through two-stage synchronizers each way. With ``sfy_rsp_ready`` high, the
first word is transferred at the fifth ``sclk`` edge after the request at the
latest and each further word seven ``sclk`` edges after the one before, later
only while a capture holds the read, so a packet of 44 words takes 306 ``sclk``
cycles.

A status request on the safety port (``sfy_req_valid``, ``sfy_req_ctx``)
returns a packet of ``4 + 10*BANDS`` words: the status word, then the
signatures of taps 0 to 4 with bands 0 to ``BANDS-1`` in each, then the status
word again. Every 64-bit value is sent as its low word first. ``sfy_rsp_last``
is set on the last word. Software keeps a packet only if both copies of the
status word are equal and neither shows busy.

A context that has had no slot since the main reset returns every word as 0,
apart from the protocol error. A request for context 12 to 15 is answered with
the error word alone.

The error word is 0xFFFFFFFF with ``sfy_rsp_last`` set. An error word that is
the whole answer to a request is presented right after the ``sclk`` edge that
took the request, or, for a request for context 0 to 11 taken at the first or
second ``sclk`` edge after ``rst_n`` falls, right after the third. It ends a
packet early when the main domain is reset during
the packet, after any word already presented or in the crossing (at most two
words), and it is the whole answer to a request that was taken at one of the
first three ``sclk`` edges after ``rst_n`` falls. A normal packet never ends
with it, because the top bits of a status word are 0.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Golden load and golden prefetch
     - The prefetch of a frame's golden set starts when the frame's last beat
       leaves the input stage, and no command takes effect until it has
       ended. A golden
       load that follows a frame therefore changes only later frames, and it
       never waits for a compare
   * - Capture writes and status reads
     - Capture writes go first, and the status read waits for a free cycle.
       The busy bit and the second status copy mark a packet that overlapped a
       capture
   * - Grid or stored-row load and their readers
     - No command takes effect while a beat of an earlier segment is in the
       injection point, black level or lens shading. The command waits at the
       input, with everything behind it, until that segment has left them, so
       a stall at ``pix_out`` can hold it as long as the stall lasts. A load
       therefore never changes a segment that has started
   * - Register write and a frame in flight
     - The frame keeps the copy taken at its first beat
   * - A frame's end and the previous slot
     - ``pix_in_ready`` is low for a beat with ``pix_in_eof`` set while the
       previous frame's compare or capture runs, or while an earlier frame's
       last beat is still in the input stage. One set of golden registers and
       MISRs therefore serves every slot, and with ``pix_out_ready`` high
       every slot ends within 4,400 cycles of its frame's last beat
   * - Status request and a capture of the same context
     - The order is free. The packet is then inconsistent or marked busy
   * - Two status requests
     - The second is accepted at the earliest at the edge after the one at
       which the first packet's last word is transferred


Resets
------

Each domain has its own reset port. ``rst_n`` resets the main domain and
``srst_n`` the safety domain. Both are asserted asynchronously and released
through a synchronizer in their own domain, and each also drives a synchronizer
in the other domain, so that even a pulse shorter than a clock period is seen on
both sides.

While the main domain is in reset, ``pix_in_ready`` and ``pix_out_valid`` are
low. They fall as soon as ``rst_n`` falls, without waiting for a clock edge, and
stay low until the main clock's reset synchronizer has released, so no beat is
transferred at an edge where the logic behind the port is in reset. This holds
for a pulse shorter than one clock period too. The safety port is not reset by
``rst_n`` and keeps answering. ``sfy_req_ready`` can still be high at the
first three ``sclk`` edges after ``rst_n`` falls, and is low after the third
up to and including the fifth ``sclk`` edge after ``rst_n`` rises. A request
taken at one of those three edges, even for a pulse shorter than one ``sclk``
period, is answered with the error word alone. A packet in progress ends with
the error word, which is presented while ``rst_n`` is still low if the reset
lasts longer than about three ``sclk`` periods. The main reset clears the
context banks, the protocol errors, the golden-valid flags and the slot counts,
and drops every beat in the pipe. It does not clear ``sfy_alarm``. An alarm
request that a finished compare has raised is kept through the main reset until
the safety domain acknowledges it, so a mismatch found before the reset still
sets ``sfy_alarm``. The request and its handshake are cleared only while both
resets are asserted together, as at power-up.

A safety reset alone clears ``sfy_alarm`` at the first ``sclk`` edge after
``srst_n`` falls and ends any packet on the safety side. ``sfy_req_ready`` and
``sfy_rsp_valid`` fall as soon as ``srst_n`` falls and stay low until the
safety port has left reset. The main side, on seeing it, ends any status packet
and withdraws its response word. After the release, ``sfy_req_ready`` stays
low until the safety port has seen the main side's response request low, so no
word of an old packet can reach a new one. After either reset the main side
takes no status request until it has sampled the request level low through its
own synchronizer, which only the main reset clears. An alarm request that the
safety domain had not yet acknowledged is seen again after the release and sets
the alarm again, so no mismatch is lost.

``pix_in_ready`` rises after the third ``clk`` edge after ``rst_n`` rises.
``sfy_req_ready`` rises after the fifth ``sclk`` edge after ``rst_n`` rises if
the port is idle. After a safety reset it rises after the sixth ``sclk`` edge
after ``srst_n`` rises. In both cases it rises later if the safety port has not
yet seen the main side's response request low, which happens when a pulse
shorter than about two ``sclk`` periods lets the main side start answering a
request that the reset then ends with the error word. The main side drops such
a packet once it sees the status request low. The first transfer after a reset is accepted as
soon as the port's ready rises, so it can happen at the next edge. A valid
input that is high in the first cycle after the reset port is released simply
waits for ready.


Timing at the ports
-------------------

The pipe takes one beat per cycle. With ``pix_out_ready`` held high:

* a beat that passes tap 4 at a rising edge t is transferred on ``pix_out`` at
  edge t + 2;
* the 4W test beats of a frame pass tap 4 at the 4W edges that follow the
  frame's last beat there, with no gap, for widths with an even number of
  beats;
* the compare of a frame ends at the third edge after its last test beat passes
  tap 4, and the alarm request rises one edge later.

A line with an odd number of beats costs each window stage one idle cycle after
it. A frame waits at the defect correction's input while the two padding rows
of the segment before it run (the previous frame's test rows, or that frame
itself if it had none), which is 2W cycles at most.

The bench reads three figures from these rules:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Figure
     - Measured as
   * - frame_cycles
     - Edges from the acceptance of a 2048 x 1536 frame's first beat to the
       acceptance of the next frame's first beat, source always valid, output
       always ready, test rows on, in steady state (the frame follows another
       frame of the same width)
   * - selftest_cycles
     - Edges from the acceptance of a frame's last beat to the end of its
       compare, which is the edge of its last frame beat on ``pix_out`` plus
       4W + 1
   * - alarm_cycles
     - Edges from the last test beat passing tap 4 (the last frame beat on
       ``pix_out`` plus 4W - 2) to ``sfy_alarm`` rising, counted in ``clk``
       cycles
