# Useful skew, sourced by the post-route ECO ahead of its setup repair
#
# A register whose input misses setup at SS takes its clock later through a buffer between its
# leaf net and its clock pin, when the paths that it launches have the setup slack and the paths
# into it the hold slack at FF to give, and when its clock, with the route's allowance, still
# comes no later than that of the latest register or SRAM on clk, so that the spread that the own
# skew check measures does not grow. On the route of run record 023 twenty endpoints in lens
# shading and defect_correction.pixel[1] missed by up to 9.4 ps, each with at least 25 ps of setup
# slack on the paths from its register and at least 9.8 ps of hold slack at FF on the paths into
# it; in run record 025 the step, then in a second ECO pass and without the bound, delayed 56
# registers and the spread grew from 90.4 to 109.0 ps.
#
# The step runs after the ECO's transition repair and before its setup and hold repairs, which
# mend what it leaves. It reads every slack under both sets of derates that sign-off applies: the
# envelope's for setup and hold at SS, FF's for hold at FF.

set skew_buffer BUFx2_ASAP7_75t_L
# Setup slack sought at SS, in ps: the nets that the ECO changes are routed after it, and on run
# record 023's ECO route the route took 2.5 ps more from the worst path than its estimates.
set skew_setup_margin 3.0
# Least gain, in ps, in the worse of a register's input and launched slack for which it takes a
# buffer, and the hold slack kept on its inputs beyond the buffer's delay
set skew_margin 3.0
# Clock delay that the route adds to the estimate of a changed leaf net, in ps at SS: on run record
# 024's route the registers that this step delayed took their clock 5.3 to 9.9 ps later than the
# estimate of their pass, and the other registers on the leaf nets that it changed up to 7 ps
# later. The registers that capture paths from a changed clock net take this much more setup
# uncertainty in this session, and the registers on a changed clock net the same allowance, scaled
# to FF, in hold uncertainty.
set skew_route_allowance 10.0
# At most this many buffers in series in front of one clock pin, and this many rounds
set skew_depth 2
set skew_rounds 6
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

# Names of the registers whose clock passes through a clock net that the ECO has changed, on the
# net itself or below it through buffers and clock gates. On run 022's route the ECO retapped three
# branches of 663 registers; their trunk nets were timed with estimates, the registers two levels
# below were not counted, and the worst path launched under clkbuf_6_15 read +0.2 ps of setup in
# the ECO and -12.3 ps on the route (run record 028).
proc changed_clock_registers {} {
  set names [dict create]
  set seen [dict create]
  set nets {}
  foreach name [dict keys $::eco_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF[FH]*} $master]} {
        dict set names [$inst getName] 1
      } elseif {[string match {[BI][UN][FV]*} $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $names]
}

# The constraints' uncertainty of one kind (setup or hold), which a clock pin's own replaces
proc constraint_uncertainty {kind} {
  set sdc [open constraints/func.sdc]
  set text [read $sdc]
  close $sdc
  if {![regexp -line "^set_clock_uncertainty -$kind (\\S+) \\\[all_clocks\\\]\$" $text -> value]} {
    error "ECO skew: no $kind uncertainty for all clocks in constraints/func.sdc"
  }
  return $value
}

# A clock pin's own uncertainty replaces the clock's for setup and hold alike, and a kind not given
# on the pin counts as zero (in a trial on run record 024's first-pass route, a hold uncertainty
# alone on 200 clock pins moved setup WNS at SS from -10.8 to +3.9 ps), so both kinds are set on
# every pin that takes an allowance: the
# constraints' setup uncertainty plus the route's allowance where the register captures a path at
# risk, the constraints' hold uncertainty plus the hold allowance where its own clock net changed.
set hold_marked [dict create]
set hold_allowance 0.0
proc set_register_uncertainty {names} {
  set groups [dict create]
  set base_setup [constraint_uncertainty setup]
  set base_hold [constraint_uncertainty hold]
  foreach name $names {
    set setup $base_setup
    if {[dict exists $::route_marked $name]} {
      set setup [expr {$setup + $::skew_route_allowance}]
    }
    set hold $base_hold
    if {[dict exists $::hold_marked $name]} {
      set hold [expr {$hold + $::hold_allowance}]
    }
    dict lappend groups [list $setup $hold] [sta::find_pin "$name/CLK"]
  }
  dict for {values pins} $groups {
    lassign $values setup hold
    set_clock_uncertainty -setup $setup $pins
    set_clock_uncertainty -hold $hold $pins
  }
}

# The route's allowance as setup uncertainty on every register that captures a path, with less
# than this allowance and the setup margin sought, from a register on a changed clock net. The
# useful skew's next round and the setup repair that follows then mend these paths as if routed.
proc mark_route_risk {} {
  set launch [lmap name [changed_clock_registers] {sta::find_pin "$name/CLK"}]
  if {![llength $launch]} return
  set capture [dict create]
  foreach path [find_timing_paths -path_delay max -scenes SS -from $launch \
                  -slack_max [expr {$::skew_setup_margin + 2 * $::skew_route_allowance}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [$path pin]]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {![string match {*DF[FH]*} [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} continue
    dict set capture [$inst getName] [sta::find_pin "[$inst getName]/CLK"]
  }
  set ::route_marked [dict merge $::route_marked $capture]
  set_register_uncertainty [dict keys $capture]
  puts "ECO skew: [dict size $capture] registers capture paths from [llength $launch] registers on changed clock nets\
    and take $::skew_route_allowance ps more setup uncertainty"
}

# Worst setup slack at SS of the paths that a register launches, as the route would leave it once
# the register's clock net is changed: a path to a register that does not yet take the route's
# allowance in its uncertainty loses it here. Output ports take it too.
set route_marked [dict create]
proc launch_room {inst} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -scenes SS -from [sta::find_pin "[$inst getName]/CLK"] \
                  -group_path_count 200 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} continue
    set iterm [sta::sta_to_db_pin [$path pin]]
    if {$iterm eq "NULL" || ![dict exists $::route_marked [[$iterm getInst] getName]]} {
      set slack [expr {$slack - $::skew_route_allowance}]
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Clock arrival of a register: latest (SS, the envelope's late clock derate) and earliest (FF)
proc clock_arrivals {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# The latest clock arrival at SS of the registers and SRAMs on clk, in ps
proc latest_clk_arrival {} {
  set latest ""
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    error "ECO skew: no clock arrival on the registers of clk"
  }
  return $latest
}

# The delay that one buffer adds is measured on the first register that takes one (the probe),
# then judged for the others with the largest delay measured so far. Its late delay at SS moves
# setup slack from the paths that the register launches, as the route would leave them, to its
# input: the buffer goes in where the worse of the two gains at least skew_margin, so a launched
# path may come out short, and a later round delays its capture register in turn, or the setup
# repair mends it. Its delay at SS and at FF is judged against the hold slack of the paths into it. Hold times the capture clock with the
# late clock derate, so the delay at SS is the late delay itself; the early derate is the same in
# the envelope's set and FF's, so the delay at FF is the early delay scaled by FF's two. An
# input short of hold slack is accepted where its setup slack leaves the hold repair room, as a
# scan input usually does.
proc useful_skew {} {
  global block dir changed_nets eco_nets skew_buffer skew_setup_margin skew_margin skew_route_allowance skew_depth skew_rounds \
    skew_hold_repair_room
  set ff_hold_scale [expr {[dict get $::automotive::derates FF clock_late] /
    [dict get $::automotive::derates FF cell_early]}]
  set delays {}
  set delayed [dict create]
  apply_derates envelope
  set latest [latest_clk_arrival]
  puts [format "ECO skew: latest register clock at SS %.1f ps, which no delayed register may pass" $latest]
  mark_route_risk
  for {set round 1} {$round <= $skew_rounds} {incr round} {
    apply_derates envelope
    set missing [setup_missing_registers]
    if {![dict size $missing]} break
    # Per register: the launched paths' setup slack, and each input's hold and setup slack
    set launch [dict create]
    set inputs [dict create]
    dict for {inst miss} $missing {
      dict set launch $inst [launch_room $inst]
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
        if {($hold_ff < $early * $ff_hold_scale + $skew_margin || $hold_ss < $late + $skew_margin) &&
            $setup < $skew_hold_repair_room} {
          lappend hold_short [get_full_name $pin]
        }
      }
      set verdict delayed
      if {$depth >= $skew_depth} {
        set verdict "left, $depth buffers already"
      } elseif {[lindex [clock_arrivals $inst] 0] + $late + $skew_route_allowance > $latest} {
        set verdict "left, its clock would come after the latest register's"
      } elseif {min($skew_setup_margin - $miss + $late, $room_out - $late) <
                min($skew_setup_margin - $miss, $room_out) + $skew_margin} {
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
      set measured [list [expr {$late_after - $late_before}] [expr {$early_after - $early_before}]]
      if {![llength $delays]} {
        set delays $measured
      } else {
        set delays [lmap kept $delays new $measured {expr {max($kept, $new)}}]
      }
    }
    puts "ECO skew: round $round, [llength $chosen] registers take their clock through one more buffer"
    mark_route_risk
    report_timing_summary "after useful skew round $round, changed nets with placement estimates"
    set_false_path -setup -from [get_ports scan_en]
  }
  puts "ECO skew: [dict size $delayed] registers take a later clock"

  # The hold repair that follows keeps the route's allowance, scaled to FF's early edge, on the
  # registers whose clock nets the ECO changed. Both uncertainties stay for the rest of the
  # session, whose last summary counts them too.
  if {![llength $delays]} return
  lassign $delays late early
  set ::hold_allowance [expr {$skew_route_allowance * $early * $ff_hold_scale / $late}]
  foreach name [changed_clock_registers] {
    dict set ::hold_marked $name 1
  }
  set_register_uncertainty [dict keys $::hold_marked]
  puts [format "ECO skew: %d registers on changed clock nets take %.1f ps more hold uncertainty" [dict size $::hold_marked] \
    $::hold_allowance]
}
useful_skew
