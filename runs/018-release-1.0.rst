Release 1.0: the release run on the database of run 018
=======================================================

Run 019 is ``signoff run signoff/ife.toml --release --out build/signoff/release``
at commit 01cdfbb, on the build folder of run 018 (run record *The post-route
ECO repairs transitions*): the finished database of ``make signoff`` at commit
f700ca3, on the route of run record 016 taken through the post-route ECO. No
file that the run reads changed between run 018 and this run. It started at
05:07 and gave its verdict at 05:49 (42.7 minutes, 8 threads for the tools
that take them).

Verdict
-------

The release bars count the pending list as failures: nothing may be open. The
tool's lines, with the pending reason that it appends to each failing item
cut short here (it is the row of ``signoff/pending``):

::

    FAIL  clocks       14 of 16 items passed, 1581 s
            fail slew/func/TT: 63.435 ps (at most 45), context_banks.banks[1].gain_b[23]$_DFF_P_/CLK; 10 of 16512 pins over [open: ...]
            fail slew/shift/TT: 63.435 ps (at most 45), context_banks.banks[1].gain_b[23]$_DFF_P_/CLK; 10 of 16512 pins over [open: ...]
    PASS  routing      6 of 6 items passed, 2545 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_frame_cycles=7.895e+05 bench_selftest_cycles=4197 bench_alarm_cycles=20 synth_cells=1.0078e+05 die_area_um2=61351 core_area_um2=59185 cell_area_um2=17675 wire_length_um=6.946e+05 power_mw=116.47 period_ns=0.943 setup_slack_ns=0.011609 hold_slack_ns=0.00185 timed_endpoints=69470 exceptions=16 excepted_endpoints=208 max_delays_ns=0.943
    SIGNOFF FAIL ife (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that passed in run 018 passed again, with the same figures
(``record``: 18 of 18 figures within 2% of ``runs/signoff.csv``). The only
failure is the clock transition at TT that run 018 listed as open, so the
verdict differs from run 018's SIGNOFF OPEN only in that the release does not
accept the open item. The checks not applicable: no view is listed as
rebuilt, no part of the layout is frozen, the kit has no antenna rules, the
block has no hardened sub-block, and the configuration lists no planted fault
of its own.

Passed, in the order of the run (seconds from its start): lock 0, size 34,
structure 55, bench 56, design 88, coverage 149, crossings 160, equiv 164,
placement 244, mutants 280, grid 720, gatesim 747, lvs 810, rtl 814, drc 961,
parasitics 1191, electrical 1192, slack 1193, corners 1193, power 1270, macros
1507, exceptions 1581, constrained 1581, sdc 1581, ir 1838, routing 2545,
goals, record.

Hand-off views of the same database
-----------------------------------

``make handoff`` at commit 01cdfbb on the same build folder, at 05:50, found
the views of run 018 current (their inputs unchanged) and collected them with
the GDS, both netlists and the SPEF into ``build/handoff``; its last lines::

    CHECK lef_m7 PASS 0 M7 shapes in reserved tracks; 1580 obstruction and 0 pin shapes on M7 checked against 1580 tracks
    Hand-off notes: 16 views, CHECK lef_m7 PASS 0 M7 shapes in reserved tracks; 1580 obstruction and 0 pin shapes on M7 checked against 1580 tracks

Each Liberty view was written in a session of its own. As a reading of the
written views (not a check of the project): the first entry of the rise
delay from ``clk`` to ``pix_out_valid`` is 930.7 ps at SS, 681.2 ps at TT and
539.7 ps at FF, so the fast view carries the fast corner's clock-to-output.

What release 1.0 is
-------------------

Release 1.0 is the database of run 018 with this run's verdict: not signed
off. The misses, each on ``signoff/pending`` with three attempts, are:

- Clock transitions (``signoff``'s ``clocks``): 10 of 16,512 clock pins over
  45 ps at TT, worst 63.4 ps at ``context_banks.banks[1].gain_b[23]``; SS and
  FF pass. The pins lie on three gated leaf nets of the context banks whose
  global-route guides detour where M2 to M4 are full (run record 017).
- Skew (own check): 105.8 ps at SS against 80 ps, from the late tail behind
  the clock gates of the context banks and MISRs.
- Clock layers (own check): 317.2 um of trunk wire off M5 to M7 on 158 of 815
  trunk nets, runs that the detailed router lays on M4 beneath M6 guides.

Closed in this release: setup and hold in both modes at every corner (+11.6 ps
of setup at SS, +1.8 ps of hold at FF), data transitions, drc, lvs, the
static drop, the reserved M7 tracks in the layout and in the abstract, and
every other check of ``signoff``.
