Whole sign-off of the changed flow, the ECO for hold, and release 1.0
=====================================================================

The routed database of run record 010 (route at 5996696 with 14 threads,
finished without the ECO) was signed off whole and recorded, the post-route
ECO was changed to repair hold at SS as well as FF and to stop repairing
transitions, and release 1.0 was run on the same database.

Whole sign-off run
------------------

``make signoff ECO=0 ROUTE_THREADS=14 SIGNOFF_FLAGS=--record`` at commit
69d52ce (the layout is unchanged from run 010; the commit changes only the
ECO stage, which this run does not use), 82 minutes for the whole run
beside the point-source drop and the own checks:

::

    OPEN  electrical   7 of 13 items passed, 2185 s
            fail slew/func/SS: 502 pins over; worst clkload17/A 0.2374 ns (at most 0.07), place29496/A 0.1474 ns (at most 0.07)
            fail slew/func/TT: 159 pins over; worst clkload17/A 0.2353 ns (at most 0.07), _158337_/B 0.1352 ns (at most 0.07)
            fail slew/func/FF: 182 pins over; worst clkload17/A 0.2376 ns (at most 0.07), _158337_/B 0.1329 ns (at most 0.07)
    OPEN  slack        35 of 39 items passed, 2196 s
            fail hold/func/SS: -0.012638 ns (at least 0), compare.golden_tap[3].golden_pair[0].golden_half[1].value[22]$_DFF_P_/QN to noise_filter.window.stage3[31]$_SDFF_PP0_/SI; 70 of 34621 endpoints miss, by 0.2538 ns in all
            fail hold/func/FF: -0.010012 ns (at least 0), compare.golden_tap[3].golden_pair[0].golden_half[1].value[22]$_DFF_P_/QN to noise_filter.window.stage3[31]$_SDFF_PP0_/SI; 207 of 34621 endpoints miss, by 0.5171 ns in all
    OPEN  clocks       14 of 16 items passed, 2961 s
            fail slew/func/TT: 91.39 ps (at most 45), context_banks.banks[9].patterns[6]$_DFF_P_/CLK; 11 of 16512 pins over
    FAIL  ir           2 of 3 items passed, 4196 s
            fail pending/*: nothing fails under the pending row ife:ir: remove the row
    SIGNOFF FAIL ife (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(The shift mode's lines repeat those of ``func`` and are left out.) The only
failure is the pending row of the static drop, which now passes:

.. list-table::
   :header-rows: 1

   * - Rail
     - Points over each pad
     - One point a bump
   * - VDD
     - 0.89% (6.21 mV) at clkbuf_6_24_0_clk_root43059_regs (97.7, 115.8) um
     - 1.47% (10.3 mV), same place
   * - VSS
     - 1.35% (9.46 mV) at clkbuf_leaf_29_clk_root43059_regs (20.5, 86.4) um
     - 2.09% (14.6 mV) at clkbuf_leaf_646_clk_root43059_regs (33.6, 7.0) um

So the grid of run record 009 closes the drop on the routed layout, and the
row was removed. The run wrote ``runs/signoff.csv``: setup +7.7 ps, hold
-12.6 ps, 115.9 mW, 686,993 um of wire, 208 excepted endpoints against 26,870
in run 008 (the shift mode no longer sets the reset paths aside), alarm 20
cycles. The own checks gave the figures of run record 010 (skew 110.0 ps and
clock layers 276.9 um fail; scan shift, X propagation, SLVT share,
utilization, derates, reserved M7 and LEF M7 pass).

Post-route ECO: hold at both corners, no slew repair
----------------------------------------------------

The ECO's repair was tried on this database in sessions of their own
(extracted SPEF, no routing), each line from the session's log:

.. list-table::
   :header-rows: 1

   * - Repair
     - Cells
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
     - Pins over their limit
   * - none (routed database)
     - 0
     - +7.7
     - -15.4 / -10.0
     - 514
   * - repair_design, 10% slew margin, new nets on the wire-load model
     - 545 buffers, 38 resized
     - -38.3 (TNS -1,506)
     - -15.4 / -12.6
     - 41
   * - the same with placement estimates on the new nets
     - 552 buffers, 37 resized
     - -62.5 (TNS -7,142)
     - -15.4 / -10.0
     - 8
   * - the same with global-route estimates
     - stopped: RSZ-0074, a global-route tree found 12 of a net's 13 pins
     - 
     - 
     - 
   * - hold at FF, FF's derates, 0 ps margin
     - 221 buffers
     - +7.7
     - -3.5 / 0.0
     - 514
   * - hold at FF, FF's derates, 2 ps margin
     - 438 buffers
     - +7.7
     - -3.5 / +2.0
     - 514
   * - hold under the envelope alone, 1 ps margin
     - stopped: 1,635 endpoints flagged
     - 
     - 
     - 
   * - hold at FF (2 ps), then the SS endpoints alone under the envelope (2 ps)
     - 438 + 21 buffers
     - +7.7
     - +2.2 / +2.0
     - 514

The hold figures at SS come from the flow's envelope derates, which equal
SS's; the session reads -15.4 ps where sign-off reads -12.6 ps on the same
database, so it judges SS a little more harshly than sign-off. Hold at FF
agrees with sign-off (-10.0 ps).

Three things were learnt:

- Slew repair on the routed wires costs setup: 38 to 63 ps at SS, with either
  estimate on the nets it makes. The pins over 70 ps sit on paths with little
  slack, and a buffer in series costs more than the sharper edge gains. The ECO
  stage no longer repairs transitions; they have to be met before routing
  (the 20% slew margin at global route, below).
- The envelope times FF with SS's late clock derate (1.1235 against 1.0815),
  which flags 1,635 endpoints that pass at FF. The second pass is therefore
  kept to the endpoints under the margin at SS: the others that the envelope
  flags at FF (1,581 here) are set aside by a false hold path for that pass
  only and restored after it. 23 endpoints were left at SS after the pass at
  FF and took 21 buffers.
- ``estimate_parasitics`` after ``read_spef`` replaces the extracted values
  (setup -12.8 ps, hold -40.1 ps at SS on the same database), so the stage
  now estimates first and reads the SPEF over it: routed nets keep their
  extracted wires and only the nets that the repair makes get estimates.

With these changes (commit 69d52ce), ``make eco ECO=1 ROUTE_THREADS=14
ECO_THREADS=8``:

::

    Timing after detailed route: setup WNS 7.7 ps, TNS 0.0 ps at SS, hold WNS -15.4 ps, TNS -477.1 ps at SS, WNS -10.0 ps, TNS -523.8 ps at FF
    [INFO RSZ-0032] Inserted 438 hold buffers.
    ECO hold: 23 endpoints under 2 ps at SS after the pass at FF, 1581 more that the envelope flags at FF left out
    [INFO RSZ-0032] Inserted 21 hold buffers.
    ECO repair: 463 new, resized or moved cells, 922 nets to route again (0 had wires), 6.6 min
    Timing after the ECO's repair, new nets with placement estimates: setup WNS 7.7 ps, TNS 0.0 ps at SS, hold WNS 2.2 ps, TNS 0.0 ps at SS, WNS 2.0 ps, TNS 0.0 ps at FF

The ECO's detailed route then started from ``build/eco/repaired.odb`` at 8
threads. Sixteen minutes in it had reached a tenth of its first iteration
with no violation, at 17.7 GB, when it was paused to leave memory for the
release run below. The machine was then replaced, and the routed and repaired
databases went with it, so the ECO's route has still not been seen to finish
and the hold figures after it are not known. The ECO stays off in the
default ``make signoff`` (``ECO=0``).

Transitions: the clock tree's dummy loads
-----------------------------------------

The worst transition of every corner, 237 ps at ``clkload17/A``, is at a
dummy load that the clock-tree builder added to a trunk net for balance. The
routed database has 316 such loads; ten sit 20 to 59 um from the buffer that
drives them, while the other sinks of those nets are within a few microns of
it:

::

    58.9 um  clkload17 INVx6  clknet_6_14_0_clk_root43059_regs (driver at (126.7, 69.1) um, load at (83.5, 53.5) um)
    54.2 um  clkload6  INVx6  net43086
    54.1 um  clkload14 INVx6  clknet_6_11_0_clk_root43059_regs
    43.0 um  clkload7  INVx6  clknet_6_2_0_clk_root43059_regs
    40.2 um  clkload36 INVx4  clknet_6_43_0_clk_root43059_regs
    34.1 um  clkload8  CKINVDCx11  clknet_6_3_0_clk_root43059_regs
    28.6, 21.8, 21.5, 20.8 um  clkload35, 38, 34, 12

Each of those adds a long branch to a trunk net, with its own transition and,
where the router takes it below M5, length off M5 to M7. The clock pin over
45 ps at TT (91.4 ps at ``context_banks.banks[9].patterns[6]``) is on a gated
leaf net whose BUFx12 drives 12 registers spread over 36.5 um (x from 51.9 to
88.4 um), beyond the 30 um cluster diameter that the stage asks for. Both are
fixes for the clock-tree stage (dummy loads placed at their drivers or left
out, and the gated clocks' leaves held to the diameter), and both need the
route again, so neither was made here.

Release 1.0
-----------

``signoff run signoff/ife.toml --release`` was started on the same
database after the whole run. It had run 41 minutes, with ``slack`` and
``electrical`` open as in the whole run, when the machine was replaced; it
gave no verdict, and its folder was lost. No release run has completed, so
release 1.0 is not recorded here. The flow was rebuilt from an empty build
folder on the new machine with the fixes above (run record 012).

Not done
--------

- No closing run from an empty build folder: from an empty build the flow
  takes about eight hours, more than a working session here.
- The clock-tree fixes above, the 20% slew margin at global route and hold
  repair at SS at global route wait for the next route.
