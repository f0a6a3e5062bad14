The current flow from an empty build folder, timed as one run
=============================================================

Run 029 is ``/usr/bin/time -v make signoff`` at commit b79dc84 in a clean
clone of the repository, with an empty build folder, on this machine (15
cores, 47 GB, the kind of machine CI runs on). Commit b79dc84 adds three
changes to the flow of run record 028 (late-branch retap at the clock tree,
one ECO pass, the DRT-1231 mend):

- the route stage stops after the router's first two passes and leaves the
  violations that remain to the ECO's route (``ROUTE_PASSES``; commit
  386fbf6 names the count as passes, with the same route);
- the clock-tree stage repairs transitions to 80% of their limits on
  placement estimates ahead of its timing repair;
- ``make signoff`` builds the GDS and the nine view sessions side by side
  (``make -j4``) before the sign-off runs.

Beside it, in the same session, three trials ran on copies of run record
028's databases (line H, F3 and F5 below). They shared the machine with run
029 for most of its time, so its stage times are those of a shared machine.

Stage times of run 029
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
     - Figures at its end
   * - synthesis, floorplan, supplies, scan, placement
     - 10:00:51
     - 19.2
     - setup -47.4 ps at SS after placement (TNS -742 ps)
   * - clock tree
     - 10:38:18
     - 37.5
     - the same three branches retapped as in line C of run record 028;
       setup -15.8 ps at SS
   * - global route and repair
     - 12:04:07
     - 85.8
     - global route 3.0 min, transitions 18.3 min (40.7 in line C), setup
       7.8 min, hold 47.2 min; setup -37.6 ps at SS (TNS -1,111 ps), hold
       +11.4 ps at SS and +9.5 ps at FF
   * - detailed route, two passes
     - 13:09:08
     - 65.0
     - 26,760 violations after the first pass and 2,863 after the second,
       37.1 GB at peak (the router's own line: 38.0 GB); on the extracted
       wires setup -8.1 ps at SS (TNS -72.3 ps), hold +3.4 ps at SS and
       +0.4 ps at FF
   * - ECO: extraction and repair
     - 13:30:44
     - 21.6
     - one branch retapped (clkbuf_6_0, 42.6 ps after the median); 6 clock
       drivers made stronger (22 clock pins over 45 ps left at SS); 24
       registers take a later clock, none past the latest register's clock
       at SS (562.9 ps); 136 cells changed, 255 nets to route again; repair
       19.4 min
   * - ECO route
     - 15:18:28
     - 107.7
     - clean at the first attempt (27 kept wires that end on their own pin
       at a gcell line routed again): 3,349, 2,724 and 2,721 violations
       after the three incremental passes (25.1, 23.4 and 15.8 minutes),
       85 after the first pass that rips up around violations (17.2
       minutes), then 13, 13 and 0 in the guide and stubborn-tile passes;
       37.5 GB at peak (the router's own line)
   * - finishing, GDS, views
     - 15:24:45
     - 6.3
     - setup -4.3 ps at SS on the finished SPEF (TNS -28.7 ps); the GDS and
       the nine view sessions side by side took 4.5 minutes (about 14 one
       after another in run record 028)
   * - sign-off, drop with a point a bump, own checks
     - 16:07
     - 42
     - SIGNOFF FAIL (below); the own checks took about 10 minutes beside it

``/usr/bin/time`` gives 6:25:26 of wall time for the whole run (exit
status 2, since sign-off and three own checks fail) and 38,952,852 kB as the
largest resident set of any of its processes, the detailed route's.

Sign-off (``signoff run signoff/ife.toml`` inside ``make signoff``):
**SIGNOFF FAIL**, 26 checks pass; slack and electrical fail:

- setup -4.3 ps at SS in the function mode on 8 of 34,629 endpoints (28.7
  ps in all), worst ``defect_correction.window.window_pixels[229]`` to
  ``defect_correction.pixel[1].kernel.layer3[98]``. The ECO's useful skew
  delayed two of ``layer3[98]`` to ``[108]`` and left the others where they
  were, since their clocks would have come after the latest register's
  (562.9 ps at SS); its setup repair
  read -2.1 ps with placement estimates on the new nets;
- hold -4.7 ps at FF in both modes on 12 endpoints (24.5 ps in all), worst
  ``misr[3].bank.signature[15]`` to the scan input of
  ``compare.golden_tap[3].golden_pair[0].golden_half[1].value[28]``, a
  register under the clock gate whose branch buffers the own check below
  finds slowest; the ECO's repair had ended at +2.2 ps of hold at FF, with
  placement estimates on its new nets;
- 3 data pins over 70 ps at SS, worst ``_133345_/B`` at 73.0 ps.

The other items of slack and electrical pass: setup +187.0 ps at TT and +239.9 ps at FF,
hold +4.3 ps at SS and +13.3 ps at TT, clock pins within 45 ps at TT (worst
33.8 ps), the drop 1.00% on VDD and 1.28% on VSS with points over each pad
(116.4 mW), and drc, lvs and routing clean.

Own checks on the finished database, with its SPEF at both corners:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 029
     - Release 2.0 (run 025)
   * - skew
     - PASS, 79.4 ps at SS
     - FAIL, 109.0 ps
   * - clock_layers
     - FAIL, 292.7 um off M5 to M7 on 152 of 711 trunk nets
     - FAIL, 299.0 um on 160 of 719
   * - clock_slew
     - FAIL, 33 of 20,605 pins over 45 ps at SS (worst 58.2 ps), 22 at FF
       (worst 59.9 ps)
     - FAIL, 18 at SS (49.6 ps), 12 at FF (48.7 ps)
   * - slvt_share
     - PASS, 6.5% (8,471 of 129,789 cells)
     - PASS, 6.4%
   * - scan_shift, xprop, utilization, derates, reserved_m7, lef_m7
     - PASS (9 of 9 chains, 16,508 flops; 0 of 485 samples unknown; 52.0% as
       planned, 57.7% final)
     - PASS

Against what the run was to give: skew within 80 ps, the trunk layers
within release 2.0's 299.0 um, the drop, utilization, SLVT share and the
reserved M7 tracks hold; setup and hold at every corner, no data pin over 70
ps, the clock pins within release 2.0's counts and worst figures, and the
whole run within 6 h 03 min do not. All but one of the clock pins over 45 ps
are inputs of branch buffers under the gates of ``compare.golden_tap[1]`` to
``[3]`` and ``compare.read_clock``; the ECO had made the drivers of four of
those nets BUFx24 when their worst pins read 45.4 to 47.8 ps on the routed
wires, and its route laid their wires again.

Time: with line F5's global-route stage (44.7 minutes against 85.8) and its
clock-tree stage (43 against 37.5 minutes, with a global route beside it),
the same run would come to about 5 h 50 min, within release 1.0's 6 h 03 min
but not the five-hour target; that is an estimate from stage times, not a
run.

Line H: the two-pass route and the ECO on line C's database
-----------------------------------------------------------

Line H took line C's global-route database (run record 028) through the
route stage of commit b79dc84's route change and the ECO, to see whether the
ECO's route clears what two passes leave. ``-droute_end_iter 1`` ran two
passes, not one: the router stops after the pass whose number exceeds its
end iteration (26,457 violations after the first, 2,817 after the second,
62.1 minutes, 37.1 GB). On its extracted wires setup was -10.8 ps at SS (TNS
-92.4 ps), hold +2.5 ps at SS and -0.2 ps at FF; the ECO repair changed 135
cells in 17.0 minutes. Its route ran three passes in the incremental mode
that the router uses for its first three passes on a routed database: 3,013,
2,575 and 2,566 violations after 24.3, 23.4 and 15.0 minutes. Those passes
reroute the changed nets and barely touch the violations that the route
stage left; the router's later passes, which rip up around violations, were
stopped when run 029's router started (12:04), since two routers do not fit
in memory, and the line was ended there.

Line F3 and F5: hold at the margin in the clock-tree stage
----------------------------------------------------------

Line F of run record 028 repaired hold to the global route's 10 ps margin in
the clock-tree stage, which cut the global route's hold repair from 51.5 to
8.4 minutes but left ``pix_out_valid`` and ``pix_in_ready`` short of hold.
Read on line F's global-route database: the shortest path from ``rst_n`` to
``pix_out_valid`` runs through the reset's OR gate (``_100551_``, rst_n's
assertion with the synchronizer's ``stage2_n``) and the reset's buffer tree
to the port's gate (``_178697_``) and port buffer, and the clock-tree stage's
hold repair had put seven hold buffers into that tree. The tree is timed in
both directions: hold from ``rst_n`` (arriving at 0 against the registers'
mean clock), setup from ``stage2_n`` (launched at the clock's latency) and
from ``rst_n`` into the registers under the 943 ps bound. The hold repair
walks the path from its start and buffers the first driver whose loads have
the setup slack; with FF's setup margin (61.7 ps) it found none on the
``rst_n`` side (76.7 ps of setup there), so it buffered the shared tree,
which took the setup slack of the path from ``stage2_n`` to the port to -8.9
ps at the port's own gate; after that no driver on the path could take a
buffer, and the setup repairs made the tree faster.

- F3 (the same stage with the reset's nets to those four ports kept free of
  hold buffers in the clock-tree stage's repair): the stage left those ports
  at -75.3 ps at FF, and the global route's repair, with FF's setup margin,
  could not buffer them anywhere: hold -89.8 ps at FF and -139.6 ps at SS at
  the end of the stage (repair 42 minutes). Not in the flow.
- F5 (the committed clock-tree stage's plain hold repair, then a second
  repair at FF with the 10 ps margin and FF's setup margin, with the four
  ports left out of it), from run 029's placed database: the clock-tree
  stage took 43 minutes (37.5 in run 029) and ended at -0.6 ps of hold at
  FF; the global route then found hold at -7.0 ps at FF (run 029: -35.6 ps),
  and its hold repair took 6.7 minutes (run 029: 47.2), the whole stage 44.7
  minutes (run 029: 86). After the repair setup was -37.6 ps at SS (TNS
  -1,045 ps; run 029: -37.6 ps, TNS -1,111 ps) and hold +12.9 ps at SS and
  +7.9 ps at FF (run 029: +11.4 and +9.5 ps); the four ports passed.
  Commit b374079 puts this pass into the flow. It has not been routed
  or signed off: the line stopped at the global route.

What was not run
----------------

- No ECO or repair was run on run 029's finished database, so its
  setup, hold and transition misses stand as measured.
- Commit b374079 (line F5's hold pass) has not been routed, signed off or
  timed as a whole; its saving is read off the global-route stage alone.
- Why the clock pins under ``compare.golden_tap[1]`` to ``[3]`` and
  ``compare.read_clock`` reached 58 to 60 ps after the ECO's route, when the
  ECO read at most 47.8 ps on the same nets before it, was not read.
- Line H's ECO route was ended before its later passes, so it gave no
  finished database.
- ``signoff run`` inside ``make signoff`` ran with its default core count.
  Run again on run 029's finished database with ``-j 12``, with the drop
  run and the own checks beside it as in ``make signoff``, it passed its
  slack item at 1,397 s against 1,376 s with the default, so the option
  gave no time to that point; that run was not awaited to its end.
