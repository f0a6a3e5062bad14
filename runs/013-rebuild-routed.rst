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

A trial of the second kind was started on the global-route database in a
session of its own (not committed): the guides of every net but the 815
trunk nets taken away, M2 to M4 closed by 78,762 obstructions except within
1 um of the trunk nets' 2,805 pins, and the detailed router run on that. With
only the trunk nets to route, the router held 17.6 GB a fifth into its first
iteration at 4 threads, against about 24 GB at that point in the full route
at 8: the router's memory follows its work units over the die, not the nets
it routes (see run record 010 on the batches of units).
