# Transition of every clock pin of CHECK_DB against 45 ps, at SS and FF

set directory $::env(CLOCK_SLEW_DIR)
file mkdir $directory
set report [open $::env(CHECK_REPORT) w]
set limit 45.0
set shown 40
set estimate [expr {[info exists ::env(CLOCK_SLEW_ESTIMATE)] && $::env(CLOCK_SLEW_ESTIMATE) eq "1"}]

# Each finding is written to the report and to the log, so that a failing run shows it.
proc note {text} {
  puts $::report $text
  puts $text
}

# Timer sessions, one a corner since the SDC sets each corner's own derates, run side by side.
# A corner without its SPEF fails unless placement estimates were asked for.
set failures {}
set sessions {}
foreach corner {SS FF} {
  set spef [expr {[info exists ::env(SPEF_$corner)] ? $::env(SPEF_$corner) : ""}]
  set result [file join $directory $corner.txt]
  file delete $result
  if {$spef eq "" && !$estimate} {
    lappend failures "$corner has no SPEF (set SPEF_$corner, or CLOCK_SLEW_ESTIMATE=1 for placement estimates)"
    continue
  }
  if {$spef ne "" && ![file readable $spef]} {
    lappend failures "$corner: SPEF $spef is not readable"
    continue
  }
  set ::env(TRANSITION_CORNER) $corner
  set ::env(TRANSITION_OUT) $result
  dict set sessions $corner [open "|openroad -no_init -no_splash -exit flow/checks/clock_transitions.tcl >& [file join $directory $corner.log]" w]
}
dict for {corner session} $sessions {
  if {[catch {close $session} message]} {
    lappend failures "$corner session stopped, see [file join $directory $corner.log]: [lindex [split $message \n] 0]"
    dict unset sessions $corner
  }
}

# Judgement per corner
set failed 0
set figures {}
foreach corner [dict keys $sessions] {
  set result [file join $directory $corner.txt]
  if {![file readable $result]} {
    lappend failures "$corner wrote no results"
    continue
  }
  set channel [open $result]
  set lines [split [read $channel] \n]
  close $channel

  set entries {}
  set comments {}
  set expected -1
  set unread 0
  foreach line $lines {
    if {$line eq ""} continue
    if {[regexp {^# end ([0-9]+) pins$} $line -> expected]} continue
    if {[string match #* $line]} {
      lappend comments [string range $line 2 end]
      continue
    }
    if {![regexp {^([0-9]+\.[0-9]+) ([0-9]+\.[0-9]+) ([a-z]+) (\S.*)$} $line -> rise fall kind pin]} {
      incr unread
      if {$unread <= 5} {
        note "$corner: unread line: $line"
      }
      continue
    }
    lappend entries [list $pin $kind [expr {max($rise, $fall)}]]
  }
  foreach comment $comments {
    note "$corner: $comment"
  }
  if {![string match "$corner, *" [lindex $comments 0]]} {
    lappend failures "$corner: results without their corner's heading"
  }
  if {![regexp {clock nets off the trees ([0-9]+), without parasitics ([0-9]+), pins without a clock in the timer ([0-9]+)} \
      $comments -> missed unannotated unclocked]} {
    lappend failures "$corner: results without the counts of missed nets, nets without parasitics and unclocked pins"
  } else {
    if {$missed} {
      lappend failures "$corner: $missed nets marked as clock nets lie off the trees, see [file join $directory $corner.log]"
    }
    if {$unannotated} {
      lappend failures "$corner: $unannotated tree nets without parasitics"
    }
    if {$unclocked} {
      lappend failures "$corner: the timer carries no clock to $unclocked pins of the clock networks"
    }
  }
  if {$unread} {
    lappend failures "$corner: $unread unread lines"
  }
  if {$expected < 0} {
    lappend failures "$corner: results end early"
  } elseif {$expected != [llength $entries] + $unread} {
    lappend failures "$corner: [expr {[llength $entries] + $unread}] results against $expected pins"
  }
  if {![llength [lsearch -all -index 1 -not -exact $entries port]]} {
    lappend failures "$corner: no clock pins found besides the ports"
    continue
  }

  set kinds {}
  foreach entry $entries {
    dict incr kinds [lindex $entry 1]
  }
  note "$corner: pins judged by kind: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"

  set sorted [lsort -real -decreasing -index 2 $entries]
  set over {}
  foreach entry $sorted {
    if {[lindex $entry 2] <= $limit} break
    lappend over $entry
  }
  lassign [lindex $sorted 0] worst_pin worst_kind worst
  note [format "%s: %d clock pins, %d over %.0f ps, worst %.2f ps at %s (%s)" $corner [llength $entries] \
    [llength $over] $limit $worst $worst_pin $worst_kind]
  foreach entry [lrange $over 0 [expr {$shown - 1}]] {
    note [format "  %s over: %7.2f ps  %-8s %s" $corner [lindex $entry 2] [lindex $entry 1] [lindex $entry 0]]
  }
  if {[llength $over] > $shown} {
    note "  $corner: [expr {[llength $over] - $shown}] more pins over, in [file join $directory $corner.txt]"
  }
  if {[llength $over]} {
    set failed 1
  }
  set basis [expr {[string match "*estimated*" [lindex $comments 0]] ? "placement estimates" : "SPEF"}]
  lappend figures [format "%s %d of %d clock pins over %.0f ps, worst %.1f ps (%s)" $corner [llength $over] \
    [llength $entries] $limit $worst $basis]
}

# Verdict
foreach failure $failures {
  note "FAIL: $failure"
}
if {[llength $failures]} {
  set failed 1
}
set line "CHECK clock_slew [expr {$failed ? "FAIL" : "PASS"}] [join [concat $figures $failures] {; }]"
puts $report $line
close $report
puts $line
exit $failed
