# Post-route ECO, detailed route of the repaired database
#
# The detailed router stops on the first pin for which it finds no access point (DRT-1231), often
# the pin of an untouched cell next to the old wire of its net. Each attempt reads the repaired
# database, removes the wires of the nets on every pin that an earlier attempt named (listed in
# ECO_NO_ACCESS, one pin a line), and routes. The loop in the Makefile collects the pins from the
# log of a failed attempt and starts the next one.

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
