Trials at placement for the clock leaf detours and the skew
===========================================================

The clock pins over 45 ps at TT lie on gated leaf nets of the context banks
whose global-route guides detour (run record 017). This record first checks
where the detours arise, then tries the placer's own cure for crowded routing,
and last a padding of the context banks' cells, which left the detours but
cut the skew. None was routed: the first two are judged at the first global
route, the padding after the whole global-route stage. The routability
trial ran in a copy of the repository at commit 01cdfbb with a build folder
of its own, at four threads, beside other runs.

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

Padding of the context banks' cells
-----------------------------------

A second trial gave the 1,968 cells with a name in the context banks (their
registers and clock gates; the synthesised logic between them has no such
name) three sites of padding on either side, by
``set_placement_padding -instances [get_cells context_banks.banks*] -left 3 -right 3``
ahead of the stage's global placement, which was otherwise as committed. The
global placer did not apply it (its iterations and wire length are those of
the committed stage to the last digit); the legalizer did, and moved those
cells apart within the banks. Placement, clock tree and the whole global-route
stage with its repair then ran as committed, at four threads beside the
closing run, in a copy of the repository at commit 0912581.

The skew below is the project's own skew check (``flow/checks/skew.tcl``) run
on the clock-tree database with placement estimates, since neither database
was routed; on the committed flow the same estimate read 119.7 ps where the
routed database with its SPEF read 105.8 ps (run 018).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage as committed (run 016)
     - Context banks padded (trial)
   * - Skew of clk at SS, SRAMs included, placement estimates
     - 119.7 ps
     - 94.7 ps
   * - Spread of the registers' late arrivals at SS, same estimate
     - 104.2 ps, latest ``context_banks.banks[7].shift_x[1]``
     - 81.9 ps, latest ``generator.word_slot[0][20]``
   * - Skew at the clock tree, the stage's own figure (registers only)
     - 94.8 ps
     - 74.3 ps
   * - After the clock tree: setup at SS, hold at FF
     - +1.6 ps, -10.4 ps
     - +1.6 ps, -2.0 ps
   * - At global route before repair: setup at SS, hold at FF
     - -240.0 ps, -33.7 ps
     - -130.5 ps, -25.8 ps
   * - After the global-route repair: setup at SS, hold at SS, hold at FF
     - -2.6 ps, -17.1 ps, -12.9 ps
     - -1.9 ps, +10.1 ps, -3.9 ps
   * - Cells new or resized by the repair
     - 9,521 (75.9 min alone on the machine)
     - 8,939 (85.2 min beside other runs)
   * - Clock trunk nets; trunk runs on M2 to M4 raised
     - 815; 120
     - 930; 159
   * - Worst leaf detours at the first global route
     - 24.0, 23.5, 14.8, 14.0 um
     - 26.5, 25.3, 23.7, 15.0 um

With the context banks' registers no longer packed, the clock gates' own tree
no longer makes them the late tail, and every timing figure at global route is
as good or better. The leaf detours are not cured (the crowding there is the
banks' logic, which the padding does not reach), and the tree has 115 more
trunk nets, which the clock-layer check will judge. The trial was not routed:
a rebuild from placement with the ECO takes about 5 h 30 min on this machine,
which did not fit in this session beside the closing run. It is the fourth
attempt at the skew, to be routed and measured with the SPEF before it
enters the flow; the committed flow is unchanged.
