A second ECO pass with useful skew on run 023's route
=====================================================

Run 023 (run record 023) left setup 13.7 ps short at SS on 30 endpoints
(TNS -236 ps), hold 4.9 ps short at FF on 7 endpoints and 4 data pins over
70 ps at SS after its ECO's route. The setup misses are in lens shading and
``defect_correction.pixel[1]``; run record 023 found that each of their
registers has setup slack on the paths that it launches and hold slack at FF
on the paths into it, so each can take its clock later by its miss.

Commit 79fa361 runs the ECO twice. The first pass (stage ``eco``) is run
023's, unchanged in what it does. The second (stage ``eco2``) extracts the
first pass's route and runs the same ECO on it, with one step more ahead of
its setup repair (``flow/scripts/useful_skew.tcl``): a register whose input
is under 3 ps of setup slack at SS takes its clock through a ``BUFx2`` in
front of its clock pin, up to two in series, where the paths that it
launches keep that delay plus 3 ps of setup slack and each of its inputs the
buffer's delay at FF plus 3 ps of hold slack at FF and SS. An input with 100
ps of setup slack or more is left to the hold repair that follows; that is
how the scan inputs are treated. The first register delayed is a probe whose
measured delay judges the others. Only the nets that the second pass
changes are routed again and timed with estimates, so the slack that it
reads is the routed one for every other net. The 3 ps sought above zero
covers the 2.5 ps by which run 023's first-pass route fell below its
estimates on the worst path.

The first pass repeated
-----------------------

The build folder of this run holds copies of run 022's stages through the
detailed route, and the first pass ran again there from commit 79fa361's
scripts (their text changed, so their stamp did). Its repaired database is
byte for byte run 023's (``cmp``), with the same log figures (389 cells
changed, 743 nets to route again), and its route's first attempt stopped on
the same pin without access point (``context_banks.banks[2].patterns[2]/D``,
DRT-1231) after 63 minutes; the second attempt routed clean in 85.8
minutes (79.6 of them in the router's passes, at a peak of 36.8 GB), and the
first pass's routed database is byte for byte run 023's too. So the first
pass repeats exactly at eight threads, and the scratch trials below, made on run 023's
first-pass route, read the database that this run's second pass reads.

Trials of the second pass
-------------------------

Scratch sessions ran the second pass's repair (not its route) on run 023's
first-pass route, extracted in a session of its own. Their reading of that
route before any change is sign-off's: setup -13.7 ps, TNS -236.1 ps at SS,
hold -4.9 ps at FF (TNS -10.1 ps). The late-branch step found no branch
more than 40 ps after the median register (528.2 ps at SS), and no clock
driver was made stronger. Figures after the repair are with the changed
nets estimated:

.. list-table::
   :header-rows: 1

   * - trial
     - registers delayed
     - setup WNS, TNS at SS (ps)
     - hold WNS at SS, FF (ps)
     - cells changed, nets routed again
   * - every input short of hold judged alone, 0 ps sought
     - 30 (round 4 left ``layer3[100]``, whose scan input has 8.4 ps of hold)
     - -8.8, -19.4 after the setup repair (RSZ-0062)
     - +4.8, +2.2
     - all 136,751 counted changed (a fault of the step, below)
   * - inputs with 100 ps of setup left to the hold repair, 0 ps sought
     - 31
     - +0.4, 0
     - +4.8, +2.2
     - 56, 88
   * - the same, 3 ps sought (commit 79fa361)
     - 38
     - +2.4, 0
     - +4.8, +2.2
     - 69, 104

In the first trial the step's own variable ``before`` overwrote the ECO's
record of every cell's master and place taken before the repair, so every
cell counted as changed and every net would have been routed again; it was
stopped before routing, and the step now runs as a procedure of its own.
The measured delay of one buffer in front of a single clock pin is 18.1 to
24.0 ps late at SS and 7.6 to 10.5 ps at FF's early edge. The probe
(``defect_correction.pixel[1].kernel.layer3[99]``) took 20.2 ps but its miss
fell by only 12.8 ps, since its leaf net, now estimated, moved the launch
clocks of the registers beside it; it took a second buffer in the next
round. In the kept trial, ``sort1[73]`` and ``sort1[74]`` were left short of
the 3 ps for want of setup slack on the paths that they launch (22.0 and
21.1 ps against the buffer's 24 ps plus 3), and the setup repair found
nothing left to do. The hold repair then put 21 hold buffers on the inputs
short at FF and one at SS. The three data pins over 70 ps were repaired by
buffers (``repair_design``), and the 17 clock pins over 45 ps at SS stayed:
they are the inputs of the eight branch buffers below each of
``compare.golden_tap[0]`` and ``golden_tap[2]``'s gates and one of
``context_banks.banks[2].gates[8]``, whose drivers are already the
strongest in the list (``BUFx24``).

Run 024
-------

``make signoff SIGNOFF_FLAGS=--record`` at commit 79fa361 on this build
folder, started when the first pass's route had ended.
The second pass's repair read and did what the kept trial did (38 registers
delayed, 69 cells changed, 104 nets to route again; setup +2.4 ps at SS,
hold +4.8 ps at SS and +2.2 ps at FF with the changed nets estimated) in
15.8 minutes; its route routed clean at the first attempt (90.3 minutes,
84.1 of them in the router's passes, at a peak of 36.8 GB; 602 violations
after the first pass of the router, 515 after the second, 0 after the sixth).
The whole ``eco2`` stage took 109 minutes (21:43 to 23:32).

On the finished database, with its SPEF, in a session of this record's own
that reads the constraints and derates as the ECO does (the envelope's set
for setup, FF's for hold; ``scan_en``'s setup paths left out, as in the ECO's
summary):

- setup at SS: -0.45 ps on one endpoint (TNS -0.45 ps), from
  ``defect_correction.pixel[1].kernel.sort1[74]`` to
  ``defect_correction.pixel[1].kernel.element5[5]``; the next four endpoints
  pass by 0.70 to 1.17 ps. ``sort1[74]`` is a register that the second pass
  delayed (by 24.0 ps, in its third round), judged then to keep 29.3 ps of
  setup on the paths that it launches against the 27.0 ps that the step
  asks (the buffer's 24.0 ps and 3 ps). Routed, its launch clock reaches
  549.8 ps and the path lost the rest. So 3 ps on the launch side was too
  little where the delayed register's own leaf net is routed again;
- hold: +4.5 ps at SS, +0.44 ps at FF (``layer3[109]/SI``, a scan input of a
  delayed register, buffered by the hold repair);
- no data pin over its transition limit.

The views stage read the same: setup -0.4 ps (TNS -0.4 ps) and hold +4.5 ps
at SS, setup +66.7 ps and hold +6.7 ps at TT, setup +84.8 ps and hold +0.4
ps at FF in the function mode; the shift mode at SS passes (setup +605.8 ps,
hold +9.0 ps).

Sign-off (``make signoff SIGNOFF_FLAGS=--record``, 41 minutes after the
layout was built) gives SIGNOFF FAIL: 27 checks pass, electrical among them
(no data pin over 70 ps), and slack fails on setup in the function mode at
SS alone: -0.000445 ns from ``sort1[74]/QN`` to ``element5[5]/D``, 1 of
34,629 endpoints. ``runs/signoff.csv`` holds its figures. The project's own
checks on the same database: scan shift (9 of 9 chains), X propagation (0
of 485 samples), SLVT share (6.4%), utilization (52.0% as planned), derates,
reserved M7 tracks and the abstract's M7 pass; skew fails at 108.9 ps (run
023: 90.4 ps), since the 38 registers delayed on purpose count in the
spread; clock layers fail with 300.6 um on 161 of 719 trunk nets; clock
slew fails with 18 of 20,649 clock pins over 45 ps at SS (worst 49.6 ps)
and 12 at FF (worst 48.7 ps).

Next
----

The one miss is on the launch side of a delayed register, by 0.45 ps, so
the step needs more than 3 ps of room on that side where the register's
leaf net is routed again, or a check after the route. A change to
``useful_skew.tcl`` reruns only the second pass (109 minutes here), since
the first pass's inputs do not include it. The skew check counts the
registers delayed on purpose in its spread and does not yet report the
tree's spread apart from them. The 17 clock pins over 45 ps at SS that the
second pass read are inputs of branch buffers whose drivers are already the
strongest that the ECO offers; splitting their nets belongs to the
clock-tree stage.
