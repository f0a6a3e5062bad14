# Detailed routing on the global route's guides, then the clock-layer and M7 reports

set timing_corners {SS FF}
source flow/scripts/session.tcl
source flow/scripts/clock_nets.tcl
read_db build/groute/ife.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $::automotive::clock_wire_layer

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_dont_use $::env(DONT_USE_CELLS)

proc minutes {start} {
  format %.1f [expr {([clock seconds] - $start) / 60.0}]
}

# Layers
# The detailed router keeps to the global route's guides, within the same layer ranges.
set_routing_layers -signal [join $::automotive::signal_range -] -clock [join $::automotive::clock_trunk_range -]

set clocks [clock_nets]
set trunk [dict get $clocks trunk]
set leaf [dict get $clocks leaf]
puts "Clock nets: [llength $trunk] trunk, [llength $leaf] leaf"

# Guide stacks of the trunk nets
# The global-route stage raises trunk runs from M2 to M4 onto M5 and M6 and leaves an M5 guide at
# each end, but takes away the run's own layer there, so a pin's guides on M1 to M3 and the M5
# guide above them skip a layer and the router stops (DRT-0218, guide not connected). Wherever a
# trunk net's guide on M5 or M6 overlaps a guide of its own two or more layers lower, the layers
# between are added over the overlap; where it only abuts a lower guide, the lower guide's layer
# and those between are added over the gcell beside it, so that the lower run joins the stack.
set grid [$block getGCellGrid]
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set routing_layers [$layer getRoutingLevel] $layer
  }
}
set stacked_nets 0
set stacked_guides 0
foreach net $trunk {
  set items {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend items [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set added {}
  foreach upper $items {
    lassign $upper upper_level ux0 uy0 ux1 uy1
    if {$upper_level ni {5 6}} continue
    foreach lower $items {
      lassign $lower lower_level lx0 ly0 lx1 ly1
      if {$lower_level >= $upper_level} continue
      set x0 [expr {max($ux0, $lx0)}]
      set y0 [expr {max($uy0, $ly0)}]
      set x1 [expr {min($ux1, $lx1)}]
      set y1 [expr {min($uy1, $ly1)}]
      if {$x0 < $x1 && $y0 < $y1} {
        if {$upper_level - $lower_level < 2} continue
        set from [expr {$lower_level + 1}]
      } elseif {($x0 == $x1 && $y0 < $y1) || ($y0 == $y1 && $x0 < $x1)} {
        set from $lower_level
        set x0 [expr {max($ux0, $lx0 - $gcell)}]
        set y0 [expr {max($uy0, $ly0 - $gcell)}]
        set x1 [expr {min($ux1, $lx1 + $gcell)}]
        set y1 [expr {min($uy1, $ly1 + $gcell)}]
      } else {
        continue
      }
      for {set level $from} {$level < $upper_level} {incr level} {
        dict set added [list $level $x0 $y0 $x1 $y1] 1
      }
    }
  }
  set created 0
  foreach key [dict keys $added] {
    lassign $key level x0 y0 x1 y1
    if {[lsearch -exact $items $key] >= 0} continue
    odb::dbGuide_create $net [dict get $routing_layers $level] [dict get $routing_layers [expr {$level + 1}]] \
      [odb::new_Rect $x0 $y0 $x1 $y1] 0
    incr created
  }
  if {$created} {
    incr stacked_nets
    incr stacked_guides $created
  }
}
puts "Trunk guides: $stacked_guides guides added between layers on $stacked_nets nets"

# Detailed route
# Each iteration's violations are written beside the final report (drc.rpt-N.rpt, or as the
# router names them), so that where the first iterations' violations lie can be mapped.
# With the post-route ECO to follow (ROUTE_PASSES=2), the router makes its first two passes, both
# of which reroute every net, and stops with the violations that they leave. The ECO extracts these
# wires for its repair, and its own route visits every window of the die again and clears the
# violations left here together with its own, so the further passes here, 15 to 25 minutes each,
# would only be repeated there. Without the ECO (ROUTE_PASSES=all), the route runs to no
# violations, as the finished database needs.
set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : "all"}]
# The router stops after the pass whose number (from 0) exceeds its end iteration.
set pass_limit [expr {$passes eq "all" ? {} : [list -droute_end_iter [expr {$passes - 1}]]}]
set start [clock seconds]
detailed_route -output_drc build/route/drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$pass_limit
set violations [drt::detailed_route_num_drvs]
set memory 0
set status [open /proc/self/status]
foreach line [split [read $status] \n] {
  if {[regexp {^VmHWM:\s+(\d+) kB} $line -> memory]} break
}
close $status
puts [format "Detailed route: %d violations, %s min, peak memory %.1f GB" $violations [minutes $start] \
  [expr {$memory / 1048576.0}]]
if {$violations && $passes eq "all"} {
  write_db build/route/failed.odb
  error "detailed route left $violations violations, see build/route/drc.rpt"
}
if {$violations} {
  puts "Detailed route: $violations violations after $passes pass(es), for the ECO's route to clear"
}
write_db build/route/ife.odb

# Clock layers after detailed route
# Every clock net's wire length per layer goes to the report. A trunk net reaches its buffer pins
# on M1 through via stacks, whose landings on M2 to M4 are counted apart.
set names {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer M7] getRoutingLevel]} {
    lappend names [$layer getName]
  }
}
set report [open build/route/clock_layers.rpt w]
puts $report [format "%-6s %-60s %s" role net [join [lmap name $names {format %8s $name}] " "]]
set totals {}
foreach {role nets} [list trunk $trunk leaf $leaf] {
  foreach net $nets {
    set lengths [drt::route_layer_lengths [$net getWire]]
    set row {}
    foreach name $names {
      set length [expr {[lindex $lengths [[$tech findLayer $name] getNumber]] / double([$block getDbUnitsPerMicron])}]
      dict set totals $role $name [expr {[dict exists $totals $role $name] ? [dict get $totals $role $name] + $length : $length}]
      lappend row [format %8.2f $length]
    }
    puts $report [format "%-6s %-60s %s" $role [$net getName] [join $row " "]]
  }
}
close $report
dict for {role lengths} $totals {
  puts "Clock layers, $role: [join [lmap {name length} $lengths {format "%s %.1f um" $name $length}] {, }]"
}

# Fabric tracks and the direction of M7
# Every wire and via on M7 is held against the fabric's tracks, each the reserved width about its
# centre line. Only nets with M7 wire or a via to it are walked. The router's patches are not
# visited by the path iterator, and its own check counts them against the tracks' obstructions.
set fabric [$tech findLayer $::automotive::reserved_layer]
set dbu [$block getDbUnitsPerMicron]
set first [lindex [lsort -integer [[$block findTrackGrid $fabric] getGridX]] 0]
set period [expr {round($::automotive::reserved_period * $dbu)}]
set half_width [expr {round($::automotive::reserved_width * $dbu) / 2}]
set below [$tech findLayer V6]
set above [$tech findLayer V7]

proc on_fabric {x_min x_max} {
  global first period half_width
  set low [expr {int(ceil(double($x_min - $first - $half_width) / $period))}]
  set high [expr {int(floor(double($x_max - $first + $half_width) / $period))}]
  for {set index $low} {$index <= $high} {incr index} {
    set centre [expr {$first + $index * $period}]
    if {$x_max > $centre - $half_width && $x_min < $centre + $half_width} {
      return 1
    }
  }
  return 0
}

set intrusions {}
set against 0
set walked 0
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set lengths [drt::route_layer_lengths [$net getWire]]
  if {[lindex $lengths [$fabric getNumber]] == 0 && [lindex $lengths [$below getNumber]] == 0
      && [lindex $lengths [$above getNumber]] == 0} continue
  incr walked
  set walk [odb::dbWirePathItr]
  $walk begin [$net getWire]
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $piece]} {
      set shape [$piece cget -shape]
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $fabric} {
            lappend boxes [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]
          }
        }
      } elseif {[$shape getTechLayer] eq $fabric} {
        lappend boxes [$shape xMin] [$shape xMax]
        if {[$shape getDX] > [$shape getDY]} {
          incr against
        }
      }
      foreach {x_min x_max} $boxes {
        if {[on_fabric $x_min $x_max]} {
          lappend intrusions [$net getName]
        }
      }
    }
  }
  $walk -delete
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $fabric && [on_fabric [$box xMin] [$box xMax]]} {
        lappend intrusions [$bterm getName]
      }
    }
  }
}
puts "Fabric tracks: [llength $intrusions] [$fabric getName] shapes on them, $against [$fabric getName] wires against its direction, $walked nets walked"
if {[llength $intrusions] || $against} {
  error "[$fabric getName] breaks the fabric's tracks or its direction: [lrange [lsort -unique $intrusions] 0 9]"
}
