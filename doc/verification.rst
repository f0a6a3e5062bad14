Verification
============

The block is verified by one self-checking testbench, ``ife_tb`` in
``tb/ife_tb.sv``, against the reference model in ``model/ife_model.py``. Both
are written from the interface document. The bench plays scripts that the
model writes into ``tests/cases/``: command beats, frames, reset and stall
patterns, status requests, and the results that the model expects. Running
``python3 model/gen_cases.py`` rewrites every script identically.

The bench instantiates ``ife`` with its default parameters as ``dut`` and sees
only its ports. It drives ``clk`` at the period that the ``+period_ns``
argument gives and ``sclk`` at 5 ns with a phase offset of its own. Each run
ends with ``BENCH PASS``, or prints ``BENCH FAIL`` with the step at which it
failed. A watchdog ends a run that stops making progress.

The bench drives every input at the falling edge of its clock and judges each
transfer on the levels just before the rising edge, as the interface document
defines it. The process that counts the edge reads the ports before the
design's nonblocking updates. A ready or valid output can fall with a reset
between the two edges, so a falling-edge sample would count transfers that
never happened.

Resets are checked at the ports as well. While ``rst_n`` is low,
``pix_in_ready`` and ``pix_out_valid`` must be low at every moment, and while
``srst_n`` is low, ``sfy_req_ready`` and ``sfy_rsp_valid`` must be. The bench
looks 0.1 ps after the port falls and at every rise of these outputs. A port
counts as in reset at an edge of its own clock when its reset was low at any
moment since the previous edge, and none of these outputs may then be high at
that edge. This covers pulses that fall between two edges and the first edge
after a release.

The safety port is not reset by ``rst_n`` and keeps answering, and it sees the
main reset through a two-stage synchronizer, so a main reset is judged
differently there. ``sfy_req_ready`` may still be high at the first three
``sclk`` edges after ``rst_n`` falls. From the third on it must be low at every
moment, up to and including the fifth ``sclk`` edge after ``rst_n`` rises. A
request taken at one of those three edges must get the error word alone, with
``sfy_rsp_last`` set, presented by the fourth ``sclk`` edge after ``rst_n``
falls, and no other word. The error word for a context of 12 to 15 must come
at the edge after the request.

Most runs start from zeros in every flop and memory that no reset touches.
The ``status`` run starts from random contents and the ``loads`` run from all
ones, through Verilator's ``+verilator+rand+reset`` argument in their plusargs,
so the captured and golden memories, the line buffers and the unreset data
flops hold garbage until the design writes them.


Reference model
---------------

The model computes, bit for bit, the output pixels of a frame, the four test
rows, the MISR of every tap and band, the golden set of a context as loaded by
command, the status word and the status packet. A ``Device`` object keeps the
state that commands, beats and resets change, including the input rules for
malformed lines. A 2048 x 1536 frame takes about 5 s. ``python3
model/ife_model.py`` runs its self-test of hand-worked values.

Frame pixels. Pixel c of line r of a frame with seed s is derived from a
32-bit hash that the bench and the model compute alike::

    h = (s * 0x9E3779B1 + r * 0x85EBCA77 + c * 0xC2B2AE3D) mod 2^32
    h = h ^ (h >> 15)
    h = (h * 0x2C1B3C6D) mod 2^32
    h = h ^ (h >> 12)
    pixel = 4095 if ((h >> 16) & 63) == 0, 0 if it is 1, else h & 0xFFF

About one pixel in 32 is therefore hot or dead, which exercises the defect
correction.

Output check. The bench compresses each output frame into a 64-bit checksum of
the same shape as a signature, and counts its beats::

    chk = ((chk << 1) mod 2^64) ^ (chk[63] ? 0x1b : 0) ^ d
    d   = {5'b0, sof, eol, eof, data[55:0]}

The record format of the scripts is given at the top of ``model/gen_cases.py``.


Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it covers
   * - ``workload``
     - A 2048 x 1536 frame with every stage on, between two short 2048-wide
       frames, source always valid and output always ready. Prints
       ``frame_cycles`` and gives the activity for power.
   * - ``contexts``
     - All twelve contexts with their own registers and golden sets; a
       register write that changes only later frames; injection on and off
       before the same frame, which must come out identical; a frame taller
       than the grid; contexts 12 to 15 discarded.
   * - ``stalls``
     - Input bubbles and output stalls, long output stalls, source stalls
       alone, and ready held high.
   * - ``widths``
     - Widths of 20, 1,284, 1,924 and 2,044 pixels with their golden sets,
       with and without input bubbles, and odd and even widths back to back.
   * - ``malformed``
     - Every geometry rule of the input stream, commands and start flags
       inside a frame, stray pixel beats, bad commands, the protocol error in
       the status word and its clearing. A frame of context 2 that stops
       after 700 lines without its end, followed by a start flag of context 5
       and lines of another width.
   * - ``status``
     - From random contents, the status of every context before the first
       frame. What sets and clears the protocol error. Status requests every
       100 cycles across the capture window, a second request during a
       packet, and main resets from 12 cycles before the compare to 30 after
       it with a packet open.
   * - ``alarm``
     - A golden set with tap 4's last band wrong, with the ``sclk`` phase
       swept over sixteen slots; mismatches in other taps and bands; a
       mismatch without golden-valid; a matching golden set; the alarm while
       the clear is held; a one-cycle clear swept across the arrival of a new
       alarm request. Prints ``alarm_cycles``.
   * - ``main_reset``
     - ``rst_n`` in a frame, in a slot, in a golden load, in a status packet
       and in the alarm handshake, with pulses stepped across the ``sclk``
       phase, and an access in the first cycle after each release. The rest
       of a frame sent without its start flag after a reset. 1 ns pulses
       stepped by 0.5 ns over the ``sclk`` period, and pulses of 20 cycles
       just after a request is raised. Pulses while ``pix_out`` presents a
       beat, with the output ready and stalled. A one-line frame of 8 beats
       whose golden set has one wrong bit in tap 4, with ``rst_n`` falling
       100 ps after each of the 21 edges from the end of its compare on, at
       four ``sclk`` phases and for 20 ns, and 1 ns pulses every third edge.
       The alarm must rise after each of them and stay until it is cleared.
   * - ``safety_reset``
     - ``srst_n`` at each word of a status packet, during pixel traffic and
       at each point of the alarm handshake, with a request in the first
       ``sclk`` cycle after the release. Pulses of 1 ns and 3 ns stepped by
       0.5 ns over the ``sclk`` period. Pulses while a response word waits
       for ready.
   * - ``golden``
     - The first golden load of a context while its first 2048-pixel slot is
       compared. A gain write and a golden load before every frame of one
       context, and the same frames without them; a golden load without its
       commit right after a frame.
   * - ``order``
     - A 2048-pixel frame followed at once by a 1280-pixel frame of another
       context, a 20,000-cycle gap after the test rows, and the next frame's
       valid low for 10,000 cycles after its first beat. One-line frames
       behind another frame's slot: 2048-pixel frames of 1, 2, 1 and 2 lines
       back to back, a frame of one beat (padded to four) and a 4-beat
       one-line frame of another context each right behind a one-line
       2048-pixel frame, and four one-line 2048-pixel frames back to back.
   * - ``loads``
     - From all-ones contents, the status of every context before the first
       frame. Grid and stored-row loads right behind a frame whose test rows
       read them, with the output stalled for 600 cycles from points before,
       during and after the injection.

Every run that completes a slot measures ``selftest_cycles`` on each slot run
with the output ready held high, as the interface document's timing section
defines it. The bench prints the figure of every such slot and fails the run
when one exceeds the specification's 4,400 cycles, and prints the worst as
``FIGURE selftest_cycles``. A run that starts the ``frame_cycles`` count must
also finish it. The alarm must stay low in every slot whose golden set matches.
The source keeps ``pix_in_valid`` high and its beat unchanged until the
transfer, so the bench accepts a ``pix_in_ready`` that is low only for a beat
with ``pix_in_eof``.


Where requests meet
-------------------

These scenarios put two events at the same place or time on purpose. The
expected pixels, signatures and status words come from the model in each case.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Scenario
     - What the bench checks
   * - ``loads``
     - Context 0 runs lens shading and the stored row in its test rows, with
       a matching golden set. A load of the grid or stored-row words that
       those rows read follows the frame at once, while ``pix_out_ready`` is
       held low for 600 cycles from 0 to 79 cycles after the frame's last
       beat is accepted (16-beat lines), or from 0 to 20 cycles (4-beat
       lines). At the later points the last test beats wait in black level
       and lens shading while the loads are queued behind them.
     - No alarm, the status packet of the frame against its old memories,
       and the next frame and its slot against the new ones.
   * - ``alarm``
     - Context 3 raises the alarm. Context 4's next slot mismatches only in
       tap 4's last band, and a clear of one ``sclk`` cycle is placed at the
       ``sclk`` edges from 3 before to 6 after the first one that follows
       the alarm request. The request edge is taken from the timing rules.
     - After each pulse the alarm is either held, raised again or cleared.
       Over the positions the outcome must be raised again, then held at
       exactly one edge (where the clear meets the request), then cleared.
   * - ``golden``
     - Context 3 has no golden commit since the reset. Its first 2048-pixel
       frame ends, and its golden set is loaded and committed as soon as
       ``pix_in_ready`` rises, while taps 3 and 4 of that slot are still
       being compared. The next frame uses the loaded set, and then a set
       with one wrong band.
     - No alarm for the first slot and golden-valid clear in its status word,
       no alarm and an empty mismatch map for the second, the alarm for the
       third.
   * - ``malformed``
     - Context 2 sends 700 lines of 8 beats and no end of frame, then a
       beat with ``pix_in_sof`` and context 5, and three more lines of 6 and
       8 beats with the end of frame.
     - One 703-line frame of context 2 with its registers and width,
       short lines padded, the protocol error set for context 2 alone, and no
       slot for context 5.
   * - ``main_reset``
     - A reset in the third line of a frame, then the rest of its lines
       without a start flag, one of them with context 13.
     - The beats are discarded, the status of context 0 is zero apart from
       the protocol error, context 13 sets nothing, and a later frame is
       normal.
   * - ``status``
     - Requests for every context before any frame, from random memory
       contents. A bad command, a CONTROL write without and then with bit 31,
       and main resets in the compare and in the capture.
     - All-zero packets apart from the protocol error, and the error word
       for context 12. The error stays through a CONTROL write without
       bit 31 and is cleared by one with it or by a main reset.
   * - ``safety_reset``
     - ``srst_n`` pulses of 1 ns and 3 ns, starting 0.25 to 4.75 ns after an
       ``sclk`` falling edge in 0.5 ns steps, with the port idle, with a
       request raised but not yet taken, with a request taken and with a
       packet in progress. The requester is reset by every pulse, and raises
       a new request as soon as ``srst_n`` rises.
     - No request is taken at an edge in the pulse or at the first edge
       after it, and no word of the old packet appears. The new request must
       be answered with the complete packet of the model within 5,000
       ``clk`` cycles.
   * - ``main_reset``
     - The same steps with ``rst_n`` pulses of 1 ns, and pulses of 20
       cycles that start 0.25 to 3.25 ns after a request is raised at an
       ``sclk`` falling edge.
     - ``sfy_req_ready`` is high at no ``sclk`` edge from the fourth after
       ``rst_n`` falls to the fifth after it rises. A request can be taken
       at one of the first three edges when the pulse starts before the
       rising edge that follows the request, or when the pulse ends before
       that edge and the new request is raised at once. It gets the error word alone, also
       while ``rst_n`` is still low. A packet already taken ends with the
       error word after at most two more words, unless its last word was
       already presented. Every other request, and the new one, gets the
       complete packet, the new one within 5,000 cycles.


Safety port alone
-----------------

The testbench ``ife_safety_port_tb`` in ``tb/ife_safety_port_tb.sv`` runs two
copies of ``ife_safety_port``, A and B, with the same stimulus. ``make
port-bench`` builds and runs it, and ``make ci`` includes it. It is not part of
the sign-off bench, because it writes into the port's flops, which the
synthesized netlist no longer has. Each copy has a small model of the main side
that answers a status request with three words, each under its own four-phase
handshake. Like the compare, the model is reset at ``clk`` edges while the
main reset is asserted, keeps its response word through the reset, and takes no request afterwards until it has seen the
request low. The safety side takes each word at the third edge at which it is
presented.

In each trial a request is raised, and the main reset rises 100 ps before
``sclk`` edge k for A and 100 ps after it for B. Right after edge k the bench
copies one flop of A into B, as if that flop alone had seen the reset at edge
k. The flops are ``state``, ``request_ready``, ``response_valid``,
``status_request``, ``sfy_rsp_data``, ``sfy_rsp_last`` and
``response_acknowledge``. A trial copies one of them, or every one but one, or
none. The reset is held for six edges and released as the reset synchronizer
releases it. For every k from the request's edge to two edges after the packet
ends without a reset (34 edges), and every set of flops, 510 trials in all,
both copies must:

* send only words that their main side offered, in order, with at most two
  after the reset, and end the cut packet with the error word and
  ``sfy_rsp_last``;
* raise ``sfy_req_ready`` within 50 ``sclk`` edges of the release, with no
  packet open;
* answer the next request with the three words of a new packet.

The trials put the port in every state that a packet passes through at edge k:
a request taken at k, waiting for a word, a word presented, transferred or
acknowledged, and idle again. The bench fails when one of the first four did
not occur, and prints its failures by state and by the set of flops copied.
It runs in under a second.


Figures
-------

The three figures are measured at the ports, with the rules of the interface
document's timing section that tie tap 4 to the output port. ``alarm_cycles``
counts ``clk`` edges from the last test beat passing tap 4 up to the first edge
that samples ``sfy_alarm`` high, on slots where only tap 4's last band differs. In the
``alarm`` run (``+alarm_phases=16``) the bench places the first ``sclk`` rise
after each measured alarm request at one of sixteen points spread over the
``sclk`` period, the last half a picosecond short of a whole period, where the
request just misses a rise. The latency grows with that delay, one ``clk``
cycle per 0.94 ns, so ``alarm_cycles`` is the worst over the ``sclk`` phase
(20 cycles, the same as a sweep of 500 phases run by hand). The bench checks
that each placed rise comes when planned and that all sixteen phases were
measured.
Figures in the README name the run that gave them.


Mutants and coverage
--------------------

Sign-off's mutant check catches 28 of 30 mutants over all modules and 19 of 20
in control logic, and all runs together cover more than 90% of the lines and
branches (98.9% and 98.6%). Three mutants of the current draw survive:

* The lost reset of a parameter bank in the noise filter's window. After a reset
  the pipe is empty, and a frame's first beat reloads the bank in the same edge
  at which it is selected, so nothing reads the old contents.
* A changed reset of the output FIFO's entries. An entry is read only after a
  push has written it since the reset, so its reset value never reaches a port.
* An inverted end-of-segment bit in the noise filter window's test for a
  segment's last beat. It releases the interlock that holds the frame after next
  earlier, which changes only when beats are accepted while the output is
  stalled. The interface document leaves that timing free, so no check of the
  bench depends on it, and the mutant stays a survivor. It also shows that this
  interlock protects nothing that the ports can see.

The first two were argued from the RTL and confirmed by running every bench run
with the mutant applied by hand; that is evidence, not a proof.

The reset checks at the ports were tried the same way, each with all twelve
runs, on the RTL of release 1.0 (commit e384ed4). The last two rows concern
the safety port's handling of a main reset, which has changed since, and were
not repeated on the current RTL:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Mutant
     - Runs that fail
   * - No ``rst`` term in ``pix_in_ready``
     - ``main_reset``, ``status``, ``loads``
   * - No ``rst`` term in ``pix_out_valid``
     - ``main_reset``, ``status``, ``loads``
   * - No ``srst`` term in ``sfy_req_ready``
     - ``safety_reset``, ``status``, ``loads``
   * - No ``srst`` term in ``sfy_rsp_valid``
     - ``safety_reset``, ``status``, ``loads``
   * - No main reset term in the safety port's request ready
     - ``main_reset``, ``status``
   * - The safety port sees ``rst_n`` without its synchronizer
     - ``main_reset``, ``status``
   * - A request taken in a main reset goes the way of a normal packet
     - ``main_reset``

The last mutant still answers with the error word alone, one ``sclk`` cycle
later, because the packet path ends at once in a main reset. Only the check
that the error word is presented at the edge after the request catches it.
The interface document gives no such latency, so this check takes the RTL's.

What the bench does not cover
-----------------------------

* The early compare of each band at two and eight bands. The bench never
  overrides a parameter, so it runs only at the ``BANDS`` of the build. The
  model handles any ``BANDS``.
* The hold of commands while black level or lens shading hold a beat cannot
  be told apart at the ports from the hold on the generator alone, because
  lens shading fetches each grid column at least nine beats ahead of its use.
  The ``loads`` run fails when every hold but the golden prefetch is removed.
* A clear held over several ``sclk`` cycles is checked only while it is held
  through a whole slot, not swept across the arrival of a request.
* The slot length of widths with an odd beat count is checked for data but not
  timed, because the timing rule of the interface document holds only for even
  beat counts.
* The depth of the reset synchronizers is checked only for ``sfy_req_ready``
  after a main reset. ``pix_in_ready`` and ``pix_out_valid`` after a main
  reset, and ``sfy_req_ready`` and ``sfy_rsp_valid`` after a safety reset, are
  held low only up to the first edge after the release.
* The sign-off bench does not check that ``sfy_req_ready`` rises again by
  any given edge after a main reset, only that a request is answered within
  5,000 cycles. The bound of 50 ``sclk`` edges is checked only on the safety
  port alone.
* Gate-level simulation has run on the synthesized netlist and on the placed
  scan netlist of the frozen RTL (run record 008), each of the twelve runs from
  three random starts and from all ones, without delays. It has not yet run on
  the final netlist of a routed database inside a whole sign-off run.
