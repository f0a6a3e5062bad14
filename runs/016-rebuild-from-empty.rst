A rebuild from an empty build folder: timing met, transitions and clock layers open
==================================================================================

The build folder of the earlier runs was gone with its machine, so the whole
flow ran again: ``make signoff ECO=0 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit e06f728 (flow of commit 34b255f), from an empty build
folder, at the pinned thread counts (8 for every stage and for the router).
It is the first route of the global-route stage of commits f3458fd, 2231f78
and 34b255f, and the first whole run in which setup and hold both pass.

Stages and time
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - synthesis
     - 17:55
     - 3 min
   * - floorplan, supplies, scan
     - 17:56
     - 1 min
   * - placement
     - 18:05
     - 9 min
   * - clock tree
     - 18:18
     - 13 min
   * - global route and repair
     - 19:38
     - 80 min (repair 75.9 min)
   * - detailed route
     - 21:16
     - 98 min (97.9 min routing, peak 37.6 GB)
   * - finishing, GDS, views
     - 21:28
     - 12 min
   * - signoff run, point-source drop and own checks
     - 22:06
     - 37 min

From the start at 17:52 to the verdict, 4 h 14 min, against the five-hour
target of the run-time class. The flow did not change for this: the router
did the same work as in run record 013, faster. Its first iteration left
27,758 violations (27,652 in run 013) in 22.3 minutes against 57.5, and each
later iteration took about 2.5 times less than there. So the target is met on
this machine, with the cause of the first iteration's violations (the logic
band packed to the placement density of 0.6, below) still in place. The
router's peak of 37.6 GB is under the 40 GB target, as with jemalloc in run
record 014.

::

    [INFO DRT-0199]   Number of violations = 27758.   (iteration 0, 22.3 min)
    [INFO DRT-0199]   Number of violations = 3170.    (iteration 1, 29.9 min)
    [INFO DRT-0199]   Number of violations = 1683.    (iteration 2, 19.6 min)
    [INFO DRT-0199]   Number of violations = 33.      (iteration 3, 12.7 min)
    [INFO DRT-0199]   Number of violations = 0.       (stubborn tiles, 1.5 min)
    Detailed route: 0 violations, 97.9 min, peak memory 37.6 GB

Global route of 34b255f
-----------------------

The hold pass at FF now keeps a setup margin of the derate gap over one
period, and no hold buffer went to the root of the reset from ``rst_n``:

::

    Hold repair at FF keeps a setup margin of 61.7 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2090 hold buffers.
    Timing after repair and legalization: setup WNS -44.3 ps, TNS -1433.0 ps at SS, hold WNS -26.3 ps, TNS -26.3 ps at SS, WNS -20.7 ps, TNS -20.7 ps at FF
    Timing after repair: setup WNS -2.6 ps, TNS -10.1 ps at SS, hold WNS -17.1 ps, TNS -17.1 ps at SS, WNS -12.9 ps, TNS -12.9 ps at FF
    Repair: 9521 new or resized cells, 75.9 min

The stage ended 2.6 ps short of setup and with one hold endpoint per corner
under zero on global-route parasitics (the RSZ-0064 warning is the margin at
work). Its stage of 2231f78 had ended at -42.3 ps of setup.

Sign-off
--------

``signoff`` 1.6d, whole run, recorded (lines shortened)::

    PASS  lock, size, structure, bench, design, crossings, coverage, equiv, mutants, grid,
          placement, gatesim, lvs, rtl, macros, drc, parasitics, corners, power, constrained,
          exceptions, sdc, ir, routing, goals
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 33 pins over; worst scan_out[7] 0.08232 ns (at most 0.07),
               clkbuf_3_7_0_compare.golden_tap[0].golden_pair[0].gate.gated_clk/A 0.07619 ns
          fail slew/func/TT: 5 pins over; fail slew/func/FF: 4 pins over (and the same in shift)
    FAIL  slack        39 of 40 items passed
          fail pending/*: nothing fails under the pending row ife:slack: remove the row
    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 65.644 ps (at most 45), context_banks.banks[1].gain_b[23]$_DFF_P_/CLK; 10 of 16512 pins over
    SIGNOFF FAIL ife (not signed off): 25 passed; failed: slack; open: clocks, electrical

The slack class fails only because its pending row no longer has a miss
under it, and the row is removed with this record (see the end of this
record). The worst path of each
mode and corner, from the run's own reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +12.2, noise_filter.window.window_pixels[197] to noise_filter.pixel[1].kernel.weight1[19]
     - +4.6, context_banks.banks[10].black_b[18] to context_banks.banks[5].gain_a[7]
   * - func TT
     - +190.2, main_reset.stage2_n to the port pix_in_ready
     - +13.1, context_banks.banks[7].black_a[15] to context_banks.banks[1].black_b[19]
   * - func FF
     - +250.1, the port pix_out_ready to output_stage.pix_out_data[41]
     - +0.3, misr[2].bank.beat_data[55] to misr[2].bank.pending[0]
   * - shift SS
     - +595.2, compare.response_data[25] to safety_port.sfy_rsp_data[25]
     - +4.6, as func SS
   * - shift TT
     - +716.9, the same path
     - +13.1, as func TT
   * - shift FF
     - +771.3, safety_port.status_ctx[0] to compare.reply_base[7]
     - +0.3, as func FF

The hold miss on ``scan_in[7]`` of runs 013 and 015 is gone: the global-route
stage now reads the constraints again over its wires (commit f3458fd), so the
port budgets count from the register that sign-off chooses.

The static drop, at 116.5 mW: VDD 6.22 mV (0.89%) and VSS 9.47 mV (1.35%)
with points over each pad; 10.4 mV (1.48%) and 14.7 mV (2.10%) with one point
a bump (``--only power,ir -D bumps=point``, passes).

The project's checks on the same database::

    CHECK scan_shift PASS 9 of 9 chains shift correctly, 16504 flops
    CHECK xprop PASS 0 of 485 samples with an unknown control output
    CHECK slvt_share PASS 5.6% (7328 of 130093 cells) against 25%
    CHECK skew FAIL 105.8 ps worst spread of register and SRAM clock arrivals against 80 ps
    CHECK utilization PASS 52.0% as planned against 52% (within 2 points), 57.5% final
    CHECK derates PASS 6 of 6 mode and corner pairs hold the timing table's derates and limits
    CHECK clock_layers FAIL 255.4 um of trunk wire off M5 to M7 (132 of 815 trunk nets), 1156 leaf nets
    CHECK reserved_m7 PASS 0 shapes in reserved M7 tracks; 131169 routed nets, 54270 special and 0 pin shapes checked
    CHECK lef_m7 PASS 0 M7 shapes in reserved tracks; 1580 obstruction and 0 pin shapes on M7 checked against 1580 tracks

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013 (flow of d00804d)
     - Run 015 (route of 11c0ffa, not recorded)
     - Run 016 (flow of 34b255f)
   * - Setup at SS
     - +9.9 ps
     - -24.4 ps
     - +12.2 ps
   * - Hold, SS and FF
     - -19.2, -7.7 ps
     - -17.4, -6.2 ps
     - +4.6, +0.3 ps
   * - Data pins over 70 ps, SS/TT/FF
     - 378/194/184
     - 34/5/4
     - 33/5/4
   * - Clock pins over 45 ps at TT
     - 12 (86.8 ps)
     - 3 (65.6 ps)
     - 10 (65.6 ps)
   * - Skew at SS
     - 106.4 ps
     - 105.6 ps
     - 105.8 ps
   * - Trunk wire off M5 to M7
     - 261.7 um
     - 265.0 um
     - 255.4 um
   * - make signoff from an empty build
     - about 8 h 45 min
     - n/a
     - 4 h 14 min

Placement at density 0.5 (a trial, not kept)
-------------------------------------------

Beside the rebuild, its scan database was placed again with the global
placement density at 0.5 in place of 0.6, in a folder of its own, and taken
through the clock tree and global route. At 0.6 the placed cells leave the
north strip of the core empty and pack the logic band (the placement
picture's density map), which is where the router's first-iteration
violations lie (run record 014); 0.5 is the density at which that band ends
near 0.6 after the about 20% of cell area that the clock tree and the repairs
add.

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.6 (the rebuild)
     - Density 0.5
   * - Placement: HPWL, setup WNS/TNS at SS
     - 569,413 um, -65.7/-441.1 ps
     - 597,484 um, -121.4/-235.7 ps
   * - Clock tree: skew at SS, clock pins over 45 ps
     - 94.8 ps, 3 (55.7 ps)
     - 78.5 ps, 11 (46.8 ps)
   * - Global route, before repair: setup WNS/TNS at SS
     - -240.0/-9,736.7 ps
     - -451.6/-23,939.0 ps
   * - After repair: setup at SS, hold SS/FF
     - -2.6 ps, -17.1/-12.9 ps
     - -53.9 ps, +11.1/+10.0 ps

The lower density shortened the clock tree's spread (78.5 ps, under 80, at
the clock-tree stage) and its repair met hold, but setup ended 51 ps worse,
on ``compare.golden_write_data_q[59]``, which the repairs could not take
beyond -23.0 ps and the last ones left at -53.5 ps: a path across the die,
which the wider spread makes longer. It was not routed, so its router time
and violations are not known, and the setting stays at 0.6.

What was not done
-----------------

- The recorded run has no post-route ECO (ECO=0). The 33 data pins and 10
  clock pins over their limits were not repaired. The worst data pin is the
  output port ``scan_out[7]``, whose output buffer ``place33025`` (BUFx5) stands
  at (285.8, 176.3) um, about 78 um of Manhattan distance from the port at
  (303.2, 115.3) um; next come the inputs of the eight branch buffers below one
  clock gate of ``compare.golden_tap[0]``. That driver is a repair's buffer,
  not the port buffer that placement put in, and 20 of the 110 output ports
  have their driver more than 20 um away (``scan_out[6]`` 52.8 um,
  ``pix_out_sof`` 39.6 um), so the port buffers are not held at their ports.
- A repair of those nets in the ECO stage was tried after the run (the ECO's
  script with ``repair_design`` after its hold repair, ``make signoff ECO=1``,
  not committed). It stopped at the repair::

      Timing after detailed route: setup WNS 12.2 ps, TNS 0.0 ps at SS, hold WNS -12.5 ps, TNS -12.5 ps at SS, WNS -11.6 ps, TNS -11.6 ps at FF
      [INFO RSZ-0032] Inserted 4 hold buffers.
      ECO transitions: 33 pins over their limit before the repair
      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place22631/Y' and net 'net22621' at grid (172995, 92625): found route to 1 pins, expected 8

  ``repair_design`` builds the net's tree from global routes and finds a route
  to one of its eight pins. The same script without the incremental global
  route, run in a session of its own, stopped on the same net, so the open
  incremental route is not the cause; it was not found. The hold figures differ from sign-off's too: the ECO's session
  times ``rst_n`` to the port ``pix_out_valid`` (the synchronizer's clear,
  timed against the port budget) at -12.5 ps at SS, its output budget counting
  from ``context_banks.banks[9].gain_a[9]`` (clock at 474.1 ps), where
  sign-off's constraints count it from ``lens_shading.row_q[9]`` and sign-off
  reports no hold miss. A session of its own with the slow corner alone, read
  as the ECO reads (the routed database, the ECO's SPEF, the constraints read
  again, the envelope's derates), chose ``lens_shading.row_q[9]`` as sign-off
  does, so loading two corners moves the reference; but it still read -13.8
  ps on that path. The rest of the gap to sign-off was not found. The ECO's
  hold pass at FF also has no setup margin of the kind that commit 34b255f
  gave the global-route stage's. These are to be settled before the ECO is
  used.
- The 10 clock pins over 45 ps at TT were traced afterwards, in a session of
  their own on the finished database with the typical Liberty and its SPEF.
  They lie on three gated leaf nets of the context banks, each driven by a
  BUFx12 near (83, 165) um::

      leaf net of banks[1].gates[4]    7 pins, 26.0 x 8.1 um,  104.1 um of wire, 2 pins over (65.6 ps)
      leaf net of banks[10].gates[3]  12 pins, 17.9 x 8.9 um,   76.7 um of wire, 5 pins over (48.9 ps)
      leaf net of banks[11].gates[6]   8 pins, 14.3 x 19.2 um,  63.5 um of wire, 3 pins over (46.4 ps)

  The wires are two to three times the nets' extent, so the detailed router
  detoured them in that crowded spot. Not yet fixed.
- Skew and clock layers were not worked on in this run.

With the row removed, ``signoff run signoff/ife.toml --only slack`` on the same
layout, in a folder of its own, gave ``PASS  slack  39 of 39 items passed``
(569 s). The whole run was not repeated after the change.
