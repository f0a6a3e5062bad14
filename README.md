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

**Status: not signed off.** The RTL is frozen at commit e384ed4. The last
whole sign-off run (run record 013, `make signoff ECO=0 SIGNOFF_FLAGS=--record`
at commit d3babbb) was made on the detailed route of the flow of commit
d00804d, rebuilt from an empty build folder with the fixes of run record 012
(wide leaf nets split, dummy loads beside their drivers, transitions repaired
to 80% of their limits and hold with a 10 ps margin at global route); its
figures are in `runs/signoff.csv`. There, 25 checks of `signoff` pass, drc,
lvs and the static drop among them, and three stay open in `signoff/pending`:
hold misses by 19.2 ps at SS on one input port path (scan_in[7]) and by 7.7 ps
at FF on six endpoints, 378 pins are over the 70 ps transition limit at SS
(the worst 33 on one weak net), and 12 clock pins exceed 45 ps at TT; setup
passes at every corner (+9.9 ps at SS). Two own checks fail too: skew is
106.4 ps against 80, and 261.7 um of clock trunk lie off M5 to M7, which run
record 013 traces to runs that the detailed router lays on M4 beneath their
M6 guides. Commit 11c0ffa changes the clock-tree stage (wide gated leaf nets
that carry a dummy load are split too, the cause found for the worst clock
transitions). Its global route lost setup to -93.2 ps at SS in the
legalization after the repair (run record 014), so it was not taken to
sign-off; commit f3458fd changes the global-route stage again (the
constraints read again over the wires, so that the port budgets count from
the register that sign-off chooses, the cause of the hold miss on scan_in[7];
setup repair that keeps the transition repair's buffers; 5 ps more hold
uncertainty on SRAM clock pins during hold repair; a setup repair after
legalization, and commit 2231f78 a hold repair after that setup repair,
which had cost 21 ps of hold at SS). The global route of 2231f78 lost setup
again (-42.3 ps at SS): its hold pass at FF, judging setup with FF's derates,
put three hold buffers in series at the root of the reset from rst_n (62 ps on
every reset path under the 943 ps bound), and commit 34b255f gives that pass a
setup margin of the derate gap over one period (61.7 ps), not yet run to its
end (run record 015). The route of 11c0ffa's global route, taken through a
whole sign-off run that was not recorded, gave setup -24.4 ps at SS, hold
-17.4/-6.2 ps on scan_in[7], 34 data pins over 70 ps at SS (378 in run 013),
3 clock pins over 45 ps at TT (12), skew 105.6 ps and 265.0 um of trunk off
M5 to M7 (run record 015). The post-route ECO's detailed route costs a
whole pass of the router (57.7 minutes, 711 violations after it, run record
014), so hold is to be met before the route, and the ECO is not in the default
`make signoff`. No release run has completed, so release 1.0 is not made.

The detailed route took 4 h 27 min at 8 threads and 45.1 GB in run record 013.
The router now runs with jemalloc, under which a whole route took 248.3
minutes at 37.5 GB (run record 014, on a global route not taken to sign-off),
under the 40 GB target; its violations lie in the logic band that the placement packs to a
density of 0.6 while the north strip stays empty. The flow to global route
takes 3 h 17 min (run record 012), so a closing run from an empty build folder
takes about eight and a half hours against a target of five: open. CI
(`.ci/run` on a clean clone of commit d59a099) passed in 17.9 minutes
(1,074 s), within its 20-minute aim.

![Routed layout of the frozen RTL: twelve macros in one south row, logic above them, pins on the west, east and north edges](runs/routed.png)

Signal and clock wires of the finished database (`make picture`) of the frozen
RTL, routed with the flow of commit d00804d and finished without the ECO (run
record 013). Supply straps are not drawn.

## Targets and measured results

Figures come from the commit and run named in each row. The whole run of run
record 013 is `signoff run signoff/ife.toml --record` on the routed frozen
netlist of run record 013 (flow of commit d00804d), finished without the ECO,
from `make signoff ECO=0` at commit d3babbb; its figures are in
`runs/signoff.csv`.

| Target (specification) | Measured | Where from |
|---|---|---|
| Frame period of a 2048x1536 frame, at most 790,000 cycles | 789,504 | bench run `test=workload`, whole run of run 013 (`make signoff ECO=0` at d3babbb, on the route of the flow of d00804d) |
| Self-test slot, at most 4,400 cycles after the last input pixel | 4,197 (worst over all runs) | bench, whole run of run 013 (`make signoff ECO=0` at d3babbb, on the route of the flow of d00804d) |
| Alarm within 27 cycles of the last test pixel at tap 4 | 20, the worst over sixteen sclk phases of the `alarm` run (a hand sweep of 500 phases gives 20 too) | whole run of run 013 (`make signoff ECO=0` at d3babbb, on the route of the flow of d00804d) |
| Main clock 943 ps at SS with OCV, aging and 28 ps uncertainty | routed and extracted: setup passes at every corner in both modes (`signoff` slack, +9.9 ps at SS). Run 011: +7.7 ps. The shift mode, with the resets held by case analysis, passes setup and recovery | whole run of run 013 (`make signoff ECO=0` at d3babbb, on the route of the flow of d00804d); run 011 |
| Hold at FF, 8 ps uncertainty | routed: -7.7 ps at FF (6 of 34,621 endpoints) and -19.2 ps at SS (1), worst on the input port path scan_in[7] into context_banks.banks[5].black_a[0]/SI; open. Run 011: -10.0 ps at FF (207), -12.6 ps at SS (70). The ECO's repair on the extracted wires of run 010 reached +2.0 ps at FF and +2.2 ps at SS with 459 buffers, but its route has not been seen to finish | whole run of run 013 (`make signoff ECO=0` at d3babbb, on the route of the flow of d00804d); run 011 |
| Max transition 70 ps data, 45 ps clock | routed: 378 pins over 70 ps at SS, 194 at TT, 184 at FF, worst _161266_/B 197.6 ps, one of 33 pins on net29694, a BUFx5 driving 32 inputs (run 011: 502 at SS, worst 237.4 ps at a dummy load); 12 of 16,512 clock pins over 45 ps at TT, worst 86.8 ps at context_banks.banks[7].gain_b[12]; SS and FF pass (run 011: 11, 91.4 ps); open | whole run of run 013 (`make signoff ECO=0` at d3babbb, on the route of the flow of d00804d); run 011 |
| Clock skew within 80 ps | routed, with the SPEF: 106.4 ps at SS (widest of late and early spreads, SRAMs included; `make check-skew`), open (run 010: 110.0 ps). Three attempts at the clock-tree stage (drivers for the macro band, clock gates retapped up the tree, tap buffers for them) reached 88.7 to 95.3 ps there against 95.3 without, each with clock transitions over the limit, and were not kept | whole run of run 013 (`make signoff ECO=0` at d3babbb, on the route of the flow of d00804d); attempts in run 009 |
| SLVT at most 25% of instances | 5.6% of the routed database, 7,229 of 129,425 cells (`make check-slvt_share`) | run 013 (route of the flow of d00804d, finished without the ECO at d3babbb) |
| Scan shift through every chain; no unknown control output after reset | 9 of 9 chains shift, 16,504 flops; 0 of 485 samples unknown in Icarus | `make check-scan_shift`, `check-xprop` on the routed database, run 013 (route of the flow of d00804d, finished without the ECO at d3babbb) |
| 1.5:1 outline at 52% utilization | die 303.37 x 202.23 um (61,351 um2), core 299.05 x 197.91 um, 52.0% as planned (57.4% final) | floorplan of e384ed4, `doc/plan.rst`; `make check-utilization`, run 013 (route of the flow of d00804d, finished without the ECO at d3babbb) |
| One third of the M7 tracks reserved | routed: no M7 wire, via landing or pin on a reserved track (`make check-reserved_m7`: 0 shapes, 130,501 routed nets and 54,270 supply shapes checked); the LEF abstract leaves all 1,580 reserved tracks open (`make check-lef_m7`) | run 013 (route of the flow of d00804d, finished without the ECO at d3babbb) |
| Clock routing above the leaf buffers on M5 to M7 | routed: 261.7 um of trunk wire off M5 to M7 on 131 of 815 trunk nets besides pin access (`make check-clock_layers` fails); open (run 010: 276.9 um on 129 nets). The longest pieces are runs laid on M4 beneath their M6 guides (run 013) | run 013 (route of the flow of d00804d, finished without the ECO at d3babbb) |
| Static drop within 2.5% per rail | VDD 0.89% (6.22 mV), VSS 1.35% (9.46 mV) with points over each pad, at 116.4 mW; 1.48% and 2.09% with one point a bump; passes (run 008, old grid: VSS 2.91%) | whole run of run 013 (`make signoff ECO=0` at d3babbb, on the route of the flow of d00804d) |
| Planned size about 50,000 cells, BANDS 2 to 8 | 100,792 cells at BANDS=2 on this machine's Yosys 0.69 (101,134 at the freeze; first synthesis 106,207 at 2, 112,694 at 4, 125,180 at 8) | synthesis of e384ed4, runs 001 and 008 |
| Bench coverage 90% of lines and branches | 98.9% lines, 98.1% branches | whole run of run 011 (`make signoff ECO=0` at 69d52ce); passes again in whole run of run 013 (`make signoff ECO=0` at d3babbb, on the route of the flow of d00804d) |
| Mutants 85% of 30, 70% of 20 in control logic | 28 of 30, 20 of 20 | whole run of run 011 (`make signoff ECO=0` at 69d52ce); passes again in whole run of run 013 (`make signoff ECO=0` at d3babbb, on the route of the flow of d00804d) |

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

None of the built views is committed. The integration tables and the report
excerpts (`runs/010-reports.rst`) come from the finished database of run
record 010, and the drop figures in the integration notes from the whole run
on it (run record 011).

## RTL freeze

The RTL was frozen at commit e384ed4, after the second review's cases and the
register names for the equivalence checks (run record 004). From there on the
RTL changes only as an ECO patch. The outline that 52% utilization gives on a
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
`signoff run --early` on the placed database, and the floorplan and scan check.
On a clean clone of commit 2fb48ac with an empty HOME it passed in 27.5 minutes
on this machine while the global-route stage ran beside it (run record 012;
21 minutes in run record 010), against a 20-minute aim.

The flow's stages are `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`,
`groute` (global route and repair on its parasitics), `route` (detailed route),
`eco` (hold repair at FF and SS on the extracted routed database, then
incremental routing, retried with the nets of pins that lacked an access point
routed afresh; only with `ECO=1`), `finish` (fill, final netlist, DEF, SPEF),
`gds` (KLayout) and `views` (LEF, Liberty at SS, TT and FF, one session a
corner, and SDC per mode and corner). Each stage saves `build/<stage>/ife.odb` and reruns
only when the content of its inputs changes. `make checks` runs the project's
own checks on a database (`CHECK_DB`, by default the routed one): scan shift
through all nine chains, a four-state reset simulation in Icarus, SLVT share,
skew, utilization as planned, derates per corner, clock-net layers, the
reserved M7 tracks and the abstract's M7 obstructions. `make checks-bad` runs each of them on a faulty copy of
its input, where each must fail. `python3 model/gen_cases.py` regenerates the
bench's scripts.

`make signoff` builds the layout, then runs the whole sign-off run, the drop
with one source point a bump and the own checks on the finished database side
by side. From an empty build folder on this machine (15 cores, 47 GB, eight
threads a stage), `make route` took 5 h 15 min, most of it the detailed route
(3 h 15 min, 44.5 GB), and in series the sign-off part took 94 minutes after
the layout (run record 008). At 14 threads (`ROUTE_THREADS=14`) the detailed
route took 3 h 35 min and went into swap at 47.8 GB (run record 010), so the
default stays at 8. The ECO stage has not been seen to finish on this block
(run record 009), so `make signoff` finishes the routed database without it
unless `ECO=1` is given.
