# Post-route ECO: hold repair at FF and SS on extracted parasitics, then incremental routing

set timing_corners {SS FF}
source flow/scripts/session.tcl
read_db build/route/ife.odb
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
read_spef -corner SS build/eco/route.spef
read_spef -corner FF build/eco/route.spef
# The port budgets count from the register whose clock arrival is nearest the mean, which the
# constraints choose when they are read. Read before the wires, they chose a register 7 ps later
# at SS than sign-off chooses on the extracted wires, and this session read -11.9 ps of hold at SS
# on scan_in[7] where sign-off reads -19.2 ps (with this stage's SPEF or sign-off's alike). Read
# again over sign-off's SPEF, they gave -19.4 ps, and -7.9 ps at FF against sign-off's -7.7
# (run record 014). The SPEF is then read once more, since a port load set after it is timed
# wrongly until it is read again.
read_constraints
read_spef -corner SS build/eco/route.spef
read_spef -corner FF build/eco/route.spef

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

# Transitions
# No slew repair here. On the routed database of run record 010, repair_design with a 10% margin
# on these wires cleared 506 of the 514 pins over their limit but took setup at SS from +7.7 ps to
# -62.5 ps with estimates on its new nets (-38.3 ps with the wire-load model), so transitions are
# left to the stages before routing, and this stage counts them.
set_false_path -setup -from [get_ports scan_en]

# Hold repair
# This session reads the same hold slack as sign-off on the same database, so the margin only
# covers the wires that the new buffers' nets get from the router. Hold is repaired first at FF
# under FF's derates. The repair judges every corner under the derates of the moment, and the
# envelope's set, which times SS as sign-off does, times FF with SS's late clock derate, so a
# second pass under it would also buffer FF endpoints that pass. The second pass is therefore
# kept to the endpoints that miss at SS: the others that the envelope flags at FF are left out of
# it by a false hold path, removed again after the pass. Setup keeps its own slack, since
# repair_timing does not trade setup for hold.
set hold_margin 2
apply_derates FF
repair_timing -hold -hold_margin $hold_margin -verbose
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
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file build/eco/congestion.rpt
global_connect
puts "ECO repair: [llength $changed] new, resized or moved cells,\
[dict size $touched] nets to route again ($rerouted had wires), [minutes $start] min"
report_timing_summary "after the ECO's repair, new nets with placement estimates"
if {[catch {sta::max_slew_violation_count} over]} {
  set over "not counted ($over)"
}
puts "ECO repair: $over pins over their transition limit, the new nets with placement estimates"

write_db build/eco/repaired.odb
