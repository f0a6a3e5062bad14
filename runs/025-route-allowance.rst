Useful skew with the route's allowance, on run 024's first pass
==============================================================

Run 024 (run record 024) missed setup at SS by 0.45 ps on one endpoint,
from ``defect_correction.pixel[1].kernel.sort1[74]`` to ``element5[5]``:
the second ECO pass had delayed ``sort1[74]`` by 24.0 ps and estimated 5.3
ps left on the paths that it launches, and the route took the rest.

What the route took
-------------------

Two scratch sessions read run 024's second pass before and after its route:
its repaired database with the changed nets estimated as the pass estimates
them, and its finished database with its SPEF, both under the envelope's
derates. Of the 16,516 registers, the 38 that the pass delayed took their
clock 5.3 to 9.9 ps later at SS on the route than on the estimate; about 130
others, the registers beside them on the leaf nets that the pass routed
again, 2 to 7 ps later; the rest within 1.4 ps either way. Of the 162
endpoints under 20 ps of setup slack in both sessions, 25 lost more than 1
ps, all of them launched by ``sort1[74]`` (13 in ``element5``, 12 in
``element2``, 10.1 ps each). On the routed wires ``sort1[74]``'s buffer took 28.6 ps where
the pass had measured 24.0. The worst hold at FF, +0.44 ps, is on the scan
input of ``layer3[109]``, a delayed register, so the route ate into hold on
that side too. The same sessions showed two faults of the step: a later
buffer was judged with the probe's delay (20.2 ps) where others measured up
to 24.0 ps, and hold at SS was judged against the buffer's delay at FF's
early edge, where the capture clock of a hold check at SS is the late one.

The change
----------

Commits f69ded4 and a63b317 change ``flow/scripts/useful_skew.tcl`` alone,
so only the second pass runs again:

- an allowance of 10 ps for the route, from the figures above. Every
  register that captures a path, with less than 23 ps of setup slack, from
  a register on a clock net that the pass changed takes that much more setup
  uncertainty for the rest of the session, so the next round and the setup
  repair read those paths as the route would leave them. The registers on a
  changed clock net take the allowance scaled to FF's early edge (5.0 ps)
  as more hold uncertainty in the hold repair. A clock pin's own
  uncertainty replaces the clock's for both kinds, and a kind left unset
  counts as zero: a scratch session that set only the hold kind on 200 pins
  read setup 14.7 ps better, so both kinds are set on every pin;
- a register takes a buffer where the worse of its input slack and its
  launched slack (the latter with the allowance on every path that does not
  carry it yet) gains at least 3 ps. A launched path may then come out short,
  and a later round delays its capture register in turn; the rounds rise
  from four to six;
- later candidates are judged with the largest delay measured so far, and
  hold at SS with the late delay.

Run 025
-------

``make signoff SIGNOFF_FLAGS=--record`` at commit a63b317 on a copy of run
024's build folder. The first pass's inputs did not change, so its stages
stood; the second pass, its layout stages and sign-off ran again (2 h 42 min
in all, 01:56 to 04:38, peak 37.7 GB).

The second pass's repair (18.6 minutes) put 62 buffers in front of the clock
pins of 56 registers in five rounds (1, 33, 10, 9 and 9 buffers). The first
three rounds delayed much what run 024's did. ``sort1[71]``, ``sort1[74]``
and ``sort1[75]`` were held back in round 2, with the allowance counted on
their launched paths, and delayed in round 3, where the worse side gained
3 ps or more while their paths into ``element2`` and ``element5`` came out
short; 26 registers then captured paths at risk from the 200 on changed
clock nets, and rounds 4 and 5 delayed 18 registers of ``element2`` and
``element5`` in turn. ``sort1[73]`` stayed 0.6 ps short of the 3 ps sought,
and the setup repair found nothing below zero. With the
allowances in the uncertainty, the pass read setup +2.4 ps at SS and, after
its hold repair (29 buffers), hold +4.8 ps at SS and +2.0 ps at FF; 94 cells
changed and 140 nets were routed again. The route was clean at its first
attempt (83.4 minutes, peak 36.9 GB; 641 violations after the router's first
pass, 0 after the sixth). The whole ``eco2`` stage took 104 minutes.

The same two scratch sessions on this run's second pass: the 56 delayed
registers took their clock 3.1 to 9.9 ps later on the route than on the
estimate, and 229 other registers more than 1.5 ps later (at most 7.4 ps).
Of the 149 endpoints under 20 ps of setup slack in both sessions, 11 lost
more than 1 ps, at most 9.75 ps (``lower_median3[6]`` and ``[7]``), so the
10 ps allowance held.

Sign-off: **SIGNOFF PASS**, 28 checks pass (frozen, antenna, rebuilt,
levels, faults and record not applicable). ``runs/signoff.csv`` holds its
figures:

- setup at SS +5.4 ps (function mode, ``sort1[74]/QN`` to
  ``element5[6]/D`` in ``defect_correction.pixel[1]``); TT +191 ps and FF +242
  ps; the shift mode +606 ps at SS;
- hold +0.73 ps at FF (``misr[3].bank.signature[47]`` to the scan input of
  ``compare.golden_tap[2].golden_pair[0].golden_half[0].value[16]``, both
  modes), +4.5 ps at SS, +9.6 ps at TT;
- no data pin over 70 ps at any corner (worst 69.6 ps at SS);
- clock pins at TT within 45 ps (worst 33.9 ps); port skew 20.9 ps at SS
  against 47.2 ps.

The views stage read setup +5.4 ps and hold +4.5 ps at SS, hold +0.7 ps at
FF in the function mode.

The project's own checks on the same database: scan shift (9 of 9 chains),
X propagation (0 of 485 samples), SLVT share (6.4%), utilization (52.0% as
planned, 57.7% final), derates, reserved M7 tracks and the abstract's M7
pass. Three fail, each a pending item: skew 109.0 ps against 80 ps (the 56
registers delayed on purpose count in the spread), 299.0 um of trunk wire
off M5 to M7 on 160 of 719 trunk nets, and clock pins over 45 ps: 18 of
20,685 at SS (worst 49.6 ps) and 12 at FF (worst 48.7 ps).

Next
----

The layout signs off. The open items are the own checks above and the run
time: the default ``make signoff`` from an empty build runs both ECO passes
(about 7 h 30 min on this machine, over the five-hour target). The skew
check does not report the tree's spread apart from the registers delayed on
purpose. The clock pins over 45 ps at SS are inputs of branch buffers whose
drivers are the strongest that the ECO offers; splitting their nets belongs
to the clock-tree stage, which needs a new layout.
