``make signoff`` from an empty build folder at 1a6392e
======================================================

At commit cd4d8d7, ``make signoff`` from an empty build folder stopped after
synthesis: the stamp of the second ECO pass (``build/eco2/inputs.sha``)
hashes the first pass's database, and its rule did not name that database as
a prerequisite. On an empty build folder, ``make -n --trace signoff`` at
cd4d8d7 lists the updates of synthesis and then that stamp, with no stage
from the floorplan to the first ECO pass between. Commit 1a6392e adds the
line ``build/eco2/inputs.sha: $(eco2_reads)`` beside the other stages' lines;
the same dry run then lists every stage from the floorplan to the first pass
ahead of the stamp.

A dry run of ``signoff`` runs that target's own recipe, since the recipe
calls ``$(MAKE)``: here it started ``signoff run`` on the empty folder, which
failed at once, and its output folder was removed.

Run 027
-------

Run 027 is ``make signoff`` at commit 1a6392e in an empty build folder on a
machine of its own, eight threads a stage and for the router (the Makefile's
defaults), started at 22:17 under ``/usr/bin/time -v``. CI (``.ci/run`` on
a clean clone of 1a6392e with an empty HOME and only the PATH) ran beside its
synthesis and placement and passed in 524 s.

None of the layout stages' inputs through the first ECO pass has changed
since run 022 (commit b29985a) and run 024 (commit 79fa361), and the stages
repeat their figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Result (the same in runs 022 and 024 unless given)
   * - synthesis to scan
     - 22:21
     - 4 min
     - 99,876 cells; die 302.56 x 201.69 um, 52.1% as planned; 16,508 scan flops in nine chains
   * - placement
     - 22:33
     - 12 min
     - WNS -47.4 ps at SS with ideal clocks
   * - clock tree
     - 23:04
     - 31 min
     - skew 60.6 ps at SS, 5 clock pins over 45 ps at SS (worst 46.8 ps); setup -52.6 ps at SS
   * - global route and repair
     - 00:48
     - 104 min (repair 100.1 min)
     - no overflow; setup -73.7 ps, TNS -4,715 ps at SS; hold +12.6 ps at SS, +0.4 ps at FF; 10,527 repair cells
   * - detailed route
     - 02:35
     - 106.5 min
     - 0 violations, peak 37.0 GB; 26,610 violations after the router's first pass (run record 022 gives 16,228 for run 022)
   * - first ECO pass: extraction and repair
     - 02:47
     - 12 min (repair 10.2 min)
     - on the extracted wires setup -57.4 ps, TNS -2,779 ps at SS, hold +1.3 ps at SS and -3.4 ps at FF (run 022's figures); 389 cells changed, 743 nets to route again (run 024's first pass)
   * - first ECO pass: detailed route
     - 03:55 (first attempt); second attempt not ended
     - 68 min (first attempt)
     - first attempt stopped on DRT-1231 at ``context_banks.banks[2].patterns[2]/D`` after 1,728 and 757 violations (run 024's pin); the second attempt was ended at 03:57

The stages through the detailed route took 4 h 18 min.

The run was ended in the first ECO pass's route, as the machine's time for
it ran out, so the second pass, finishing, the GDS, the views and sign-off did
not run in it: run 027 has no sign-off verdict and does not time ``make
signoff`` as a whole. The step that had stopped ``make`` at cd4d8d7 comes
after the first pass, so this run did not reach it either; the dry run above
is what shows its order.

Time from an empty build folder
-------------------------------

From this run's 4 h 18 min to the routed database, run 024's first pass
(160 minutes, of which a first route attempt that stops on DRT-1231 after 63
minutes; this run's first pass repeats it), run 025's second pass (104
minutes) and run 025's finishing, GDS, views and sign-off (58 minutes), the
default ``make signoff`` from an empty build folder is estimated at about
9 h 40 min on this machine, over the five-hour target.
