First full pass of the frozen RTL
=================================

The frozen RTL (commit e384ed4) was built with ``make route THREADS=8`` from
an empty build folder on a fresh machine, with the flow scripts of commit
2ba7d7a, then finished without the post-route ECO and signed off whole with
``make -j4 signoff ECO=0 SIGNOFF_FLAGS=--record`` (flow of commit 1736312).

Synthesis and the stages to the clock tree
------------------------------------------

Synthesis on this machine (Yosys 0.69, OpenROAD 26Q2) gave 100,792 cells and
14,602 um2 of standard cells after scan, against 101,134 cells and 14,637 um2
at the freeze. The floorplan keeps the outline derived in ``doc/plan.rst``
(utilization 52.0%). The scan stage stitched nine chains (eight of 2,056 or
2,057 flops on ``clk``, one of 53 on ``sclk``), and the clock-tree stage gave
exactly the figures of run record 005:

::

    Timing: setup WNS 1.5 ps, TNS 0.0 ps at SS without scan_en
    Timing: hold WNS -7.0 ps, TNS -71.6 ps at FF, -17.7 ps with the envelope derates
    Repair: 14 cells from setup repair, 4780 hold buffers, 542 of them on SRAM inputs
    Clock transitions: worst 48.8 ps, 3 pins over 45 ps at SS
    Clock final: clk at SS: registers 541.2 to 638.5 ps, mean 564.0, skew 97.3 ps

Gate-level simulation
---------------------

While the clock tree was built, ``signoff run --only gatesim`` was run with
the placed database as the layout (``-D odb=build/place/ife.odb``, four
cores, 23 minutes). All twelve bench runs passed on the synthesized netlist
and on the placed scan netlist, each from three random starts and from all
ones (96 simulations). The row of ``signoff/pending`` for gate-level
simulation was taken out, since nothing fails under it.

Where the skew comes from
-------------------------

``make check-skew`` on the clock-tree database reads 116.4 ps at SS with
placement parasitics, 105.9 ps of it among the registers alone. The spread
is a late tail, not a wide body:

.. list-table::
   :header-rows: 1

   * - clk arrivals at SS, 16,455 registers
     - ps
   * - earliest
     - 594.1
   * - 5th percentile
     - 600.6
   * - median
     - 614.6
   * - 95th percentile
     - 662.5
   * - 99th percentile
     - 671.3
   * - latest
     - 699.9

The 564 registers later than 665 ps are few groups: the generator's word
slots (195), lens shading's capture, write-data and grid-pair registers, the
MISR beat data and some context-bank fields. They sit in the south band among
the macros. Tracing their clock paths shows the cause: the branch that feeds
them runs from (35.6, 65.6) um down to a BUFx12 at (28.2, 22.7) um with a
53.7 ps transition at its input, and that buffer drives fourteen leaf buffers
spread between the macro pairs, which adds about 50 ps before the leaf
buffers. The SRAMs themselves are not the problem: their clock arrives at
583.5 to 627.8 ps, inside the registers' range. The fix is a subtree of its
own for the macro band, driven from the trunk above the row with short
branches down each channel, and it belongs in the clock-tree stage.

Global and detailed route
-------------------------

::

    Clock nets: 821 trunk, 1121 leaf
    Global route: no overflow, 3.7 min
    Timing at global route: setup WNS -97.7 ps, TNS -7977.2 ps at SS, hold WNS -54.9 ps, TNS -11714.9 ps at FF
    Timing after repair: setup WNS -9.8 ps, TNS -79.5 ps at SS, hold WNS -0.4 ps, TNS -0.5 ps at FF
    Repair: 3476 new or resized cells, 48.6 min
    Clock leaf at global route: 57 nets moved down from above M4
    Detailed route: 0 violations, 207.2 min, peak memory 43.5 GB
    Fabric tracks: 0 M7 shapes on them, 0 M7 wires against its direction, 82 nets walked

Repair at global route took 49 minutes, most of it in hold repair, which
found 1,915 failing endpoints. That stage repairs hold with the envelope
derates that a two-corner session gets from the constraints, whose late clock
derate is SS's, so it repairs more than sign-off at FF will see. The
clock-tree and ECO stages switch to FF's own derates for hold, and the
global-route stage should do the same.

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Violations at its end
     - Time
   * - pin access
     - n/a
     - 11 min
   * - iteration 0
     - 27,439
     - 55 min
   * - iteration 1
     - 2,818
     - 68 min
   * - iteration 2
     - 1,582
     - 41 min
   * - iteration 3
     - 24
     - 29 min
   * - iterations 4 to 6
     - 4, 4, 0
     - 3 min

The whole detailed route took 3 h 15 min at a peak of 44.5 GB on a 47 GB
machine; a 16 GB swap file was added by hand while it ran, as a guard
against the memory limit, and was not used. The walk over the routed wires
found no M7 wire, via landing or pin on a reserved track.

.. list-table::
   :header-rows: 1

   * - Clock wire after detailed route (um)
     - M2 to M4
     - M5 and M6
     - M7
   * - 821 trunk nets
     - 1,237
     - 11,904
     - 12
   * - 1,121 leaf nets
     - 24,360
     - 148
     - 2

The trunk keeps 91% of its wire on M5 to M7; what is left below is mostly the
access to the buffers' M1 pins, but the own check ``clock_layers`` judges every
length off M5 to M7. Leaf nets keep 99.4% of their wire on M2 to M4.

Post-route ECO
--------------

The routed database was extracted with the kit's rules in a session of its
own and read back for SS and FF:

::

    Timing after detailed route: setup WNS 13.1 ps, TNS 0.0 ps at SS, hold WNS -5.7 ps, TNS -147.1 ps at FF
    [INFO RSZ-0046] Found 1351 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 742 hold buffers.
    Hold repair: 1353 new or resized cells, 0 nets to reroute, 3.2 min
    [ERROR DRT-1231] Pin misr\[1\].bank.band_misr\[0\].value\[24\]$_SDFF_PP0_/SE does not have access point
    Error: eco.tcl, 115 DRT-1231

The hold misses after routing are almost all on SRAM data and address inputs
(worst ``compare.captured_memory.memory/wd_in[55]``), and the true misses were
gone after about 100 buffers; the 8 ps margin took the rest of the 742. The
new buffers were legalized with every other cell locked. Their nets had lost
their wires when the resizer reconnected them, so the count of wires to
destroy was zero. Detailed routing then stopped 8 minutes into its first
iteration, at 34 GB, on a scan-enable pin of a register that the ECO did not
touch. This is a known weakness of an incremental detailed route on a routed
block. Next: route again with the wire of the net on each such pin destroyed as
well, in a loop of the stage itself, and take a smaller margin, since most of
the 742 buffers went to endpoints that were not failing.

So that the whole sign-off run could be made in this session,
``make signoff ECO=0`` finishes the routed database as it is.

Finishing, GDS and views
------------------------

Finishing took 3 minutes, the GDS 203 MB, and each of the three views about
a minute. The views' own timing, one corner a session, on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS
     - +13.1
     - +2.2
   * - TT
     - +188.6
     - +6.5
   * - FF
     - +248.4
     - -5.7 (TNS -142)

The whole sign-off run
----------------------

``signoff run signoff/ife.toml --record`` ran every check in both modes at SS,
TT and FF in 58 minutes and wrote ``runs/signoff.csv``. Its verdict was
``SIGNOFF FAIL``: twelve checks failed only because their pending rows had
nothing left to hold (rtl, placement, macros, grid, routing, antenna, power,
drc, lvs, corners, parasitics, record), and those rows were taken out. The
bench, gate-level simulation on the synthesized and the final netlist (24 of
24), coverage, mutants, equivalence, crossings and every layout check passed
except the four below, which stay open. The drc check ran the deck on 131 of
the die's 651 windows, and lvs traced metal and vias to the cells' pins, since
the kit has no LVS deck.

::

    OPEN  ir           1 of 2 items passed, 2636 s
            fail drop/VSS: 2.9137 % (at most 2.5), 20.4 mV at clkbuf_leaf_644_clk_root43059_regs (31.914, 17.28)
    OPEN  electrical   7 of 13 items passed, 1653 s
            fail slew/func/SS: 446 pins over; worst _158337_/B 0.1442 ns (at most 0.07), _158408_/B 0.1441 ns (at most 0.07)
    OPEN  slack        35 of 42 items passed, 1658 s
            fail hold/func/FF: -0.005736 ns (at least 0), compare.captured_write_data_q[55]$_SDFFE_PP0P_/QN to compare.captured_memory.memory/wd_in[55]; 71 of 34621 endpoints miss
            fail setup/shift/SS: -0.91936 ns (at least 0), rst_n to lens_shading.capture_tag[8]$_SDFF_PP0_/D; 13248 of 34621 endpoints miss
            fail recovery/shift/SS: -0.27074 ns (at least 0), rst_n to main_reset_seen_by_safety.stage1_n$_ALDFF_PN_/RESETN; 4 of 8 endpoints miss
    OPEN  clocks       14 of 16 items passed, 2196 s
            fail slew/func/TT: 88.264 ps (at most 45), context_banks.banks[9].patterns[6]$_DFF_P_/CLK; 19 of 16512 pins over

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - setup
     - +13.1
     - +193.5
     - +250.0
     - -919.4 (``rst_n``)
     - -486.6 (``rst_n``)
     - -302.6 (``rst_n``)
   * - hold
     - +2.2
     - +6.5
     - -5.7
     - +2.2
     - +6.5
     - -5.7
   * - recovery
     - +686.7
     - +758.5
     - +790.6
     - -270.7
     - -27.3
     - +76.2

Power on the workload is 115.9 mW at TT with 100% of the pins annotated, and
the port skew of every edge is inside its budget (43.3 ps at SS against 47.2
for ``clk``). The design is flat, so no flat timing across a hierarchy
applies.

Diagnosis and next fixes:

* Shift reset paths. With ``test_mode`` at 1 the reset ports drive the whole
  reset network, and the shift constraints bound every path from them into a
  register to one functional period (943 ps), which the reset tree to 13,248
  registers cannot meet. In shift the tester changes a reset at most once a
  shift cycle, so the bound belongs at the shift period.
* Hold at FF on SRAM inputs: the ECO stage, once it survives DRT-1231, with a
  smaller margin.
* Data transitions after routing (446 pins at SS) and 19 clock pins over 45 ps
  at TT: repair_design on the extracted wires in the same ECO stage, and
  stronger drivers on the slow leaf nets at the clock-tree stage.
* VSS drop 2.91% in the south-west corner, where the nearest VSS bump is 33
  um up: the M8 and M9 straps or the VSS bump rows are the next change of the
  power grid, which reruns the flow from ``pdn``.
* Skew: 112.3 ps at SS on the extracted wires (own check), the late tail of
  the macro band described above.

Own checks
----------

``make checks`` on the finished database with its SPEF:

::

    CHECK scan_shift PASS 9 of 9 chains shift correctly, 16504 flops
    CHECK xprop PASS 0 of 485 samples with an unknown control output
    CHECK slvt_share PASS 5.6% (6966 of 124401 cells) against 25%
    CHECK skew FAIL 112.3 ps worst spread of register and SRAM clock arrivals against 80 ps
    CHECK utilization PASS 52.0% as planned against 52% (within 2 points), 56.7% final
    CHECK derates PASS 6 of 6 mode and corner pairs hold the timing table's derates and limits
    CHECK clock_layers FAIL 453.2 um of trunk wire off M5 to M7 (98 of 821 trunk nets), 1121 leaf nets
    CHECK reserved_m7 PASS 0 shapes in reserved M7 tracks; 125477 routed nets, 27000 special and 0 pin shapes checked

These ran beside the drop run with point sources, outside ``make signoff``,
which runs them again at its end.

Shift reset bound
-----------------

A first fix bounded the paths from ``rst_n`` and ``srst_n`` into registers to
one shift period (10 ns) instead of one functional period (commit 79b0e43).
``signoff run --only slack,exceptions,sdc,constrained`` on the same finished
database then passed setup and recovery in both modes, but the sdc check
failed it on the specification's cap on any maximum delay:

::

    FAIL  sdc          22 of 23 items passed, 1578 s
            fail limits/shift: set_max_delay: 10 (at most 0.943)

So the change was taken back and the shift misses stay open. The bound must
stay at or under 943 ps, so the fix has to come from the reset network itself
(a faster distribution in shift, or the bypass taken after the
synchronizers' tree) or from timing the resets against the shift clocks
without a maximum delay.

The drop run with one source point a bump, at the end of ``make signoff``,
read 4.16% on VDD and 4.33% on VSS, against 1.94% and 2.91% with points over
each pad.
