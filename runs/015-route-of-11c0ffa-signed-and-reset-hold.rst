The route of commit 11c0ffa through sign-off, and hold buffers on the reset
===========================================================================

Two pieces of work on databases that already existed: the detailed route of
the global route of commit 11c0ffa (run record 014: 0 violations, 248.3 min)
was finished and taken through a whole ``signoff run``, and the setup that the
global-route stage of commit 2231f78 lost after its last repair was traced to
its cells. No database was rebuilt; the stage change that follows (commit
34b255f) was started as ``make groute`` at the end of the session and has no
figure here yet.

The route of 11c0ffa through sign-off
-------------------------------------

The finishing, GDS and sign-off were run by hand on that route, outside
``make``, whose content stamps would have rebuilt the route from the newer
global route; the run was not recorded (``--record`` not given), so
``runs/signoff.csv`` still holds run record 013's figures and the ``record``
item fails on the changed setup figure. The flow is that of commit 11c0ffa up
to the route and of commit d59a099 from the finishing on.

The finishing's own line::

    Timing: setup WNS -45.5 ps, TNS -913.2 ps at SS with extracted parasitics, scan_en left out

``signoff`` 1.6d, whole run (lines shortened)::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 34 pins over; worst scan_out[7] 0.08228 ns (at most 0.07),
               clkbuf_3_7_0_compare.golden_tap[0].golden_pair[0].gate.gated_clk/A 0.07641 ns
          fail slew/func/TT: 5 pins over; fail slew/func/FF: 4 pins over (and the same in shift)
    OPEN  slack        34 of 39 items passed
          fail setup/func/SS: -0.024412 ns, defect_correction.pixel[3].kernel.sort1[83]/QN to
               defect_correction.pixel[3].kernel.element5[3]/D; 43 of 34621 endpoints miss
          fail hold/func/SS: -0.017391 ns, scan_in[7] to context_banks.banks[5].black_a[0]/SI; 1 endpoint
          fail hold/func/FF: -0.006179 ns, the same path; 2 endpoints (and the same in shift)
    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 65.57 ps (at most 45), context_banks.banks[1].gain_b[23]/CLK; 3 of 16512 pins
    PASS  ir, drc, lvs, routing, grid, power and the rest
    SIGNOFF FAIL ife (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

The project's checks on the same database::

    CHECK skew FAIL 105.6 ps worst spread of register and SRAM clock arrivals against 80 ps
    CHECK clock_layers FAIL 265.0 um of trunk wire off M5 to M7 (138 of 815 trunk nets), 1156 leaf nets
    (scan_shift, xprop, slvt_share, utilization 57.4% final, derates, reserved_m7, lef_m7 pass)

Against run record 013 (flow of d00804d): data transitions over 70 ps fell
from 378 pins to 34 at SS (194 to 5 at TT, 184 to 4 at FF), worst 82.3 ps on
the output port ``scan_out[7]`` and 76.4 ps on a clock-gate branch buffer's
input, where run 013's worst was 197.6 ps; clock transitions at TT fell from
12 pins over 45 ps (86.8 ps) to 3 (65.6 ps), which the split of gated leaf
nets in the clock-tree stage of 11c0ffa explains; skew 105.6 ps against 106.4;
trunk wire off M5 to M7 265.0 um against 261.7. Setup is -24.4 ps at SS, where
the stage read -93.2 ps at global route and the finishing -45.5 ps: this
global route was not meant for sign-off (run record 014) and lost its setup in
its own legalization. Hold still misses on ``scan_in[7]`` only.

Hold buffers on the reset
-------------------------

In the global-route stage of commit 2231f78 setup at SS read +0.015 ps at the
end of the setup repair on the legalized cells, and -42.3 ps (TNS -5,768 ps)
after the last hold repair (14 buffers at FF, 2 at SS) and the legalization of
88 cells that moved none by more than 1.5 um. The stage's database
(``build/groute/ife.odb``) was read in a session of its own with placement
parasitics, the hold buffers were listed by name, and the reset paths were
reported:

* The port ``rst_n`` drives ``hold56673`` (the last hold repair), then
  ``hold51965`` (the first), then ``hold56674`` (the last), then the reset's
  first repeater: three hold buffers in series at the root of the reset from
  ``rst_n``, 62 ps at SS, which every reset path into the 13,248 registers
  shares under the 943 ps bound. ``srst_n`` has one (``hold56276``).
* Removing the three took the worst reset path from -43.6 ps to +18.7 ps, and
  the hold of ``rst_n`` to ``pix_out_valid`` (the synchronizer's clear, timed
  against the port budget) from +6.0 ps to -20.1 ps at FF: that path is the
  hold endpoint for which the repair put them there (the last hold repair's
  worst endpoint was ``pix_out_valid`` at -16.6 ps).
* The reset's distribution is not a buffer tree alone: its paths run through
  NOR, AOI and AND gates of the registers' synchronous resets and through
  other hold buffers (up to a 101 ps HB4 delay cell on the worst one), so
  making the reset's nets untouchable for the repair is no cure. Tried on the
  same database (the 14 nets of buffers from both ports set ``dont_touch``,
  hold repaired again at FF with placement parasitics), the worst reset path
  came back to -41.7 ps through hold buffers further down.

Cause: the hold pass at FF runs under FF's derates (the derates are set for
all corners at once), so it judges setup at SS with FF's late cell derate of
1.05 instead of SS's 1.1235 and keeps slack that SS does not have; the reset
paths, which are as long as the bound, are where that shows. Fix (commit
34b255f): that pass keeps a setup margin of the gap over one clk period,
943 ps x (1 - 1.05 / 1.1235) = 61.7 ps; the pass at SS, under the envelope,
needs none. Not yet judged: the stage's run started at 17:02 and had not ended
when this record was written, and it may leave hold endpoints unrepaired where
a short path meets a long one.
