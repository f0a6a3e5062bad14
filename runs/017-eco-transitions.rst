The post-route ECO repairs transitions
=====================================

``make signoff ECO=1 SIGNOFF_FLAGS=--record`` at commit 23c23cd, on the build
folder of run record 016. Every stage up to the detailed route reran nothing,
since the content of none of their inputs had changed (each stage's stamp
holds the hashes of its inputs, its script, the tool's version and its
settings), so the routed database is run 016's: ``make signoff ECO=0`` on a
clean checkout of commit e06f728 from an empty build folder. The ECO stage,
the finishing, the GDS, the views and the sign-off ran again. The run was not
started from an empty build folder, so it is not the closing run that a clean
rebuild would be; run 016 is the last of those.

What the ECO stage does now
---------------------------

The ECO of run record 016's trial stopped in ``repair_design`` on RSZ-0074
(a net's tree from global routes that reached one of its eight pins). The
resizer builds a net's tree from the global router's routes unless the
parasitics source is placement, and after the SPEF is read this session has no
such routes for the routed nets. With ``est::set_parasitics_src placement``
ahead of the repair, it builds Steiner trees, repairs on the extracted wires,
and gives its new nets placement estimates. The stage (commit 23c23cd) then:

- buffers each output port over its limit at the port (``insert_buffer
  -load_pins``, BUFx4f at the port's position), since ``repair_design`` left
  ``scan_out[7]`` at 82.3 ps, 78 um from its driver;
- runs ``repair_design``;
- gives a clock net whose buffer inputs are over their limit a stronger
  driver, up to three steps, as the clock-tree stage does, since
  ``repair_design`` leaves clock nets alone;
- repairs hold at FF with FF's derates keeping the 61.7 ps setup margin of the
  global-route stage, then at SS for the endpoints still under the margin.

Without that margin, in a trial of the stage's script in a folder of its own,
the pass at FF put two hold buffers at the root of the reset from ``rst_n``
for the path to ``pix_out_valid``, and every reset path into the registers
under the 943 ps bound read -24.0 ps at SS after the repair::

    Timing after the ECO's repair, new nets with placement estimates: setup WNS -24.0 ps, TNS -2335.8 ps at SS, hold WNS 4.6 ps, TNS 0.0 ps at SS, WNS 2.0 ps, TNS 0.0 ps at FF
    (worst: rst_n through hold56708 and hold56709 to compare.golden_tap[1].golden_pair[0].golden_half[0].value[41], -16.4 ps in a session of its own)

The ECO stage of the run
------------------------

From ``build/eco/ife.log``::

    Timing after detailed route: setup WNS 12.2 ps, TNS 0.0 ps at SS, hold WNS -12.5 ps, TNS -12.5 ps at SS, WNS -11.6 ps, TNS -11.6 ps at FF
    ECO transitions: 33 pins over their limit after detailed route
    ECO transitions: 1 output ports buffered at the port
    [INFO RSZ-0034] Found 12 slew violations.
    [INFO RSZ-0038] Inserted 12 buffers in 12 nets.
    ECO transitions: clkbuf_0_compare.golden_tap\[0\].golden_pair\[0\].gate.gated_clk from BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L ... at 76.19 ps
    ECO transitions: clkbuf_0_compare.golden_tap\[0\].golden_pair\[0\].gate.gated_clk from BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L ... at 71.86 ps
    ECO transitions: 2 pins over their limit after the repair, new nets with placement estimates
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO hold: 1 endpoints under 2 ps at SS after the pass at FF, 288 more that the envelope flags at FF left out
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO repair: 18 new, resized or moved cells, 36 nets to route again (19 had wires), 5.4 min
    Timing after the ECO's repair, new nets with placement estimates: setup WNS 9.9 ps, TNS 0.0 ps at SS, hold WNS 4.6 ps, TNS 0.0 ps at SS, WNS 2.0 ps, TNS 0.0 ps at FF

The two pins left are ``context_banks.banks[1].gain_b[23]`` at its clock pin
(70.4 ps at SS) and one branch buffer below the clock gate (within 1 ps),
both on detoured clock nets (below).

The ECO's detailed route (``flow/scripts/eco_route.tcl``, 8 threads,
jemalloc) completed in its first attempt, with no pin without access::

    [INFO DRT-0199]   Number of violations = 1005.    (iteration 0, 23.9 min)
    [INFO DRT-0199]   Number of violations = 733.     (iteration 1, 23.0 min)
    [INFO DRT-0199]   Number of violations = 729.     (iteration 2, 10.9 min)
    [INFO DRT-0199]   Number of violations = 4.       (iteration 3, 13.3 min)
    [INFO DRT-0199]   Number of violations = 0.       (guides tiles, 3.2 min)
    Detailed route after the ECO: 0 violations, 79.4 min    (peak 37.3 GB)

As in run record 014, the router given a routed database with a few open nets
works through every work unit of the die; its first iterations' violations
are M1 and M2 spacing (247 and 482 after iteration 1). The ECO costs about as
much as a route from the guides on this machine (79.4 minutes against 97.9),
which is the price of repairing after the route.

Clock nets detoured by the global route
---------------------------------------

The clock pins over 45 ps at TT and the branch buffers of
``compare.golden_tap[0].golden_pair[0]`` sit on clock nets whose routed wire is
two to three times the half-perimeter of their pins. Read on run 016's routed
database (routed length from the router's report, half-perimeter of the
cells' origins), the longest of them::

    clknet_0_context_banks.banks\[11\].gates\[4\]...          5 pins, 43.6 um across, 120.5 um of wire
    clknet_1_0__leaf_context_banks.banks\[1\].gates\[4\]...   7 pins, 34.1 um,        104.1 um
    clknet_0_context_banks.banks\[1\].gates\[8\]...           4 pins, 34.9 um,        101.0 um
    clknet_0_compare.golden_tap\[0\].golden_pair\[0\]...       9 pins, 34.1 um,         97.2 um
    clknet_1_0__leaf_context_banks.banks\[10\].gates\[3\]...  12 pins, 26.8 um,         76.7 um

(of the first 1,000 of 1,969 clock nets, which is as many as the router's
report prints; 11 of them exceed twice their half-perimeter plus 10 um). The
detour is in the guides: the leaf net of ``banks[1].gates[4]``, whose pins lie
between y = 157 and 166 um, has an M3 guide from (70, 162) up to y = 188 um,
an M2 guide across to x = 91 um and an M3 guide down to y = 169 um. The global
route found no room on M2 to M4, the leaf nets' layers, between x = 70 and
95 um at that height, though it reported no overflow. A stronger driver does
not help a leaf net there, whose delay is the wire's (104 um of M3 at 36 ohm
per um, against the driver's few hundred ohms), so the ECO leaves leaf nets
alone. The cure is before the global route: room for the gated leaf nets of
the context banks on M2 to M4 (their clock gates and leaf buffers are packed
with the logic at a density of 0.6), which needs a rebuild from placement and
was not made in this session.

Sign-off of run 017
-------------------

``signoff`` 1.6d, whole run, recorded (lines shortened)::

    PASS  lock, size, structure, bench, design, placement, crossings, coverage, equiv, mutants,
          lvs, grid, gatesim, rtl, drc, macros, parasitics, corners, power, constrained,
          exceptions, sdc, ir, routing, goals
    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row ife:electrical: remove the row
    FAIL  slack        37 of 39 items passed
          fail hold/func/FF: -0.001571 ns (at least 0), compare.golden_tap[0].golden_pair[0].golden_half[0].value[45]$_DFF_P_/QN
               to misr[2].bank.signature[51]$_SDFF_PP0_/SI; 3 of 34621 endpoints miss, by 0.003298 ns in all
          fail hold/shift/FF: the same
    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 63.435 ps (at most 45), context_banks.banks[1].gain_b[23]$_DFF_P_/CLK; 10 of 16512 pins over
    SIGNOFF FAIL ife (not signed off): 25 passed; failed: slack, electrical; open: clocks

- Transitions: no data pin over 70 ps at any corner in either mode (worst
  69.7 ps at SS at ``wire42954/A``, 65.4 ps at TT, 67.4 ps at FF); run 016 had
  33, 5 and 4. The electrical class fails only on its pending row, under
  which nothing fails any more.
- Hold at FF: three endpoints miss, by up to 1.6 ps, all launched from
  registers below ``compare.golden_tap[0].golden_pair[0]``'s clock gate. Their
  clock arrives at 290.7 ps at FF, 15 ps earlier than the ECO's session timed
  it: the gate's first branch net, whose driver the ECO made stronger
  (BUFx12 to BUFx24), was routed again at 49.8 um against its 97.2 um detour
  of run 016 (the gate's other 24 clock nets kept their lengths, and the
  gate's own output net to that driver went from 0.5 to 2.2 um), while the
  session kept timing it on its old extracted wire, since a driver swapped in
  the database does not make the timer estimate its net again. Commit f700ca3
  times the nets of every changed cell with placement estimates (the SPEF
  read again without them; clock nets estimated on the trunk's layer).
- Setup: +11.6 ps at SS (+12.2 in run 016). Hold at SS +1.1 ps, at TT +12.0
  ps, on the same path.
- Clock transitions at TT: 10 pins over 45 ps, worst 63.4 ps (65.6 in run
  016); the leaf nets were not changed.
- Static drop at 116.5 mW as in run 016 (VDD 0.89%, VSS 1.35% with points
  over each pad).
- Own checks: scan shift, X propagation, SLVT share (5.6%), utilization
  (52.0% as planned, 57.5% final), derates, reserved M7 and the abstract's M7
  pass; skew 105.8 ps fails as before; clock layers 313.6 um of trunk wire
  off M5 to M7 on 159 of 815 trunk nets (255.4 um on 132 in run 016): the
  ECO's route reworks every work unit of the die, and trunk nets that it
  lays again get runs on M4 beneath their M6 guides as the main route's do.

Run 018: the changed cells' nets estimated
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit f700ca3 (the ECO now in the
default flow), on the same build folder: the ECO stage, the finishing, the
GDS, the views and the sign-off ran again on run 016's route. From
``build/eco/ife.log``::

    ECO: 28 nets of changed cells timed with placement estimates, 15 of them left out of the SPEF
    Timing with the changed cells' nets estimated: setup WNS 12.2 ps, TNS 0.0 ps at SS, hold WNS -12.5 ps, TNS -61.1 ps at SS, WNS -11.6 ps, TNS -143.7 ps at FF
    [INFO RSZ-0046] Found 30 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 38 hold buffers.
    ECO hold: 1 endpoints under 2 ps at SS after the pass at FF, 305 more that the envelope flags at FF left out
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO repair: 54 new, resized or moved cells, 108 nets to route again (55 had wires), 6.2 min
    Timing after the ECO's repair, new nets with placement estimates: setup WNS 9.9 ps, TNS 0.0 ps at SS, hold WNS 4.6 ps, TNS 0.0 ps at SS, WNS 2.0 ps, TNS 0.0 ps at FF

With the clock net estimated, the session saw the hold misses that run 017's
sign-off found (TNS at FF from -11.6 to -143.7 ps) and buffered them. The
ECO's route again completed in its first attempt::

    [INFO DRT-0199]   Number of violations = 1035.    (iteration 0, 21.4 min)
    [INFO DRT-0199]   Number of violations = 737.     (iteration 1, 22.5 min)
    [INFO DRT-0199]   Number of violations = 734.     (iteration 2, 11.8 min)
    [INFO DRT-0199]   Number of violations = 6.       (iteration 3, 14.9 min)
    [INFO DRT-0199]   Number of violations = 0.       (guides tiles, 4.4 min)
    Detailed route after the ECO: 0 violations, 79.2 min    (peak 37.3 GB)

The ECO stage took 87 minutes (02:28 to 03:55), the finishing, GDS and views
16 minutes (to 04:11, from the files' times), and the sign-off 38 minutes
after the layout.

Sign-off of run 018 (lines shortened)::

    PASS  lock, size, structure, bench, design, placement, crossings, coverage, equiv, mutants,
          lvs, grid, gatesim, rtl, drc, macros, parasitics, electrical, slack, corners, power,
          ir, constrained, exceptions, sdc, routing, goals
    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 63.435 ps (at most 45), context_banks.banks[1].gain_b[23]$_DFF_P_/CLK; 10 of 16512 pins over
    SIGNOFF OPEN ife (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Timing: setup +11.6 ps at SS (noise_filter.window.window_pixels[98] to
  noise_filter.pixel[2].kernel.weight1[21]); hold +1.8 ps at FF
  (compare.reply_read_data[126] to compare.captured_write_data_q[65]), +4.8 ps
  at SS (scan_in[7] to context_banks.banks[5].black_a[0]); both modes pass
  at every corner.
- Transitions: no data pin over 70 ps at any corner (worst 69.7 ps at SS at
  ``wire42954/A``, 65.4 ps at TT, 67.4 ps at FF). The electrical row is
  removed from the pending list with this record.
- Clock transitions at TT: 10 pins over 45 ps, worst 63.4 ps, on the
  detoured leaf nets above; pending.
- Static drop at 116.5 mW: VDD 0.89%, VSS 1.35% with points over each pad;
  1.48% and 2.10% with one point a bump (passes). Port-register skew 44.0 ps
  at SS against 47.2 ps.
- Own checks: scan shift, X propagation, SLVT share (5.6%, 7,337 of 130,146
  cells), utilization (52.0% as planned, 57.5% final), derates, reserved M7
  and the abstract's M7 pass; skew 105.8 ps and clock layers (317.2 um of
  trunk wire off M5 to M7 on 158 of 815 trunk nets) fail, pending.

This is the first whole run whose verdict is SIGNOFF OPEN: everything that
fails is on the pending list. Two own checks fail besides, so the block is not
signed off. The release run was not made in this session.

Not done
--------

- No run from an empty build folder with the ECO in the flow; its time is
  estimated from runs 016 and 018 at about 5 h 40 min, over the five-hour
  target.
- The clock leaf detours, the skew and the clock layers were not worked on
  beyond the diagnosis above.
- ``make handoff`` was not run again on run 018's database (its views were
  built by ``make signoff``).
