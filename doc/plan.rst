Bluethroat-IFE plan
===================

Bluethroat-IFE is one pipe of the ADAS controller's raw image front end. It
takes Bayer frames of up to 2048 pixels a line from memory, four 12-bit pixels a
cycle, for up to twelve cameras, and passes the corrected frames east to
demosaic at four 14-bit pixels a cycle. After every frame it injects four test
rows through the live stages, compresses them into signatures at five taps and
compares those with golden values, so that a fault in the datapath raises the
safety alarm within a fixed slot. The block is built in ASAP7 and closed at
1.06 GHz (943 ps) at the slow corner with the automotive derates. The chip
carries two copies.

Ports, registers, arithmetic and the order of events are specified in the
Bluethroat-IFE interface document. This document gives the structure, the
clocks, the floorplan and the budgets behind them.


Units
-----

The block is flat, one level named ``ife``. A beat is four pixels, and every
unit passes a valid bit, the segment flags (start, end of line, end, test), the
context and the frame's copy of its registers with each beat.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Unit
     - Work
     - Memory
   * - ``ife_input``
     - Port registers, skid buffer, beat parser with the geometry rules,
       command decoder, register copy at the frame's first beat, interlocks
     - none
   * - ``ife_pattern_generator``
     - Injection point: frames pass, and after each frame the four test rows
       join the stream here; tap 0 is its output
     - stored row, 256x128
   * - ``ife_black_level``
     - Black level and white-balance gain, 12 to 14 bits (tap 1)
     - none
   * - ``ife_lens_shading``
     - Bilinear gain grid, one gain a pixel (tap 2)
     - gain grid, 256x64
   * - ``ife_defect_correction``
     - Same-colour 5x5 window, sort of eight, replacement (tap 3)
     - four line buffers, 256x128
   * - ``ife_noise_filter``
     - Same-colour 5x5 weighted average (tap 4)
     - four line buffers, 256x128
   * - ``ife_output``
     - FIFO and port registers, test beats dropped
     - none
   * - ``ife_context``
     - Twelve register banks, golden-valid flags, protocol errors, staging
       register, writes to the three loaded memories
     - none
   * - ``ife_misr_bank`` (five)
     - ``BANDS`` 64-bit MISRs beside each tap, with the final-band events
     - none
   * - ``ife_compare``
     - Golden prefetch, compare, capture, status packets, main side of the
       safety handshakes
     - golden and captured, 256x128 each
   * - ``ife_safety_port``
     - ``sclk`` domain: alarm, status requests and responses
     - none

The two window stages share ``ife_window``, which owns the four line buffers of
its stage. A line of 2048 pixels is 256 words of eight 14-bit pixels, so each
buffer holds one line. At four pixels a cycle a buffer word is read in one cycle
and written in the next, which a single-port macro allows. A line with an odd
number of beats ends with half a word, and the window unit writes it in one idle
input cycle after the line.

SRAMs, clock gates and synchronizers are used only through the wrappers
``ife_sram_256x128``, ``ife_sram_256x64``, ``ife_clock_gate``, ``ife_sync`` and
``ife_reset_sync``. The kit macros are eleven ``fakeram_256x128`` and one
``fakeram_256x64``. Their read data is unknown when the macro is not enabled,
so every read is captured into a register in the next cycle.


Self-test slot
--------------

When a frame's last beat is accepted, ``ife_compare`` reads that context's
golden set into registers and ``ife_input`` stops taking beats while the
generator injects the test rows. The test rows are a segment of their own with
the frame's width, context and register copy. A window stage emits the frame's
last two rows, padded at the bottom edge, while the first two test rows fill
its buffers. After the test segment, or after a frame without test rows, it
runs its two padding rows alone and holds the next frame until they have left,
because the next frame may have another width and context. ``ife_input`` takes
a frame's last beat only once the previous frame's compare and capture have
ended, so one set of golden registers and MISRs serves every slot.

The slot is counted from the frame's last input beat, for 2048-pixel lines
(512 beats) with the output ready:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Four test rows injected, 512 beats each
     - 2048
   * - Two padding rows in each of the two window stages
     - 2048
   * - Register and SRAM latency of the stages, at most
     - 64
   * - Compare after the last test beat leaves tap 4 (three edges) and alarm
       request (one more)
     - 4
   * - Safety domain: two synchronizer stages and the output register, at
       most three ``sclk`` periods of 5 ns
     - 16
   * - Total, against the specification's 4,400
     - 4180

The compare itself ends 4,163 cycles after the frame's last beat in this
budget, and the alarm follows 20 cycles after the last test beat leaves tap 4,
against the specification's 27. Each band's signature is compared as soon as
the last test row has passed its columns, so only tap 4's last band is left at
the end, whatever ``BANDS`` is. A band that no test beat reaches is final, and
compared, once the first test row has passed the tap.

Every cycle with ``pix_out_ready`` low lengthens the slot by one cycle, so the
bound is stated with the output ready.


Frame period
------------

A 2048 x 1536 frame is 786,432 beats. The input is held for the 2,048 test
beats, and the next frame then waits at the defect correction's input while its
two padding rows run (1,024 cycles, less the few beats that the stages before
it hold). Configuration commands are taken in during that wait.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cycles
   * - Frame beats
     - 786,432
   * - Test rows
     - 2,048
   * - Wait for the padding rows, at most
     - 1,024
   * - Period, against the specification's 790,000
     - 789,504

That leaves 496 cycles for commands that cannot be taken during the wait.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 52

   * - Clock
     - Edge
     - Period
     - Domain
   * - ``clk``
     - west
     - 0.943 ns (func), 10 ns (shift)
     - everything but the safety port
   * - ``sclk``
     - north
     - 5.0 ns (func), 10 ns (shift)
     - ``ife_safety_port``

The clocks are asynchronous. Every crossing is a two-stage synchronizer on a
level, or a four-phase request and acknowledge with held data. The alarm is a
level request from ``ife_compare`` that stays up until the safety port
acknowledges it, through a main reset too. Only both resets asserted together
clear it. Status words cross one at a time, each with its own request and
acknowledge.

Each domain has its own reset port, asserted asynchronously and released by
``ife_reset_sync``. Every other flop resets synchronously, because the kit's
scan flops have no asynchronous reset. Each reset port also drives a second
``ife_reset_sync`` in the other domain, so a reset pulse shorter than one
``sclk`` period is still seen on both sides. The safety port takes the main
reset, and ``ife_compare`` the safety reset, through a further two-stage
synchronizer on its own clock before acting on it. In test mode the reset ports
drive the resets directly.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1, both clocks run at 100 MHz and the clock gates are opened
through their test enable. There are eight scan chains on ``clk`` and one on
``sclk``. No chain crosses domains or ends on a synchronizer's first stage.
The flow swaps flops to the kit's ``SDFH`` scan flops and stitches the chains by
placement, because the platform's scan commands do not work on this kit.


Timing
------

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 14 28

   * - Corner
     - Cells, late
     - Cells, early
     - Nets
     - Clock, late
   * - SS 0.63 V 100 C (setup)
     - 1.1235
     - 0.95
     - 1.05, 0.95
     - as cells
   * - TT
     - 1.05
     - 0.95
     - 1.05, 0.95
     - as cells
   * - FF (hold)
     - 1.05
     - 0.95
     - 1.05, 0.95
     - 1.0815 on capture clocks

The slow corner's late derate is 5% of on-chip variation and 7% of aging. The
fast corner's capture clocks carry 5% and 3% of aging for hold. The SRAM
Liberty is typical only, so its instances take a further 10%, and every figure
that rests on it is an estimate. Setup uncertainty is 28 ps and hold
uncertainty 8 ps. Max transition is 70 ps on data nets and 45 ps on clock nets.

A register-to-register path at the slow corner has 943 ps, less 28 ps of
uncertainty and about 60 ps of flop overhead, or about 855 ps. Divided by the
1.1235 derate that is about 760 ps of library delay, around 30 gate levels. The
multipliers, the sort of eight and the noise filter's weight tree are pipelined
to about 20 levels a stage. Every SRAM input and output is registered, with no
logic on the macro side.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - Budget against its clock
   * - ``pix_in_*``, west
     - 380 ps each way, from the mean clock arrival at the registers
   * - ``pix_out_*``, east
     - 420 ps each way
   * - ``sfy_*``, north
     - 2.6 ns each way against ``sclk``

LVT is the base flavour, and flops and clock buffers are LVT. SLVT may be used on
at most 25% of the instances.


Floorplan
---------

The die is a 1.5:1 rectangle with its long side along the pixel flow, west to
east. The core is sized for 52% utilization, counted as standard cells after
scan insertion plus macros, over the core area.

The first outline was derived from an estimate of 8,000 um2 of cells, which
gave a core of 264 x 176 um. It is now derived from the netlist at RTL freeze
(commit e384ed4, ``make synth`` at two bands): 101,134 cells, of which 13,105
um2 are standard cells, and 16,504 flops, which grow by about 1,530 um2 when
they are swapped to scan flops (1.35 um wide against 1.08). The die keeps a
margin of 2.16 um round the core, a whole number of rows and sites, and is 1.5
times as wide as it is tall, so the core is very slightly wider than 1.5:1.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Eleven 256x128 macros, 16.72 x 84 um
     - 15,449 um2
   * - One 256x64 macro, 16.72 x 42 um
     - 702 um2
   * - Standard cells after scan, at RTL freeze
     - 14,637 um2
   * - Core area at 52%
     - 59,210 um2
   * - Core, placed on rows and sites
     - 299.05 x 197.91 um (59,185 um2)
   * - Die, 1.5:1
     - 303.37 x 202.23 um
   * - Die area
     - 61,351 um2

The figures are those that ``flow/scripts/floorplan.tcl`` prints for this
netlist. The die area is the outline that joins the specification's limits as
a goal on ``die_area_um2``.

A macro is 84 um tall, more than 40% of the core height, so two rows of
macros cannot fit. All twelve stand in one row along the south edge, upright, in six pairs
whose pin edges face a shared channel of about 9 um. The row is 12 x 16.72 um of
macros and six channels, about 255 um of the 298. From west to east the pairs
are: stored row and gain grid, defect correction buffers 0 and 1 and 2 and 3,
noise filter buffers 0 and 1 and 2 and 3, and golden and captured. Each pair
lies under the logic that uses it. The macros block M1 to M4 only, so signals
cross them on M5 to M7.

The logic band above the macros holds the pipeline in flow order, from the input
unit at the west edge to the output unit at the east edge, with each MISR bank
beside its tap. ``ife_compare`` sits above the golden and captured pair, and
``ife_safety_port`` at the north edge above it, next to its pins. The south edge
has no pins.


Metal, power and clock trees
----------------------------

Signals route on M2 to M7, and M8 and M9 carry power only. One third of the M7
tracks belongs to the SoC's camera fabric, which passes overhead: every third
M7 track, counted from the block's first M7 track, over the whole block. The
flow blocks those tracks on M7, and no M7 wire, pin or via landing may enter
them.

The grid has M1 and M2 followpins, M5 and M6 straps, and M8 and M9 straps. M7
carries only the via landings between M6 and M8, on free tracks. The macros'
M4 supply pins are joined by M5 straps over them.

For IR drop the block is fed from the SoC's bumps at a pitch of about 50 um per
rail, each bump modelled as source points spread over its 16 um pad on the M9
straps, because a single point overstates the drop. Each 256x128 macro is taken
at 2.2 mW and the grid macro at 1.2 mW, on top of the kit Liberty's own macro
power of about 3 mW each with the clock running. The drop is therefore computed
at about 61 mW of macro power, which is stricter than the specification. The
whole 2.5% budget per rail belongs to this level, which is 17.5 mV at the
typical corner's 0.70 V.

The ``clk`` tree has its trunk on M5 to M7 down to the leaf buffers and its
leaf nets on M2 to M4. The SRAM clock pins hang on the register tree, not on a
separate macro tree. The macros need 50 ps of hold on every input at every
corner, which would cost about five hold buffers a pin. Each SRAM is therefore
clocked about 40 ps ahead of its input registers, which also helps its read
path, and the offset counts within the 80 ps skew limit.


Size
----

The planned size is counted at synthesis, before scan, the clock tree and
repair. The first estimate was 50,000 cells at four bands. The first synthesis
measured more than twice that, and ``BANDS``, which moves about 3,100 cells a
band, was set to two, the value that comes nearest the estimate. The planned
size is corrected to the measured count, not met by cutting the design.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Share of the first synthesis
   * - Two window stages with kernels
     - 54%
   * - Black level, white balance, lens shading
     - 20%
   * - Context banks, input, generator
     - 9%
   * - MISR banks and their read muxes
     - 9%
   * - Compare with the prefetched golden registers, safety port, output FIFO
     - 8%
   * - Total, cells at two bands
     - 100,468

The shares come from a hierarchical synthesis at four bands and the total from
the flat synthesis at two, so they are approximate. The window stages and lens
shading are larger than estimated because each of them handles four pixels a
cycle: four sorts of eight, 36 small and four wide multipliers in the noise
filter, and four 14 x 16 multipliers in lens shading, all pipelined for 943 ps.
The routed block adds hold repair and about 1,000 clock buffers on top.
