Hand-off reports of the run-018 database
========================================

Excerpts of ``make reports`` (generators ``flow/checks/clock_layers.tcl`` and
``flow/checks/reserved_m7.tcl``) on the finished database of run 018 of run
record 017: ``make signoff SIGNOFF_FLAGS=--record`` at commit f700ca3, the
route of run record 016 taken through the post-route ECO. The excerpts of run
record 016 (``016-reports.rst``) stay as the record of that database.

Reserved M7 tracks, the whole report:

::

    Reserved M7 tracks of build/finish/ife.odb, from flow/checks/reserved_m7.tcl
    1580 reserved tracks of 4740 on M7, from x = 0.016 um, 0.032 um wide
    131222 nets with routed wires, 499 shapes of theirs on or into M7
    54270 special wire and via shapes on or into M7
    0 pin shapes and 0 fill shapes on M7
    Shapes on M7 by kind:
      kind             walked on track
      signal wire         166        0
      signal via          333        0
      special wire      10854        0
      special via       43416        0
      pin                   0        0
      fill                  0        0
      all               54769        0
    Nearest shape off the reserved tracks: 0.032 um from a track's edge
    CHECK reserved_m7 PASS 0 shapes in reserved M7 tracks; 131222 routed nets, 54270 special and 0 pin shapes checked

Clock layers, by class and layer, and the longest trunk nets off M5 to M7
(982 lines in all, one per clock net and one per failing trunk net):

::

    Clock wire length per layer of build/finish/ife.odb, from flow/checks/clock_layers.tcl
    Trunk nets, length in um per layer:
      clk: M3 access 0.0, M4 access 0.9, M5 0.1, M6 2.1
      sclk: M3 access 0.0, M4 access 0.1, M5 2.8
      clk_root43059: M2 access 0.0, M3 access 0.4, M4 access 0.6, M5 0.1, M6 6.1
    ...
    Length by class and layer, um:
      class                  M2       M3       M4       M5       M6       M7
      trunk                21.8     62.4    232.9   5661.3   6422.2     18.0
      trunk pin access    191.8    446.1    305.0      0.0      0.0      0.0
      leaf               9154.3  10903.0   3806.9     21.8    124.9      1.5
    Leaf nets: 99.4% of their length on M2 to M4 (planned there, not judged)
    FAIL: trunk net clknet_6_37_0_clk_root43059_regs has 0.2 um on M3, 12.0 um on M4 (wire: M2 access 0.0, M3 0.2, M3 access 0.7, M4 12.0, M4 access 2.0, M5 21.5, M6 22.6, M7 0.9)
    FAIL: trunk net clknet_6_19_0_clk_root43059_regs has 0.4 um on M3, 8.3 um on M4 (wire: M2 access 0.3, M3 0.4, M3 access 1.3, M4 8.3, M4 access 0.7, M5 30.0, M6 17.6)
    FAIL: trunk net delaynet_22_clk has 8.4 um on M4 (wire: M2 access 0.1, M3 access 1.3, M4 8.4, M4 access 0.2, M5 1.0)
    FAIL: trunk net clknet_6_3_0_clk_root43059_regs has 0.1 um on M3, 8.2 um on M4 (wire: M2 access 0.1, M3 0.1, M3 access 1.6, M4 8.2, M4 access 1.3, M5 30.0, M6 40.8)
    FAIL: trunk net clknet_6_13_0_clk_root43059_regs has 8.0 um on M4 (wire: M2 access 0.1, M3 access 2.2, M4 8.0, M4 access 1.7, M5 37.6, M6 21.7)
    ...
    CHECK clock_layers FAIL 317.2 um of trunk wire off M5 to M7 (158 of 815 trunk nets), 1156 leaf nets

So the second of the three conditions under which the block is done (every
clock net above the leaf buffers only on M5 to M7) is not met on this
database, and the third (no M7 wire on a reserved track) is.
