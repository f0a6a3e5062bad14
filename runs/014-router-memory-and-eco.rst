The router's memory, the ECO's port budgets, and the route of commit 11c0ffa
============================================================================

This session rebuilt the global route with the clock-tree and global-route
changes of commit 11c0ffa (``make groute``, from the clock-tree database of
run record 013, whose content stamps matched) and, beside it, looked at the
detailed router's memory and at the post-route ECO on the routed database of
run record 013 (copied aside as it was). Each figure below names the database
and the session that gave it.

The router's memory
-------------------

Run record 013's route rose from 3.9 GB before its first iteration to 40.6 GB
at its end and 46.2 GB in its second, and the trunk-only trial of the same
record held 30.6 GB with only 815 nets to route, so the memory did not follow
the nets. The first iteration was started again on the global-route database
of run record 013 (flow of d00804d) at 8 threads, in sessions of their own
with ``-droute_end_iter 1``, and stopped part way.

With ``MALLOC_MMAP_THRESHOLD_=131072`` (the C library's allocator with a fixed
threshold for mapping large blocks), the router's own lines read 14,350 MB at
10% and 24,687 MB at 20%, against 14,370 and 24,567 MB in run record 013: no
change. At 30% of the pass the allocator's statistics (``malloc_stats``,
called in the running process through ``gdb``) gave, for its seven large
thread heaps (eight more held about 55 MB each):

::

    Arena 1:  system bytes = 3054018560   in use bytes = 538729696
    Arena 2:  system bytes = 3480346624   in use bytes = 562213888
    Arena 3:  system bytes = 3014422528   in use bytes = 539255344
    ...
    Arena 7:  system bytes = 3334291456   in use bytes = 569464928

So each router thread's heap held about 3 GB of which about 0.55 GB was in
use: the rest was free space that the allocator kept from the system. (The
main heap's and the totals' counters are 32-bit and had wrapped, since the
main heap read more in use than held, so they are not used here.)

With jemalloc preloaded (``LD_PRELOAD`` of Debian's ``libjemalloc2``), on the
same database and thread count:

.. list-table::
   :header-rows: 1

   * - Point of the first iteration
     - Run record 013 (C library)
     - jemalloc
   * - pin access, elapsed
     - 11.7 min
     - 7.5 min (the global-route stage ran beside it)
   * - 10%
     - 3.9 min, 14,370 MB, 0 violations
     - 2.6 min, 13,761 MB, 0 violations
   * - 20%
     - 6.6 min, 24,567 MB, 0 violations
     - 5.4 min, 23,611 MB, 0 violations
   * - 30%
     - 9.9 min, 30,227 MB, 4,786 violations
     - 8.1 min, 9,028 MB, 4,786 violations
   * - 40%
     - 17.4 min, 30,238 MB, 4,786 violations
     - 16.5 min, 21,378 MB, 4,786 violations
   * - 50%
     - 21.4 min, 32,970 MB, 4,786 violations
     - 21.0 min, 31,179 MB, 4,786 violations

The violation counts are the same at every point, and the time a little
shorter. The memory now falls back between the router's batches of work units
(9.0 GB at 30%), but within a batch it still reaches about as high as before,
so a batch's own working set is most of the peak. The trial was stopped at 50%
to free the memory for the ECO below; the peak of a whole route with jemalloc
is the route of this record (below). The detailed-route stages now preload
jemalloc (``Makefile``), and a machine without it stops the stage.

The ECO on the route of run record 013
--------------------------------------

``flow/scripts/extract.tcl`` and ``flow/scripts/eco.tcl`` were run on the
routed database of run record 013, as ``make eco`` runs them:

::

    Timing after detailed route: setup WNS 9.9 ps, TNS 0.0 ps at SS, hold WNS -11.9 ps, TNS -11.9 ps at SS, WNS -6.2 ps, TNS -10.6 ps at FF
    [INFO RSZ-0032] Inserted 32 hold buffers.
    ECO hold: 0 endpoints under 2 ps at SS after the pass at FF, 381 more that the envelope flags at FF left out
    ECO repair: 32 new, resized or moved cells, 64 nets to route again (0 had wires), 5.3 min

Sign-off read -19.2 ps at SS and -7.7 ps at FF on the same database (run
record 013), on the port path ``scan_in[7]`` to
``context_banks.banks[5].black_a[0]/SI``. The same session with sign-off's
SPEF of that layout (``signoff run --only parasitics`` on it, 402 s) read the
same -11.9 ps, so the wires were not the cause. The path reports differ in the
reference register of the port budget: the constraints count the budget from
the register whose clock arrives nearest the mean, and choose it when they are
read. Read before the wires, they chose ``compare.golden_write_data_q[108]``
(clock at 482.2 ps at SS); sign-off, reading them on the extracted wires,
chose ``context_banks.banks[6].dpc_threshold[6]`` (474.9 ps). Read again after
the SPEF, the session gave:

::

    Timing after detailed route, signoff SPEF, constraints read again: setup WNS 9.9 ps, TNS 0.0 ps at SS, hold WNS -19.4 ps, TNS -19.4 ps at SS, WNS -7.9 ps, TNS -10.6 ps at FF

within 0.2 ps of sign-off. The ECO stage now reads the constraints again over
its SPEF (commit of this record). The global-route stage reads them before its
wires too, so its repair of the port paths counts from a reference chosen
without wires; that stage is not changed here, since the global route of this
record was already running (the next rebuild of that stage should read the
constraints again after the global route).

The ECO's detailed route
------------------------

``flow/scripts/eco_route.tcl`` then routed the repaired database (32 hold
buffers, 64 nets without wires) at 8 threads with jemalloc, as the first
attempt of ``make eco`` runs it, while the global-route stage ran beside it:

::

    pin access 9.1 min
    Completing 10% with 0 violations.     elapsed time = 00:08:47, memory = 17097.60 (MB).
    Completing 30% with 318 violations.   elapsed time = 00:16:18, memory = 9464.14 (MB).
    Completing 40% with 318 violations.   elapsed time = 00:25:33, memory = 24356.73 (MB).
    Completing 70% with 463 violations.   elapsed time = 00:42:17, memory = 30750.39 (MB).
    [INFO DRT-0199]   Number of violations = 711.
    [INFO DRT-0267] cpu time = 07:28:31, elapsed time = 00:57:39, memory = 4660.79 (MB), peak = 37262.24 (MB)

    Viol/Layer          M1     M2     M3     M4
    EOL                  0      1      1      0
    Metal Spacing      229    454      3      0
    Recheck              0      1      0      0
    Short                0      4      8      1
    eolKeepOut           0      6      3      0

So the router, given a routed database with 64 open nets, works through
every work unit of the die in its first iteration as in a route from the
guides (57.7 minutes against 57.5, and the same memory), and left 711
violations, mostly M1 and M2 spacing. It was stopped in its second iteration
to leave the memory to the route below. Hold repair after routing therefore
costs at least one whole pass of the router, about an hour, and probably two
or three (the violations of a first iteration took 78 and 52 minutes more in
run record 013's route). The ECO stays out of the default ``make signoff``,
and the hold misses are to be met before the route: the changes to the
global-route stage below.

Global route of commit 11c0ffa
------------------------------

``make groute`` on the clock tree of commit 11c0ffa (run record 013), started
at 01:44 and written at 03:53; its summary lines (the stage's full log was
overwritten by the next run of the stage, below), with the repair's lines read
from the log while it was still there:

::

    Global route: no overflow, 4.9 min
    Timing at global route: setup WNS -240.0 ps, TNS -9873.6 ps at SS, hold WNS -33.0 ps, TNS -3300.5 ps at SS, WNS -33.7 ps, TNS -4720.1 ps at FF
    [INFO RSZ-0034] Found 2287 slew violations.      (transition repair: 3,881 buffers on 2,084 nets, 438 resized)
    setup repair: 1306 endpoints, -224.3 ps to +0.160 ps (58 buffers removed, 85 inserted, 307 resized)
    Hold at SS after the pass at FF: 37 endpoints under 10 ps, 2897 more that the envelope flags at FF left out
    [INFO RSZ-0032] Inserted 28 hold buffers.
    setup repair: 621 endpoints, -46.6 ps to +0.160 ps (17 buffers removed, 7 inserted, 17 resized)
    [INFO RSZ-0034] Found 75 slew violations.        (transition repair again: 83 buffers on 74 nets, 12 resized)
    legalization: 9,096 cells, max displacement 19.8 um, HPWL 613,623.6 um to 621,468.4 um
    Timing after repair: setup WNS -93.2 ps, TNS -9689.4 ps at SS, hold WNS -2.0 ps, TNS -3.8 ps at SS, WNS -7.8 ps, TNS -7.8 ps at FF
    Repair: 9096 new or resized cells, 121.3 min
    Clock trunk at global route: 120 runs on M2 to M4 raised to M5 and M6

Setup fell from +0.16 ps at the end of the second setup repair to -93.2 ps
after the second transition repair, the legalization and the incremental
global route (in run record 012, from +0.004 ps to -7.8 ps over the same
steps without the second transition repair); which of the three took most is
not separated. A session of its own on the written database, timing on the
database's own guides, read the same -93.3 ps; the worst paths are the reset
paths from ``rst_n`` under the 943 ps bound, for example to
``compare.golden_write_data_q[42]/D``: 32 cells across the die, among them two
of this run's hold buffers (``hold51936``, 36 ps, right after the port, and
``hold51941``, 25 ps). A fresh global route of the same database (not the
stage's incremental one) read -237.3 ps on the same path, as run record 012
saw for a fresh route.

This database was not signed off. Its detailed route was started before the
figures above were read and runs on (below) for the router's time and memory
with jemalloc; the global-route stage was changed and started again:

- the constraints are read again over the global route's wires (the ECO's
  finding above);
- both setup repairs run with ``-skip_buffer_removal``, so that they no
  longer undo the transition repair's splits (run record 013's worst
  transition net);
- the twelve SRAM clock pins take 13 ps of hold uncertainty (8 ps and 5 ps
  more) during the hold repairs, since SRAM inputs lost up to 10.9 ps from
  this stage to sign-off in run record 013 (a session of its own showed the
  required time at ``noise_filter.window.line[1].buffer.memory/wd_in[55]``
  move by 5.0 ps, and back once unset);
- after legalization, setup is repaired once more (keeping buffers) and only
  that repair's cells are legalized again.

Detailed route of that global route, with jemalloc
--------------------------------------------------

``make route`` (commit f3458fd's route stage, jemalloc, 8 threads) started at
03:54 from the global-route database above, beside the global-route stage's
second run (one thread for most of it). Its lines so far:

::

    pin access 8.7 min
    [INFO DRT-0199]   Number of violations = 28198.
    [INFO DRT-0267] cpu time = 07:48:05, elapsed time = 00:59:51, memory = 4686.63 (MB), peak = 38203.10 (MB)
    [INFO DRT-0199]   Number of violations = 2976.
    [INFO DRT-0267] cpu time = 08:33:11, elapsed time = 01:05:35, memory = 4538.17 (MB), peak = 38422.66 (MB)
    [INFO DRT-0199]   Number of violations = 1766.
    [INFO DRT-0267] cpu time = 07:07:10, elapsed time = 00:55:30, memory = 4508.42 (MB), peak = 38422.66 (MB)

Against run record 013's route (C library, 8 threads, nothing beside it):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run record 013
     - This route
   * - first
     - 27,652 violations, 57.5 min, 40.3 GB at its end, 41.8 GB peak
     - 28,198 violations, 59.9 min, 4.7 GB at its end, 38.2 GB peak
   * - second
     - 2,977 violations, 78.4 min, 42.9 GB at its end, 46.2 GB peak
     - 2,976 violations, 65.6 min, 4.5 GB at its end, 38.4 GB peak
   * - third
     - 1,722 violations, 52.1 min, 42.1 GB at its end, 46.2 GB peak
     - 1,766 violations, 55.5 min, 4.5 GB at its end, 38.4 GB peak

The peak of the first three iterations, which were run record 013's
highest, is now 38.4 GB, under the 40 GB target, and the three took 181
minutes against 188. The route then ended clean at 08:12, after the record's
first landing:

::

    [INFO DRT-0199]   Number of violations = 38.      (iteration 3, 34.7 min)
    [INFO DRT-0199]   Number of violations = 13.      (iteration 4, 18.2 min)
    [INFO DRT-0199]   Number of violations = 13.      (iteration 5, 0.3 min)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 6, stubborn tiles, 4.4 min)
    Detailed route: 0 violations, 248.3 min, peak memory 37.5 GB
    Fabric tracks: 0 M7 shapes on them, 0 M7 wires against its direction, 104 nets walked
    Clock layers, trunk: M1 0.0 um, M2 213.9 um, M3 493.6 um, M4 487.5 um, M5 5708.4 um, M6 6502.7 um, M7 19.1 um

So a whole route with jemalloc took 248.3 minutes against 266.5 and stayed
at 37.5 GB (the process's high-water mark; the router's own line 38.4 GB),
under the 40 GB target, with 8 threads. The route is of a database that is
not taken to sign-off (setup -93.2 ps at global route), so no sign-off run
was made on it. The peak is a batch's own
working set, so jemalloc does not lower it further.

The router wrote its violations after the second iteration
(``build/route/drc.rpt-1.rpt``; the first iteration's were not written).
``flow/scripts/drc_map.py`` counts them by type and layer and by tile of the
die (it stops on a line that it cannot read, and did so on a report with one
box line changed):

::

    build/route/drc.rpt-1.rpt: 2976 violations
          864  Lef58EolKeepOut on M2
          488  Recheck on M2
          440  Metal Spacing on M3
          377  Recheck on M3
          149  Lef58SpacingEndOfLine on M2
    Tiles of 20 um with the most violations (lower left corner in um):
          125  (60, 140)
          125  (60, 160)
           87  (80, 140)
           86  (40, 140)
           85  (80, 160)
    Rows of 20 um, from the bottom of the die:
      y      0 to     20:      83
      y     20 to     40:     153
      y     40 to     60:      49
      y     60 to     80:     122
      y     80 to    100:     447
      y    100 to    120:     521
      y    120 to    140:     492
      y    140 to    160:     663
      y    160 to    180:     438
      y    180 to    200:       8

Most of the violations that survive a full iteration lie in the logic band
from y = 80 to 180 um, densest from x = 40 to 100 um and y = 120 to 180 um,
while the strip above y = 180 um has 8: they are end-of-line and spacing
conflicts on M2 and M3 among densely placed cells, not pin access in the
macro channels (the macro row's centres lie between y = 20 and 60 um, and
285 of the 2,976 violations below y = 60 um). The cell area of the global-route database by
band of 20 um (a session of its own; macros, fillers and taps left out):

::

    y   0 to  20: cells    506.0 um2, 8.3% of the band
    y  20 to  40: cells    711.2 um2, 11.7% of the band (macros by centre 702 um2)
    y  40 to  60: cells    482.3 um2, 7.9% of the band (macros by centre 15449 um2)
    y  60 to  80: cells    889.2 um2, 14.7% of the band
    y  80 to 100: cells   2674.7 um2, 44.1% of the band
    y 100 to 120: cells   3458.7 um2, 57.0% of the band
    y 120 to 140: cells   3463.0 um2, 57.1% of the band
    y 140 to 160: cells   3656.9 um2, 60.3% of the band
    y 160 to 180: cells   1757.9 um2, 29.0% of the band
    y 180 to 200: cells     40.3 um2, 0.7% of the band

The global placement packs the logic to its density target of 0.6
(``flow/scripts/place.tcl``) in the band from y = 100 to 160 um and leaves
the 22 um strip along the north edge empty, and the router's violations
follow that band. A lower density target, so that the logic spreads over the
north strip and the top of the macro row, is the next fix for the router's
time and its first iteration; it needs a rebuild from placement (about
7 hours to a routed database), so it was not made here.

Global route of commit f3458fd
------------------------------

``make groute`` with the changes above, started at 04:19 on the same clock
tree and written at 06:29 (119.6 minutes of repair), beside the detailed
route above:

::

    Global route: no overflow, 5.3 min
    Timing at global route: setup WNS -240.0 ps, TNS -9736.7 ps at SS, hold WNS -33.0 ps, TNS -3292.7 ps at SS, WNS -33.7 ps, TNS -4715.1 ps at FF
    [INFO RSZ-0038] Inserted 3881 buffers in 2084 nets.                          (transitions, as before)
    setup repair, keeping buffers: +0.150 ps (96 buffers, 421 resized)
    [INFO RSZ-0032] Inserted 4579 hold buffers.                                  (FF, 10 ps margin, SRAM clock pins 13 ps)
    Hold at SS after the pass at FF: 25 endpoints under 10 ps, 2912 more that the envelope flags at FF left out
    [INFO RSZ-0032] Inserted 25 hold buffers.
    setup repair, keeping buffers: +0.031 ps (4 buffers, 90 resized)
    [INFO RSZ-0034] Found 38 slew violations.                                    (14 buffers in 37 nets)
    Timing after repair and legalization: setup WNS -44.3 ps, TNS -1715.0 ps at SS, hold WNS -7.0 ps, TNS -12.1 ps at SS, WNS -0.5 ps, TNS -0.5 ps at FF
    setup repair on the legalized cells: +0.015 ps (17 buffers, 61 resized), 72 cells legalized
    Timing after repair: setup WNS -2.6 ps, TNS -10.0 ps at SS, hold WNS -28.2 ps, TNS -163.4 ps at SS, WNS -8.1 ps, TNS -8.5 ps at FF
    Repair: 9561 new or resized cells, 119.6 min

Keeping the buffers left 38 transition misses for the second transition repair
(75 before), and the legalization cost 44.3 ps instead of 93.2; the setup
repair after it took setup back to -2.6 ps at SS, but cost hold at SS 21 ps
(to -28.2 ps), since setup repair does not keep hold's margin.

A hold stage of its own, tried and dropped
------------------------------------------

To spare the two-hour stage, a stage of its own (``make hold``, not kept)
read that database, timed it on the guides stored in it, repaired hold as the
global-route stage does, legalized its cells and routed their nets globally
again:

::

    Timing from the global-route stage: setup WNS -26.0 ps, TNS -661.1 ps at SS, hold WNS -45.8 ps, TNS -2011.0 ps at SS, WNS -31.1 ps, TNS -1413.9 ps at FF
    [INFO RSZ-0032] Inserted 1036 hold buffers.
    Hold at SS after the pass at FF: 14 endpoints under 10 ps, 2144 more that the envelope flags at FF left out
    [INFO RSZ-0032] Inserted 10 hold buffers.
    Timing after hold repair: setup WNS -42.2 ps, TNS -6352.8 ps at SS, hold WNS 10.1 ps, TNS 0.0 ps at SS, WNS 9.8 ps, TNS 0.0 ps at FF
    Hold repair: 1046 new or resized cells, 7.0 min

Timed on the stored guides, the database read setup -26.0 ps and hold
-45.8 ps at SS, against the stage's own -2.6 and -28.2 ps. The stored guides
are not what the stage timed: after its repair the stage raises trunk runs to
M5 and M6 and moves leaf guides down to M3 and M4, and the guides are boxes.
The same reading of run record 013's global-route database gave:

::

    Timing groute d00804d DB (run 013), guides of the DB: setup WNS -17.9 ps, TNS -1051.1 ps at SS, hold WNS -23.7 ps, TNS -419.1 ps at SS, WNS -14.5 ps, TNS -845.6 ps at FF

where its stage had read setup -7.8 ps and hold +7.2 / -5.2 ps, and sign-off
after routing read setup +9.9 ps and hold -19.2 / -7.7 ps, worst on a port path. So the stored guides judge both setup and hold far more harshly than
the routed layout; a repair on them adds hold buffers where the route needs
none (1,046 here) and pays setup for them. The separate stage was dropped,
and the global-route stage repairs hold once more itself, after its last setup
repair and before legalizing that repair's cells (commit 2231f78; its run
was started at 06:48 and is the start of the next route).
