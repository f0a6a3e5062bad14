First full pass of the frozen RTL
=================================

The frozen RTL (commit e384ed4) was built with ``make route THREADS=8`` from
an empty build folder on a fresh machine, with the flow scripts of commit
2ba7d7a. This record is written as the stages finish; routing was running
when its first part was committed.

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
