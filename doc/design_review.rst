Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked only from the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show with a failing
case. The plan was fixed as below. Bench runs are those of the testbench
``ife_tb`` (``+test=NAME``), described in the verification document.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - 1
     - high
     - The window stages emitted a test segment's last two rows only while
       the next frame's first rows came in. A golden load for the same
       context then deadlocked the pipe, a gap before the next frame pushed
       the compare past 4,400 cycles, and a narrower next frame of another
       context drove out only part of the test rows with the wrong
       thresholds and band width.
     - After a test segment each window stage runs its two padding rows by
       itself and holds the next frame until they have left. The next frame
       waits 1,024 cycles at the defect correction's input, and the frame
       period is 789,504 cycles.
     - Bench runs ``golden`` (golden load right after a frame) and ``order``
       (2048-pixel frame followed at once by a 1280-pixel frame of another
       context, a 20,000-cycle gap after the test rows, the next frame's
       valid low for 10,000 cycles after its first beat), each against the
       model, the 4,400-cycle slot and no alarm.
   * - 2
     - high
     - A safety reset alone in the middle of a status packet cleared only the
       safety side, and a request right after the release received the old
       packet's remaining words under the new context.
     - On the synchronized safety reset the main side ends the packet and
       lowers its response request, and the safety port keeps
       ``sfy_req_ready`` low until it has seen that request low.
     - Bench run ``safety_reset``: ``srst_n`` at each word of a packet, then a
       request for another context in the first ``sclk`` cycle after the
       release.
   * - 3
     - medium
     - A 1 ns ``rst_n`` pulse between two ``sclk`` edges was never seen by the
       safety domain, and a long main reset was seen late while
       ``sfy_req_ready`` still accepted requests.
     - Each reset port also drives a reset synchronizer in the other domain,
       asserted asynchronously by the port. ``pix_in_ready`` and
       ``pix_out_valid`` fall with ``rst_n`` itself, and a request that the
       safety port takes at the edge where ``sfy_req_ready`` falls because of
       a main reset is answered with the error word.
     - Bench run ``main_reset``: ``rst_n`` pulses stepped across the ``sclk``
       phase during a packet and during the alarm handshake, then a request
       in the first ``sclk`` cycle after the release. The crossing check of
       sign-off covers the added synchronizers.
   * - 4
     - medium
     - A line with an odd number of beats needs one more buffer access than it
       has cycles, so a read or a write was lost.
     - One idle input cycle follows a line with an odd beat count, inside each
       window stage. Widths are multiples of four pixels from 16 to 2048.
     - Bench run ``widths``: 20, 1,284, 1,924 and 2,044 pixels, each with its
       test rows, with and without input bubbles, against the model.
   * - 5
     - medium
     - A status packet taken during a capture mixed the signatures of two
       frames with nothing to mark it.
     - The status word has a busy bit, set before a context's capture writes
       and cleared after them, and a packet sends the status word first and
       last.
     - Bench run ``status``: requests every 100 cycles across the capture
       window, and a main reset in mid-capture; every packet is consistent
       or marked.
   * - 6
     - medium
     - At eight bands tap 4's compare read its MISRs one a cycle after the
       last test beat, and the alarm came 25 to 27 cycles after it.
     - Each band is compared as soon as the last test row has passed its
       columns, so only tap 4's last band is left, at most four cycles at any
       ``BANDS``.
     - Bench run ``alarm`` at the default ``BANDS`` of the build, with the
       ``sclk`` phase swept. The bench cannot change ``BANDS``, so runs at two
       and eight bands are not made.
   * - 7
     - medium
     - A camera whose white-balance gains change every frame needs a golden
       load before every frame, which waited for the compare and stretched the
       frame period.
     - The golden set is read into registers when the frame's last beat is
       accepted, so a load never waits for a compare.
     - Bench run ``golden``: one context with a gain write and a golden load
       before every frame, measuring the period, and the frame in flight
       compared against its old set.
   * - 8
     - medium
     - The macros need 50 ps of hold on every input at every corner, and hold
       repair would add 6,000 to 10,000 cells that the size plan did not count.
     - Each SRAM is clocked about 40 ps ahead of its input registers, within
       the 80 ps skew limit. The size plan counts synthesis alone and lists
       the routed additions.
     - The clock-tree stage on the frozen RTL (run record 005): the SRAMs are
       clocked 20 to 41 ps ahead of their input registers at SS, and hold
       repair at FF added 4,770 buffers, 542 of them on SRAM input nets,
       against 6,759 on those nets when the SRAMs were clocked late. The
       offset does not yet fit within the 80 ps skew limit (116 ps at SS;
       112.3 ps on the routed wires, run record 008).
   * - 9
     - medium
     - With one source point per bump at a 50 um pitch, the drop of a
       comparable density read 2.7%, over the 2.5% limit.
     - Each bump is modelled by source points over its 16 um pad on the M9
       straps, and the strap sizes come from a first drop run. The plan states
       the stricter macro power.
     - Sign-off's ir check on the first placed database, once with one point
       per bump and once with points over each pad. Both runs were made and
       could not judge the drop, because the placed database has no routed
       wires to extract (runs record 002). On the first routed database the
       pad model reads 1.94% on VDD and 2.91% on VSS (run record 008), so the
       VSS straps or bumps are still to be sized.
   * - 10
     - low
     - The injection mux was listed inside the input unit, although the test
       rows join the stream at the generator and tap 0 follows it.
     - The mux is inside ``ife_pattern_generator``, and its output is tap 0.
     - Every bench run that completes a slot checks tap 0's signatures against
       the model.


Second review
-------------

A second reading of the plan against the requirements worked six more cases
through it. Each held for the plan as written, which was silent or loose at
the point named. The table gives the rule that the specification now states,
what the design does, and the bench run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - 11
     - high
     - A grid load queued behind a frame is taken while the frame's last test
       beats stand in black level and lens shading, held there by a long
       ``pix_out_ready`` stall. The stalled beats are shaded with the new
       gains and a healthy pipe raises the alarm.
     - No command takes effect while a beat of an earlier segment is in the
       injection point, black level or lens shading. The command waits at the
       input for as long as the stall lasts. The design already held commands
       so; the specification now says it.
     - Bench run ``loads``: grid and stored-row loads behind a frame, with the
       output stalled for 600 cycles at many points around the injection.
   * - 12
     - medium
     - ``sfy_alarm_clear`` arrives at the ``sclk`` edge where the request of a
       new mismatch arrives. If the clear wins, the new alarm is lost while
       the request is acknowledged.
     - A request wins over a clear in the same cycle, and the request is
       acknowledged at the edge that sets the alarm. A clear at a later edge
       clears both, so software reads every context's status after a clear.
     - Bench run ``alarm``: a one-cycle clear swept over ten ``sclk`` edges
       around the arrival of a new request.
   * - 13
     - medium
     - The first golden load of a context, taken while that context's first
       slot is being compared, sets the golden-valid flag, and the compare
       then judges the unwritten words that it had prefetched.
     - The flag is copied with the golden set when the frame's last beat
       leaves the input stage, and only the copy decides the alarm. The design
       already did so.
     - Bench run ``golden``: the first golden load and commit of a context
       during its first 2048-pixel slot, then a good and a bad set on later
       frames.
   * - 14
     - medium
     - A camera stops without its end of frame and the next one starts. The
       plan left open whether the new start flag closes the old frame or is
       ignored, and what happens to the rest of a frame after a main reset.
     - A start flag inside a frame is a pixel beat of that frame and sets its
       protocol error, and the frame keeps its geometry. Beats outside a frame
       are discarded and set the error of their context.
     - Bench runs ``malformed`` (a frame of context 2 cut after 700 lines,
       then a start of context 5) and ``main_reset`` (the rest of a frame sent
       after a reset).
   * - 15
     - medium
     - The status words live in a memory that no reset initializes. At power
       up, or after a main reset during a capture, a status packet could
       return random signatures and a stale busy or error bit.
     - Each context has a flag, cleared by the main reset and set when a
       capture starts, and a context without it returns zero words apart
       from the live protocol error. A CONTROL write with bit 31 clears the
       error. The design already did so.
     - Bench runs ``status`` (from random memory contents) and ``loads``
       (from all ones), with main resets across the compare and the capture.
   * - 16
     - medium
     - A ``srst_n`` pulse shorter than one ``sclk`` period falls between two
       edges while a request is raised. At the next edge ``sfy_req_ready`` is
       still high from before the pulse, so the requester sees its request
       taken, but the port is in reset and drops it.
     - The ready and valid outputs of every port are forced low by the
       reset of the logic behind them, which asserts with the port, so no
       transfer is offered or taken at an edge where that logic is in reset. After either reset the main side takes no status request until
       it has sampled the request level low.
     - Bench runs ``safety_reset`` and ``main_reset``: pulses of 1 and 3 ns
       stepped by 0.5 ns over the ``sclk`` period, with the port idle, a
       request raised, a request taken and a packet in progress, and a new
       request raised as soon as the reset ends.
