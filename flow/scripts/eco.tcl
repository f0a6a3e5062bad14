# Post-route ECO: late clock branches, transitions, useful skew, setup and hold repair at FF and SS
# on extracted parasitics, then incremental routing
#
# The ECO reads the detailed route (build/route) and writes into build/eco. ECO_STAGE names its
# folder, which the Makefile's rule and the routing script share.

set stage $::env(ECO_STAGE)
if {$stage ne "eco"} {
  error "ECO: unknown stage '$stage' (eco)"
}
set source route
set dir build/$stage

set timing_corners {SS FF}
source flow/scripts/session.tcl
read_db build/$source/ife.odb
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

proc minutes {start} {
  format %.1f [expr {([clock seconds] - $start) / 60.0}]
}

# Timing on the routed wires
# The nets that the repair makes or changes get placement estimates: the estimate is made first
# and the SPEF read over it, so every routed net keeps its extracted wires. Without an estimate
# the timer gives such nets the library's wire-load model. One SPEF serves both corners, read once
# for each, since a single read annotates one corner.
set start [clock seconds]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set_routing_layers -signal [join $::automotive::signal_range -] -clock [join $::automotive::clock_trunk_range -]
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner SS $dir/route.spef
read_spef -corner FF $dir/route.spef
# The port budgets count from the register whose clock arrival is nearest the mean, which the
# constraints choose when they are read. Read before the wires, they chose a register 7 ps later
# at SS than sign-off chooses on the extracted wires, and this session read -11.9 ps of hold at SS
# on scan_in[7] where sign-off reads -19.2 ps (with this stage's SPEF or sign-off's alike). Read
# again over sign-off's SPEF, they gave -19.4 ps, and -7.9 ps at FF against sign-off's -7.7
# (run record 014). The SPEF is then read once more, since a port load set after it is timed
# wrongly until it is read again.
read_constraints
read_spef -corner SS $dir/route.spef
read_spef -corner FF $dir/route.spef

# Hold is judged at each corner with that corner's derates, as sign-off times it, and setup with
# the envelope. The timer applies one set of derates to every corner at once, so each figure is
# read under its own set. The envelope's set is SS's. scan_en misses setup by its own input delay,
# so its setup paths stay out of the summary.
proc report_timing_summary {label} {
  set_false_path -setup -from [get_ports scan_en]
  apply_derates envelope
  set setup [list [worst_slack -max -scene SS] [total_negative_slack -max -scene SS]]
  set hold_ss [list [worst_slack -min -scene SS] [total_negative_slack -min -scene SS]]
  apply_derates FF
  set hold_ff [list [worst_slack -min -scene FF] [total_negative_slack -min -scene FF]]
  apply_derates envelope
  unset_path_exceptions -setup -from [get_ports scan_en]
  puts [format "Timing %s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps, TNS %.1f ps at SS,\
    WNS %.1f ps, TNS %.1f ps at FF" $label {*}$setup {*}$hold_ss {*}$hold_ff]
}
report_timing_summary "after detailed route"

# The named nets left out of a SPEF, so that the timer keeps its placement estimates for them
proc spef_without {in out names} {
  set drop [dict create]
  foreach name $names {
    dict set drop $name 1
  }
  set indices [dict create]
  set input [open $in]
  set output [open $out w]
  set section header
  set skipping 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {$section eq "header" && $line eq "*NAME_MAP"} {
      set section map
    } elseif {$section eq "map" && [regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      if {[dict exists $drop [regsub -all {\\(.)} $name {\1}]]} {
        dict set indices "*$index" 1
      }
    } elseif {$section eq "map" && [string match {\**} $line]} {
      set section body
    }
    if {$section eq "body" && [regexp {^\*D_NET (\S+) } $line -> index] && [dict exists $indices $index]} {
      set skipping 1
      incr dropped
    }
    if {!$skipping} {
      puts $output $line
    } elseif {$line eq "*END"} {
      set skipping 0
    }
  }
  close $input
  close $output
  if {$section ne "body" || $skipping} {
    error "ECO: $in read to its end without its name map or the end of a net"
  }
  return $dropped
}

# Late clock branches
# The clock-tree stage retaps branches that come late on placement estimates; one that the
# extracted wires still show more than 40 ps after the median register, half the 80 ps skew
# target, is retapped here (flow/scripts/late_branches.tcl). The nets that this changes are timed
# with placement estimates from here on and are routed again.
source flow/scripts/late_branches.tcl
set eco_nets [dict create]
proc eco_net {net} {
  dict set ::eco_nets [string map {\\ {}} [$net getName]] 1
}
set retapped_nets [retap_late_branches 40.0 "ECO clock"]
foreach name $retapped_nets {
  dict set eco_nets $name 1
}
set retapped [llength $retapped_nets]
if {$retapped} {
  set_wire_rc -clock -layer $::automotive::clock_wire_layer
  estimate_parasitics -placement
  spef_without $dir/route.spef $dir/branches.spef [dict keys $eco_nets]
  read_spef -corner SS $dir/branches.spef
  read_spef -corner FF $dir/branches.spef
}
report_timing_summary "after the late clock branches, their nets with placement estimates"

# Transitions
# The pins over their limit on the extracted wires are repaired here, before the hold repair, so
# that hold buffers go on the repaired nets. Run record 016 left 33 pins over 70 ps at SS after
# routing: an output port 78 um from its driver, the eight branch buffers below one clock gate
# (their net, 34 um across, routed 97 um long) and 24 data pins within 5.5 ps of the limit.
# repair_design builds each net's tree from the global router's routes unless the parasitics
# source is placement, and this session has no such routes for the routed nets: it stopped on
# RSZ-0074 (a tree that reaches one of its net's eight pins). From Steiner trees, it repairs the
# nets on their extracted wires; the nets it changes get placement estimates. The repair ahead of
# it, on run 010's route, met 506 of 514 pins at a cost of 38 to 63 ps of setup, so setup is
# reported after each step. The timer reports each pin at its worst corner.
proc slew_violators {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew]} {
      lappend pins [list $pin $limit $slew]
    } elseif {[string match *VIOLATED* $line]} {
      error "ECO transitions: unread line '$line'"
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "ECO transitions: read [llength $pins] pins over their limit, the timer counts\
      [sta::max_slew_violation_count]"
  }
  return $pins
}
puts "ECO transitions: [llength [slew_violators]] pins over their limit after detailed route"
est::set_parasitics_src placement

# Output ports
# A port over its limit gets a buffer at the port, and the net from its old driver, now inside
# the block, is left to repair_design. On run 016's route scan_out[7] was driven by a repair's
# BUFx5 78 um away, and repair_design alone left it at 82.3 ps.
set port_buffer BUFx4f_ASAP7_75t_L
set port_buffers 0
foreach entry [slew_violators] {
  set port [get_ports -quiet [lindex $entry 0]]
  if {![llength $port] || [get_property $port direction] ne "output"} continue
  set bterm [$block findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -load_pins $port -buffer_cell $port_buffer \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name eco_port
  incr port_buffers
}
puts "ECO transitions: $port_buffers output ports buffered at the port"

repair_design -verbose
report_timing_summary "after the transition repair, new nets with placement estimates"

# Clock nets
# repair_design leaves clock nets alone. A clock net whose input pins other than register and
# SRAM clocks are over their limit gets the next stronger driver, as the clock-tree stage's
# strengthening does, up to three steps: on run 016's route, the eight branch buffers below
# compare.golden_tap[0].golden_pair[0] reached 72.9 to 76.2 ps at SS from one BUFx12.
set stronger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# The timer looks up the clock-path limit of set_max_transition only on ideal clocks, so on the
# built trees it holds clock pins to the 70 ps data limit. The clock nets' input pins are
# therefore compared with 45 ps here as well.
proc clock_slew_violators {} {
  sta::worst_slack_cmd max
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew > $::automotive::max_transition_clock} {
        lappend pins [list [get_full_name $pin] $::automotive::max_transition_clock $slew]
      }
    }
  }
  return $pins
}
puts "ECO transitions: [llength [clock_slew_violators]] clock pins over\
  $::automotive::max_transition_clock ps after detailed route"

set strengthened [dict create]
foreach round {1 2 3} {
  set resized [dict create]
  foreach entry [concat [slew_violators] [clock_slew_violators]] {
    set pin [get_pins -quiet [lindex $entry 0]]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set load [$iterm getInst]
    if {[string match {*DF[FH]*} [[$load getMaster] getName]] || [[$load getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $resized $inst] || ![dict exists $stronger $master]} continue
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    dict set strengthened $inst 1
    dict set resized $inst 1
    puts "ECO transitions: [$inst getName] from $master to [dict get $stronger $master] for [lindex $entry 0]\
      at [lindex $entry 2] ps"
  }
  if {![dict size $resized]} break
}
puts "ECO transitions: [dict size $strengthened] clock drivers made stronger"
set left [slew_violators]
puts "ECO transitions: [llength $left] pins over their limit after the repair, new nets with placement estimates"
foreach entry $left {
  puts "  [lindex $entry 0] [lindex $entry 2] ps (limit [lindex $entry 1])"
}
set left [clock_slew_violators]
puts "ECO transitions: [llength $left] clock pins over $::automotive::max_transition_clock ps after the repair"
foreach entry [lrange $left 0 39] {
  puts "  [lindex $entry 0] [lindex $entry 2] ps"
}
report_timing_summary "after the clock drivers, new nets with placement estimates"

# Nets to be routed again, timed with estimates
# A net whose cells this stage changed is routed again, so it is timed with a placement estimate,
# not with its old extracted wire. repair_design and the hold repair estimate the nets that they
# change, but a driver swapped in the database keeps its net's extracted wire in the timer. In run
# record 017 the net below compare.golden_tap[0].golden_pair[0]'s clock gate, timed on its old
# 97.2 um detour, was rerouted at 49.8 um, its registers' clock came 15 ps earlier, and three hold
# paths from them missed by up to 1.6 ps at FF. The SPEF is read again without those nets, over
# estimates of every net; clock nets are estimated on the trunk's layer, as they are routed.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [string map {\\ {}} [$net getName]] 1
    }
  }
}
set changed_nets [dict merge $changed_nets $eco_nets]
set dropped [spef_without $dir/route.spef $dir/unchanged.spef [dict keys $changed_nets]]
set_wire_rc -clock -layer $::automotive::clock_wire_layer
estimate_parasitics -placement
read_spef -corner SS $dir/unchanged.spef
read_spef -corner FF $dir/unchanged.spef
puts "ECO: [dict size $changed_nets] nets of changed cells timed with placement estimates,\
$dropped of them left out of the SPEF"
report_timing_summary "with the changed cells' nets estimated"
set_false_path -setup -from [get_ports scan_en]

# Useful skew
source flow/scripts/useful_skew.tcl

# Setup repair
# Setup is repaired with the envelope's derates, on the same wires, ahead of the hold repair, so
# that hold buffers go on the repaired paths and the hold repair keeps the setup slack. On run
# 022's route, with the late branch moved to another trunk net and its net estimated, five paths
# in lens shading still missed by up to 9.4 ps.
repair_timing -setup -skip_buffer_removal -verbose
report_timing_summary "after the setup repair, new nets with placement estimates"
set_false_path -setup -from [get_ports scan_en]

# Hold repair
# This session reads the same hold slack as sign-off on the same database, so the margin only
# covers the wires that the new buffers' nets get from the router. Hold is repaired first at FF
# under FF's derates. The repair judges every corner under the derates of the moment, and the
# envelope's set, which times SS as sign-off does, times FF with SS's late clock derate, so a
# second pass under it would also buffer FF endpoints that pass. The second pass is therefore
# kept to the endpoints that miss at SS: the others that the envelope flags at FF are left out of
# it by a false hold path, removed again after the pass. Setup keeps its own slack, since
# repair_timing does not trade setup for hold; but under FF's derates the timer judges setup at SS
# with FF's late cell derate, so the pass at FF keeps the setup margin that the global-route stage
# keeps for the same reason. Without it, on run 016's route, the pass at FF put two hold buffers
# at the root of the reset from rst_n for the path to pix_out_valid (read here at -12.5 ps at SS,
# where sign-off reports no hold miss), and every reset path into the registers under the 943 ps
# bound read -24.0 ps at SS after the repair.
set hold_margin 2
set ff_setup_margin [expr {[get_property [get_clocks clk] period] * (1.0 -
  [dict get $::automotive::derates FF cell_late] / [dict get $::automotive::derates envelope cell_late])}]
apply_derates FF
repair_timing -hold -hold_margin $hold_margin -setup_margin $ff_setup_margin -verbose
apply_derates envelope
set at_ss [hold_endpoints SS $hold_margin]
set left_out {}
dict for {name pin} [hold_endpoints FF $hold_margin] {
  if {![dict exists $at_ss $name]} {
    lappend left_out $pin
  }
}
puts "ECO hold: [dict size $at_ss] endpoints under $hold_margin ps at SS after the pass at FF,\
[llength $left_out] more that the envelope flags at FF left out"
if {[dict size $at_ss]} {
  if {[llength $left_out]} {
    set_false_path -hold -to $left_out
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  if {[llength $left_out]} {
    unset_path_exceptions -hold -to $left_out
  }
}
unset_path_exceptions -setup -from [get_ports scan_en]

# Legalization of the new cells
# Every cell that repair left as it was stays locked, so that only the new buffers move.
set locked {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend added $inst
  }
}
# Where a buffer finds no free site within reach, the cells are unlocked and legalized again.
# Their moves then count as changes below, so their nets are rerouted too.
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legal} {
  puts "Legalization with the other cells locked failed ($message), legalizing all"
  detailed_placement
}
check_placement

# Wires to reroute
# A net loses its wire if one of its pins belongs to a new, resized or moved cell. The nets of the
# cells beside them keep theirs. With them, 4,613 nets lost their wires on the database of run 008
# and the router's first pass left 8,524 violations; without them, fewer nets are opened, which
# has not yet been routed. Where the router finds no access point on a neighbour's pin next to an
# old wire (DRT-1231), the Makefile's loop destroys that net's wire and routes again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  }
}
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $eco_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
global_connect
puts "ECO repair: [llength $changed] new, resized or moved cells,\
[dict size $touched] nets to route again ($rerouted had wires), [minutes $start] min"
report_timing_summary "after the ECO's repair, new nets with placement estimates"
if {[catch {sta::max_slew_violation_count} over]} {
  set over "not counted ($over)"
}
puts "ECO repair: $over pins over their transition limit, the new nets with placement estimates"

write_db $dir/repaired.odb
