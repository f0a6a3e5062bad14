Reset and slot repairs, and the layout rebuilt
==============================================

Three faults of release 1.0's RTL were mended at commits 1229800, 5d63d3e and
d5e9681, and the ECO stage was made to hold clock pins to 45 ps (commit
4a2ecbe). The changes reach the input stage's control and both reset
crossings, so run 021 rebuilds the layout from synthesis on a clean clone with
an empty build folder instead of patching the release database.

Causes and fixes
----------------

*Alarm lost at a main reset.* The compare raises its alarm request one edge
after the compare ends, and the safety side acknowledges it through two
synchronizer stages and its output register. The request, its pending flag
and the acknowledge synchronizer were cleared by ``rst``, so a request that
had not yet crossed when ``rst_n`` fell was dropped, and the same reset cleared
the slot counts. They are now reset only while both resets are asserted, as at
power-up. The bench's ``main_reset`` run drops ``rst_n`` 100 ps after each of
the 21 edges from the compare's end on, at four ``sclk`` phases; on release
1.0's RTL it fails at the first three edges (``sfy_alarm did not rise after a
mismatching slot``).

*Main reset unsynchronized into the safety port.* The port branched on the
``sclk`` copy of the main reset, which asserts without regard to ``sclk``, in
about 40 flops. A split at one edge could leave ``PORT_FINAL`` without
``response_valid`` and hold ``sfy_req_ready`` low until a safety reset. The
port now takes the level through a two-stage synchronizer, which the reset
synchronizer ahead of it holds long enough for a pulse shorter than an
``sclk`` period. The compare's reply sequence, whose safety-reset branch sets
only part of its flops, takes the safety reset through a ``clk`` synchronizer
likewise. The port's testbench (``make port-bench``) runs two copies of the
port and copies one flop at a time from the copy that saw the reset at an
edge into the one that did not: 106 of 510 trials fail on release 1.0's RTL
(36 lockups), none on the current one.

Synchronizing the port's view of the reset exposed two more faults, both
found by the bench before any layout. The compare cleared its response word
at the reset while the port, now two edges late, could still take it, so a
word of zeros reached ``sfy_rsp_data``: the word is no longer reset. And a
request taken at the first or second ``sclk`` edge after a 1 ns pulse reached
a main side already out of reset, which began to answer a packet that the
port then ended with the error word; its response request stayed high and the
next request took its word as the first of a new packet (``main_reset``, step
53). The main side now drops a packet whose status request it sees low, and
the port takes no request while it still sees a response request.

*One-line frames behind a slot.* The parser held a frame's last beat at its
head while the previous slot ran, but the port had already taken it, and the
self-test budget runs from that acceptance. Behind a frame of two 2048-pixel
lines, a one-line frame's slot ended 4,709 cycles after its last beat. The
port now refuses a beat with ``pix_in_eof`` while a slot, its frame-end
event, an earlier last beat in the port register or skid buffer, or the
padding of a short last line is in progress, and the parser no longer waits.
The ``order`` run plays frames of 1, 2, 1 and 2 lines of 512 beats, one-line
frames back to back and short frames behind a one-line frame, and checks
every slot against 4,400 cycles; on release 1.0's RTL it fails at 4,709.

This makes ``pix_in_eof`` to ``pix_in_ready`` a path through the block, with
the 183 ps that the west edge's budgets leave, less uncertainty. The first
placement of the new RTL read -13.3 ps on it, through four gates and the port
buffers, because the hold also looked at ``pix_in_cfg``. Without that term it
is one gate.

Bench of the current RTL
------------------------

``signoff run signoff/ife.toml --only lock,design,bench,mutants,coverage`` at
d5e9681::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_frame_cycles=789504 bench_max_selftest_cycles=4139 bench_alarm_cycles=20,
             lines 98.9%, branches 98.6%, mutants 28 of 30, control 19 of 20

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's RTL
     - Current RTL
   * - frame_cycles, 2048 x 1536
     - 789,504
     - 789,504
   * - worst selftest_cycles over all runs
     - 4,197 (4,709 on the new ``order`` run)
     - 4,139
   * - port testbench trials failing
     - 106 of 510
     - 0 of 510

CI (``.ci/run``) on a clean clone of d42c35b with an empty HOME passed in 601 s
beside this run's global route.

Clock pins at SS and FF
-----------------------

OpenSTA looks up ``set_max_transition -clock_path`` only on ideal clocks, so
on a propagated tree every clock pin is held to the 70 ps data limit: on the
clock-tree database at SS the timer listed 76 pins over their limit, none on
a clock net, while clock pins reached 57 ps. ``set_max_transition`` takes no
pin, and without ``-clock_path`` it puts 45 ps on every data pin of the
clock's domain. The ECO stage therefore compares the clock nets' input pins
with 45 ps itself, and the new own check ``clock_slew`` judges every pin of
the ``clk`` and ``sclk`` trees at SS and FF on each corner's SPEF. On its bad
input (a leaf buffer of 20 register clocks swapped for the weakest cell) it
fails at 282.1 ps.

Layout
------

Run 021 is ``make gds views`` on a clean clone of the repository (commit
d5e9681 for the stages through global route, 4a2ecbe from the ECO on, whose
only change to the stages is the ECO's clock pins) with an empty build folder,
started at 20:44, beside the bench, CI and check runs of this record.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Result
   * - synthesis to scan
     - 20:48
     - 4 min
     - 100,270 cells
   * - placement
     - 21:00
     - 12 min
     - WNS -75.2 ps at SS with ideal clocks, on ``rst_n``'s tree (bounded to 943 ps) and ``pix_in_ready``
   * - clock tree
     - 21:15
     - 15 min
     - skew 80.9 ps at SS (94.8 ps in run 016), 8 clock pins over 45 ps at SS, worst 46.7 ps
   * - global route and repair
     - 22:57
     - 102 min (repair 97.4 min)
     - no overflow; setup -3.8 ps at SS, hold -5.6 ps at SS and -17.8 ps at FF (``rst_n`` to ``pix_out_valid``); 9,469 repair cells
   * - detailed route
     - 00:54
     - 116.4 min
     - 0 violations, peak 36.9 GB (27,159 violations after the first pass)

``pix_in_eof`` to ``pix_in_ready`` meets its budget at global route by 19.9 ps
at SS with placement estimates, through one OA211 between the port buffers.

Sign-off before the ECO
-----------------------

The ECO's route would have ended too late in this session for a whole
sign-off run after it, so the route was also finished without the ECO
(``make gds ECO=0`` on a copy of the build folder, 3 minutes) and signed off
from the working folder: ``signoff run signoff/ife.toml --record``, 50 minutes,
beside the ECO. Its figures are now ``runs/signoff.csv``::

    SIGNOFF FAIL ife (not signed off): 25 passed; failed: slack, clocks, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 20 pins over; worst place28129/A 0.07657 ns (at most 0.07)
    fail hold/func/SS: -0.000758 ns, noise_filter.pixel[0].kernel.reciprocal3[0] to
      misr[0].bank.band_misr[0].value[17]/SI; 1 of 34629 endpoints miss
    fail pending/*: nothing fails under the pending row ife:clocks: remove the row

The 20 data pins over 70 ps at SS and the one hold miss are what the ECO
repairs (its log: 20 pins over their limit after detailed route, 0 after the
repair, hold +2.1 ps at SS and +1.8 ps at FF with estimates). ``clocks`` fails
only because its pending row no longer has anything to cover: the worst clock
pin at TT is 34.6 ps, none over 45 ps, so the row was removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 018, after its ECO)
     - Run 021 before its ECO
   * - setup at SS
     - +11.6 ps
     - +6.8 ps
   * - hold at SS, FF
     - +4.8 ps, +1.8 ps
     - -0.8 ps (1 endpoint), +1.5 ps
   * - data pins over 70 ps at SS
     - 0
     - 20, worst 76.6 ps
   * - clock pins over 45 ps at TT
     - 10, worst 63.4 ps
     - 0, worst 34.6 ps
   * - clock pins over 45 ps at SS, FF (own check ``clock_slew``)
     - not judged
     - 9, worst 49.8 ps; 1, 45.6 ps
   * - skew at SS (own check)
     - 105.8 ps
     - 89.5 ps
   * - trunk off M5 to M7 (own check)
     - 317.2 um on 158 of 815 nets
     - 252.9 um on 127 of 742 nets
   * - static drop VDD, VSS
     - 0.89%, 1.35%
     - 0.87%, 1.27%
   * - cells after synthesis
     - 100,780
     - 100,268
   * - die
     - 303.37 x 202.23 um
     - 302.94 x 201.96 um (52.0% as planned)

Lock, size, design, structure, bench, coverage, crossings, equivalence, grid,
mutants, lvs, gate simulation, rtl, macros, placement, drc, power,
parasitics, corners, constraints, exceptions, sdc, drop, routing and goals
pass. Own checks on the same database (``make checks``): scan shift (9 of 9
chains, 16,508 flops), SLVT share 5.7%, utilization 52.0% (57.3% final),
derates, reserved M7 tracks and the abstract's M7 check (1,578 tracks open,
after the SS view was written by hand for it) pass; skew, clock layers and
clock transitions fail as tabled, and so does X propagation::

    CHECK xprop FAIL 485 of 485 samples with an unknown control output: scan_out[7]

Chain 7 ends on ``compare.response_data[12]``, which this RTL no longer
resets, so ``scan_out[7]`` is unknown after reset in the four-state
simulation. The response word must outlive a main reset alone, but it can be
reset while both resets are asserted, as the alarm handshake is. That needs
another layout and was not done here.

The ECO of run 021 repaired at 01:06 (9 clock pins over 45 ps after the
detailed route, 3 clock drivers made stronger, 2 pins left with estimates).
Its route's first attempt stopped at 02:10 in the second optimization pass on
``[ERROR DRT-1231] Pin compare.golden_load_tap[1]/SE does not have access
point``, and the stage's retry routed again with that pin's net routed
afresh. That attempt could not end within the session, so no finished
database after the ECO was judged.
