Rebuild with the clock-tree fixes and margins at global route
=============================================================

The machine was replaced, and with it the build folder, so the flow was run
again from an empty build folder at 8 threads (``make place``, ``make cts``,
``make groute``, then ``make route``). It carries the fixes that run record 011
found for the transitions and hold after routing:

- Clock-tree stage (commit 2fb48ac): leaf nets whose registers spread beyond
  30 um are split in two, and the tree builder's dummy loads are put beside
  their drivers.
- Global-route stage: transitions repaired to 80% of their limits before setup
  repair; hold repaired with a 10 ps margin at FF under FF's derates and then
  at SS for the endpoints still under it there, as the post-route ECO does.

Synthesis to placement
----------------------

Synthesis gave 100,792 cells (29,222 um2), as in run record 010. Placement,
from ``make place`` on an empty build folder in about 35 minutes:

::

    Floorplan: cells 14602 um2 after scan, macros 16152 um2, core 299.05 x 197.91 um, die 303.37 x 202.23 um, utilization 52.0%
    Scan swap: 16504 flops
    Total cells:                  114389
    Timing: WNS -65.7 ps, TNS -441.1 ps at SS
    Design area 32558 um^2 55% utilization.

Clock tree
----------

``make cts``, 29 minutes:

::

    Branch buffers: 16 moved to their loads
    Wide leaf nets: 8 buffers added to split them
    Dummy loads: 316 moved beside their drivers
    Early branches: 236 buffers ahead of 209 clock gates and leaf buffers
    Clock tree: 2111 cells added for clk and sclk
    Clock built: clk at SS: registers 540.3 to 635.1 ps, mean 561.9, skew 94.8 ps
    Timing: setup WNS 2.1 ps, TNS 0.0 ps at SS without scan_en
    Timing: hold WNS -11.5 ps, TNS -72.4 ps at FF, -11.5 ps with the envelope derates
    Repair: 13 cells from setup repair, 4811 hold buffers, 782 of them on SRAM inputs
    Clock transitions: worst 55.7 ps, 3 pins over 45 ps at SS
    Clock final: clk at SS: registers 537.9 to 632.1 ps, mean 560.2, skew 94.2 ps

Against the tree kept in run record 009 (spread 95.3 ps when built and 96.1
ps after repair, setup +1.8 ps, hold -9.4 ps at FF, 4,592 hold buffers), the
spread is 1.9 ps narrower and the rest about the same.

Eight leaf nets were split; one of them twice. In a session of its own on this
database, with M3's wire values on the clock nets (those that the leaf nets
are routed on), every register and SRAM clock pin is under 40 ps at SS: the
worst is 38.3 ps, on ``clknet_leaf_14``.

The three clock pins over 45 ps at SS in the stage's own count (which uses
M5's wire values on every clock net) are not register pins but inputs of
buffers on trunk nets that a BUFx24, the strongest buffer, already drives:
``sram_clock_1/A`` 57.2 ps and ``sram_clock_0/A`` 56.2 ps on
``clknet_4_14_0``, whose six loads spread over 31 by 32 um and which the SRAM
clock taps of the two compare memories joined from 35 and 39 um away, and
``clkbuf_6_58_0/A`` 47.7 ps on the same net. The tap is chosen by arrival,
and the changed tree made that net the best in time for those two SRAMs; the
tap's distance is weighed only beyond 40 um. The sign-off clock-transition
check counts register and SRAM clock pins, which these buffers drive, so the
stage was not run again for them.

Global route
------------

``make groute``, 2 h 13 min, of which the repair took 125 minutes:

::

    Clock nets: 815 trunk, 1129 leaf
    Global route: no overflow, 4.9 min
    Timing at global route: setup WNS -117.4 ps, TNS -7578.9 ps at SS, hold WNS -33.4 ps, TNS -2328.5 ps at SS, WNS -26.8 ps, TNS -3578.1 ps at FF
    [INFO RSZ-0034] Found 2295 slew violations.
    [INFO RSZ-0039] Resized 451 instances.
    [INFO RSZ-0038] Inserted 3897 buffers in 2086 nets.
    [INFO RSZ-0094] Found 931 endpoints with setup violations.
        final |      68 |     302 |       95 |      5 |    31 |    +0.0% |    0.002 | ...
    Hold at FF before repair: WNS -26.8 ps
    [INFO RSZ-0046] Found 3550 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3816 hold buffers.
    Hold at SS after the pass at FF: 40 endpoints under 10 ps, 3010 more that the envelope flags at FF left out
    [INFO RSZ-0032] Inserted 30 hold buffers.
    [INFO RSZ-0094] Found 1102 endpoints with setup violations.
        final |      28 |      37 |        7 |      0 |     1 |    -0.0% |    0.004 | ...
    Timing after repair: setup WNS -7.8 ps, TNS -150.3 ps at SS, hold WNS 7.2 ps, TNS 0.0 ps at SS, WNS -5.2 ps, TNS -5.2 ps at FF
    Repair: 8862 new or resized cells, 125.0 min
    Clock trunk at global route: 118 runs on M2 to M4 raised to M5 and M6
    Clock leaf at global route: 52 nets moved down from above M4

What the margins did, against run record 010's stage on the tree kept then:

.. list-table::
   :header-rows: 1

   * - Global-route repair
     - Run 010
     - This run
   * - transition repair
     - 442 nets, 899 buffers
     - 2,086 nets to 80% of the limits, 3,897 buffers, 451 resized
   * - hold buffers
     - 1,222 (FF, no margin)
     - 3,816 at FF and 30 at SS, 10 ps margin
   * - after repair and legalization
     - setup -2.5 ps, hold -0.2 ps at FF
     - setup -7.8 ps, hold +7.2 ps at SS and -5.2 ps at FF
   * - time of the repair
     - 37.1 min
     - 125.0 min

The transition margin cost no setup that repair did not win back: setup
repair after it ended at +0.002 ps. The hold passes met the margin at both
corners (+10.0 ps) and the second setup repair met setup again (+0.004 ps),
so the -7.8 ps and the single endpoint at -5.2 ps at FF come from legalizing
the 8,862 new and resized cells and the incremental global route after it.
In run 010 setup gained 10.2 ps from global route to the extracted wires.

The cost is time. The repair took 125 minutes against 37, two thirds of it in
hold repair (3,550 endpoints at FF under the margin, against 1,122 failing
without it), and the transition repair about 45 minutes (both timed from the
log's progress, read every few minutes). With it the flow from an empty build
folder to the global-route database took 3 h 17 min (11:42 to 14:59), which
leaves no room for the detailed route inside the five-hour target.

Detailed route
--------------

``make route`` at 8 threads (``ROUTE_THREADS`` left at its default), started
at 15:09. Pin access took about 23 minutes, and the first iteration 62.4
minutes:

::

    [INFO DRT-0199]   Number of violations = 27652.
    [INFO DRT-0267] cpu time = 07:59:35, elapsed time = 01:02:25, memory = 40653.50 (MB), peak = 42184.71 (MB)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    145      0     74      0     73      0     16      0
    EOL                  0   1213      0    177      0     83      0      5      0     19      0      6
    Metal Spacing      275    592      0   1434      0    203      0     77      0    102      0     18
    Recheck             19   5982      0   3859      0    976      0    139      0     49      0      5
    Short                0   1890     57    419     17    204      5     78     18    141      8      9
    eolKeepOut           0   8001      0    686      0    475      0     25      0     60      0     18

Against run 008 at the same thread count (27,439 violations, 55 minutes,
38.8 GB at the end of the first iteration), the 7,700 buffers of the margins
added little to the first pass's violations, 7 minutes and about 3 GB. The
make-up is the same: M2 end-of-line keep-outs and rechecks are half of them.
The router held 42.2 GB at its peak in the first iteration, above the 40 GB
target, with the swap file of 16 GB made by hand on this machine (outside the
repository) unused so far.

At 17:25 the router was 70% through its second iteration, 56 minutes in, with
14,556 violations counted so far and 45.1 GB held, swap still unused (run 008:
that iteration took 68 minutes and ended at 2,818). The route was stopped with
the working session before its end: at that pace the remaining iterations
would have taken about two more hours. The global-route database stays the
starting point of the next route. The routed figures and the sign-off of this
flow are not in this record; the targets table in the README keeps the
figures of runs 010 and 011.

CI
--

``.ci/run`` on a clean clone of commit 2fb48ac with an empty HOME passed in
27.5 minutes (``real 27m34s``), with the global-route stage running beside it
on one core. Design, bench, mutants and coverage passed, and the early run's
placement, exceptions, constrained and sdc; the lock check was not applicable
in that clone, which had no locked limits beside it, so it was not compared
there. The aim is 20 minutes.

Not done
--------

- No routed or signed-off figure of this flow: the detailed route was stopped
  in its second iteration.
- The nets that cross the macro row were not traced. In a session of its own,
  a fresh global route of this database (not the stage's incremental one,
  whose guides the detailed router follows) gave transitions up to 1.8 ns and
  setup at -762 ps; the worst nets run 40 to 50 um along y = 54 um between the
  macro channels (``_026719_`` from an AND2x6 to a BUFx10 43 um away). With
  placement estimates the same database reads setup -18.2 ps and 254 pins
  over their limit.
- The repair's time at global route (125 minutes) puts the five-hour target
  for ``make signoff`` from an empty build folder further out of reach.
