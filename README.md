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

**Status: release 1.0, not signed off; the RTL has changed since.** Release
1.0 was built from the RTL of commit e384ed4. Release 1.0 is the finished database of run 018 (run record 017):
`make signoff SIGNOFF_FLAGS=--record` at commit f700ca3, with the post-route
ECO part of the default flow, on the build folder of run record 016, whose
stages through the detailed route were reused unchanged (run 016 is
`make signoff ECO=0` on a clean checkout of commit e06f728 from an empty build
folder); its figures are in `runs/signoff.csv` as of commit 7049351. The release run on it (run
019, run record 018: `signoff run signoff/ife.toml --release` at commit
01cdfbb) gives **SIGNOFF FAIL**: 28 checks pass, and `clocks` fails, the
one item that run 018 listed as open, since the release accepts nothing open.
Setup and hold pass in both modes at every corner (+11.6 ps of setup at SS,
+1.8 ps of hold at FF); no data pin is over 70 ps at any corner; drc, lvs, the
static drop, the routing and the other checks of `signoff` pass.

The block is not signed off. Its misses, each in `signoff/pending` after three
attempts, with the best figure and its cause:

- Clock transitions: 10 of 16,512 clock pins over 45 ps at TT, worst 63.4 ps,
  on three gated leaf nets of the context banks whose global-route guides
  detour where M2 to M4 are full. Clock pins were not judged against 45 ps at
  SS and FF on that database: the timer holds propagated clock pins to the
  70 ps data limit, and the sign-off item judges TT only.
- Skew (own check): 105.8 ps at SS against 80 ps, from the late tail behind
  the clock gates of the context banks and MISRs.
- Clock layers (own check): 317.2 um of trunk wire on 158 of 815 trunk nets
  off M5 to M7, runs that the detailed router lays on M4 beneath their M6
  guides (run record 013).

Since release 1.0 the RTL has changed at commits 1229800, 5d63d3e and d5e9681
to mend three faults, each with a bench test that fails on release 1.0's RTL
(`doc/verification.rst`): an alarm request raised by a compare that ended just
before a main reset was withdrawn, so the mismatch raised no alarm; the
safety port branched on the main reset's asynchronous assertion, so a reset
close to an `sclk` edge could lock `sfy_req_ready` low; and a frame of one
2048-pixel line behind another frame's slot had its last beat taken about 500
cycles before its slot could start (4,709 cycles against 4,400). Commit
b29985a then clears the compare's response word while both resets are
asserted, as at power-up, since the mend of the second fault had left it
unreset and a scan chain ending on it shifted out an unknown after reset. The
ECO stage now also compares clock pins with 45 ps (commit 4a2ecbe), and the
own check `clock_slew` judges them at SS and FF. The layout figures in this
README are release 1.0's, of the old RTL, unless a row names run 021, 022, 023 or 024.

Run 021 (run record 021) laid out the RTL of d5e9681 from an empty build
folder. Its route, finished without the post-route ECO and signed off with
`signoff run signoff/ife.toml --record` (figures in `runs/signoff.csv` as of commit c95e073),
gives **SIGNOFF FAIL**: 25 checks pass, and slack (one hold miss of 0.8 ps at
SS), electrical (20 data pins over 70 ps at SS, worst 76.6 ps) and clocks
fail. The first two are what the ECO repairs, and clocks fails only because
its pending row had nothing left to cover: no clock pin is over 45 ps at TT
(worst 34.6 ps), so the row is gone. Its own checks: skew 89.5 ps, clock
layers 252.9 um on 127 of 742 trunk nets, 9 clock pins over 45 ps at SS
(worst 49.8 ps) and 1 at FF (45.6 ps), and X propagation fails on
`scan_out[7]`, the unreset response word that commit b29985a mends. Both
attempts at the detailed route of its ECO stopped after about an hour on a
pin without access point (DRT-1231, run record 022), so no database after the
ECO exists.

Run 022 (run record 022) lays out the current RTL (b29985a) from an empty
build folder. On its scan-stage netlist the X-propagation check passes. Its
clock tree reaches a window register of the defect-correction kernels through
a longer branch than the kernel registers that it feeds (627.5 against 467.3
ps at SS with the derates), and with 854 ps of sorting network between them
setup at SS is 73.7 ps short at global route; neither the repair after the
tree nor the one at global route could take it back. The detailed route ended
with no violations (101.9 minutes, 37.0 GB); on its extracted wires setup at
SS is -57.4 ps, and the X-propagation check passes on the routed netlist too.
Its first ECO (transitions and hold only) did not end its route in that
session.

Run 023 (run record 023) is `make signoff SIGNOFF_FLAGS=--record` at commit
59faad6 on run 022's build folder, whose stages through the detailed route
are reused unchanged. Its ECO moves the three branch buffers of the ungated
tree that came more than 40 ps after the median register at SS (the late
branch above among them) to level-5 trunk nets, then repairs transitions,
setup and hold (389 cells changed, 347 of them hold buffers). The ECO's
detailed route stopped once on a pin without access point (DRT-1231) and
routed clean at the second attempt (88.9 minutes, 36.9 GB). On the finished
database sign-off gives **SIGNOFF FAIL**: slack fails (setup -13.7 ps at SS
on the same kernel path, 30 endpoints, TNS -236 ps; hold -4.9 ps at FF on 7
endpoints, in both modes) and electrical fails (4 data pins over 70 ps at SS,
worst 72.7 ps at `wire49180/A`); the other 25 checks pass, clocks, drc,
lvs, routing and the drop among them (figures in `runs/signoff.csv`). Own checks on the same database: scan shift and X propagation
pass (the X-propagation pending item is closed); skew 90.4 ps, 292.4 um of
trunk wire off M5 to M7 on 161 of 713 trunk nets, and 18 clock pins over 45
ps at SS (worst 50.5 ps) and 15 at FF (worst 50.0 ps) fail. The
block is not signed off. `signoff/pending` lists each open item.

Run 024 (run record 024) is `make signoff SIGNOFF_FLAGS=--record` at commit
79fa361 on a copy of run 022's stages through the detailed route. The ECO now
runs twice: its first pass repeated run 023's byte for byte, and its second
pass (`eco2`), on the first pass's extracted route, gives 38 registers that
missed setup at SS a later clock through a buffer in front of their clock
pins, then repairs transitions and hold (69 cells changed, 104 nets routed
again, clean at the first attempt). On the finished database setup at SS is
-0.4 ps on one endpoint (from `sort1[74]`, a register that the pass delayed,
to `element5[5]` in `defect_correction.pixel[1]`; run 023: -13.7 ps on 30),
hold +4.5 ps at SS and +0.4 ps at FF (run 023: -4.9 ps at FF), and no data
pin is over 70 ps (views stage and run record 024's own session). Sign-off
gives **SIGNOFF FAIL**: 27 checks pass, electrical, clocks, drc, lvs, routing
and the drop among them, and slack fails on that one endpoint alone (-0.445
ps at SS in the function mode; figures in `runs/signoff.csv`). Own checks on
the same database: scan shift, X propagation, SLVT share, utilization,
derates and both M7 checks pass; skew 108.9 ps (the delayed registers
included), 300.6 um of trunk wire off M5 to M7 on 161 of 719 trunk nets, and
18 clock pins over 45 ps at SS (worst 49.6 ps) and 12 at FF (worst 48.7 ps)
fail. The block is not signed off.

The closing run (run 020, run record 020: `make signoff SIGNOFF_FLAGS=--record`
on a clean clone of commit 01cdfbb from an empty build folder) rebuilt the
same database: SIGNOFF OPEN on clocks alone, `runs/signoff.csv` equal to run
018's, the same own-check figures; it took 6 h 03 min on a machine shared
with other runs (peak 39.4 GB), over the five-hour target.

So of the three conditions under which the block is done, the reserved M7
tracks hold (in the layout and in the abstract), and the sign-off verdict and
the clock-layer report do not.

From an empty build folder, `make signoff ECO=0` took 4 h 14 min on this
machine in run record 016 (detailed route 97.9 minutes at a peak of 37.6 GB),
within the five-hour and 40 GB targets; the ECO's first pass adds 87 minutes (its
route 79.2 minutes at a peak of 37.3 GB, run 018) and its second pass 109
minutes (its route 90.3 minutes at 36.8 GB, run 024), so the default `make signoff` from an empty build,
not yet timed as a whole, is estimated at about seven and a half hours. The
placement still packs the logic band to a density of 0.6 while the north
strip stays empty, and a trial at 0.5 lost 51 ps of setup at global route
(run record 016). CI (`.ci/run`) on a clean clone of commit 79fa361, with an
empty HOME and no other environment than the PATH, passed in 12.5 minutes
(752 s) on this machine beside run 024's ECO route, within its 20-minute
aim.

![Routed layout of the current RTL: twelve macros in one south row, logic above them, pins on the west, east and north edges](runs/routed.png)

Signal and clock wires of the finished database (`make picture`) of run 024
(run record 024: the current RTL, route of run 022, taken through both passes
of the post-route ECO of commit 79fa361). Supply straps are not drawn.

## Targets and measured results

Figures come from the commit and run named in each row. Run 018 (run record
017) is `make signoff SIGNOFF_FLAGS=--record` at commit f700ca3: the route of
run record 016 (`make signoff ECO=0` on a clean checkout of commit e06f728
from an empty build folder, flow of commit 34b255f), whose stages were reused
unchanged, taken through the post-route ECO, finished, and signed off with
`signoff run signoff/ife.toml --record`; its figures are in
`runs/signoff.csv` as of commit 7049351 (the file now holds run 023's).

| Target (specification) | Measured | Where from |
|---|---|---|
| Frame period of a 2048x1536 frame, at most 790,000 cycles | 789,504 (release 1.0: the same) | run `test=workload` of the bench of the current RTL: `signoff run signoff/ife.toml --only lock,design,bench,mutants,coverage` at b29985a (run record 022; the same figures at d5e9681, run record 021) |
| Self-test slot, at most 4,400 cycles after the last input pixel | 4,139, the worst over all runs, each slot checked against 4,400 (release 1.0: 4,197 over the runs of its bench, and 4,709 for a one-line 2048-pixel frame behind another frame's slot, which its bench did not play) | bench of the current RTL: `signoff run signoff/ife.toml --only lock,design,bench,mutants,coverage` at b29985a (run record 022; the same figures at d5e9681, run record 021) |
| Alarm within 27 cycles of the last test pixel at tap 4 | 20, the worst over sixteen sclk phases of the `alarm` run (on release 1.0's RTL a hand sweep of 500 phases gave 20 too) | bench of the current RTL: `signoff run signoff/ife.toml --only lock,design,bench,mutants,coverage` at b29985a (run record 022; the same figures at d5e9681, run record 021) |
| Main clock 943 ps at SS with OCV, aging and 28 ps uncertainty | routed and extracted: setup passes at every corner in both modes, +11.6 ps at SS on noise_filter.window.window_pixels[98] to noise_filter.pixel[2].kernel.weight1[21] (run 016: +12.2 ps); the shift mode, with the resets held by case analysis, passes setup and recovery (+595.2 ps at SS). Run 023 (current RTL, finished database): setup -13.7 ps at SS on window_pixels[229] to defect_correction.pixel[1].kernel.layer3[99], 30 endpoints, TNS -236 ps. Run 024 (finished database after the second ECO pass): -0.445 ps at SS on defect_correction.pixel[1].kernel.sort1[74] to element5[5], 1 of 34,629 endpoints (sign-off), open | whole run of run 018 (run record 017: `make signoff` at f700ca3 on the route of run 016); run 023 (run record 023: `make signoff` at 59faad6 on the route of run 022); run 024 (run record 024: whole run of `make signoff` at 79fa361) |
| Hold at FF, 8 ps uncertainty | routed and extracted: passes at every corner in both modes, +1.8 ps at FF (compare.reply_read_data[126] to compare.captured_write_data_q[65]) and +4.8 ps at SS (scan_in[7] to context_banks.banks[5].black_a[0]). Run 017, before the ECO timed the changed cells' nets with estimates: -1.6 ps at FF on 3 endpoints. Run 023: -4.9 ps at FF on 7 endpoints in both modes, the worst the scan path from misr[2].bank.signature[0] to compare.golden_tap[0].golden_pair[0].golden_half[0].value[44]/SI. Run 024: passes, +0.4 ps at FF (defect_correction.pixel[1].kernel.layer3[109]/SI) and +4.5 ps at SS | whole run of run 018 (run record 017: `make signoff` at f700ca3 on the route of run 016); run 023 (run record 023); run 024 (run record 024: views stage and own session) |
| Max transition 70 ps data, 45 ps clock | routed, after the post-route ECO: no data pin over 70 ps at any corner (worst 69.7 ps at SS at wire42954/A, 65.4 ps at TT, 67.4 ps at FF); 10 of 16,512 clock pins over 45 ps at TT, worst 63.4 ps at context_banks.banks[1].gain_b[23], open (clock nets detoured by the global route's guides); clock pins not judged against 45 ps at SS and FF in this run. Run 023 (current RTL, finished database): 4 data pins over 70 ps at SS (worst 72.7 ps at wire49180/A); clock pins over 45 ps: 18 of 20,561 at SS (worst 50.5 ps) and 15 at FF (worst 50.0 ps) (`make check-clock_slew` on each corner's SPEF), open. Run 024: electrical passes in sign-off (no data pin over 70 ps); clock pins over 45 ps: 18 of 20,649 at SS (worst 49.6 ps) and 12 at FF (worst 48.7 ps), open. Run 016 without the ECO: 33 data pins over at SS, 5 at TT, 4 at FF; run 013: 378 | whole run of run 018 (run record 017: `make signoff` at f700ca3 on the route of run 016) |
| Clock skew within 80 ps | routed, with the SPEF: 105.8 ps at SS (widest of late and early spreads, SRAMs included; `make check-skew`), open (run 013: 106.4 ps). Three attempts at the clock-tree stage reached 88.7 to 95.3 ps there and were not kept (run 009); a placement at density 0.5 gave 78.5 ps at the clock tree but lost 51 ps of setup (run 016); padding the context banks' cells gave 94.7 ps against 119.7 with placement estimates and better timing at global route, not yet routed (run record 019). Run 023 (current RTL, finished database, its ECO moving three late branches): 90.4 ps at SS, open. Run 024: 108.9 ps at SS, including the 38 registers that its second ECO pass delays on purpose (useful skew), open | whole run of run 018 (run record 017: `make signoff` at f700ca3 on the route of run 016); attempts in runs 009 and 016; run 023 (run record 023) |
| SLVT at most 25% of instances | 5.6%, 7,337 of 130,146 cells (`make check-slvt_share`) | run 018 (finished database of `make signoff` at f700ca3, route of run 016) |
| Scan shift through every chain; no unknown control output after reset | 9 of 9 chains shift, 16,504 flops; 0 of 485 samples unknown in Icarus | `make check-scan_shift`, `check-xprop` on run 018 (finished database of `make signoff` at f700ca3, route of run 016) |
| 1.5:1 outline at 52% utilization | die 303.37 x 202.23 um (61,351 um2), core 299.05 x 197.91 um, 52.0% as planned (57.5% final) | floorplan of e384ed4, `doc/plan.rst`; `make check-utilization` on run 018 (finished database of `make signoff` at f700ca3, route of run 016) |
| One third of the M7 tracks reserved | routed: no M7 wire, via landing or pin on a reserved track (`make check-reserved_m7`: 0 shapes, 131,222 routed nets and 54,270 supply shapes checked); the LEF abstract leaves all 1,580 reserved tracks open (`make check-lef_m7`) | run 018 (finished database of `make signoff` at f700ca3, route of run 016); excerpts in `runs/017-reports.rst` |
| Clock routing above the leaf buffers on M5 to M7 | routed: 317.2 um of trunk wire off M5 to M7 on 158 of 815 trunk nets besides pin access (`make check-clock_layers` fails); open (run 016 before the ECO: 255.4 um; run 013: 261.7 um). The ECO's route reworks every work unit and lays trunk runs on M4 beneath their M6 guides as the main route does (run 013). Run 023: 292.4 um on 161 of 713 trunk nets; run 024: 300.6 um on 161 of 719, open | run 018 (finished database of `make signoff` at f700ca3, route of run 016); excerpts in `runs/017-reports.rst`; run 023 (run record 023) |
| Static drop within 2.5% per rail | VDD 0.89% (6.22 mV), VSS 1.35% (9.47 mV) with points over each pad, at 116.5 mW; 1.48% and 2.10% with one point a bump; passes (run 008, old grid: VSS 2.91%). SRAM power is the specification's figure, so these are estimates | whole run of run 018 (run record 017: `make signoff` at f700ca3 on the route of run 016) |
| Planned size about 50,000 cells, BANDS 2 to 8 | 100,780 cells at BANDS=2 on this machine's Yosys 0.69 (101,134 at the freeze; first synthesis 106,207 at 2, 112,694 at 4, 125,180 at 8) | synthesis in whole run of run 018 (run record 017: `make signoff` at f700ca3 on the route of run 016); runs 001 and 008 |
| Bench coverage 90% of lines and branches | 98.9% lines, 98.6% branches | bench of the current RTL: `signoff run signoff/ife.toml --only lock,design,bench,mutants,coverage` at b29985a (run record 022; the same figures at d5e9681, run record 021) |
| Mutants 85% of 30, 70% of 20 in control logic | 28 of 30, 19 of 20 (three survivors, listed in `doc/verification.rst`) | bench of the current RTL: `signoff run signoff/ife.toml --only lock,design,bench,mutants,coverage` at b29985a (run record 022; the same figures at d5e9681, run record 021) |
| `make signoff` from an empty build within 5 hours, detailed route under 40 GB | `make signoff ECO=0` 4 h 14 min, detailed route 97.9 min at 37.6 GB (run 016); the post-route ECO's first pass adds 87 min (its route 79.2 min at 37.3 GB, run 018) and its second pass (`eco2`, since commit 79fa361) 109 min (its route 90.3 min at 36.8 GB, run 024), so the default `make signoff` from an empty build is about 7 h 30 min alone; with the first pass only it was timed as a whole in run 020 (clean clone of 01cdfbb, empty build, machine shared with other runs): 6 h 03 min, peak 39.4 GB; over the target | whole runs of runs 016, 018 and 020; run 024 (run record 024) |

Worst paths of the same run, per mode and corner:

| Mode, corner | Setup | Hold |
|---|---|---|
| func SS | +11.6 ps, noise_filter.window.window_pixels[98] to noise_filter.pixel[2].kernel.weight1[21] | +4.8 ps, the port scan_in[7] to context_banks.banks[5].black_a[0] |
| func TT | +178.0 ps, main_reset.stage2_n to the port pix_out_valid | +13.3 ps, context_banks.banks[7].black_a[15] to context_banks.banks[1].black_b[19] |
| func FF | +249.7 ps, main_reset.stage2_n to the port pix_out_valid | +1.8 ps, compare.reply_read_data[126] to compare.captured_write_data_q[65] |
| shift SS | +595.2 ps, compare.response_data[25] to safety_port.sfy_rsp_data[25] | +4.8 ps, as func SS |
| shift TT | +716.9 ps, the same path | +13.3 ps, as func TT |
| shift FF | +771.3 ps, safety_port.status_ctx[0] to compare.reply_base[7] | +1.8 ps, as func FF |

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

None of the built views is committed. The integration tables, the report
excerpts (`runs/017-reports.rst`) and the drop figures in the integration notes
come from the finished database and whole run of run 018 (run record 017).
`make handoff` was run on run 018's database at commit 01cdfbb (run record
018): its views were current, and the abstract's M7 check passed.

## RTL freeze

The RTL was frozen at commit e384ed4, after the second review's cases and the
register names for the equivalence checks (run record 004), and release 1.0
was built from it. After the release it changed at commits 1229800, 5d63d3e
and d5e9681 to mend three faults of the reset handling and of the last beat's
hold. The changes reach the input stage's control and both reset crossings,
so the layout is rebuilt from synthesis (run 021) rather than patched; no ECO
script or patch of the release database exists. The outline that 52% utilization gives on a
1.5:1 die with the frozen netlist is derived in `doc/plan.rst`: 303.37 x
202.23 um, 61,351 um2.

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
which the project needs for every check of its own limits. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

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

The flow's stages are `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`,
`groute` (global route and repair on its parasitics), `route` (detailed route),
`eco` (on the extracted routed database: branch buffers of the ungated
clock tree more than 40 ps late at SS moved to another trunk net, then
transition, setup and hold repair at FF and SS, then incremental routing, retried with the nets of pins that lacked
an access point routed afresh), `eco2` (the same ECO on the extracted route of `eco`, with
useful skew ahead of its setup repair: a register that misses setup at SS takes its clock through a
buffer in front of its clock pin where the paths that it launches have the setup slack and its inputs
the hold slack; `ECO=1` finishes after `eco`, `ECO=0` after the detailed route), `finish` (fill, final netlist, DEF, SPEF),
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

`make signoff` builds the layout, then runs the whole sign-off run, the drop
with one source point a bump and the own checks on the finished database side
by side. From an empty build folder on this machine (15 cores, 47 GB, eight
threads a stage and for the router) `make signoff ECO=0` took 4 h 14 min in
run record 016: 80 minutes of global route and repair, 97.9 minutes of
detailed route at a peak of 37.6 GB, and 37 minutes of sign-off after the
layout. The ECO's first pass adds its repair and a second pass of the router over the
whole die (87 minutes in run 018 of run record 017, 79.2 of them routing, at a
peak of 37.3 GB; 160 minutes in run 024, whose first route attempt stopped on
DRT-1231 after 63 minutes), and its second pass (`eco2`) as much again (109
minutes in run 024, 90.3 of them routing, at a peak of 36.8 GB), so the default
`make signoff` from an empty build is estimated at about seven and a half hours,
over the five-hour target; it has not been timed as a whole. At 14 threads (`ROUTE_THREADS=14`) the detailed route went
into swap at 47.8 GB (run record 010), so the default stays at 8.
