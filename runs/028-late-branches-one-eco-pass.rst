Late branches at the clock tree, one ECO pass, and the DRT-1231 stop
=====================================================================

Release 2.0 rests on a second ECO pass (``eco2``) that gives registers a
later clock on purpose; the own check ``skew`` reads 109.0 ps on its
database, past release 1.0's 105.8 ps, and the pass adds a whole
extraction, repair and die-wide route. The first ECO pass's route stopped on
DRT-1231 at ``context_banks.banks[2].patterns[2]/D`` in runs 023, 024 and 027
and lost about an hour to each retry. The runs below, in one session on
this machine (15 cores, 47 GB), read the cause of each and try the mends in
the flow; none of them is a ``make signoff`` from an empty build folder.

The runs, all on databases of run 027 (``make signoff`` at 1a6392e from an
empty build, whose stages repeat run 022's):

.. list-table::
   :header-rows: 1

   * - Line
     - What ran
     - On
   * - A, B, C
     - the clock-tree stage with the late-branch retap, three versions; B
       and C then the global-route stage
     - run 027's placed database
   * - DRT-1231 trial
     - the ECO route script of commit 7b44e7e
     - run 027's repaired database of the first ECO pass (the one that
       stopped in runs 024 and 027)
   * - D
     - ``make -o build/route/ife.odb signoff`` at commit fb3155d (plus the
       documents' working copy): one ECO pass, finishing, GDS, views,
       sign-off and the own checks
     - run 027's routed database
   * - E
     - the global-route stage with transitions repaired on placement
       estimates before the global route (a scratch copy of the stage)
     - line C's clock-tree database

The DRT-1231 stop
-----------------

The repaired database holds net26253, the net on the D pin, with its old
wire. That wire reaches the pin on M2: it is stored as two pieces, 64.917 to
64.980 um and 64.980 to 64.989 um at y = 144.837 um, cut square at x = 64.980
um, which is a gcell line (the gcell is 0.57 um from the origin). The pin of
``SDFHx1`` has an M2 shape from 64.976 to 65.128 um, and its only access point
is at 65.097 um. The router's work units are bounded by gcell lines; a work
unit whose right edge is x = 64.98 um, and which has a violation to mend,
maps the pin to the net from the cut end inside its box, keeps only the
access points inside its box, finds none, and stops (``initNet_term`` raises
DRT-1231 when a pin of a net in the unit has no access point in its box).
The pin's access points are the same in the main route and in the ECO route
(pin access run again on the repaired database gave the same preferred
point), so the cause is the cut end, not the access points.

A check over the repaired database finds 42 kept wires with such an end: a
square-cut end on a gcell line lying on an M2 pin shape of one of the
wire's own pins (flops' D, SI and SE pins, among 504 cell pins of the kit
with shapes on M2). The ECO route script (commit 7b44e7e) removes those
nets' wires before routing, so the router lays them afresh with the nets of
the changed cells. The DRT-1231 trial routed the same repaired database that
had stopped twice: it passed the third pass where the stop had come and
ended with no violations after 93.5 minutes (1,812, 757, 739 and 10
violations after the first four passes), 1 h 33 min 50 s of wall time at a
peak of 38.3 GB, with the clock-tree and global-route runs beside it. The
Makefile's retry loop stays as a fallback; its log shows any retry.

Late branches at the clock tree
-------------------------------

Run 022's setup misses came from one late branch: ``clkbuf_6_15__f``, which
the clock-tree stage's branch-buffer move had put 88 um from its level-5
parent, with a repeater (``wire43865``) on the stretched net, clocked its 200
registers 55 ps after the median register on the route (run record 023).
The ECO mended it after routing. The clock-tree stage now calls the same
step (``flow/scripts/late_branches.tcl``) after its repair of long tree nets,
for branches more than 20 ps late on placement estimates. Three versions ran
on run 027's placed database (CTS figures with placement estimates, after
the stage's own repair; baseline is run 027's stage):

.. list-table::
   :header-rows: 1

   * - Version
     - Branches retapped
     - Register spread at SS
     - Setup at SS
     - Clock pins over 45 ps at SS
   * - baseline (run 027)
     - none
     - 60.6 ps
     - -52.6 ps, TNS -1,596 ps
     - 5, worst 46.8 ps
   * - A: nearest in arrival, any distance
     - five (clkbuf_6_14, max_length43863, clkbuf_6_15, clkbuf_6_0 from 43 um,
       clkbuf_6_34 from 46 um)
     - 42.9 ps
     - -27.6 ps, TNS -496 ps
     - 10, worst 57.1 ps; clkbuf_6_0/A 54.2 ps and clkbuf_6_34/A 48.6 ps,
       both on nets whose drivers were already BUFx24
   * - B: within 40 um
     - three (clkbuf_6_14 from clknet_5_5_0, 28 um; max_length43863, 36 um;
       clkbuf_6_15, 22 um)
     - 61.9 ps
     - -20.6 ps, TNS -220 ps
     - 7, worst 57.1 ps; three pins of clknet_5_5_0 at 55.7 to 58.9 ps
   * - C: within 40 um and within 45 ps on the new net (commit fb3155d)
     - three (clkbuf_6_14 from clknet_5_13_0, 39 um, after clknet_5_5_0 was
       refused at 53.0 ps; max_length43863; clkbuf_6_15)
     - 60.5 ps
     - -15.2 ps, TNS -174 ps
     - 4, worst 45.3 ps

In B and C, ``clkbuf_6_0`` (279 registers, 42.2 ps late) and
``clkbuf_6_34`` (160 registers, 31.4 ps late) keep their clock: no trunk net
within 40 um brings them nearer the median, so the spread on estimates stays
at the baseline's, set by ``clkbuf_6_0``. The post-route ECO retaps it when
it is more than 40 ps late on the extracted wires (as in line D below). The
stage took 34 to 41 minutes, with other runs beside it, against run 027's 31.

One ECO pass on run 022's route (line D)
----------------------------------------

Line D is ``make -o build/route/ife.odb signoff`` at commit fb3155d (the
documents' working copy aside), in a copy of the project with run 027's
synthesis, scan and routed databases; the routed database is run 022's, whose
clock tree still has the late branches. It ran one ECO pass, finishing, the
GDS, the views, and sign-off with the own checks. Sign-off's lock item is not
applicable in such a copy.

The ECO retapped run 023's three branches (``clkbuf_6_14``, ``clkbuf_6_15``
and ``clkbuf_6_0``, 46 to 57 ps late on the extracted wires). Its useful skew
read the latest register clock at SS as 567.2 ps, delayed 19 registers in
three rounds (about 20 ps each) and left those whose clock would have passed
that bound; the setup repair then read +0.2 ps at SS and the hold repair
+2.3 ps at SS and +2.0 ps at FF, with the changed nets estimated. 406 cells
changed and 763 nets were routed again, with the 42 kept wires of the DRT-1231
mend; the repair took 19.7 minutes and the route 91.1 minutes, clean at the
first attempt. The stage took 118 minutes from extraction to the routed
database; finishing, the GDS and the nine view sessions 14 minutes.

On the finished database, setup at SS is -12.3 ps, TNS -112.5 ps (views and
finishing), on run 023's path: ``window_pixels[229]``, launched under the
retapped ``clkbuf_6_15`` at 542.2 ps, to ``layer3[98]``. Hold at FF is
-4.9 ps, TNS -10.2 ps. The ECO timed the retapped trunk net with a placement
estimate, and its route came about 12 ps later than the estimate, as run 023
found for the same branch; the route's allowance of the useful-skew step
covered only registers on a changed leaf net, not the 663 registers two
levels below the retapped branches. Own checks: skew 90.4 ps (run 023's
figure; the bound kept the delayed registers inside the spread), clock
layers 292.4 um on 161 of 713 trunk nets, clock transitions 18 pins over
45 ps at SS (worst 50.5 ps) and 15 at FF (worst 50.0 ps), the others pass.

Where the global route's time goes
----------------------------------

The global-route stage now prints each repair step's time. Lines B and C,
on their clock trees, with other runs beside them:

.. list-table::
   :header-rows: 1

   * - Step
     - Line B
     - Line C (commit fb3155d)
     - Line F (trial)
   * - transition repair on global-route parasitics
     - 44.7 min (2,480 pins, 4,094 buffers)
     - 40.7 min
     - 18.6 min (1,234 pins, 2,008 buffers)
   * - setup repair
     - 12.2 min
     - 11.7 min
     - 14.2 min
   * - hold repair at FF, then at SS
     - 57.3 min (3,805 endpoints)
     - 51.5 min
     - 8.4 min (560 endpoints, 558 buffers)
   * - the later setup, transition, hold repairs and legalizations
     - 7.9 min
     - 13.1 min
     - 7.1 min
   * - whole repair
     - 123.4 min
     - 118.9 min
     - 49.5 min
   * - after repair: setup at SS; hold at SS, FF
     - -38.5 ps, TNS -830 ps; +12.9 ps, +2.3 ps
     - -36.6 ps, TNS -1,303 ps; +13.0 ps, +2.9 ps
     - -37.7 ps, TNS -1,049 ps; -23.9 ps, -22.8 ps

Run 022's stage, on the tree with the late branch, ended at -73.7 ps, TNS
-4,715 ps, so the retap at the clock tree takes about 35 ps off the worst
path at global route as well.

Transitions and hold are repaired here on global-route parasitics, which the
resizer updates by routing each changed net again: about one second for each
pin or endpoint mended. Line E repaired transitions on placement estimates
(80% of the limits) before the global route: 1,311 pins in 0.8 minutes, after
which the repair on the global route's parasitics still found 1,367 pins and
took 22.4 minutes; it was stopped after its setup repair, since its buffers
were placed before the global route and would not have been legalized.

Line F moved both repairs into the clock-tree stage, on placement estimates:
transitions to 80% of their limits ahead of its timing repair, and hold with
the 10 ps margin and FF's setup margin that the global route uses. The
clock-tree stage took 44 minutes (1,441 transition pins, 2,463 buffers; hold
from -181.3 ps at FF on the MISR clock-gate enables to +10.0 ps), and the
global route's repair 49.5 minutes, with the same setup as B and C. But two
output ports stayed short of hold after the global route's last hold repair:
``pix_out_valid`` at -23.9 ps at SS and ``pix_in_ready``, both on paths from
the port ``rst_n`` through chains of hold buffers that the clock-tree stage
had started; the hold repair, held to FF's setup margin, inserted two more
buffers and stopped (RSZ-0064). In B and C these ports passed. Read in a
scratch session on each global-route database (FF's derates, global-route
parasitics), the shortest path from ``rst_n`` to ``pix_out_valid`` arrives at
268.5 ps in F against 294.5 ps in B, for a required 278.7 ps: in F the cells
that it shares with the reset paths into the registers (``_100551_``,
``_178697_``, ``place29799``, ``place29800``, ``output142``) are SLVT, where in B
they are LVT; the setup repairs swap VT in both lines (1,492 and 196 cells in
F's clock-tree stage, 1,266 and 343 in C's), on other cells. The hold buffers
on the path do not make up the 26 ps. The path's own setup slack is
+483.7 ps, but the shared cells carry the reset paths' setup. Line F is
therefore not in the flow as it stands.

What was not run
----------------

No ``make signoff`` from an empty build folder ran on the current flow, so
the targets that the flow is judged by (setup and hold at every corner, the
skew check within 105.8 ps, the whole run within 6 h 03 min, the clock pins
and trunk layers no worse than release 2.0's) are not measured on a layout
of it. Lines B and C stopped at the global route; no detailed route of the
new clock tree ran. From the stage times above, the current flow comes to
about 7 h 40 min from an empty build folder (16 minutes to placement and
106.5 minutes of detailed route from run 027, 40 minutes of sign-off from
run 026), and with line F's repair times to about 6 h 35 min: both over
release 1.0's 6 h 03 min. The two detailed routes (106.5 and 91.1 minutes,
each pass of the router over the whole die taking 20 to 27 minutes however
few nets it has to mend) are now the larger part of the run.

Sign-off on line D's database: **SIGNOFF FAIL**, 26 checks pass; slack
fails (setup -12.3 ps at SS on 14 endpoints; hold -4.9 ps at FF on 8, in both
modes, worst ``misr[2].bank.signature[0]`` to the scan input of
``compare.golden_tap[0].golden_pair[0].golden_half[0].value[44]``) and
electrical fails (4 data pins over 70 ps at SS, worst 72.7 ps at
``wire49180/A``), the figures of run 023's database. Sign-off took about 46
minutes (08:18 to 09:04) beside the other runs.

Line G is line D again after commit 4c4d939, whose route allowance covers
every register below a clock net that the ECO changed: the ECO marked 1,483
launch registers and 58 capture registers, its useful skew ran five rounds,
and its setup repair read -2.5 ps at SS, TNS -12.1 ps, with the 10 ps
allowance in those registers' uncertainty (hold +2.3 ps at SS, +2.0 ps at
FF); 440 cells changed and 815 nets were opened, in 31.2 minutes. Its route
had not finished when the session's runs were ended, so the allowance is
not yet judged on a routed database.

CI (``.ci/run`` on a clean clone of commit 0ab254b, with an empty HOME and
only the PATH) passed in 710 s beside line G's route.
