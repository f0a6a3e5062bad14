# Worst transition of every pin on the clk and sclk networks, at one corner (TRANSITION_CORNER)

source build/synth/kit.tcl
source flow/tech/automotive.tcl
set corner $::env(TRANSITION_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
suppress_message STA 1212
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(CHECK_DB)

# Constraints of the functional mode at this corner, clocks propagated
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach clock {clk sclk} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    error "$clock is not propagated"
  }
}

# Parasitics
# Placement estimates only when asked for, with the clock wires on the trunk layer as in the flow
set spef [expr {[info exists ::env(SPEF_$corner)] ? $::env(SPEF_$corner) : ""}]
set estimate [expr {[info exists ::env(CLOCK_SLEW_ESTIMATE)] && $::env(CLOCK_SLEW_ESTIMATE) eq "1"}]
if {$spef ne ""} {
  read_spef $spef
  set source "parasitics from $spef"
} elseif {$estimate} {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer $::automotive::clock_wire_layer
  estimate_parasitics -placement
  set source "parasitics estimated from placement"
} else {
  error "no SPEF for $corner"
}

# Clock networks
# Each tree is followed from its port through buffers, inverters and clock gates, as the
# clock-layer check does. Every pin on a net of the tree is judged, drivers and loads alike.
set pins {}
set seen {}
set queue {}
foreach port {clk sclk} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  lappend queue [get_nets [[$bterm getNet] getName]]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [[sta::sta_to_db_net $net] getName]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  foreach pin [get_pins -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    set output {}
    switch -glob $master {
      BUF* - INV* - CKINV* - HB* { set kind buffer }
      ICG* {
        set kind gate
        if {$port ne "CLK" && $port ne "GCLK"} {
          set kind other
        }
      }
      fakeram* { set kind [expr {$port eq "clk" ? "sram" : "other"}] }
      DFF* - SDF* - ASYNC* - DHL* - DLL* { set kind [expr {$port eq "CLK" ? "register" : "other"}] }
      default { set kind other }
    }
    if {[get_property $pin direction] eq "output"} {
      set kind driver
    } elseif {$kind eq "buffer"} {
      set output [get_pins -of_objects $cell -filter "direction==output"]
    } elseif {$kind eq "gate"} {
      set output [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]
    }
    dict set pins [get_full_name $pin] [list $pin $kind]
    # The clock tree's dummy loads (clkload) leave their outputs unconnected.
    foreach next [get_nets -quiet -of_objects $output] {
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
}

# Parasitics of the trees
# A net that the SPEF does not name is timed as if it had no wire, so every tree net must be
# annotated. The timer lists unannotated and partly annotated drivers by pin name.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    foreach object [concat [get_ports -quiet $name] [get_pins -quiet $name]] {
      dict set bare [get_full_name $object] 1
    }
  }
}
set unannotated 0
dict for {name entry} $pins {
  if {[lindex $entry 1] eq "driver" && [dict exists $bare $name]} {
    incr unannotated
  }
}
foreach port {clk sclk} {
  if {[dict exists $bare $port]} {
    incr unannotated
  }
}
puts "[lindex [split $annotation \n] 0] Of them, $unannotated drive tree nets."

# Nets that the clock-tree stage marked as clock nets must all lie on the trees followed here.
set missed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $seen [$net getName]]} {
    incr missed
    puts "clock net [$net getName] is not on the trees followed from clk and sclk"
  }
}

# Transitions
# Max rise and fall slews in ps. The clock ports' own slew comes from the driving cell that the
# constraints give them.
sta::worst_slack_cmd max
set output [open $::env(TRANSITION_OUT) w]
puts $output "# $corner, $source, CHECK_DB $::env(CHECK_DB)"
set without_clock 0
foreach port [get_ports {clk sclk}] {
  puts $output [format "%.2f %.2f port %s" [get_property $port slew_max_rise] [get_property $port slew_max_fall] \
    [get_full_name $port]]
}
dict for {name entry} $pins {
  lassign $entry pin kind
  if {![llength [get_property $pin clocks]]} {
    incr without_clock
  }
  puts $output [format "%.2f %.2f %s %s" [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $kind $name]
}
puts $output "# nets [dict size $seen], clock nets off the trees $missed, without parasitics $unannotated, pins without a clock in the timer $without_clock"
puts $output "# end [expr {[dict size $pins] + 2}] pins"
close $output
