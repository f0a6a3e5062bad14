Bluethroat-IFE integration
==========================

Bluethroat-IFE is one pipe of the raw image front end, delivered as a flat hard
block of 302.562 x 201.690 um in ASAP7. The chip carries two instances of it,
one for each pipe. Pixels enter on the west edge from the input mux and leave
on the east edge to demosaic, and the safety island connects on the north edge.
The twelve SRAMs stand in one row along the south edge, which has no pins. The
block routes signals on M2 to M7 and leaves every third M7 track free for the
SoC's camera fabric, and M8 and M9 carry its supply straps.

The figures below come from the finished layout of the current RTL (commit
b29985a), laid out in run 025 of run record *Useful skew with the route's
allowance, on run 024's first pass* (``make signoff SIGNOFF_FLAGS=--record``
at commit a63b317, SIGNOFF PASS from the sign-off command; the own checks that
fail are listed in the README). The tables of pins, clock arrivals and scan
chains are generated from that layout and kept in *Bluethroat-IFE integration
tables*, and ``make integration-tables`` writes them again from a newer one.
The README lists the project's own checks that are still open. Figures that
rest on the SRAM Liberty, which is typical only, are marked as estimates.


Placement
---------

Orientation
~~~~~~~~~~~

Both instances keep the pixel flow from west to east, so each is placed either
as drawn (R0) or mirrored about the x axis (MX), which puts the north edge at
the bottom. Mirroring about the y axis would swap the input and output edges,
and a rotation by 90 degrees would turn the vertical M7 tracks, including the
fabric's, against the direction of the layer. Neither is allowed.

We suggest the arrangement below, with the two safety ports facing one
channel between the instances, so that the safety island reaches both from
the same place.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Instance
     - Orientation
     - Edges in the chip
   * - pipe 0
     - R0
     - pixel input west, output east, safety pins at the top, SRAM row at
       the bottom
   * - pipe 1, north of pipe 0
     - MX
     - pixel input west, output east, safety pins at the bottom, SRAM row at
       the top

Placement grid
~~~~~~~~~~~~~~

M7 is vertical. In the block its tracks lie at x = 0.016 + 0.064k um from the
west edge, 4,728 of them, and the fabric owns every third one counted from
the first, at x = 0.016 + 0.192j um (1,576 tracks, the last at 302.416 um).
The die is 302.562 um wide, which is 1,575 periods of 0.192 um and 0.162 um
more.

Take the chip's M7 tracks on the kit's grid from the chip origin (first track
at 0.016 um, pitch 0.064 um) and the fabric's tracks at F + 0.192m um, where F
is the fabric's first track. An R0 instance whose lower-left corner is at x = X
has its reserved tracks at X + 0.016 + 0.192j, so they lie on the fabric's
tracks when X = F - 0.016 + 0.192n. If the fabric starts on the chip's first
M7 track (F = 0.016 um), X is a multiple of 0.192 um, for example 1000.128 um.

Mirroring about the x axis moves nothing along x, so an MX instance follows the
same rule, and two instances stacked at the same x are both aligned.
Mirroring about the y axis would reflect the tracks about the middle of the
block. The reserved set would then start 0.146 um inside the west edge instead
of 0.016 um, and X would have to be F + 0.046 + 0.192n. The abstract is
mirrored with the instance, so only the chip's grid would change.

The pins sit on the kit's M4 tracks (west and east, y = 0.012 + 0.048k) and
M5 tracks (north, x = 0.012 + 0.048k). A multiple of 0.192 um in x keeps the
M5 pins on the chip's tracks. In y, an R0 instance is placed at a multiple of
0.048 um and an MX instance at 0.030 um more than a multiple of 0.048 um,
because the die height is 0.042 um more than a multiple of 0.048 um.

For its own signals over the block the chip may use only the reserved M7
tracks. M1 to M6 and the other M7 tracks belong to the block, and M8 and M9
carry its straps.


Connections
-----------

Every port is registered at the block edge, ready signals included, apart
from the path from ``pix_in_eof`` to ``pix_in_ready`` below, and is described
in *Bluethroat-IFE interface*, section Ports. The one path through
the block runs from ``pix_in_eof`` to ``pix_in_ready``, because a frame's last
beat is refused in the same cycle while the previous self-test slot runs. With
the west edge's budgets on both pins it has the remaining 183 ps of the cycle
inside the block, less the clock uncertainty. The pin positions are
in *Bluethroat-IFE integration tables*, section Pins.

.. list-table::
   :header-rows: 1
   :widths: 10 16 50 24

   * - Edge
     - Neighbour
     - Ports
     - Pins
   * - west
     - input mux
     - ``clk``, ``rst_n``, ``pix_in_*``, ``scan_en``, ``test_mode``,
       ``scan_in[8:0]``
     - 71 on M4, y = 109.788 to 176.988 um
   * - east
     - demosaic
     - ``pix_out_*``, ``scan_out[8:0]``
     - 74 on M4, y = 108.348 to 178.428 um
   * - north
     - safety island
     - ``sclk``, ``srst_n``, ``sfy_*``
     - 45 on M5, x = 254.412 to 296.652 um

Pins are 0.024 um wide, 0.192 um deep and 0.96 um apart. In functional use
``scan_en`` and ``test_mode`` are tied low, ``scan_in`` is driven to any
constant and ``scan_out`` may be left open.

Port budgets
~~~~~~~~~~~~

Each budget is the part of the clock period that belongs to the chip, on the
chip's side of the pin. It counts from the block's budget reference, which is
the mean of the registers' early and late clock arrivals (485.6 ps at SS for
``clk``, tabled under Clocks below). The minimum delay is 0 in both directions,
so an input must not change before the reference edge, and an output can
change right after it.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 12 12 12

   * - Ports
     - Clock
     - Period
     - Input, max
     - Output, max
     - Load
   * - ``pix_in_*``, ``pix_in_ready``
     - ``clk``
     - 943 ps
     - 380 ps
     - 380 ps
     - 4 fF
   * - ``pix_out_*``, ``pix_out_ready``
     - ``clk``
     - 943 ps
     - 420 ps
     - 420 ps
     - 4 fF
   * - ``sfy_*``
     - ``sclk``
     - 5 ns
     - 2.6 ns
     - 2.6 ns
     - 8 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 943 ps
     - 380 ps
     - 420 ps
     - 4 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``sclk``
     - 5 ns
     - 380 ps
     - 420 ps
     - 4 fF

The constraints drive every input from a ``BUFx2_ASAP7_75t_L`` and load the
outputs as in the table. ``rst_n`` and ``srst_n`` are asynchronous. Their
paths into registers are bounded to 943 ps and have no hold check, since
every release passes a synchronizer. The two clocks meet only at
synchronizers and held-data handshakes, bounded to 943 ps each way.
The shift mode keeps the same budgets against its 10 ns clocks, and sign-off
asks for at least 380 ps on every port in that mode. In the shift mode both
resets must be held inactive (high), since the shift constraints set them so
by case analysis and time no path from them.

The sign-off limits hold the constraints to these budgets and require the
registers on port paths to lie within 5% of the clock period of the mean
arrival, 47.2 ps for ``clk``. The layout meets this with 20.9 ps at SS.


Clocks
------

``clk`` enters at the west edge (y = 121.308 um) and runs at 943 ps, 1.06 GHz.
``sclk`` enters at the north edge (x = 254.412 um) and runs at 5 ns. The two
are asynchronous, and the chip needs no phase relation between them. Both run
at 10 ns in the shift mode.

The SRAM clock pins hang on the register tree, and each SRAM is clocked a
little ahead of its input registers to ease hold on the macro inputs.

.. include:: integration_tables.rst
   :start-after: .. begin clock insertion delay
   :end-before: .. end clock insertion delay

The Liberty views count the insertion delay inside their arcs, so the chip
must not add it again as a latency. For the chip's clock tree, the block's
``clk`` pin is a sink with an insertion delay of its own, equal to the budget
reference of the corner. The neighbours' registers are balanced against the
block's registers that way, not against the pin.

The spread of ``clk`` arrivals over the registers and SRAMs is 109.0 ps at SS
on the extracted wires, against the specification's 80 ps, with 56 registers
that take their clock later on purpose to meet setup (useful skew). It is an
open item.
The latest registers sit behind the clock gates of the context banks and the
MISRs, which their own part of the tree feeds late.


Power
-----

The block's grid has M1 and M2 followpins, M5 and M6 straps at a 5.4 um
pitch, M8 straps of 1.6 um across the block with one of each net every 10.8 um,
and vertical M9 straps of 3.2 um, VDD and VSS alternately 5.4 um apart. The M9
straps are the supply pins, 27 of VDD and 28 of VSS, each net at a 10.8 um
pitch. M7 holds only short via landings between M6 and M8, all on free tracks.
The tables and the drop figures below come from the finished layout of run
025, which has this grid.

The drop was computed with the chip's bumps on a 50 um pitch for each rail,
VSS half a pitch from VDD in both directions, so that the two rails form a
checkerboard. In the block's own coordinates the VDD bumps are at (25 + 50i,
25 + 50j) um and the VSS bumps at (50 + 50i, 50 + 50j) um, 24 and 15 of them.
Each bump is a 16 um pad, taken as source points every 2 um along each M9
strap of its net under the pad, because one point a bump overstates the drop.
Each 256x128 SRAM is taken at 2.2 mW and the 256x64 at 1.2 mW on top of the
Liberty's own figure.

For the suggested arrangement the bumps fall the same way on both instances
when pipe 1 is placed 248.286 um above pipe 0 at the same x, which leaves a
channel of 46.596 um (its bumps then lie 24 nm from where pipe 0's do, since
the place keeps the pins on the M4 tracks). An instance that sees its bumps elsewhere needs its
drop computed again with those positions.

The block's own drop, from the whole sign-off run of run 025 (run record
*Useful skew with the route's allowance, on run 024's first pass*), at 116.5
mW on the workload at TT:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sources
     - VDD
     - VSS
     - Limit
   * - Points over each pad
     - 0.98% (6.87 mV)
     - 1.29% (9.0 mV)
     - 2.5%
   * - One point a bump
     - 1.47% (10.3 mV)
     - 2.07% (14.5 mV)
     - 2.5%

These are estimates, because the SRAM power comes from the typical-only
Liberty. With either set of sources the worst VDD point is at (219.3, 86.1)
um and the worst VSS point at (33.4, 9.2) um, in the south-west of the macro
row. The
layout of run record *First full pass of the frozen RTL*, with the earlier
grid (M8 straps of each net every 21.6 um, M9 straps of 1.6 um), had VSS at
2.91% with points over each pad.
*Bluethroat-IFE plan*, section Metal, power and clock trees, gives the whole
2.5% of each rail to this level. The chip's own drop, from the
supply to the bumps, adds to the block's, so it needs a budget of its own on
top.


Resets
------

Each domain has its own reset port, asserted asynchronously and released
through a synchronizer in its own clock domain. Each port also drives a second
synchronizer in the other domain, so even a pulse shorter than one clock
period is seen on both sides. The exact edges are given in *Bluethroat-IFE
interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset alone
     - Effect
   * - ``rst_n``
     - ``pix_in_ready`` and ``pix_out_valid`` fall at once and stay low
       until the synchronizer releases. The context banks, protocol errors,
       golden-valid flags and slot counts are cleared and every beat in the
       pipe is dropped. The grid, stored-row and golden memories keep their
       contents, and ``sfy_alarm`` is kept. The safety port keeps running.
       A packet in progress ends with the error word. A request taken at
       one of the first three ``sclk`` edges after ``rst_n`` falls is
       answered with the error word alone, and ``sfy_req_ready`` then stays
       low up to the fifth ``sclk`` edge after ``rst_n`` rises. An alarm
       request already raised is kept until the safety domain acknowledges
       it, so it still sets ``sfy_alarm``, unless ``srst_n`` is low at the
       same time.
   * - ``srst_n``
     - ``sfy_req_ready`` and ``sfy_rsp_valid`` fall at once, and
       ``sfy_alarm`` and the safety side of every handshake are cleared. The
       main side ends any status packet, and pixel traffic goes on. After the
       release ``sfy_req_ready`` stays low until the safety port has seen the
       main side's response request low. An alarm request that was still
       pending is seen again and sets ``sfy_alarm`` again.

The two resets can be released in any order. ``pix_in_ready`` rises after the
third ``clk`` edge after ``rst_n`` rises, and ``sfy_req_ready`` after the fifth
``sclk`` edge after ``rst_n`` rises or the sixth after ``srst_n`` rises at the
earliest. The first transfer can happen at the next edge. Status requests are
taken only once both domains are out of reset. At power-up both resets are held
low while the clocks start. Since the main reset clears the golden-valid flags,
software loads and commits the golden sets of every context before its
self-test can raise the alarm.


Test
----

The block has two modes, and no other mode is constrained.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 22 20 20

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``, ``srst_n``
     - ``clk``
     - ``sclk``
   * - func
     - 0
     - 0
     - functional
     - 943 ps
     - 5 ns
   * - shift
     - 1
     - 1
     - held at 1
     - 10 ns
     - 10 ns

In the shift mode ``scan_en`` selects every scan input and opens every clock
gate through its test enable, and ``test_mode`` hands each reset to its port,
bypassing the synchronizers. The tester must therefore hold ``rst_n`` and
``srst_n`` high (inactive) while it shifts, and the shift constraints fix both
at 1 by case analysis. The shift-mode reset paths reported open in run record
*First full pass of the frozen RTL* were timed before that change.

There are nine chains, eight on ``clk`` of 2,056 or 2,057 flops and one on
``sclk`` of 53, 16,504 flops in all. Chain n runs from ``scan_in[n]`` on the
west edge to ``scan_out[n]`` on the east edge, and no chain crosses between
the clocks. The flow swaps the flops for the kit's scan flops and stitches the
chains by placement, and the scan stage writes the order of every chain. The
scan flops have only an inverted output, so a chain with an odd number of
flops delivers the inverse of what was shifted in. The lengths and which
chains invert are in *Bluethroat-IFE integration tables*, section Scan chains.


Hand-off views
--------------

``make handoff`` builds every view from the finished layout and collects them
in one folder with a short note of their figures. From an empty build folder
it runs the whole flow first: on this machine (15 cores, eight threads a
stage) the default ``make signoff`` from an empty build folder took 6 h 25 min
in run record *The current flow from an empty build folder, timed as one
run* (commit b79dc84), of which the two detailed routes took 65 and 108
minutes at peaks of 37.1 and 37.5 GB, and finishing, the GDS and the views 6.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The finished DEF merged with the kit's cell layouts in KLayout. The
       SRAM models have no layout, so their cells are empty, and the chip
       supplies the SRAM layouts.
   * - Netlist
     - The final netlist without physical cells, and one with supplies that
       keeps the well taps.
   * - LEF
     - Abstract of the block with its pins. Every layer that holds metal is
       blocked whole except M7, where each reserved track is left open with
       the layer's spacing on either side. The hand-off stops if a reserved
       track is blocked.
   * - Liberty
     - One view each at SS, TT and FF, each written in a session of its own
       in the functional mode with that corner's derates. The arcs include
       the clock insertion delay, and the inputs carry no driving cell, so
       the chip gives its own drivers.
   * - SPEF
     - Parasitics of the finished layout, one copy under each corner's name.
       The kit has one set of extraction rules, so the corners differ only in
       their Liberty and their net derates.
   * - SDC
     - The constraints of the functional and the shift mode, written flat for
       each corner with its derates and the port budgets as numbers.

The views' own timing on the extracted wires, one corner a session, from run
record *First full pass of the frozen RTL*:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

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
     - -5.7, on SRAM inputs (estimate)


Automotive technology set-up
----------------------------

The derates, transition limits, clock layers and the M7 reservation are
derived from the installed ASAP7 kit by ``flow/tech/derive_automotive.tcl``.
It runs in plain ``tclsh`` from the repository root, with ``FLOW_HOME``
pointing at OpenROAD-flow-scripts, and writes ``flow/tech/automotive.tcl``, a
set of Tcl variables in the namespace ``::automotive`` that the constraints
and every flow stage source. The grade's own figures are set at the top of the
script: 5% of on-chip variation, 7% and 3% of aging, 10% more for cells with
a typical view only, the clock trunk on M5 to M7 and every third M7 track.
Everything else is read from the kit and from the specification's limits.
``make ci`` derives the file
again and fails if the result differs from the committed file. The chip can
source the same file to time its own paths with the block's figures.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Value
     - Derived from
   * - Corners and units
     - SS, TT and FF, in ps and fF
     - The kit's standard-cell Liberty files, of which LVT must exist at each
       corner, and the units of its SS sequential library
   * - Derates
     - Late cells and clocks 1.1235 at SS and 1.05 at TT, late cells 1.05
       and late clocks 1.0815 at FF, early cells 0.95, nets 1.05 late and
       0.95 early
     - 5% of on-chip variation, 7% of aging on slow cells and 3% on fast
       capture clocks, multiplied. An envelope of all three serves a session
       that loads several corners
   * - Typical-only cells
     - The kit's SRAM and register-file macros, late 1.23585 and early
       0.855 at SS
     - Liberty files without a corner in the kit, and cells that lack an SS
       or FF view, with 10% more derate
   * - Transition limits
     - 70 ps on data, 45 ps on clocks
     - The specification's limits, converted to the Liberty's time unit
   * - Clock layers
     - Trunk M5 to M7, leaves M2 to M4, signals M2 to M7
     - The trunk range set by the grade and checked against the routing
       layers of the technology LEF, the kit's lowest routing layer and the
       specification's top layer
   * - M7 reservation
     - Vertical, first track 0.016 um, pitch 0.064 um, width 0.032 um, every
       third track, period 0.192 um
     - Layer and spacing set by the grade, direction, pitch and width from
       the technology LEF, and the first track from the kit's track set-up,
       whose pitch must match the LEF's
