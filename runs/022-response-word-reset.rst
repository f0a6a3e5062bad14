Response word reset at power-up, and the layout rebuilt
=======================================================

Run 021's netlist failed the own X-propagation check: scan stitching ended
chain 7 on ``compare.response_data[12]``, which the RTL of run 021 no longer
reset, so ``scan_out[7]`` was unknown after reset in the four-state
simulation. The response word has to outlive a main reset alone, because the
safety port sees that reset two ``sclk`` edges late and can still take the
word offered before it. Commit b29985a therefore clears the word and its last
flag only while both resets are asserted, as at power-up, which is how the
alarm handshake is reset, and loads it under one signal beside its own
register. Nothing else in the RTL, the constraints or the flow changed, but
the netlist changes, so run 022 rebuilds the layout from synthesis on a clean
clone with an empty build folder.

Bench of the current RTL
------------------------

``signoff run signoff/ife.toml --only lock,design,bench,mutants,coverage`` and
``make port-bench`` at b29985a::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_frame_cycles=789504 bench_max_selftest_cycles=4139 bench_alarm_cycles=20,
             lines 98.9%, branches 98.6%, mutants 28 of 30, control 19 of 20
    port testbench: 510 trials, 0 failed

The survivors are the three that ``doc/verification.rst`` lists: the window's
reset condition stuck at 0, a constant bit of the output stage's reset
branch, and the end-of-segment bit in the noise filter window's final-beat
test (mutant 108 in this draw, 109 in run 021's).

The X-propagation check on the scan stage's netlist of this run
(``make check-xprop CHECK_DB=<the scan stage's database>``, an early look
before the layout)::

    CHECK xprop PASS 0 of 485 samples with an unknown control output

Chain 7 still ends on the response word (``compare.response_data[16]``),
which synthesis now maps to flops with a synchronous reset and an enable.

ECO route: where the time goes
------------------------------

Run 021's ECO had changed 53 cells and opened 106 nets. Its route's second
attempt, cut short by the end of the last session, was started again by hand
at 02:42 from the repaired database, with the net of the first attempt's pin
routed afresh, as the stage's loop does. Like the first, it took about an
hour and stopped in the third pass, on another pin without access point
(``[ERROR DRT-1231] Pin
compare.golden_tap[2].golden_pair[0].golden_half[0].value[57]/SI does not
have access point``), so run 021 still has no database after its ECO. Neither
pin's cell is within 2 um of a changed cell. In both attempts the router's
first pass over the repaired database ended with 795 violations (M2 spacing
475, M1 spacing 247) and the second with 729. Its pin access in the ECO
session found the same access points as in the route stage (955 unique
instances, 22,655 valid via access points, no pin without one).

A trial removed, besides the opened nets, the wires of the 126 further nets
that run on M1 or M2 over a changed cell or within one M2 pitch of it, on the
guess that the new cells clash with wires laid before them. Its first pass
ended with 998 violations instead of 795, so the guess is wrong, and the
trial is not in the flow. The cause of the violations and of DRT-1231 is not
known; the ECO stage's retry loop stays as it was.

Layout
------

Run 022 is ``make gds views`` on a clean clone of commit b29985a with an empty
build folder, started at 02:41.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Result
   * - synthesis to scan
     - 02:46
     - 5 min
     - 99,876 cells (run 021: 100,268); die 302.56 x 201.69 um, 52.1% as planned; 16,508 scan flops
   * - placement
     - 03:10
     - 24 min
     - WNS -47.4 ps at SS with ideal clocks (run 021: -75.2 ps)
   * - clock tree
     - 03:44
     - 34 min
     - skew 60.6 ps at SS (run 021: 80.9 ps), 5 clock pins over 45 ps at SS, worst 46.8 ps; setup -52.6 ps at SS after the stage's repair (run 021: -1.9 ps)
   * - global route and repair
     - 05:42
     - 118 min (repair 116.0 min)
     - no overflow; setup -73.7 ps, TNS -4,715 ps at SS; hold +12.6 ps at SS, +0.4 ps at FF; 10,527 repair cells
   * - detailed route
     - 07:19
     - 101.9 min
     - 0 violations, peak 37.0 GB (16,228 violations after the first pass)
   * - ECO: extraction and repair
     - 07:33
     - 7.7 min repair
     - on the extracted wires: setup -57.4 ps, TNS -2,779 ps at SS; hold +1.3 ps at SS, -3.4 ps at FF; 31 data pins over their limit and 35 clock pins over 45 ps; after the repair 0 data pins over (estimates), 21 clock pins still over 45 ps, 7 clock drivers made stronger; 157 cells changed, 312 nets to route again
   * - ECO: detailed route
     - not ended in this session
     - 
     - 

Placement and the clock tree ran beside the retried ECO route of run 021, and
global route beside the trial above, and took longer than in run 021 (12, 15
and 102 minutes).

Setup at the clock tree and at global route
-------------------------------------------

Run 021 met setup to within 3.8 ps at global route; run 022 misses by 73.7 ps,
on 45 endpoints of the defect-correction kernels (the worst 20 in
``defect_correction.pixel[1].kernel``, ``layer3`` and ``sort1``). The worst
path, with global-route parasitics and the envelope derates, runs from
``defect_correction.window.window_pixels[229]`` through 29 cells of the
sorting network (854 ps of data path, already in SLVT) to
``defect_correction.pixel[1].kernel.layer3[99]``. Its launch clock arrives at
627.5 ps and its capture clock at 467.3 ps (plus 48.5 ps of reconvergence
pessimism removed): the launch register hangs under
``clkbuf_5_7_0_clk_root43837_regs``, a wire buffer (``wire43865``, 43.8 ps)
and ``clkbuf_6_15__f_clk_root43837_regs`` (55.6 ps), while the capture branch
has no wire buffer. The same path read -53.7 ps on the clock-tree database
with placement estimates, where ``wire43865`` already stood, so the skew comes
from the tree as built, not from the global route. On the clock-tree
database that branch doubles back: the left half's tree runs from
``clkbuf_1_0_0`` (115.3, 94.0) out to ``clkbuf_3_1_0`` (82.8, 43.2) and
``clkbuf_5_7_0`` (82.8, 48.6), whose only load, ``clkbuf_6_15__f`` with ten
leaf buffers, stands at (132.4, 86.7), about 88 um back towards the centre,
with ``wire43865`` between them. The capture branch's buffers stay within
about 20 um of one another (``clkbuf_3_4_0`` at (166.7, 102.3) to
``clkbuf_leaf_534`` at (166.8, 102.1)).

``clkbuf_6_15__f`` drives only leaf buffers, so the clock-tree stage's step
that moves such a branch buffer to the middle of its leaf buffers when it
stands more than 20 um away (kept since leaves fed over 60 um came 40 ps late
with 110 ps transitions) put it there, and the long run became its input
net, which the later repair of tree nets over 60 um split with
``wire43865``. Either way the tree builder assigned ten leaf clusters around
(132, 87) to a level-5 branch point some 88 um away, and nothing after it
balances the extra wire and repeater against the other branches. This is the
same late tail that keeps skew over 80 ps (``signoff/pending``, skew); here
it lands on paths with no slack to give. Not mended in this run. The tree's spread of 60.6
ps between the earliest and latest register at SS, stretched by the late and
early derates, is more than this path's 854 ps of logic can absorb, and
neither the repair after the tree nor the one at global route could take it
back by sizing.

After the route
---------------

The route stage's summary finds no M7 shape on a reserved track, and counts
166.8 um of trunk wire on M2, 436.1 um on M3 and 496.0 um on M4, pin access
included; the own check ``clock_layers``, which leaves pin access out, was
not run on this database. The own X-propagation check
on the routed netlist (``make check-xprop CHECK_DB=<the route stage's
database>``) passes::

    CHECK xprop PASS 0 of 485 samples with an unknown control output

On the extracted wires setup at SS is -57.4 ps, 16 ps better than at global
route and still short on the same kernel paths; the ECO repairs transitions
and hold, not setup, so the block cannot pass sign-off's slack item from
this route. The ECO's clock-pin repair left 21 of 35 clock pins over 45 ps
(run 021: 2 of 9), and the late branch of the clock tree carries one of
them (``wire43865``, made a BUFx16f for ``sram_clock_3/A`` at 45.2 ps). The
ECO's route was still running when this record was written; no database after
it, and no sign-off run, exists for run 022.

Room for the capture clocks
---------------------------

On the route's SPEF at SS with the envelope derates (the ECO's extraction),
122 register endpoints miss setup: 65 in ``defect_correction.pixel[1]``, 52 in
``pixel[3]`` and 5 in ``lens_shading`` (at most 9.4 ps). For each, the worst
setup slack of the paths that the same register launches was read as well.
For 115 of the 122 it exceeds the miss (for the ``layer3`` registers by 300
to 500 ps), so a later capture clock on those registers would pay for the
miss; for 7 ``sort1`` registers of ``pixel[1]`` (``sort1[29]``, ``[30]``,
``[70]``, ``[71]``, ``[73]``, ``[74]`` and ``[75]``) it does not (for example ``sort1[74]``:
-48.8 ps in, +21.1 ps out), and those need the launch branch sooner as well.
The flow has no such step; this reading is where a mend can start.
