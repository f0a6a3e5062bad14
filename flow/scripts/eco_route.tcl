# Post-route ECO, detailed route of the repaired database
#
# Each attempt reads the repaired database, removes the kept wires that end on their own pin at a
# gcell line (below), and routes. Should the router still stop on a pin without access point
# (DRT-1231), the loop in the Makefile lists the pin (in ECO_NO_ACCESS, one pin a line) and starts
# another attempt, which removes that pin's wire as well.

source flow/scripts/session.tcl
source flow/tech/automotive.tcl
set dir build/$::env(ECO_STAGE)
read_db $dir/repaired.odb
set block [ord::get_db_block]

proc minutes {start} {
  format %.1f [expr {([clock seconds] - $start) / 60.0}]
}

set set_aside 0
set pins {}
if {[file exists $::env(ECO_NO_ACCESS)]} {
  set file [open $::env(ECO_NO_ACCESS)]
  set pins [lsort -unique [split [string trim [read $file]] \n]]
  close $file
}
foreach pin $pins {
  # The router prints the database's names, whose brackets are escaped.
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "ECO route: no pin $pin in the repaired database"
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr set_aside
  }
}
puts "ECO route: [llength $pins] pins without access in earlier attempts, $set_aside more nets to route again"

# Kept wires that end on their own pin at a work-unit boundary
# The router's work units are bounded by gcell lines, and a wire that crossed a line in the route
# that laid it is stored in two pieces whose ends are cut square there. Where such an end lies on
# a pin shape of the wire's own net on a routing layer (M2 pins of flops, full adders and others),
# a work unit whose edge is that line takes the pin as its own from the end, finds none of the
# pin's access points inside its box, and stops the route (DRT-1231). In the route of run 027's
# first ECO pass the wire of net26253 ended so at x = 64.98 um on the M2 shape of
# context_banks.banks[2].patterns[2]'s D pin (64.976 to 65.128 um), whose access point lies at
# 65.097 um across the line, and the third pass stopped there after 68 minutes; the same
# database held 42 such ends, one on each of 42 nets. Their wires are removed, so the route lays
# those nets afresh with the nets of the changed cells.
proc boundary_pin_nets {block} {
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  set lines_y [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set shapes [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
            dict lappend shapes "[$master getName]/[$mterm getName]" \
              [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set key "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $shapes $key]} continue
      set transform [$inst getTransform]
      foreach shape [dict get $shapes $key] {
        lassign $shape layer x0 y0 x1 y1
        set a [odb::new_Point $x0 $y0]
        set b [odb::new_Point $x1 $y1]
        $transform apply $a
        $transform apply $b
        lappend pins [list $layer [expr {min([$a x], [$b x])}] [expr {min([$a y], [$b y])}] \
          [expr {max([$a x], [$b x])}] [expr {max([$a y], [$b y])}] [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $pins]} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[[$decoder getTechVia] getTopLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y ext
        if {$ext != 0 || (![dict exists $lines_x $x] && ![dict exists $lines_y $y])} continue
        foreach pin $pins {
          lassign $pin pin_layer x0 y0 x1 y1 name
          if {$pin_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend found [list $net $name $layer $x $y]
          }
        }
      }
    }
  }
  return $found
}
set boundary_nets [dict create]
foreach entry [boundary_pin_nets $block] {
  lassign $entry net name layer x y
  dict set boundary_nets $net 1
  puts "ECO route: [$net getName] ends on $name at a gcell line, $layer ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}
dict for {net _} $boundary_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO route: [dict size $boundary_nets] kept wires end on their own pin at a gcell line, routed again"

set_routing_layers -signal [join $::automotive::signal_range -] -clock [join $::automotive::clock_trunk_range -]
set start [clock seconds]
detailed_route -output_drc $dir/drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Detailed route after the ECO: $violations violations, [minutes $start] min"
if {$violations} {
  write_db $dir/failed.odb
  error "the ECO's detailed route left $violations violations, see $dir/drc.rpt"
}
write_db $dir/ife.odb
