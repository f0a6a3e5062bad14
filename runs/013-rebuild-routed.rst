Detailed route of the rebuilt flow and its whole sign-off
=========================================================

The global-route database of run record 012 (flow of commit d00804d: wide
leaf nets split, dummy loads beside their drivers, transitions repaired to
80% of their limits and hold with a 10 ps margin at FF and SS at global route)
survived in the build folder, and its content stamps matched, so ``make
route`` started from it at 8 threads (``ROUTE_THREADS`` at its default), at
17:43 on a machine with nothing else running. The commits after d00804d
change only documents and the pending list, so this is the layout of d00804d.

Detailed route
--------------

``make route``, 0 violations after 266.5 minutes (pin access 11.7 minutes),
peak 45.1 GB (the process's high-water mark; the router's own line gives
46,156 MB):

::

    [INFO DRT-0199]   Number of violations = 27652.      (iteration 0, 57.5 min)
    [INFO DRT-0199]   Number of violations = 2977.       (iteration 1, 78.4 min)
    [INFO DRT-0199]   Number of violations = 1722.       (iteration 2, 52.1 min)
    [INFO DRT-0199]   Number of violations = 45.         (iteration 3, 33.2 min)
    [INFO DRT-0199]   Number of violations = 10.         (iteration 4, 6.4 min)
    [INFO DRT-0199]   Number of violations = 10.         (iteration 5, 0.1 min)
    [INFO DRT-0199]   Number of violations = 0.          (iteration 6, stubborn tiles, 25.8 min)
    Detailed route: 0 violations, 266.5 min, peak memory 45.1 GB
    Fabric tracks: 0 M7 shapes on them, 0 M7 wires against its direction, 95 nets walked
    Clock layers, trunk: M1 0.0 um, M2 212.0 um, M3 481.4 um, M4 489.5 um, M5 5563.3 um, M6 6369.6 um, M7 39.3 um

The first iteration gave the same 27,652 violations as the stopped route of
run record 012 on the same database, so the router repeats at a pinned thread
count. Against run 010 (214.8 minutes, 14 threads) the route took 52 minutes
longer at 8 threads; the last ten violations held for two iterations and took
a stubborn-tiles pass of 26 minutes. The memory stayed above the 40 GB target
from the middle of the first iteration to the end (41.8 GB peak in the first,
45.1 GB in the second); the 16 GB swap file made by hand on this machine was
not used. So ``make signoff`` from an empty build folder takes about 3 h 17
min to global route plus 4 h 27 min of detailed route, near 8 h 45 min with
finishing and sign-off, against the five-hour target.

Clock wire off M5 to M7
-----------------------

A diagnosis script (not committed; it walks each trunk net's wire shapes as
``flow/checks/clock_layers.tcl`` does and prints the net's guides under each
shape on M2 to M4 that lies beyond 1 um of the net's pins) read the routed
database: 213 such shapes, 262.1 um (M4 183.0 um on 154 shapes, M3 51.7 um,
M2 27.5 um). The 36 shapes over 2 um make 124.7 um. The longest ones follow
one pattern: the global route gave the run an M6 guide, with M1 to M5 guide
stacks only at its two ends, and the detailed router laid the run on M4
beneath the M6 guide, so that it saved the two via stacks up to M6 and back:

::

    SEG clknet_leaf_32_clk_root43059 M4 10.07 (117.03,143.28)-(127.13,143.30) guides: M4 at 116.85 and 127.11 only, M6:(116.85,143.07-127.68,143.64)
    SEG clknet_6_58_0_clk_root43059_regs M4 6.58 (286.46,110.88)-(293.06,110.90) guides: M1-M5 stacks at both ends, M6:(286.14,110.58-293.55,111.15)
    SEG delaynet_22_clk M4 6.27 (274.13,89.47)-(280.43,89.50) guides: M1-M5 stacks at both ends, M6:(273.60,88.92-280.44,89.49)

So the guides are right and the router leaves them: its cost for a wire off
its net's guide is smaller than that of two via stacks on these short runs.
The route stage's guide stacks at the ends (6,742 guides on 415 nets) are not
the cause of these runs, since no M4 guide covers them. The fix has to keep
the router off M2 to M4 between the stacks (for example, trunk runs too short
to be worth M6 kept on M5 by global route, or a second, trunk-only route with
the lower layers closed away from the pins); neither is built yet.

A trial of the second kind was run on the global-route database in a
session of its own (script not committed): the guides of every net but the
815 trunk nets taken away, M2 to M4 closed by 78,762 obstructions except
within 1 um of the trunk nets' 2,805 pins, and the detailed router run on
that at 8 threads. After its first iteration (38.2 minutes, after 10.9
minutes of pin access):

::

    [INFO DRT-0199]   Number of violations = 552.
    Total wire length on LAYER M2 = 208 um.
    Total wire length on LAYER M3 = 446 um.
    Total wire length on LAYER M4 = 340 um.
    Total wire length on LAYER M5 = 5588 um.
    Total wire length on LAYER M6 = 6474 um.
    [INFO DRT-0267] cpu time = 04:53:45, elapsed time = 00:38:09, memory = 29612.98 (MB), peak = 30554.93 (MB)

Against the trunk nets of the full route (M2 212.0 um, M3 481.4 um, M4 489.5
um, of which about 880 um is pin access in the clock-layer report's terms),
M4 fell by 150 um, but the trunk nets alone left 552 violations, 124 of them
on M6 and V5 (shorts, spacing and cut spacing), so closing the lower layers
crowds the trunk into M5 and M6 where it meets the supply straps. After its second iteration (89.3 minutes in all) the trunk
nets had 20 violations left, and the diagnosis script on its database found
135.2 um of trunk wire on M2 to M4 beyond 1 um of the pins, on 140 shapes
(M4 64.0 um, M3 44.5 um, M2 26.7 um), against 262.1 um on 213 shapes in the
full route: half of it, not all. The rest of the nets were not routed after
it, so whether the trunk keeps that through the full route is not known. The router held 30.6 GB with only the trunk nets to route, against
41.8 GB in the first iteration of the full route: the router's memory
follows its work units over the die, not the nets it routes (see run record
010 on the batches of units).

Whole sign-off run
------------------

``make signoff ECO=0 SIGNOFF_FLAGS=--record`` on this route (commit d3babbb
for the run; the layout is that of d00804d), 72 minutes after the layout was
built, beside the point-source drop and the own checks:

::

    OPEN  electrical   7 of 13 items passed, 2332 s
            fail slew/func/SS: 378 pins over; worst _161266_/B 0.1976 ns (at most 0.07), _161264_/B 0.1976 ns (at most 0.07)
            fail slew/func/TT: 194 pins over; worst _161266_/B 0.1578 ns (at most 0.07), _161264_/B 0.1577 ns (at most 0.07)
            fail slew/func/FF: 184 pins over; worst _161266_/B 0.1443 ns (at most 0.07), _161264_/B 0.1442 ns (at most 0.07)
    OPEN  slack        35 of 39 items passed, 2337 s
            fail hold/func/SS: -0.019156 ns (at least 0), scan_in[7] to context_banks.banks[5].black_a[0]$_DFF_P_/SI; 1 of 34621 endpoints miss, by 0.01916 ns in all
            fail hold/func/FF: -0.007731 ns (at least 0), scan_in[7] to context_banks.banks[5].black_a[0]$_DFF_P_/SI; 6 of 34621 endpoints miss, by 0.00906 ns in all
    OPEN  clocks       14 of 16 items passed, 3028 s
            fail slew/func/TT: 86.832 ps (at most 45), context_banks.banks[7].gain_b[12]$_DFF_P_/CLK; 12 of 16512 pins over
    PASS  ir           2 of 2 items passed, 3402 s
    SIGNOFF OPEN ife (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(The shift mode's lines repeat the func figures and are left out; the
bracketed notes of the pending rows are cut.) Setup: +9.9 ps at SS, +182.8 ps
at TT, +250.7 ps at FF in func; shift +598.4 ps at SS. The run wrote
``runs/signoff.csv``: hold -19.2 ps, 116.4 mW, 693,007 um of wire, 17,613
um2 of cells.

Own checks on the same database (``make checks`` inside ``make signoff``)::

    CHECK scan_shift PASS 9 of 9 chains shift correctly, 16504 flops
    CHECK xprop PASS 0 of 485 samples with an unknown control output
    CHECK slvt_share PASS 5.6% (7229 of 129425 cells) against 25%
    CHECK skew FAIL 106.4 ps worst spread of register and SRAM clock arrivals against 80 ps
    CHECK utilization PASS 52.0% as planned against 52% (within 2 points), 57.4% final
    CHECK derates PASS 6 of 6 mode and corner pairs hold the timing table's derates and limits
    CHECK clock_layers FAIL 261.7 um of trunk wire off M5 to M7 (131 of 815 trunk nets), 1129 leaf nets
    CHECK reserved_m7 PASS 0 shapes in reserved M7 tracks; 130501 routed nets, 54270 special and 0 pin shapes checked
    CHECK lef_m7 PASS 0 M7 shapes in reserved tracks; 1580 obstruction and 0 pin shapes on M7 checked against 1580 tracks

Static drop (the solver's worst figures): VDD 0.89% (6.22 mV) and VSS 1.35%
(9.46 mV) with points over each pad, as in run 011; 1.48% and 2.09% with one
point a bump.

What changed against run 011 (run-010 database)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - This run
   * - Hold at SS, FF
     - -12.6 ps (70 endpoints), -10.0 ps (207)
     - -19.2 ps (1), -7.7 ps (6)
   * - Setup at SS
     - +7.7 ps
     - +9.9 ps
   * - Data pins over 70 ps at SS, TT, FF
     - 502, 159, 182 (worst 237.4 ps at a dummy load)
     - 378, 194, 184 (worst 197.6 ps on net29694)
   * - Clock pins over 45 ps at TT
     - 11 (91.4 ps)
     - 12 (86.8 ps)
   * - Skew at SS (own check)
     - 110.0 ps
     - 106.4 ps
   * - Trunk wire off M5 to M7 (own check)
     - 276.9 um on 129 nets
     - 261.7 um on 131 nets

The margin at global route took away the hold misses on scan and SRAM inputs:
what is left is one input port path, scan_in[7] into a scan input, whose
external delay is referenced to the clock pin of a context-bank register
(0.475 ns of tree latency at SS) and whose capture register is clocked
earlier. The dummy loads no longer show in the transitions. The worst 33
transition pins are on one net, net29694: a BUFx5 (place29704, at 111.2,
143.4 um) drives 32 inputs, NOR2x2 B pins and two buffers, within 8.5 x 3.8
um, and its output reads 174 ps at SS; the next pins are at 143 ps and then
near 105 ps. The net had 7 pins on the clock-tree database and 33 on the
global-route database: the global-route stage repairs transitions first
(``repair_design -slew_margin 20``) and then setup, and the setup repair
removed the buffers that had split this net's loads, with no transition repair
after it (read from ``flow/scripts/groute.tcl`` and the two databases). A
transition repair after the last setup repair there, or on these few nets in
the ECO, is the fix; neither is built yet. The clock pins over the limit at TT are on gated leaf nets that the
clock-tree stage's split of wide leaf nets left whole. The two worst,
``clknet_1_0__leaf_context_banks.banks[7].gates[4].gate.gated_clk`` (a BUFx12
and 11 registers over 37.2 um) and the net of ``banks[9].gates[8]`` (the run-011
worst, 35.3 um), each carry one of the tree builder's dummy loads (clkload180,
clkload163) on the clock-tree database, and the split takes only nets whose
every load is a register (``leaf_sinks`` in ``flow/scripts/cts.tcl``), so it
passed them by. Counting the dummy load with the half nearest to it is the fix;
it is not built yet.

Not done
--------

- The post-route ECO: hold (one port path and six FF endpoints) and the
  worst transition nets would be its work; it was not run, since its route
  and a second sign-off do not fit in the time left.
- The trunk-only route trial (above) was not followed by the route of the
  other nets.
- No release run on this database.

Changes for the next rebuild
----------------------------

From the causes above, commit 11c0ffa changes two stages; neither has been
routed:

- Clock-tree stage: a wide leaf net that carries a dummy load is split too
  (the spread is that of its registers; the dummy load stays with the first
  buffer). ``make cts`` from the unchanged placement, 28 minutes:

  ::

      Wide leaf nets: 36 buffers added to split them
      Dummy loads: 316 moved beside their drivers
      Timing: setup WNS 1.6 ps, TNS 0.0 ps at SS without scan_en
      Timing: hold WNS -10.4 ps, TNS -50.9 ps at FF, -11.4 ps with the envelope derates
      Repair: 15 cells from setup repair, 4822 hold buffers, 773 of them on SRAM inputs
      Clock transitions: worst 55.7 ps, 3 pins over 45 ps at SS
      Clock final: clk at SS: registers 537.9 to 632.1 ps, mean 560.3, skew 94.1 ps

  36 split buffers against 8 in run 012 (the 21 wide nets with a dummy load,
  counted on the run-012 clock-tree database before the change, and second
  splits). Run 012's clock-tree stage also left three pins over 45 ps at SS,
  at the inputs of the SRAM clock tap buffers; which pins these three are was
  not read here.
- Global-route stage: transitions repaired to 80% of their limits once more
  after the last setup repair. Not run yet; the stage took 2 h 17 min in run
  012 (12:42 to 14:59), so it and the 4 h 27 min detailed route do not fit one
  working session together.
