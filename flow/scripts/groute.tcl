# Global routing: the clock layers split, timing repair on global-route parasitics, antennas

set timing_corners {SS FF}
source flow/scripts/session.tcl
source flow/scripts/clock_nets.tcl
read_db build/cts/ife.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $::automotive::clock_wire_layer

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_dont_use $::env(DONT_USE_CELLS)

proc minutes {start} {
  format %.1f [expr {([clock seconds] - $start) / 60.0}]
}

# A step of the repair, run in the caller's scope, with its time in the log
proc timed {label body} {
  set start [clock seconds]
  uplevel 1 $body
  puts "Step $label: [minutes $start] min"
}

# Layers
# The global router gives the clock range to every clock net that reaches no register clock pin,
# which is exactly the trunk. Leaf nets take the signal range and are held to M2 to M4 by the
# checks below. The lower layers are derated harder than the stock 0.25, so that wires move up
# where the cells' pins crowd the tracks.
set_routing_layers -signal [join $::automotive::signal_range -] -clock [join $::automotive::clock_trunk_range -]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.25

set clocks [clock_nets]
set trunk [dict get $clocks trunk]
set leaf [dict get $clocks leaf]
puts "Clock nets: [llength $trunk] trunk, [llength $leaf] leaf"

# Global route
# On overflow the stage stops, and the congestion report marks each overflowing tile for the
# GUI's marker viewer.
set start [clock seconds]
global_route -congestion_report_file build/groute/congestion.rpt
puts "Global route: no overflow, [minutes $start] min"

# Timing at global route
# scan_en misses setup by its own input delay, which no repair inside the block recovers, so its
# setup paths are left out of repair, as at the clock tree.
proc report_timing_summary {label} {
  set_false_path -setup -from [get_ports scan_en]
  set setup [list [worst_slack -max -scene SS] [total_negative_slack -max -scene SS]]
  set hold_ss [list [worst_slack -min -scene SS] [total_negative_slack -min -scene SS]]
  apply_derates FF
  set hold [list [worst_slack -min -scene FF] [total_negative_slack -min -scene FF]]
  apply_derates envelope
  unset_path_exceptions -setup -from [get_ports scan_en]
  puts [format "Timing %s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps, TNS %.1f ps at SS,\
    WNS %.1f ps, TNS %.1f ps at FF" $label {*}$setup {*}$hold_ss {*}$hold]
}

estimate_parasitics -global_routing

# Port budgets on the global route's wires
# The constraints count each port's budget from the register whose clock arrival is nearest the
# mean, and choose it when they are read; read before any wire, they choose it on pin loads alone.
# On the route of run record 013 a session that read them so counted scan_in[7] from a register
# 7 ps later at SS than sign-off chose on the extracted wires, and read -11.9 ps of hold where
# sign-off read -19.2 ps (run record 014), so they are read again here over the wires.
read_constraints
set_wire_rc -clock -layer $::automotive::clock_wire_layer
estimate_parasitics -global_routing
report_timing_summary "at global route"

# Repair on global-route parasitics
# Cells that repair leaves as they were stay locked while the new and resized ones are legalized.
# Legalizing all of them moved cells by up to 18 um, and hold at FF fell from +0.0 to -41 ps.
set start [clock seconds]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set_false_path -setup -from [get_ports scan_en]
# Transitions are repaired to 80% of their limits: on the routed database of run record 010, 502
# pins at SS were over 70 ps after detailed routing, and slew repair on the extracted wires cost
# 38 to 63 ps of setup (run record 011), so the margin has to be taken here, before setup repair.
timed "transition repair" {repair_design -slew_margin 20}
# Setup repair keeps the buffers that split a net's loads: on the route of run record 013 the
# worst 33 transition pins hung on a net that had 7 loads after the clock tree and 32 after the
# setup repair here had removed the buffers between (run record 013).
timed "setup repair" {repair_timing -setup -skip_buffer_removal}

# Hold with each corner's own derates, as sign-off times it, with a margin for routing
# The envelope's late clock derate is SS's, which found 1,915 failing endpoints here where FF's
# set finds far fewer, so hold is repaired first at FF under FF's derates. Repaired to -0.2 ps
# here, hold at FF read -10.0 ps after detailed routing on the database of run record 010, and
# hold at SS, not repaired here then, -12.6 ps, worst on scan paths; SRAM inputs lost 5 to 6 ps.
# Every endpoint therefore gets a 10 ps margin. A second pass under the envelope, whose set equals
# SS's, takes the endpoints still under the margin at SS; the others that the envelope flags at FF
# pass at FF's own derates and are set aside for that pass by a false hold path, as in the ECO.
set hold_margin 10
# SRAM inputs lost up to 10.9 ps from here to sign-off on the route of run record 013 (four data
# inputs of noise_filter.window.line[1].buffer.memory under 0 ps at FF, to -0.9 ps), against 5 to
# 6 ps on run record 010's, so their clock pins take 5 ps more hold uncertainty for the repair.
set sram_clock_pins [get_pins *memory/clk]
if {[llength $sram_clock_pins] != 12} {
  error "expected the 12 SRAM clock pins, found [llength $sram_clock_pins]"
}
# Setup as the pass at FF sees it
# The pass at FF runs under FF's derates, so the timer judges setup at SS with FF's late cell
# derate (1.05) where the envelope and sign-off take SS's (1.1235), and the repair keeps setup
# slack that SS does not have. In the stage's run of run record 015 that pass put hold buffers
# for the reset's path to pix_out_valid at the root of the reset from rst_n (three in series after
# all passes, 62 ps), which every reset path into the registers shares under the 943 ps bound:
# setup at SS fell from +0.015 ps to -42.3 ps. The pass at FF therefore keeps a setup margin of
# what that derate gap costs a path of one clk period.
set ff_setup_margin [expr {[get_property [get_clocks clk] period] * (1.0 -
  [dict get $::automotive::derates FF cell_late] / [dict get $::automotive::derates envelope cell_late])}]
puts [format "Hold repair at FF keeps a setup margin of %.1f ps" $ff_setup_margin]
proc repair_hold {label} {
  global hold_margin sram_clock_pins ff_setup_margin
  # The constraints' hold uncertainty is 8 ps on every clock.
  set_clock_uncertainty -hold 13 $sram_clock_pins
  apply_derates FF
  puts [format "Hold at FF before the %s: WNS %.1f ps" $label [worst_slack -min -scene FF]]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $ff_setup_margin
  apply_derates envelope
  set at_ss [hold_endpoints SS $hold_margin]
  set left_out {}
  dict for {name pin} [hold_endpoints FF $hold_margin] {
    if {![dict exists $at_ss $name]} {
      lappend left_out $pin
    }
  }
  puts "Hold at SS after the $label at FF: [dict size $at_ss] endpoints under $hold_margin ps,\
[llength $left_out] more that the envelope flags at FF left out"
  if {[dict size $at_ss]} {
    if {[llength $left_out]} {
      set_false_path -hold -to $left_out
    }
    repair_timing -hold -hold_margin $hold_margin
    if {[llength $left_out]} {
      unset_path_exceptions -hold -to $left_out
    }
  }
  unset_clock_uncertainty -hold $sram_clock_pins
}
timed "hold repair" {repair_hold "hold repair"}

# Setup again, under the envelope
# The derates apply to every corner at once, so hold repair judged setup at SS with FF's late
# derates (1.05 for cells against 1.1235) and spent slack that SS does not have: setup read +6.5 ps
# with FF's derates and -48.9 ps with the envelope after it. A second setup repair takes it back;
# on that database it changed 90 cells in 4 minutes and left hold as it was.
timed "second setup repair" {repair_timing -setup -skip_buffer_removal}

# Transitions again
# Setup repair that removes buffers takes the split of a net's loads with them: on the route of
# run record 013 the worst 33 transition pins (up to 198 ps at SS) hung on one BUFx5 whose net had
# 7 loads after the clock tree and 32 here. The setup repairs now keep buffers, and transitions
# are repaired to 80% of their limits once more after the hold and setup repairs.
timed "second transition repair" {repair_design -slew_margin 20}
unset_path_exceptions -setup -from [get_ports scan_en]

# Legalization
# Cells that repair left as they were stay locked while the new, resized and moved ones are
# legalized, and the global route follows them.
proc legalize_changed {before} {
  global_route -start_incremental
  set locked {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental -congestion_report_file build/groute/congestion_repair.rpt
  estimate_parasitics -global_routing
  return $changed
}
timed "legalization" {set changed [legalize_changed $masters]}
report_timing_summary "after repair and legalization"

# Setup once more on the legalized cells
# Legalizing the repair's cells and the global route after it took setup at SS from +0.2 ps to
# -93.2 ps in this stage's run of run record 014 (on reset paths from rst_n, from -0.0 to -7.8 ps
# in run record 012's), so setup is repaired again on the legalized database, and only that
# repair's few cells are legalized after it.
set_false_path -setup -from [get_ports scan_en]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
timed "third setup repair" {repair_timing -setup -skip_buffer_removal}

# Hold once more
# That setup repair (61 cells resized, 17 buffers) took hold at SS from -7.0 ps to -28.2 ps in the
# stage's second run of run record 014, since setup repair does not keep hold's margin, so hold
# is repaired once more, the same way, before its cells are legalized with the setup repair's.
timed "last hold repair" {repair_hold "last hold repair"}
unset_path_exceptions -setup -from [get_ports scan_en]
timed "second legalization" {incr changed [legalize_changed $before]}
report_timing_summary "after repair"
puts "Repair: $changed new or resized cells, [minutes $start] min"

# Supplies of the new cells
global_connect

# Clock layers at global route
# The router's guides show the layers of each net. A trunk net reaches its buffers' M1 pins
# through guides on M2 to M4, which are counted apart. A leaf net that the router took above M4
# gets its guides there moved down to the layer of the same direction, M3 or M4, before
# detailed routing, which keeps to its guides.
proc guide_layers {nets} {
  set usage {}
  foreach net $nets {
    foreach layer [lsort -unique [lmap guide [$net getGuides] {[$guide getLayer] getName}]] {
      dict lappend usage $layer $net
    }
  }
  return $usage
}

set access {}
dict for {layer nets} [guide_layers $trunk] {
  if {$layer in {M1 M2 M3 M4}} {
    lappend access "[llength $nets] nets on $layer"
  }
}
puts "Clock trunk at global route: pin access [join $access {, }]"

# A trunk net's guides on M2 to M4 that run beyond one gcell are raised to the layer of the same
# direction, M5 or M6, with an M5 guide at each end to join the stacks there. The router took
# such runs on M4 for up to 38 um near the crowd of clock gates.
set raise {M2 M6 M3 M5 M4 M6}
set gcell [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set m5 [$tech findLayer M5]
set raised_runs 0
foreach net $trunk {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    if {![dict exists $raise $layer] || max([$box dx], [$box dy]) <= $gcell} continue
    set upper [$tech findLayer [dict get $raise $layer]]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbGuide_create $net $upper $upper $box [$guide isCongested]
    if {[$box dx] > [$box dy]} {
      set ends [list [list $x0 $y0 [expr {$x0 + [$box dy]}] $y1] [list [expr {$x1 - [$box dy]}] $y0 $x1 $y1]]
    } else {
      set ends [list [list $x0 $y0 $x1 [expr {$y0 + [$box dx]}]] [list $x0 [expr {$y1 - [$box dx]}] $x1 $y1]]
    }
    foreach end $ends {
      odb::dbGuide_create $net $m5 $m5 [odb::new_Rect {*}$end] 0
    }
    odb::dbGuide_destroy $guide
    incr raised_runs
  }
}
puts "Clock trunk at global route: $raised_runs runs on M2 to M4 raised to M5 and M6"

set lower {M5 M3 M6 M4 M7 M3}
set raised {}
dict for {layer nets} [guide_layers $leaf] {
  if {[dict exists $lower $layer]} {
    lappend raised {*}$nets
  }
}
set raised [lsort -unique $raised]
foreach net $raised {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set via [[$guide getViaLayer] getName]
    if {![dict exists $lower $layer] && ![dict exists $lower $via]} continue
    set layer [expr {[dict exists $lower $layer] ? [dict get $lower $layer] : $layer}]
    set via [expr {[dict exists $lower $via] ? [dict get $lower $via] : $via}]
    if {[[$tech findLayer $via] getRoutingLevel] < [[$tech findLayer $layer] getRoutingLevel]} {
      set via $layer
    }
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [$guide getBox] [$guide isCongested]
    odb::dbGuide_destroy $guide
  }
}
puts "Clock leaf at global route: [llength $raised] nets moved down from above M4: [lmap net [lrange $raised 0 9] {$net getName}]"

# Antennas
# The ASAP7 technology LEF has no antenna rules, so both commands find nothing here. They stay
# in the flow so that a technology with rules is repaired.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas

write_db build/groute/ife.odb
