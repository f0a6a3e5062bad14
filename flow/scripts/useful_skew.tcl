# Useful skew, sourced by the ECO's second pass ahead of its setup repair
#
# A register whose input misses setup at SS takes its clock later through a buffer between its
# leaf net and its clock pin, when the paths that it launches have the setup slack and the paths
# into it the hold slack at FF to give. On the first pass's route of run record 023 twenty
# endpoints in lens shading and defect_correction.pixel[1] missed by up to 9.4 ps, each with at
# least 25 ps of setup slack on the paths from its register and at least 9.8 ps of hold slack at
# FF on the paths into it. The second pass reads the first pass's route, so only the nets that
# this pass changes are timed with estimates, and the miss that it reads is the routed one.
#
# The step runs after the ECO's transition repair and before its setup and hold repairs, which
# mend what it leaves. It reads every slack under both sets of derates that sign-off applies: the
# envelope's for setup and hold at SS, FF's for hold at FF.

set skew_buffer BUFx2_ASAP7_75t_L
# Setup slack sought at SS, in ps: the nets that this pass changes are routed after it, and on run
# record 023's first pass the route took 2.5 ps more from the worst path than its estimates.
set skew_setup_margin 3.0
# Room kept on each side beyond the buffers' delay, in ps
set skew_margin 3.0
# At most this many buffers in series in front of one clock pin, and this many rounds
set skew_depth 2
set skew_rounds 4
# An input whose paths have this much setup slack at SS may lose hold slack to the buffer: the hold
# repair that follows delays that input alone, at a cost to its setup that this covers.
set skew_hold_repair_room 100.0

# Worst slack of a set of pins, or a large number where no path constrains them
proc worst_pin_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Registers with an input under the setup margin at SS, with their shortfall, worst first
proc setup_missing_registers {} {
  set registers [dict create]
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $::skew_setup_margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [$path pin]]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {![string match {*DF[FH]*} [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} continue
    set miss [expr {$::skew_setup_margin - [get_property $path slack]}]
    if {![dict exists $registers $inst] || [dict get $registers $inst] < $miss} {
      dict set registers $inst $miss
    }
  }
  return [lsort -stride 2 -index 1 -real -decreasing $registers]
}

# Output or input pins of a register in the timer, its clock pin left out
proc register_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "CLK" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    if {($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal])} {
      lappend pins [sta::find_pin "[$inst getName]/$name"]
    }
  }
  return $pins
}

# Clock arrival of a register: latest (SS, the envelope's late clock derate) and earliest (FF)
proc clock_arrivals {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# The delay that one buffer adds is measured on the first register that takes one (the probe),
# then judged for the others: its late delay at SS against the setup slack of the paths that the
# register launches, and its delay at FF against the hold slack of the paths into it. The early
# derate is the same in the envelope's set and FF's, and hold at FF times the capture clock with
# FF's late clock derate, so the delay at FF is the early delay scaled by the two derates. An
# input short of hold slack is accepted where its setup slack leaves the hold repair room, as a
# scan input usually does.
proc useful_skew {} {
  global block dir changed_nets eco_nets skew_buffer skew_setup_margin skew_margin skew_depth skew_rounds skew_hold_repair_room
  set ff_hold_scale [expr {[dict get $::automotive::derates FF clock_late] /
    [dict get $::automotive::derates FF cell_early]}]
  set delays {}
  set delayed [dict create]
  for {set round 1} {$round <= $skew_rounds} {incr round} {
    apply_derates envelope
    set missing [setup_missing_registers]
    if {![dict size $missing]} break
    # Per register: the launched paths' setup slack, and each input's hold and setup slack
    set launch [dict create]
    set inputs [dict create]
    dict for {inst miss} $missing {
      dict set launch $inst [worst_pin_slack [register_pins $inst out] slack_max]
      dict set inputs $inst [lmap pin [register_pins $inst in] {
        list $pin [worst_pin_slack [list $pin] slack_min] [worst_pin_slack [list $pin] slack_max]
      }]
    }
    apply_derates FF
    dict for {inst miss} $missing {
      dict set inputs $inst [lmap entry [dict get $inputs $inst] {
        linsert $entry end [worst_pin_slack [list [lindex $entry 0]] slack_min]
      }]
    }
    apply_derates envelope

    set chosen {}
    dict for {inst miss} $missing {
      if {[llength $delays]} {
        lassign $delays late early
      } else {
        # Before the probe, the buffer is judged against the miss alone
        set late $miss
        set early 0.0
      }
      set depth [expr {[dict exists $delayed $inst] ? [llength [dict get $delayed $inst]] : 0}]
      set room_out [dict get $launch $inst]
      set hold_short {}
      set hold_room 1e9
      foreach entry [dict get $inputs $inst] {
        lassign $entry pin hold_ss setup hold_ff
        set hold_room [expr {min($hold_room, $hold_ff, $hold_ss)}]
        if {($hold_ff < $early * $ff_hold_scale + $skew_margin || $hold_ss < $early + $skew_margin) &&
            $setup < $skew_hold_repair_room} {
          lappend hold_short [get_full_name $pin]
        }
      }
      set verdict delayed
      if {$depth >= $skew_depth} {
        set verdict "left, $depth buffers already"
      } elseif {$room_out < $late + $skew_margin} {
        set verdict "left, too little setup slack after it"
      } elseif {[llength $hold_short]} {
        set verdict "left, too little hold slack on [join $hold_short {, }]"
      } elseif {![llength $delays] && [llength $chosen]} {
        set verdict "left for the next round, after the probe"
      }
      puts [format "ECO skew: round %d, %s is %.1f ps short of %.1f ps of setup, %.1f ps of setup after it, %.1f ps of\
        hold before it, %s" $round [$inst getName] $miss $skew_setup_margin $room_out $hold_room $verdict]
      if {$verdict eq "delayed"} {
        lappend chosen $inst
      }
    }
    if {![llength $chosen]} break

    set dbu [$block getDbUnitsPerMicron]
    foreach inst $chosen {
      set clock_pin [$inst findITerm CLK]
      set arrivals [clock_arrivals $inst]
      lassign [$clock_pin getAvgXY] found x y
      set leaf [$clock_pin getNet]
      insert_buffer -load_pins [get_pins "[$inst getName]/CLK"] -buffer_cell $skew_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_skew
      set new_net [$clock_pin getNet]
      $new_net setSigType CLOCK
      eco_net $leaf
      eco_net $new_net
      dict lappend delayed $inst $arrivals
    }

    # The changed nets are timed with placement estimates, the others on their extracted wires
    set_wire_rc -clock -layer $::automotive::clock_wire_layer
    estimate_parasitics -placement
    spef_without $dir/route.spef $dir/skew.spef [dict keys [dict merge $changed_nets $eco_nets]]
    read_spef -corner SS $dir/skew.spef
    read_spef -corner FF $dir/skew.spef

    foreach inst $chosen {
      lassign [lindex [dict get $delayed $inst] end] late_before early_before
      lassign [clock_arrivals $inst] late_after early_after
      puts [format "ECO skew: %s takes its clock %.1f ps later at SS, %.1f ps at FF's early edge" [$inst getName] \
        [expr {$late_after - $late_before}] [expr {$early_after - $early_before}]]
      if {![llength $delays]} {
        set delays [list [expr {$late_after - $late_before}] [expr {$early_after - $early_before}]]
      }
    }
    puts "ECO skew: round $round, [llength $chosen] registers take their clock through one more buffer"
    report_timing_summary "after useful skew round $round, changed nets with placement estimates"
    set_false_path -setup -from [get_ports scan_en]
  }
  puts "ECO skew: [dict size $delayed] registers take a later clock"
}
useful_skew
