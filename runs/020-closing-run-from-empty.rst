The closing run from an empty build folder
==========================================

Run 020 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
01cdfbb (the flow of release 1.0) with an empty build folder, started at
05:09 and ended at 11:12, timed by ``/usr/bin/time -v``: 6 h 02 min 42 s of
wall time, peak resident memory 39.4 GB (the detailed route). The machine was
shared with the release run (first 43 minutes), local CI (10 minutes) and the
placement trials of run record 019 (four threads, until 08:30), so the time
over-states what the flow takes alone.

Stages, from the files' times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - synthesis
     - 05:13
     - 3.6 min
   * - floorplan, supplies, scan
     - 05:15
     - 2.3 min
   * - placement
     - 05:28
     - 13.0 min
   * - clock tree
     - 05:42
     - 13.8 min
   * - global route and repair
     - 07:26
     - 103.7 min (repair 98.6 min; 75.9 alone in run 016)
   * - detailed route
     - 09:02
     - 96.5 min (95.7 min routing, peak 37.6 GB)
   * - post-route ECO
     - 10:24
     - 82.0 min (repair 5.8 min, route 74.5 min)
   * - finishing, GDS, views
     - 10:36
     - 11.8 min
   * - signoff run, point-source drop and own checks
     - 11:12
     - 35 min

Every stage reproduced run 016's and run 018's results: the same timing lines
at global route, 27,758 violations after the first pass of the detailed
route, the same 54 cells and 108 nets of the ECO, 1,035 violations after the
ECO route's first pass, and a ``runs/signoff.csv`` equal to run 018's, byte
for byte. The verdict::

    SIGNOFF OPEN ife (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's working folder,
where the locked copy is not found (it passes in the working folder), and
``record`` wrote the figures rather than comparing them. Own checks: skew
105.8 ps and clock layers 317.2 um (158 of 815 trunk nets) fail; scan shift,
X propagation, SLVT share 5.6%, utilization 52.0% (57.5% final), derates,
reserved M7 and the abstract's M7 pass. ``make`` exits non-zero because two
own checks fail.

So the database of release 1.0 is what ``make signoff`` builds from the
committed files on an empty build folder. The run-time target of five hours
is missed: 6 h 03 min here with other work on the machine; the stages alone
in runs 016 and 018 add up to about 5 h 40 min.
