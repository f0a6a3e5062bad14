Release 2.0: the release run on the database of run 025
=======================================================

Run 026 is ``signoff run signoff/ife.toml --release --out`` (a folder of its
own outside the build folder) at commit d658418, on the build folder of run
025 (run record *Useful skew with the route's allowance, on run 024's first
pass*): the finished database of ``make signoff SIGNOFF_FLAGS=--record`` at
commit a63b317, the current RTL of commit b29985a. Between run 025 and this
run only documents changed, and ``runs/signoff.csv``, the hand-off notes and
the integration tables were written from run 025. It started at 05:30 and
gave its verdict at 06:10 (40 minutes, 8 threads for the tools that take
them).

Verdict
-------

The release bars count the pending list as failures: nothing may be open.
The tool's last lines::

    PASS  routing      6 of 6 items passed, 2386 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_frame_cycles=7.895e+05 bench_selftest_cycles=4139 bench_alarm_cycles=20 synth_cells=99864 die_area_um2=61024 core_area_um2=58864 cell_area_um2=17592 wire_length_um=6.9188e+05 power_mw=116.46 period_ns=0.943 setup_slack_ns=0.005409 hold_slack_ns=0.00073 timed_endpoints=69484 exceptions=16 excepted_endpoints=208 max_delays_ns=0.943
    SIGNOFF PASS ife: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of run 025 passed again, with the same figures (``record``: 18
of 18 figures within 2% of ``runs/signoff.csv``). The checks not applicable:
no view is listed as rebuilt, no part of the layout is frozen, the kit has no
antenna rules, the block has no hardened sub-block, and the configuration
lists no planted fault of its own. The rows of ``signoff/pending`` name the
project's own checks (skew, clock layers, clock slew at SS and FF), which
are not items of ``signoff``; they stay open, and the README lists them.

Passed, in the order of the run (seconds from its start): lock 0, size 39,
bench 75, structure 78, design 79, coverage 186, crossings 237, equiv 245,
mutants 460, grid 846, gatesim 898, rtl 1060, placement 1098, macros 1100,
drc 1102, parasitics 1182, electrical 1182, slack 1185, corners 1186, power
1224, lvs 1262, clocks 1573, constrained 1573, exceptions 1573, sdc 1573, ir
1844, routing 2386, goals, record.

An earlier release run at commit b595c31 on the same database (04:47 to
05:30) gave the same verdict and figures; the README and ``signoff/pending``
were edited while it ran, so this run at a clean commit is the one recorded.

Hand-off views of the same database
-----------------------------------

``make handoff`` at commit b595c31 on the same build folder collected the
views of run 025 with the GDS, both netlists and the SPEF into
``build/handoff``; the abstract's check on the copy::

    CHECK lef_m7 PASS 0 M7 shapes in reserved tracks; 1576 obstruction and 0 pin shapes on M7 checked against 1576 tracks

Each Liberty view was written in a session of its own. As a reading of the
written views (not a check of the project): the first entry of the rise
delay from ``clk`` to ``pix_out_valid`` is 856.8 ps at SS, 625.7 ps at TT and
494.1 ps at FF, so the fast view carries the fast corner's clock-to-output.

Open
----

Of the three conditions under which the block is done, the sign-off verdict
and the reserved M7 tracks hold; the clock-layer report does not (299.0 um
of trunk wire off M5 to M7 on 160 of 719 trunk nets). Skew (109.0 ps against
80 ps) and the clock transition at SS and FF (18 and 12 pins over 45 ps) are
open in the project's own checks, and ``make signoff`` from an empty build
is estimated at about 7 h 30 min against five hours.
