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
