# Bluethroat-IFE

Bluethroat-IFE is the raw image front end of an ADAS controller. One block is
one pipe: it takes Bayer frames of up to 2048 pixels a line for up to twelve
cameras, four 12-bit pixels a cycle, applies black level and white balance, lens
shading, defect-pixel correction and a noise filter, and passes four 14-bit
pixels a cycle east to demosaic. After every frame it injects four test rows
through the same stages, compresses them into signatures at five taps and
compares those with golden values, so that a fault in the live datapath raises
`sfy_alarm` on the safety island's clock within a fixed slot. The block is built
flat in ASAP7 at 1.06 GHz (943 ps) with automotive derates.

**Status: release 2.0, the current RTL, is not signed off: the sign-off
command gives SIGNOFF PASS on run 025's database, but three of the project's
own layout checks fail, and the run-time target is open.** Release
2.0 is the finished database of run 025; its release run (run 026, run record
026: `signoff run signoff/ife.toml --release` at commit d658418) gives
**SIGNOFF PASS**, 29 checks, with the figures of run 025.

Run 025 (run record 025) is `make signoff SIGNOFF_FLAGS=--record` at commit
a63b317. Its stages through the detailed route are run 022's (run record
022: the current RTL, of commit b29985a, laid out from an empty build
folder), reused unchanged, and the first pass of the post-route ECO is run
024's (run record 024, commit 79fa361), which repeated run 023's byte for
byte. The second ECO pass (`eco2`) gives 56 registers that missed setup at
SS a later clock through a buffer in front of their clock pins (useful skew,
with a 10 ps allowance for what the route adds to the estimate), then
repairs hold; its route was clean at the first attempt. Sign-off gives
**SIGNOFF PASS**: 28 checks pass, slack (setup +5.4 ps at SS, hold +0.73 ps
at FF, both modes), electrical (no data pin over 70 ps at any corner),
clocks, drc, lvs, routing and the drop among them; `runs/signoff.csv` holds
its figures.

The flow has changed since release 2.0 (run records 028 and 029): the
clock-tree stage retaps late branches of the tree and repairs transitions on
placement estimates, the route stage stops after the router's first two
passes and leaves what they miss to the ECO's route, the post-route ECO is
one pass whose useful skew may not pass the latest register's clock, and the
ECO's route first removes the kept wires that stopped it on DRT-1231.
Release 2.0's second ECO pass (`eco2`) is built by `make signoff` at commit
a63b317, whose default is `ECO=2`; the current Makefile has no such pass.

Run 029 (run record 029) is the default `make signoff` from an empty build
folder at commit b79dc84, timed as one run: 6 h 25 min (6:25:26 by
`/usr/bin/time`) on this machine, with trial runs beside it for most of that
time. Sign-off gives **SIGNOFF FAIL**:
setup -4.3 ps at SS on 8 endpoints (the defect-correction kernel's
`layer3` registers, which useful skew may not delay past the latest
register's clock), hold -4.7 ps at FF on 12 scan inputs of
`compare.golden_tap[3]`, and 3 data pins over 70 ps at SS (worst 73.0 ps);
the other 26 checks pass. Its own checks: skew 79.4 ps at SS, within 80 ps
for the first time; clock layers 292.7 um off M5 to M7 (fails, as in release
2.0); clock transitions 33 pins over 45 ps at SS (worst 58.2 ps) and 22 at
FF (worst 59.9 ps), worse than release 2.0, all but one under the clock gates
of `compare.golden_tap[1]` to `[3]` and `compare.read_clock`; the others pass.
Commit b374079 has since added a second hold pass to the clock-tree stage
(line F5 of run record 029, tried to the global route only, where it took
the global route's stage from 86 to 45 minutes). The figures below are release 2.0's
unless a row names another run.

The project's own checks on release 2.0's database: scan shift, X propagation,
SLVT share, utilization, derates and both M7 checks pass; three fail, each
listed in `signoff/pending` with its attempts:

- Skew: 109.0 ps at SS against 80 ps, with the 56 registers delayed on
  purpose in the spread (run 023, before useful skew: 90.4 ps). The late
  tail is behind the clock gates of the context banks and MISRs.
- Clock layers: 299.0 um of trunk wire off M5 to M7 on 160 of 719 trunk
  nets, runs that the detailed router lays on M4 beneath their M6 guides
  (run record 013).
- Clock transitions at SS and FF: 18 of 20,685 clock pins over 45 ps at SS
  (worst 49.6 ps) and 12 at FF (worst 48.7 ps); in run 024, with the same
  figures, 17 of those at SS were inputs of branch buffers under two compare
  clock gates and one context-bank gate whose drivers are already the
  strongest in the list. The timer holds propagated clock pins
  to the 70 ps data limit and sign-off's clocks item judges TT (worst 33.9
  ps), so these figures come from the own check `clock_slew` alone.

So of the three conditions under which the block is done, only the reserved
M7 tracks hold (in the layout and in the abstract): the block does not sign
off with the clock transition and skew limits applied, and the clock-layer
report fails.

Release 1.0 (run 018, run record 017, and its release run 019, run record
018: SIGNOFF FAIL on clocks alone) was built from the older RTL of commit
e384ed4. Since then the RTL has changed at commits 1229800, 5d63d3e and
d5e9681 to mend three faults, each with a bench test that fails on release
1.0's RTL (`doc/verification.rst`): an alarm request raised by a compare that
ended just before a main reset was withdrawn, so the mismatch raised no
alarm; the safety port branched on the main reset's asynchronous assertion,
so a reset close to an `sclk` edge could lock `sfy_req_ready` low; and a
frame of one 2048-pixel line behind another frame's slot had its last beat
taken about 500 cycles before its slot could start (4,709 cycles against
4,400). Commit b29985a then clears the compare's response word while both
resets are asserted, as at power-up. The layout figures below are run 025's
unless a row names another run; runs 021 to 024 (run records 021 to 024)
are the steps between.

From an empty build folder, `make signoff` at commit b79dc84 took 6 h 25
min (6:25:26 by `/usr/bin/time`) in run 029 (run record 029): 19 minutes to
placement, 38 for the clock tree, 86 for the global route and its repair, 65
for the two router passes, 129 for the ECO (108 of them its route, clean at the first attempt at 37.5 GB), 6 for
finishing, the GDS and the views, and 42 minutes for sign-off; over the
five-hour target and over release 1.0's 6 h 03 min. The placement still packs
the logic band to a density of 0.6 while the north strip stays empty, and a
trial at 0.5 lost 51 ps of setup at global route (run record 016). CI
(`.ci/run`) on a clean clone of commit fce441d, with an empty HOME and no
other environment than the PATH, passed in 9.2 minutes (552 s) alone on this
machine (10.8 minutes for commit 386fbf6 beside run 029's ECO repair and a
trial's global route, run record 029), within its 20-minute aim.

![Routed layout of the current RTL: twelve macros in one south row, logic above them, pins on the west, east and north edges](runs/routed.png)

Signal and clock wires of the finished database (`make picture`) of run 025
(run record 025: the current RTL, route of run 022, taken through both passes
of the post-route ECO, the second of commit a63b317). Supply straps are not
drawn.

## Targets and measured results

Figures come from the commit and run named in each row. Run 025 (run record
025) is `make signoff SIGNOFF_FLAGS=--record` at commit a63b317 on the stages
of run 022 through the detailed route (the current RTL, laid out from an empty
build folder) and the first ECO pass of run 024; its sign-off figures are in
`runs/signoff.csv`.

| Target (specification) | Measured | Where from |
|---|---|---|
| Frame period of a 2048x1536 frame, at most 790,000 cycles | 789,504 (release 1.0: the same) | run `test=workload` of the bench of the current RTL: `signoff run signoff/ife.toml --only lock,design,bench,mutants,coverage` at b29985a (run record 022; the same figures at d5e9681, run record 021) |
| Self-test slot, at most 4,400 cycles after the last input pixel | 4,139, the worst over all runs, each slot checked against 4,400 (release 1.0: 4,197 over the runs of its bench, and 4,709 for a one-line 2048-pixel frame behind another frame's slot, which its bench did not play) | bench of the current RTL: `signoff run signoff/ife.toml --only lock,design,bench,mutants,coverage` at b29985a (run record 022; the same figures at d5e9681, run record 021) |
| Alarm within 27 cycles of the last test pixel at tap 4 | 20, the worst over sixteen sclk phases of the `alarm` run (on release 1.0's RTL a hand sweep of 500 phases gave 20 too) | bench of the current RTL: `signoff run signoff/ife.toml --only lock,design,bench,mutants,coverage` at b29985a (run record 022; the same figures at d5e9681, run record 021) |
| Main clock 943 ps at SS with OCV, aging and 28 ps uncertainty | routed and extracted: setup passes at every corner in both modes, +5.4 ps at SS on defect_correction.pixel[1].kernel.sort1[74] to element5[5] (sign-off); the shift mode, with the resets held by case analysis, passes setup (+605.8 ps at SS); recovery from rst_n in the function mode +612.9 ps at SS. Run 024, before the route's allowance: -0.445 ps on one endpoint; run 023, before useful skew: -13.7 ps on 30. Run 029 (current flow, one ECO pass): -4.3 ps at SS on 8 endpoints, window_pixels[229] to defect_correction.pixel[1].kernel.layer3[98], open | run 025 (run record 025: whole run of `make signoff SIGNOFF_FLAGS=--record` at a63b317); runs 023, 024 and 029 (run records 023, 024 and 029: `make signoff` from an empty build at b79dc84) |
| Hold at FF, 8 ps uncertainty | routed and extracted: passes at every corner in both modes, +0.73 ps at FF (misr[3].bank.signature[47] to the scan input of compare.golden_tap[2].golden_pair[0].golden_half[0].value[16]), +4.5 ps at SS, +9.6 ps at TT. Run 023: -4.9 ps at FF on 7 endpoints. Run 029: -4.7 ps at FF on 12 scan inputs of compare.golden_tap[3], open | run 025 (run record 025: whole run of `make signoff SIGNOFF_FLAGS=--record` at a63b317); runs 023 and 029 (run records 023 and 029) |
| Max transition 70 ps data, 45 ps clock | routed and extracted: no data pin over 70 ps at any corner (worst 69.6 ps at SS, 58.2 ps at TT and FF; sign-off's electrical item); clock pins within 45 ps at TT (worst 33.9 ps, sign-off's clocks item); clock pins over 45 ps: 18 of 20,685 at SS (worst 49.6 ps) and 12 at FF (worst 48.7 ps) (`make check-clock_slew` on each corner's SPEF), open. Run 029: 3 data pins over 70 ps at SS (worst 73.0 ps); clock pins over 45 ps 33 of 20,605 at SS (worst 58.2 ps) and 22 at FF (worst 59.9 ps), under the gates of compare.golden_tap[1] to [3] and compare.read_clock | run 025 (run record 025: whole run of `make signoff SIGNOFF_FLAGS=--record` at a63b317); run 029 (run record 029) |
| Clock skew within 80 ps | run 029 (current flow, one ECO pass whose useful skew gave 24 registers a later clock, none past the latest register's): 79.4 ps at SS, within the target, on a database that does not sign off. Release 2.0, routed, with the SPEF: 109.0 ps at SS (widest of late and early spreads, SRAMs included; `make check-skew`), with the 56 registers that the second ECO pass delays on purpose in the spread, open. Run 023, before useful skew: 90.4 ps. Three attempts at the clock-tree stage reached 88.7 to 95.3 ps there and were not kept (run 009); a placement at density 0.5 gave 78.5 ps at the clock tree but lost 51 ps of setup (run 016); padding the context banks' cells gave 94.7 ps against 119.7 with placement estimates, not routed (run record 019) | run 029 (run record 029); run 025 (run record 025: whole run of `make signoff SIGNOFF_FLAGS=--record` at a63b317); run 023 (run record 023); attempts in runs 009, 016 and 019 |
| SLVT at most 25% of instances | 6.4%, 8,334 of 129,783 cells (`make check-slvt_share`) | run 025 (run record 025: whole run of `make signoff SIGNOFF_FLAGS=--record` at a63b317) |
| Scan shift through every chain; no unknown control output after reset | 9 of 9 chains shift, 16,508 flops; 0 of 485 samples unknown in Icarus | `make check-scan_shift`, `check-xprop` in run 025 (run record 025: whole run of `make signoff SIGNOFF_FLAGS=--record` at a63b317) |
| 1.5:1 outline at 52% utilization | die 302.56 x 201.69 um (61,024 um2), core 298.24 x 197.37 um (58,864 um2), 52.0% as planned (57.7% final); the floorplan sizes the die from the scan netlist of the current RTL (the frozen netlist gave 303.37 x 202.23 um, `doc/plan.rst`) | floorplan of run 022 (current RTL); `make check-utilization` in run 025 (run record 025: whole run of `make signoff SIGNOFF_FLAGS=--record` at a63b317) |
| One third of the M7 tracks reserved | routed: no M7 wire, via landing or pin on a reserved track (`make check-reserved_m7`: 0 shapes, 130,840 routed nets and 54,270 supply shapes checked); the LEF abstract leaves all 1,576 reserved tracks open (`make check-lef_m7`) | run 025 (run record 025: whole run of `make signoff SIGNOFF_FLAGS=--record` at a63b317) |
| Clock routing above the leaf buffers on M5 to M7 | routed: 299.0 um of trunk wire off M5 to M7 on 160 of 719 trunk nets besides pin access (`make check-clock_layers` fails), open. The ECO's route reworks every work unit and lays trunk runs on M4 beneath their M6 guides as the main route does (run record 013); release 1.0: 317.2 um on 158 of 815; run 029: 292.7 um on 152 of 711 | run 029 (run record 029); run 025 (run record 025: whole run of `make signoff SIGNOFF_FLAGS=--record` at a63b317); run 018 (run record 017) |
| Static drop within 2.5% per rail | VDD 0.98% (6.87 mV), VSS 1.29% (9.0 mV) with points over each pad, at 116.5 mW; 1.47% and 2.07% with one point a bump; passes. SRAM power is the specification's figure, so these are estimates | run 025 (run record 025: whole run of `make signoff SIGNOFF_FLAGS=--record` at a63b317) (ir-pad and ir-point configurations) |
| Planned size about 50,000 cells, BANDS 2 to 8 | 99,864 cells at BANDS=2 on this machine's Yosys 0.69 (sign-off's size item: 92,595 with buffers and ties aside, against 150,000; first synthesis 106,207 at 2, 112,694 at 4, 125,180 at 8) | synthesis in run 025 (run record 025: whole run of `make signoff SIGNOFF_FLAGS=--record` at a63b317); runs 001 and 008 |
| Bench coverage 90% of lines and branches | 98.9% lines, 98.6% branches | bench of the current RTL: `signoff run signoff/ife.toml --only lock,design,bench,mutants,coverage` at b29985a (run record 022; the same figures at d5e9681, run record 021) |
| Mutants 85% of 30, 70% of 20 in control logic | 28 of 30, 19 of 20 (three survivors, listed in `doc/verification.rst`) | bench of the current RTL: `signoff run signoff/ife.toml --only lock,design,bench,mutants,coverage` at b29985a (run record 022; the same figures at d5e9681, run record 021) |
| `make signoff` from an empty build within 5 hours, detailed route under 40 GB | run 029 (current flow at b79dc84, timed as one run with `/usr/bin/time`, trial runs beside it): 6 h 25 min (6:25:26 by `/usr/bin/time`); detailed route 37.1 GB and the ECO's route 37.5 GB at peak (the router's own lines: 38.0 and 37.5 GB); over the target and over release 1.0's 6 h 03 min (run 020, clean clone of 01cdfbb, machine shared with other runs, peak 39.4 GB). Commit b374079's hold pass at the clock tree took the global route's stage from 86 to 45 minutes in a trial to the global route (line F5), not timed as a whole | run 029 (run record 029); run 020 (run record 020) |

Worst paths of run 025 in sign-off, per mode and corner:

| Mode, corner | Setup | Hold |
|---|---|---|
| func SS | +5.4 ps, defect_correction.pixel[1].kernel.sort1[74] to element5[6] | +4.5 ps, noise_filter.window.stage2[32] to the scan input of misr[3].bank.band_misr[1].value[24] |
| func TT | +191.0 ps, the port pix_out_ready to output_stage.pix_out_data[23] | +9.6 ps, generator.word_slot[2][70] to the scan input of generator.word_slot[2][15] |
| func FF | +242.2 ps, the same path | +0.73 ps, misr[3].bank.signature[47] to the scan input of compare.golden_tap[2].golden_pair[0].golden_half[0].value[16] |
| shift SS | +605.8 ps, safety_port.status_ctx[1] to compare.reply_base[7] | +4.5 ps, as func SS |
| shift TT | +722.0 ps, the same path | +9.6 ps, as func TT |
| shift FF | +774.2 ps, the same path | +0.73 ps, as func FF |

The design is flat, so no flat timing across a hierarchy applies. Open items
are listed in `signoff/pending`.

## Hand-off

| Item | Built by | Notes |
|---|---|---|
| GDS, final netlist (with and without supplies) | `make handoff` (into `build/handoff/`) | from the finished database |
| LEF abstract | `make handoff` | M7 blocked except on the reserved tracks; `make check-lef_m7` fails on an abstract that blocks one |
| Liberty at SS, TT and FF | `make handoff` | one OpenROAD session a corner, constraints without the port drivers; SRAM timing is typical only, so these are estimates |
| SPEF per corner, SDC per mode and corner | `make handoff` | the kit has one extraction rule set, so the three SPEF files are one extraction |
| Clock-layer and reserved-track reports | `make reports` (into `build/reports/`) | each names its generator in its first line |
| Pin table, clock insertion delay, scan chains | `make integration-tables` (writes `doc/integration_tables.rst`) | generated from the finished database |
| Pin orders of the three edges | `flow/pins/` | input mux west, demosaic east, safety island north |
| Automotive technology set-up | `flow/tech/derive_automotive.tcl` | writes `flow/tech/automotive.tcl` from the installed kit |
| Integration notes | `doc/integration.rst` | placement grid, supplies, clocks, resets, scan, views |

None of the built views is committed. The integration tables
(`make integration-tables`) and the drop figures in the integration notes come
from the finished database and whole run of run 025 (run record 025); the
report excerpts (`runs/017-reports.rst`) from run 018 (run record 017).
`make handoff` was run on run 025's finished database at commit b595c31
(uncommitted changes to documents only): it collected 16 views, and the
abstract's M7 check passed on the copy (1,576 tracks open).

## RTL freeze

The RTL was frozen at commit e384ed4, after the second review's cases and the
register names for the equivalence checks (run record 004), and release 1.0
was built from it. After the release it changed at commits 1229800, 5d63d3e
and d5e9681 to mend three faults of the reset handling and of the last beat's
hold. The changes reach the input stage's control and both reset crossings,
so the layout is rebuilt from synthesis (run 021) rather than patched; no ECO
script or patch of the release database exists. The outline that 52% utilization gives on a
1.5:1 die with the frozen netlist is derived in `doc/plan.rst`: 303.37 x
202.23 um, 61,351 um2. The floorplan sizes the die from the scan netlist, so
the current RTL's layout (run 022 onwards) is 302.56 x 201.69 um, 61,024 um2.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ife` |
| `tb/`, `tests/cases/` | Self-checking testbench and the scripts it plays, generated by `model/gen_cases.py` |
| `model/` | Bit-exact reference model and the case generator |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc` |
| `flow/config.mk` | OpenROAD-flow-scripts synthesis settings |
| `flow/tech/` | Automotive technology set-up (`derive_automotive.tcl`) and its generated output |
| `flow/scripts/`, `flow/pins/` | Floorplan, power grid, scan, placement and check scripts; pin orders of the three edges |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Plan, interface specification, design review, verification |
| `runs/` | Table of runs and a record of each run that decided something |

## Building and testing

The tools are those of the machine: Verilator, Yosys (with `read_slang`),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, KLayout, ImageMagick (`convert`, for `make picture`), Python 3 with NumPy, jemalloc (Debian's
`libjemalloc2`, which the detailed-route stages preload), and the sign-off command `signoff`,
which the project needs for every check of its own limits. The block is
signed off only when one `make signoff` from an empty build gives SIGNOFF PASS
and every own check passes.

Test command (what CI runs through `.ci/run`):

    make ci

It checks the automotive set-up against the installed kit, then runs
`signoff run signoff/ife.toml --only lock,design,bench,mutants,coverage` beside
synthesis and the flow through placement (stopping on an unconstrained
endpoint, an unmatched constraint, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, the floorplan and scan check,
and the safety port's own testbench (`make port-bench`).
On a clean clone of commit 79fa361 with an empty HOME and no other
environment than the PATH it passed in 12.5 minutes (752 s) on this machine
beside a detailed route (10.0 minutes for commit d42c35b beside a global
route), within its 20-minute aim (8.2 minutes for commit
158bd20 alone on the machine; 18.2 minutes for commit e06f728 on an earlier
machine of the same kind).

The flow's stages are `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`
(clock trees; a branch of the ungated tree more than 20 ps late at SS on
placement estimates takes its clock from another trunk net within 40 um that
keeps that net's pins within 45 ps; transitions repaired to 80% of their
limits on placement estimates, and hold at FF, then to the global route's
10 ps margin except on the four ports that fall with their reset), `groute`
(global route and repair on its parasitics), `route` (detailed route; ahead
of the ECO only the router's first two passes, whose violations the ECO's
route clears), `eco` (on the extracted routed
database: branch buffers of the ungated clock tree more than 40 ps late at SS
moved to another trunk net within 40 um, then transition repair, useful skew,
setup and hold repair at FF and SS, then incremental routing; useful skew
gives a register that misses setup at SS its clock through a buffer in front
of its clock pin where that raises the worse of its input slack and the slack
of the paths that it launches, its inputs have the hold slack, and its clock,
with a 10 ps allowance for the route, still comes no later than that of the
latest register or SRAM on clk, so the spread that the skew check measures
cannot grow; the routing script first removes the kept wires that end on
their own pin at a gcell line, which stopped the router on DRT-1231; `ECO=0`
finishes after the detailed route), `finish` (fill, final netlist, DEF, SPEF),
`gds` (KLayout) and `views` (LEF, Liberty at SS, TT and FF, one session a
corner, and SDC per mode and corner). Each stage saves `build/<stage>/ife.odb` and reruns
only when the content of its inputs changes. `make checks` runs the project's
own checks on a database (`CHECK_DB`, by default the routed one): scan shift
through all nine chains, a four-state reset simulation in Icarus, SLVT share,
skew, utilization as planned, derates per corner, clock-net layers, the
transition of every clock pin against 45 ps at SS and FF on each corner's
SPEF, the reserved M7 tracks and the abstract's M7 obstructions. `make checks-bad` runs each of them on a faulty copy of
its input, where each must fail. `python3 model/gen_cases.py` regenerates the
bench's scripts.

`make signoff` builds the layout, builds the GDS and the nine view sessions
side by side, then runs the whole sign-off run, the drop with one source
point a bump and the own checks on the finished database side by side. From
an empty build folder on this machine (15 cores, 47 GB, eight threads a stage
and for the router) it took 6 h 25 min (6:25:26 by `/usr/bin/time`) at commit
b79dc84 in run 029 (run record 029, with trial runs beside it): 19 minutes to placement, the clock
tree 38, the global route and repair 86 (18.3 of transitions, 7.8 of setup,
47.2 of hold), the two router passes 65 at a peak of 37.1 GB, the ECO 129
(extraction 1, repair 20.5, route 107.7, clean at the first attempt), finishing,
the GDS and the views 6, and sign-off 42 minutes: over the five-hour target
and over release 1.0's 6 h 03 min. The ECO's route spends its first three
passes (64 minutes) in the router's incremental mode, which reroutes the
changed nets and leaves the route stage's violations nearly as they were
(3,349 to 2,721); its fourth pass takes them to 85. Commit b374079 repairs
hold to the global route's margin in the clock-tree stage, which took the
global route's stage from 86 to 45 minutes in a trial to the global route
(line F5 of run record 029); with those stage times the same run would come
to about 5 h 50 min, an estimate that no run has measured. At 14 threads (`ROUTE_THREADS=14`) the detailed route went
into swap at 47.8 GB (run record 010), so the default stays at 8.
