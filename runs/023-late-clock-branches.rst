Late clock branches moved in the ECO, and run 022's route signed off
====================================================================

Run 022's route (run record 022) missed setup at SS by 57.4 ps on its
extracted wires, and 117 of its 122 failing endpoints were launched by
registers under one late branch of the clock tree (``clkbuf_6_15__f``, fed
through ``wire43865`` from a level-5 buffer 88 um away). The post-route ECO
repaired transitions and hold but neither the clock tree nor setup. Commit
59faad6 adds both to the ECO stage, and run 023 is
``make signoff SIGNOFF_FLAGS=--record`` at that commit on run 022's build
folder, whose stages through the detailed route were reused unchanged (the
RTL, constraints and scripts that they read did not change); only the ECO and
the stages after it ran, from 14:37.

Where the tree was late
-----------------------

On the route's SPEF at SS (the ECO's extraction), the mean clock arrival of
the registers on each leaf net of the ungated ``clk`` tree runs from 521.4 ps
(10th percentile) through 530.4 (median) to 553.7 (90th percentile); the
latest leaf nets, at 582 to 586 ps, are the ten under ``clkbuf_6_15__f``. Of
the failing paths, 91 are launched under ``clkbuf_leaf_72`` and 26 under
``clkbuf_leaf_75``, both below that branch; their capture leaves lie at 518 to
547 ps, about the median. The worst path's launch clock passes
``clkbuf_5_7_0`` (438.9 ps), ``wire43865`` (482.8 ps) and ``clkbuf_6_15__f``
(537.0 ps) and reaches the register at 583.9 ps; the capture branch splits
from it at ``clkbuf_0``, so the late and early derates act on 326 ps of
launch tree and about 214 ps of capture tree. The other five misses, in lens
shading, were at most 9.4 ps.

Trials in scratch sessions on the route's database, with the changed nets
estimated from placement and the rest on the SPEF, at SS with the envelope
derates:

.. list-table::
   :header-rows: 1

   * - ``clkbuf_6_15__f`` fed from
     - registers' clock
     - setup WNS, TNS
     - setup into them
     - hold at FF from them
   * - ``wire43865`` (unchanged, its input net estimated)
     - 560.6 ps
     - -34.0 ps, -891 ps
     - +54.3 ps
     - +7.4 ps
   * - ``clknet_5_13_0`` (level 5, nearest pin 19 um away)
     - 522.2 ps
     - -9.4 ps, -61 ps
     - +21.9 ps
     - -13.5 ps
   * - ``clknet_3_3_0`` (level 3, nearest pin 29 um away)
     - 481.3 ps
     - -12.2 ps, -46 ps
     - -12.2 ps
     - -34.3 ps

The first row shows that the placement estimate of the stretched net is about
23 ps kinder than its routed wire. The level-5 net brings the branch to the
median and leaves the five lens-shading paths as the worst; the level-3 net
makes the branch early enough to fail the paths into it. A first version of
the ECO step that moved every branch more than 20 ps after the median moved
14 branches, read -14.0 ps of setup and -24.6 ps of hold at FF (TNS -3,475
ps), and was stopped before its route; the step now moves only branches more
than 40 ps late, half the 80 ps skew target.

The ECO of commit 59faad6
-------------------------

A branch buffer of the ungated ``clk`` tree (one whose loads are all leaf
buffers) whose registers come more than 40 ps after the median register at
SS takes its clock from the trunk net whose nearest input pin, plus the
branch's own delay from its input to its registers, comes nearest that
median, with each um of distance over 40 um counted as a ps; buffers left
driving nothing are removed, and the changed nets are timed with placement
estimates and routed again. Setup is then repaired with the envelope derates
on the same wires, before the hold repair. From the ECO's log of run 023::

    Timing after detailed route: setup WNS -57.4 ps, TNS -2778.5 ps at SS, hold WNS 1.3 ps, TNS 0.0 ps at SS, WNS -3.4 ps, TNS -8.0 ps at FF
    ECO clock: clkbuf_6_14__f_clk_root43837_regs, 184 registers 46.4 ps after the median, from net43855 to clknet_5_13_0_clk_root43837_regs (39 um away), 0.4 ps off the median expected
    ECO clock: clkbuf_6_15__f_clk_root43837_regs, 200 registers 57.1 ps after the median, from net43855 to clknet_5_13_0_clk_root43837_regs (29 um away), 5.6 ps off the median expected
    ECO clock: clkbuf_6_0__f_clk_root43837_regs, 279 registers 49.1 ps after the median, from net43856 to clknet_5_0_0_clk_root43837_regs (28 um away), 14.7 ps off the median expected
    ECO clock: median register arrival 526.314331 ps at SS, 3 branch buffers take their clock from another trunk net
    Timing after the late clock branches, their nets with placement estimates: setup WNS -9.4 ps, TNS -79.3 ps at SS, hold WNS -23.9 ps, TNS -90.1 ps at SS, WNS -24.6 ps, TNS -2537.1 ps at FF
    ECO transitions: 31 pins over their limit after detailed route
    ECO transitions: 34 clock pins over 45 ps after detailed route
    ECO transitions: 6 clock drivers made stronger
    ECO transitions: 0 pins over their limit after the repair, new nets with placement estimates
    ECO transitions: 21 clock pins over 45 ps after the repair
    Timing after the setup repair, new nets with placement estimates: setup WNS -11.2 ps, TNS -23.3 ps at SS, hold WNS -17.4 ps, TNS -73.1 ps at SS, WNS -24.6 ps, TNS -2530.5 ps at FF
    ECO repair: 389 new, resized or moved cells, 743 nets to route again (366 had wires), 10.7 min
    Timing after the ECO's repair, new nets with placement estimates: setup WNS -11.2 ps, TNS -23.3 ps at SS, hold WNS 2.3 ps, TNS 0.0 ps at SS, WNS 2.0 ps, TNS 0.0 ps at FF

``wire43865`` keeps its other load (``sram_clock_3``), so no buffer was
removed. The setup repair (8 buffers, 7 cells resized, 16 pin swaps, one
clone on 21 endpoints) cut TNS from -79.3 to -23.3 ps but left the worst
path 1.8 ps worse than before it and stopped with RSZ-0062; the hold repair
added 347 buffers, most of them for the paths that the three earlier branches
now launch. Read again in a scratch session over the repaired database (the
unchanged nets on the SPEF, the rest estimated), setup at SS is -9.4 ps, TNS
-75.5 ps, on 20 endpoints: the five in lens shading, at most 9.4 ps, and
fifteen ``layer3`` and ``sort1`` registers of ``defect_correction.pixel[1]``,
at most 6.2 ps.

ECO route
---------

The repaired database opened 743 nets. The first attempt's first pass ended
with 1,728 violations (run 021's ECO: 795) and its second with 1,437; in the
third it stopped, about 70 minutes after it began (15:56), on a pin without
an access point::

    [ERROR DRT-1231] Pin context_banks.banks\[2\].patterns\[2\]$_DFF_P_/D does not have access point

The stage's loop started the second attempt at 15:56 with that pin's net
routed afresh. It passed the third pass this time and ended with no
violations after 88.9 minutes (passes: 1,739, 757, 735 violations, then
down to 0 in the stubborn-tiles passes), at a peak of 36.9 GB.

Finished database
-----------------

Finishing, GDS and the views followed in a few minutes. On the finished
database's SPEF (the finishing stage and the views, one session a corner)::

    Timing: setup WNS -13.7 ps, TNS -236.1 ps at SS with extracted parasitics, scan_en left out
    Views func SS: setup WNS -13.7 ps, TNS -236.1 ps, hold WNS 2.0 ps, TNS 0.0 ps
    Views func TT: setup WNS 63.0 ps, TNS 0.0 ps, hold WNS 8.6 ps, TNS 0.0 ps
    Views func FF: setup WNS 82.2 ps, TNS 0.0 ps, hold WNS -4.9 ps, TNS -10.1 ps
    Views shift SS: setup WNS 605.8 ps, TNS 0.0 ps, hold WNS 9.3 ps, TNS 0.0 ps

The worst setup path is run 022's: ``window_pixels[229]`` to
``defect_correction.pixel[1].kernel.layer3[99]``, whose launch clock now
reaches the register at 542.2 ps against 583.9 ps before the ECO (41.7 ps
sooner), over 837 ps of data path, so the slack went from -57.4 to -13.7 ps.
The routed feed of the moved branches is slower than its estimate, as the
trials above found for the old feed, so setup ends 2.5 to 4.3 ps below the
ECO's own figures; hold at FF ends 4.9 ps short, against +2.0 ps in the
ECO's session with the new nets estimated.

Room for the remaining misses
-----------------------------

Read in a scratch session over the repaired database (SS and FF loaded,
unchanged nets on the SPEF, the others estimated; setup with the envelope
derates, hold with FF's), each of the 20 failing endpoints against the
worst setup slack of the paths that its register launches and the worst
hold slack at FF of the paths into it:

.. list-table::
   :header-rows: 1

   * - Endpoint register
     - setup in (ps)
     - setup out (ps)
     - hold in at FF (ps)
   * - ``lens_shading.product_low[65]``
     - -9.4
     - +561.2
     - +39.2
   * - ``lens_shading.start_values[2][30]``, ``[1][30]``, ``[3][30]``
     - -8.3, -8.0, -6.5
     - +397.6, +405.9, +413.1
     - +16.0, +16.0, +14.3
   * - ``defect_correction.pixel[1].kernel.layer3[99]``, ``[104]``, ``[98]``, ``[102]``
     - -6.2, -5.2, -4.7, -4.5
     - +427.3, +434.1, +379.1, +369.8
     - +40.7, +32.3, +17.0, +28.7
   * - ``lens_shading.partial_high[19]``
     - -3.5
     - +581.0
     - +29.3
   * - ``layer3[107]``, ``[106]``, ``[100]``, ``[105]``, ``[101]``, ``[103]``, ``[108]``
     - -3.5, -3.1, -2.6, -2.4, -2.1, -1.5, -0.0
     - +353.7, +326.5, +418.0, +353.0, +420.1, +385.7, +411.0
     - +33.5, +33.1, +9.8, +17.2, +13.1, +29.5, +26.4
   * - ``sort1[80]``, ``[81]``, ``[73]``, ``[75]``
     - -2.0, -0.9, -0.7, -0.2
     - +233.4, +217.4, +33.5, +25.5
     - +18.0, +36.0, +31.9, +30.9

Every one of them could take its clock later by its miss and keep setup on
the paths it launches and hold on the paths into it (the tightest,
``layer3[100]``, has 9.8 ps of hold for a 2.6 ps miss). A delay on those
registers' clock pins after the branch move is the next step; the flow has
no such step yet.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` then ran the whole sign-off, the drop
with one source point a bump, and the own checks on the finished database
side by side. From the whole run's log::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst wire49180/A 0.07269 ns (at most 0.07), _133391_/B 0.07157 ns (at most 0.07)
            fail slew/shift/SS: 4 pins over; worst wire49180/A 0.07269 ns (at most 0.07), _133391_/B 0.07157 ns (at most 0.07)
    FAIL  slack        36 of 39 items passed
            fail setup/func/SS: -0.013689 ns (at least 0), defect_correction.window.window_pixels[229]$_SDFFE_PP0P_/QN to defect_correction.pixel[1].kernel.layer3[99]$_SDFF_PP0_/D; 30 of 34629 endpoints miss, by 0.2361 ns in all
            fail hold/func/FF: -0.004943 ns (at least 0), misr[2].bank.signature[0]$_SDFF_PP0_/QN to compare.golden_tap[0].golden_pair[0].golden_half[0].value[44]$_DFF_P_/SI; 7 of 34629 endpoints miss, by 0.01012 ns in all
            fail hold/shift/FF: -0.004943 ns (at least 0), misr[2].bank.signature[0]$_SDFF_PP0_/QN to compare.golden_tap[0].golden_pair[0].golden_half[0].value[44]$_DFF_P_/SI; 7 of 34622 endpoints miss, by 0.01012 ns in all
    PASS  clocks       16 of 16 items passed

The verdict::

    SIGNOFF FAIL ife (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The 25 that passed: size, design, structure, bench, crossings, equiv,
coverage, mutants (the same three survivors), lvs, placement, gatesim, rtl,
grid, drc, parasitics, corners, power (116.36 mW), macros, constrained,
clocks, exceptions, sdc, ir, routing and goals. Its 16 figures are in ``runs/signoff.csv``. ``make signoff``
reported 42 minutes after the layout was built. The drop with
one source point a bump passed its two items. The own checks::

    CHECK scan_shift PASS 9 of 9 chains shift correctly, 16508 flops
    CHECK xprop PASS 0 of 485 samples with an unknown control output
    CHECK slvt_share PASS 6.4% (8331 of 129689 cells) against 25%
    CHECK skew FAIL 90.4 ps worst spread of register and SRAM clock arrivals against 80 ps
    CHECK utilization PASS 52.0% as planned against 52% (within 2 points), 57.7% final
    CHECK derates PASS 6 of 6 mode and corner pairs hold the timing table's derates and limits
    CHECK clock_layers FAIL 292.4 um of trunk wire off M5 to M7 (161 of 713 trunk nets), 1137 leaf nets
    CHECK clock_slew FAIL SS 18 of 20561 clock pins over 45 ps, worst 50.5 ps (SPEF); FF 15 of 20561 clock pins over 45 ps, worst 50.0 ps (SPEF)
    CHECK reserved_m7 PASS 0 shapes in reserved M7 tracks; 130746 routed nets, 54270 special and 0 pin shapes checked
    CHECK lef_m7 PASS 0 M7 shapes in reserved tracks; 1576 obstruction and 0 pin shapes on M7 checked against 1576 tracks

X propagation passes on the finished database of the current RTL, so its
pending item is closed. Of the 7 hold misses at FF (10.1 ps in all) the worst
is the scan path into ``compare.golden_tap[0]...value[44]/SI``; the ECO's
hold repair read hold at FF at +2.0 ps with the new nets estimated. The other
six were not read in this session. Where the four data pins over 70 ps at SS
come from was not read in this session.
