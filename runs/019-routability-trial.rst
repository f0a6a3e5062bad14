A trial for the clock leaf detours: routability-driven placement
================================================================

The clock pins over 45 ps at TT lie on gated leaf nets of the context banks
whose global-route guides detour (run record 017). This record first checks
where the detours arise, then tries the placer's own cure for crowded routing.
Neither part was routed; both are judged at the first global route, before
any repair. The trial ran in a copy of the repository at commit 01cdfbb with
a build folder of its own, at four threads, beside other runs.

Where the detours arise
-----------------------

For every leaf clock net (a net that reaches a register's clock pin), an
exploratory script outside the repository compared the box around its
global-route guides with the box around its pins, as half-perimeters. On the
global-route database of run 018's build folder (after repair and
legalization), and after a first ``global_route`` of its clock-tree database
with the stage's layer settings and nothing else, the fifteen worst nets were
the same with the same figures; the three worst::

    excess 24.0 um  pins 26.1 um  guides 50.2 um  leaf_split_4_net                                       guides (63,130)-(84,159) um
    excess 23.5 um  pins 32.9 um  guides 56.4 um  clknet_1_0__leaf_context_banks.banks\[1\].gates\[4\]...  guides (69,157)-(95,188) um
    excess 14.8 um  pins 26.8 um  guides 41.6 um  clknet_1_0__leaf_context_banks.banks\[10\].gates\[3\]... guides (73,164)-(91,188) um

So the detours come from the first global route itself, not from the
incremental routes of the repair, and all but one of the fifteen lie in the
context banks, between x = 45 and 100 um and y = 130 and 188 um. A leaf net
there may use M2 to M7 in the global route (its guides above M4 are moved
down afterwards), so a detour in the router's two-dimensional pass means that
the crossing was full on every layer, not only on the leaf nets' own.

Routability-driven placement
----------------------------

The stage's global placement with ``-routability_driven`` added (the target
density stays 0.6): the placer estimates routing congestion, inflates the
cells in crowded tiles and places again. Placement took 13.4 minutes at four
threads, the clock tree 19 minutes.

::

    [INFO GPL-0040] Routability iteration: 1
    [INFO GPL-0042] Number of overflowed tiles: 592 (0.31%)
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0709
    [INFO GPL-0051] Inflated area:                  26.247 um^2 (+0.16%)
    ...
    [INFO GPL-0040] Routability iteration: 10
    [INFO GPL-0042] Number of overflowed tiles: 456 (0.24%)
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0078
    [INFO GPL-0090] Routability finished. Target routing congestion achieved succesfully.

The placer's estimate of the crowding was met with almost no inflation
(0.05 to 0.16% of the cell area in each round), so the context banks kept
their packing. Figures against the stage's own placement of run 016 (the same
inputs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage as committed (run 016)
     - Routability-driven (trial)
   * - Setup at placement, SS
     - WNS -65.7 ps, TNS -441.1 ps
     - WNS -51.4 ps, TNS -98.4 ps
   * - Skew of clk at the clock tree, SS
     - 94.8 ps (540.3 to 635.1 ps)
     - 132.5 ps (531.8 to 664.3 ps)
   * - Setup and hold after the clock tree
     - +1.6 ps at SS; -10.4 ps at FF
     - -0.2 ps at SS; -1.4 ps at FF
   * - Worst leaf detours at the first global route
     - 24.0, 23.5, 14.8, 14.0 um
     - 24.4, 21.1, 17.0, 10.9 um

The detours stay in the same part of the context banks (now on the leaf nets
of ``banks[8].gates[4]`` and ``banks[10].gates[8]``, among others), and the
skew at the clock tree grew by 38 ps. The trial is not kept, and the cure
remains room on M2 to M4 (and above) in the context banks, which the placer's
congestion estimate does not see as crowded: for example a lower density
there alone, or smaller leaf clusters for the gated nets of the banks.
