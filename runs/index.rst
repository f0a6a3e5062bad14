Runs
====

Each run that decided something has a record in this folder. Figures are
from the commit named in the record.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``001-first-synthesis``
     - synthesis, BANDS 2, 4, 8
     - +36 (ideal clocks, no wires)
     - 0
     - not timed
     - n/a
     - n/a
     - 13,806 um2 of cells at BANDS 2
   * - ``002-ir-on-the-placed-grid``
     - placement, drop check
     - n/a
     - n/a
     - not timed
     - n/a
     - n/a
     - sign-off could not judge the drop; estimate 6.8% VDD, 8.0% VSS
   * - ``003-first-placement``
     - detailed placement
     - +15 (func, SS, ideal clocks)
     - 0
     - not timed
     - not routed
     - not routed
     - 298.62 x 197.64 um core, 52.0% at the floorplan
   * - ``004-register-names``
     - logic checks on the placed scan netlist; trial synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 100,207 cells in the trial netlist
   * - ``005-clock-trees``
     - clock trees and repair, frozen RTL
     - +1.5 (flow's view, SS)
     - 0
     - -7.0 at FF
     - not routed
     - not routed
     - 4,780 hold buffers, 2,109 clock-tree cells
   * - ``006-reset-paths-to-ports``
     - placement, early sign-off, CI
     - -65.7 (flow's view, ``rst_n`` paths)
     - -441
     - not timed
     - not routed
     - not routed
     - 101,134 cells synthesized
   * - ``007-detailed-route-trial``
     - routed, filled, GDS and views (trial netlist)
     - +14.5 (SS, extracted)
     - 0
     - -9.3 at FF
     - none at global route
     - 0 from the router
     - trial netlist, about 123,000 cells
   * - ``008-first-full-pass``
     - frozen netlist from an empty build to GDS, whole sign-off run
     - +13.1 (func SS, extracted); -919 in shift from ``rst_n``
     - 0 (func)
     - -5.7 at FF
     - none at global route
     - 0 from the router; sign-off drc passes
     - 100,792 cells synthesized, 124,401 routed
   * - ``009-closure-fixes``: shift constraints
     - sign-off slack, sdc, constrained, exceptions on the database of run 008
     - shift passes (was -919 from ``rst_n``)
     - 0 (shift)
     - -5.7 at FF (unchanged)
     - n/a
     - n/a
     - same database as run 008
   * - ``009-closure-fixes``: ECO, attempt 1
     - repair and incremental detailed route on the routed database of run 008
     - -16.9 (SS, new nets unrouted)
     - -331
     - +2.0 at FF (estimate)
     - none
     - stopped on DRT-1231 at 10% of iteration 0
     - 560 slew and 191 hold buffers
   * - ``009-closure-fixes``: ECO, attempt 2
     - the same, with the failing pin's net routed afresh
     - not timed
     - not timed
     - not timed
     - none
     - 8,524 after iteration 0, 2,471 at 80% of iteration 1; stopped after two hours at 43 GB
     - as attempt 1
   * - ``009-closure-fixes``: placement at density 0.5
     - global and detailed placement
     - -86.2 (SS, placement)
     - -19,336
     - not timed
     - not routed
     - not routed
     - rejected; density stays 0.6
   * - ``009-closure-fixes``: new grid on the run-008 layout
     - sign-off ir, pads and one point a bump
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - VDD 0.89%, VSS 1.35%; 1.48% and 2.09% with one point a bump
   * - ``009-closure-fixes``: clock-tree trials
     - clock tree and repair on the placement of run 008
     - -1.4 to +1.8 (flow's view, SS)
     - up to -1.4
     - -2.3 to -9.4 at FF
     - not routed
     - not routed
     - spread 88.7 to 96.1 ps in four versions; the kept one has no clock pin over 45 ps at SS
   * - ``009-closure-fixes``: global route with retapped clock tree
     - global route and repair
     - -44.7 (SS, global-route parasitics)
     - -3,469
     - -2.1 at FF
     - none
     - not routed
     - 5,855 new or resized cells in 93.9 min; first repair's slew margin taken back
   * - ``009-closure-fixes``: global route with the kept clock tree
     - global route and repair
     - -115.1 (SS, global-route parasitics)
     - -74,741
     - -6.5 at FF
     - none
     - not routed
     - 2,943 buffers from a 20% slew margin after hold repair; the margin taken back
   * - ``010-changed-flow-routed``: first global route
     - global route and repair
     - -48.9 (SS, global-route parasitics)
     - -14,860
     - -0.2 at FF
     - none
     - not routed
     - hold repair with FF's derates spent setup; a second setup repair added
   * - ``010-changed-flow-routed``: global route
     - global route and repair
     - -2.5 (SS, global-route parasitics)
     - -18.9
     - -0.2 at FF
     - none
     - not routed
     - 2,506 new or resized cells in 37.1 min
   * - ``010-changed-flow-routed``: first detailed route
     - guide preparation
     - n/a
     - n/a
     - n/a
     - none
     - stopped on DRT-0218
     - raised trunk runs lost their layer at the ends; guide stacks added
   * - ``010-changed-flow-routed``
     - routed at 14 threads, finished without the ECO; sign-off slack, clocks, electrical, power, parasitics and own checks
     - +7.7 (SS, extracted, flow's view); setup passes in sign-off
     - 0
     - -10.0 at FF, -12.6 at SS
     - none
     - 0 from the router
     - 214.8 min, 47.8 GB with swap; 502 pins over 70 ps at SS; 11 clock pins over 45 ps at TT; skew 110.0 ps
   * - ``011-eco-and-release``: whole sign-off
     - whole ``make signoff ECO=0`` on the run-010 database, recorded
     - +7.7 (SS, sign-off)
     - 0
     - -10.0 at FF, -12.6 at SS
     - none
     - 0 from the router
     - 82 min; static drop passes (VDD 0.89%, VSS 1.35%); slack, clocks, electrical open
   * - ``011-eco-and-release``: ECO repair
     - hold at FF, then at SS, on the extracted wires
     - +7.7 (SS, extracted, flow's view)
     - 0
     - +2.0 at FF, +2.2 at SS (before its route)
     - none
     - route stopped at a tenth of its first pass, machine replaced
     - 459 buffers in 6.6 min; route paused for memory, then lost
   * - ``011-eco-and-release``: release run
     - ``signoff run --release`` on the run-010 database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped after 41 min when the machine was replaced; no verdict
   * - ``012-rebuild-with-tree-and-margin-fixes``: clock tree
     - clock tree and repair, from an empty build folder
     - +2.1 (SS, placement parasitics)
     - 0
     - -11.5 at FF
     - n/a
     - not routed
     - 8 wide leaf nets split, 316 dummy loads at their drivers; spread 94.2 ps at SS; 29 min
   * - ``012-rebuild-with-tree-and-margin-fixes``: global route
     - global route and repair with a 20% slew margin and a 10 ps hold margin at FF and SS
     - -7.8 (SS, global-route parasitics)
     - -150.3
     - +7.2 at SS, -5.2 at FF
     - none
     - not routed
     - 3,897 transition and 3,846 hold buffers; repair 125.0 min against 37.1
   * - ``012-rebuild-with-tree-and-margin-fixes``: detailed route
     - detailed route at 8 threads, stopped in its second iteration
     - n/a
     - n/a
     - n/a
     - none
     - 27,652 after the first iteration
     - first iteration 62.4 min, 42.2 GB peak; 45.1 GB at 70% of the second
   * - ``013-rebuild-routed``: detailed route
     - detailed route of run 012's global-route database at 8 threads
     - n/a
     - n/a
     - n/a
     - none
     - 0 after 7 iterations (27,652 after the first)
     - 266.5 min, 45.1 GB peak; trunk wire off M5 to M7 traced to runs laid on M4 under M6 guides
   * - ``013-rebuild-routed``: whole sign-off
     - ``make signoff ECO=0 SIGNOFF_FLAGS=--record`` on that route
     - +9.9 (SS, extracted)
     - 0
     - -19.2 at SS (1 endpoint), -7.7 at FF (6)
     - none
     - signoff drc and lvs pass
     - SIGNOFF OPEN: slack, clocks, electrical; 378 transition pins at SS, 12 clock pins at TT; skew 106.4 ps; trunk off M5 to M7 261.7 um
   * - ``013-rebuild-routed``: trunk-only route trial
     - trunk nets alone, M2 to M4 closed beyond 1 um of their pins, first iteration
     - n/a
     - n/a
     - n/a
     - none
     - 552 after the first iteration
     - trunk M4 340 um against 489.5 in the full route; 30.6 GB peak with 815 nets
   * - ``013-rebuild-routed``: clock tree of commit 11c0ffa
     - clock tree with wide leaf nets split despite a dummy load
     - +1.6 (SS, placement parasitics)
     - 0
     - -10.4 at FF
     - n/a
     - not routed
     - 36 split buffers; spread 94.1 ps at SS; 4,822 hold buffers; 28 min
   * - ``014-router-memory-and-eco``: allocator trials
     - first iteration of run 013's route again, C library with a fixed mmap threshold, then jemalloc, stopped part way
     - n/a
     - n/a
     - n/a
     - none
     - same counts as run 013 at 10% to 50%
     - thread heaps 3 GB with 0.55 GB in use; jemalloc falls back to 9.0 GB between batches
   * - ``014-router-memory-and-eco``: ECO on run 013's route
     - ECO repair and the first iteration of its detailed route, stopped in the second
     - +9.9 (SS, extracted)
     - 0
     - -11.9 at SS read by the stage (sign-off -19.2: other reference register); +2.0 after 32 buffers, before routing
     - n/a
     - 711 after the first iteration (57.7 min, 37.3 GB peak)
     - port budgets re-read over the SPEF give -19.4 ps, as sign-off
   * - ``014-router-memory-and-eco``: global route of commit 11c0ffa
     - global route and repair
     - -93.2 (SS, global-route parasitics)
     - -9,689.4
     - -2.0 at SS, -7.8 at FF
     - none
     - n/a
     - setup lost in legalization after repair (+0.16 before); not taken to sign-off
   * - ``014-router-memory-and-eco``: detailed route of that global route
     - detailed route with jemalloc, 8 threads
     - n/a
     - n/a
     - n/a
     - none
     - 0 after 7 iterations (28,198 after the first)
     - 248.3 min, 37.5 GB peak (run 013: 266.5 min, 45.1 GB); violations in the logic band packed to 0.6; not signed off
   * - ``014-router-memory-and-eco``: global route of commit f3458fd
     - global route and repair, setup repair after legalization
     - -2.6 (SS, global-route parasitics)
     - -10.0
     - -28.2 at SS, -8.1 at FF (the last setup repair cost 21 ps at SS)
     - none
     - n/a
     - 9,561 cells changed, 119.6 min; not routed
   * - ``014-router-memory-and-eco``: hold stage on that database (dropped)
     - hold repair timed on the stored guides, legalization
     - -42.2 (SS, stored guides)
     - -6,352.8
     - +10.1 at SS, +9.8 at FF (1,046 buffers)
     - none
     - n/a
     - stored guides read 26 ps worse setup than the stage; run 013's likewise against its sign-off; dropped
   * - ``015-route-of-11c0ffa-signed-and-reset-hold``: sign-off of run 014's route
     - whole signoff run (not recorded), own checks
     - -24.4 (SS)
     - n/a
     - -17.4 at SS, -6.2 at FF (scan_in[7])
     - none
     - 0
     - 57.4% final; 34 data pins over 70 ps at SS, 3 clock pins over 45 ps at TT
   * - ``015-route-of-11c0ffa-signed-and-reset-hold``: hold buffers on the reset
     - global-route database of 2231f78, placement parasitics
     - -43.6 on reset paths, +18.7 without the 3 root hold buffers
     - n/a
     - -20.1 at FF to pix_out_valid without them
     - n/a
     - n/a
     - cause: hold pass at FF judges setup with FF derates; fix in 34b255f, not yet run
   * - ``016-rebuild-from-empty``: ``make signoff ECO=0`` from an empty build folder at e06f728
     - whole signoff run, recorded, own checks
     - +12.2 (SS, extracted)
     - 0
     - +4.6 at SS, +0.3 at FF
     - none (global route)
     - 0 (27,758 after the first pass)
     - 57.5% final; 4 h 14 min from an empty build, route 97.9 min at 37.6 GB; 33 data pins over 70 ps at SS, 10 clock pins over 45 ps at TT, skew 105.8 ps, 255.4 um of trunk off M5 to M7
   * - ``016-rebuild-from-empty``: placement at density 0.5 (trial)
     - global route and repair, not routed
     - -53.9 (SS, global-route parasitics)
     - -134.3
     - +11.1 at SS, +10.0 at FF
     - none
     - n/a
     - skew 78.5 ps at the clock tree (94.8 at 0.6); HPWL +4.9%; not kept
   * - ``017-eco-transitions``: run 017, ``make signoff ECO=1`` at 23c23cd on the route of run 016
     - whole signoff run, recorded, own checks
     - +11.6 (SS, extracted)
     - 0
     - -1.6 at FF (3 endpoints), +1.1 at SS
     - none (global route)
     - 0 (ECO route 79.4 min, 1,005 after its first pass)
     - 57.5% final; 0 data pins over 70 ps, 10 clock pins over 45 ps at TT, skew 105.8 ps, 313.6 um of trunk off M5 to M7; ECO timed a swapped clock driver's net on its old wire
   * - ``017-eco-transitions``: run 018, ``make signoff`` at f700ca3 on the route of run 016
     - whole signoff run, recorded, own checks
     - +11.6 (SS, extracted)
     - 0
     - +4.8 at SS, +1.8 at FF
     - none (global route)
     - 0 (ECO route 79.2 min, 1,035 after its first pass)
     - 57.5% final; SIGNOFF OPEN (clocks only); 0 data pins over 70 ps, 10 clock pins over 45 ps at TT, skew 105.8 ps, 317.2 um of trunk off M5 to M7
   * - ``018-release-1.0``: run 019, ``signoff run --release`` at 01cdfbb on the database of run 018
     - release run; ``make handoff`` on the same database
     - +11.6 (SS, extracted)
     - 0
     - +4.8 at SS, +1.8 at FF
     - none (global route)
     - 0
     - SIGNOFF FAIL (clocks: 10 clock pins over 45 ps at TT, on pending, not accepted by the release); 28 checks pass; release 1.0, not signed off
   * - ``019-routability-trial``: routability-driven placement (trial)
     - clock tree and a first global route, not repaired or routed
     - -51.4 (SS, placement); -0.2 after the clock tree
     - -98.4 at placement
     - -1.4 at FF after the clock tree
     - not judged (first global route only)
     - n/a
     - clock leaf detours remain in the context banks (worst 24.4 um over the pins' extent); skew 132.5 ps at the clock tree against 94.8; not kept
   * - ``019-routability-trial``: context banks' cells padded in legalization (trial)
     - global route and repair, not routed
     - -1.9 (SS, global-route parasitics)
     - -3.7
     - +10.1 at SS, -3.9 at FF
     - none
     - n/a
     - skew 94.7 ps with placement estimates against 119.7 (74.3 against 94.8 at the clock tree); leaf detours remain; 930 trunk nets against 815; to be routed
   * - ``020-closing-run-from-empty``: ``make signoff`` from an empty build folder on a clean clone of 01cdfbb
     - whole signoff run, recorded, own checks
     - +11.6 (SS, extracted)
     - 0
     - +4.8 at SS, +1.8 at FF
     - none (global route)
     - 0 (ECO route 74.5 min)
     - SIGNOFF OPEN (clocks only), signoff.csv equal to run 018's; skew 105.8 ps and 317.2 um of trunk off M5 to M7 fail; 6 h 03 min wall on a shared machine, peak 39.4 GB
   * - ``021-reset-and-slot-repairs``: RTL mends after release 1.0, layout rebuilt from an empty build folder, signed off before its ECO
     - whole signoff run on the route finished without the ECO, own checks
     - +6.8 (SS, extracted)
     - 0
     - -0.8 at SS (1 endpoint), +1.5 at FF
     - none (global route)
     - 0 (detailed route 116.4 min, 36.9 GB)
     - SIGNOFF FAIL (slack, electrical: what the ECO repairs; clocks: its pending row emptied); skew 89.5 ps, 252.9 um of trunk off M5 to M7, 9 clock pins over 45 ps at SS and 1 at FF, and X propagation (scan_out[7]) fail
   * - ``022-response-word-reset``: response word cleared at power-up (b29985a), layout rebuilt from an empty build folder
     - detailed route; ECO repaired, its route not ended in the session; not signed off
     - -57.4 (SS, extracted, before the ECO)
     - -2,779
     - +1.3 at SS, -3.4 at FF (before the ECO)
     - none (global route)
     - 0 (detailed route 101.9 min, 37.0 GB)
     - setup misses on defect-correction kernel paths behind a late clock-tree branch (launch 627.5 ps against capture 467.3 ps at global route); X propagation passes on the scan and routed netlists; 21 clock pins still over 45 ps after the ECO's repair (estimates)
   * - ``023-late-clock-branches``: ECO of 59faad6 (late clock branches moved, setup repair) on run 022's route, ``make signoff SIGNOFF_FLAGS=--record``
     - whole signoff run, recorded, own checks
     - -13.7 (SS, extracted)
     - -236
     - +2.0 at SS, -4.9 at FF (7 endpoints)
     - none (global route)
     - 0 (ECO route 88.9 min at the second attempt, 36.9 GB)
     - SIGNOFF FAIL (slack, electrical: 4 data pins over 70 ps at SS); three late branches moved; X propagation passes; skew 90.4 ps, 292.4 um of trunk off M5 to M7, 18 clock pins over 45 ps at SS and 15 at FF fail
   * - ``024-useful-skew``: two-pass ECO of 79fa361 (second pass with useful skew) on run 022's route, ``make signoff SIGNOFF_FLAGS=--record``
     - whole signoff run, recorded, own checks
     - -0.4 (SS, extracted)
     - -0.4
     - +4.5 at SS, +0.4 at FF
     - none (global route)
     - 0 (first pass 85.8 min at the second attempt, second pass 90.3 min at the first, 36.8 GB)
     - SIGNOFF FAIL (slack alone: setup -0.445 ps at SS, 1 endpoint, launched by one of the 38 registers that take a later clock); electrical passes; first pass repeated byte for byte; skew 108.9 ps, 300.6 um of trunk off M5 to M7, 18 clock pins over 45 ps at SS and 12 at FF fail
   * - ``025-route-allowance``: second ECO pass of a63b317 (useful skew with the route's allowance) on run 024's first pass, ``make signoff SIGNOFF_FLAGS=--record``
     - whole signoff run, recorded, own checks
     - +5.4 (SS, extracted)
     - 0
     - +4.5 at SS, +0.73 at FF
     - none (global route)
     - 0 (second pass 83.4 min at the first attempt, 36.9 GB)
     - SIGNOFF PASS (28 checks); 56 registers take a later clock; skew 109.0 ps, 299.0 um of trunk off M5 to M7, 18 clock pins over 45 ps at SS and 12 at FF fail (own checks)
   * - ``026-release-2.0``: ``signoff run signoff/ife.toml --release`` at d658418 on run 025's finished database
     - release run
     - +5.4 (SS, extracted)
     - 0
     - +4.5 at SS, +0.73 at FF
     - none (global route)
     - 0
     - SIGNOFF PASS (29 checks, record 18 of 18 figures within 2%); own checks skew, clock layers and clock slew open
   * - ``027-make-signoff-from-empty``: ``make signoff`` at 1a6392e from an empty build folder
     - first ECO pass's route (ended there; no sign-off)
     - -57.4 (SS, extracted, before the ECO)
     - -2,779
     - +1.3 at SS, -3.4 at FF (before the ECO)
     - none (global route)
     - 0 (detailed route 106.5 min, 37.0 GB)
     - run 022's figures at every stage and run 024's at the first ECO pass's repair; 4 h 18 min to the routed database; CI 524 s
   * - ``028-late-branches-one-eco-pass``: the clock-tree stage's late-branch retap, one ECO pass and the DRT-1231 mend, tried stage by stage on run 027's databases
     - clock tree and global route of the new tree (lines B, C, F); one ECO pass through sign-off on run 022's route (line D)
     - -15.2 at the clock tree, -36.6 at global route (line C); -12.3 (SS, extracted, line D)
     - -174 (clock tree, line C); -112.5 (line D)
     - +13.0 at SS, +2.9 at FF at global route (line C); -4.9 at FF (line D)
     - none (global route)
     - 0 (ECO route 91.1 min; the DRT-1231 trial 93.5 min at 38.3 GB, no stop)
     - skew 90.4 ps on line D's database (release 1.0: 105.8); global route's repair 118.9 min, 49.5 min with transitions and hold at the clock tree (line F, two ports short of hold, not in the flow); no run from an empty build
   * - ``029-make-signoff-from-empty``: ``/usr/bin/time -v make signoff`` at b79dc84 from an empty build folder; trials of the two-pass route (H) and of hold at the clock tree (F3, F5)
     - sign-off
     - -4.3 (SS, extracted)
     - -28.7
     - +4.3 at SS, -4.7 at FF
     - none (global route)
     - 0 (two router passes 65.0 min, 2,863 left; ECO route 107.7 min, 37.5 GB)
     - SIGNOFF FAIL (slack, electrical: 3 data pins up to 73.0 ps); whole run 6:25:26; skew 79.4 ps (passes), 292.7 um of trunk off M5 to M7, 33 clock pins over 45 ps at SS (58.2 ps) and 22 at FF (59.9 ps); line F5 (commit b374079) took the global route's stage from 86 to 45 min, not routed
