# Clock trees for clk and sclk, SRAM clocks on the register tree, then timing repair at SS and FF

set timing_corners {SS FF}
source flow/scripts/session.tcl
read_db build/place/ife.odb
read_constraints

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::automotive::clock_wire_layer

# Routing layers
# OpenROAD sets no layer range on a single net. The global router gives the -clock range to every
# clock net that reaches no register or SRAM clock pin, which is the trunk from the port down to
# the inputs of the leaf buffers, and the signal range to all other nets, leaf nets included. The
# block keeps both ranges, and the routing stage must set them again before global routing.
set_routing_layers -signal [join $::automotive::signal_range -] -clock [join $::automotive::clock_trunk_range -]

# Netlist walks
proc is_repeater {inst} {
  string match {[BI][UN][FV]*} [[$inst getMaster] getName]
}

proc is_register {inst} {
  string match {*DF[FH]*} [[$inst getMaster] getName]
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# {corner seconds} of the rising clock at a pin, midway between early and late
proc clock_arrival {iterm clock} {
  set arrivals [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise 1]
  dict get $arrivals $clock
}

# SRAM input registers
# Every SRAM input is driven by a register, through at most the inverter after its QN and the
# buffers that placement added.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set registers {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
    lappend inputs $iterm
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [is_register [$driver getInst]]} {
      dict set registers [$driver getInst] 1
    }
  }
  dict set srams $inst [list $inputs [dict keys $registers]]
}

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# registers. Their clock pins are left out of the tree and joined to it afterwards.
foreach inst [dict keys $srams] {
  [$inst findITerm clk] disconnect
}

# Clock roots
# Both clock ports are on the die edge, over 100 um from the middle of their registers. A strong
# buffer at each port drives that run, where the tree builder strung seven small ones.
set core [$block getCoreArea]
foreach port {clk sclk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000) / 1000.0}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000) / 1000.0}]
  insert_buffer -net $port -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] -buffer_name ${port}_root \
    -net_name ${port}_root
  [[$block findBTerm $port] getNet] setSigType CLOCK
}

# Clock trees
# Clock buffers and dummy loads are LVT like the flops, so SLVT is barred until the trees are
# complete. Leaf clusters of at most 20 registers within 30 um keep the leaf transition under
# 45 ps at SS. The tree builder puts the 145 clock gates on a tree of their own, balanced against
# the registers by the mean delay of the gated branches, and clusters of at most 40 um keep its
# leaf nets short.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_clock_inverters
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 -macro_clustering_max_diameter 40 -repair_clock_nets
report_cts
set_propagated_clock [all_clocks]

# Branch buffers at their leaf buffers
# Around the macros the tree builder leaves some branch buffers up to 60 um from the leaf buffers
# that they drive, and those leaves came 40 ps late with 110 ps transitions. A branch buffer fed by
# another buffer and more than 20 um from the middle of its leaf buffers is moved there.
proc is_leaf_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set feed [[[$inst findITerm A] getNet] getFirstOutput]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || $feed eq "NULL"} continue
  if {![string match BUF* [[[$feed getInst] getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {![$iterm isInputSignal] || ($output ne "NULL" && [$output getNet] eq "NULL")} continue
    if {![is_leaf_buffer [$iterm getInst]]} {
      set xs {}
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > 20000} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "Branch buffers: $moved moved to their loads"

# Clock gate outputs
# An ICGx1 is too weak for a long wire, so the first buffer of a gated branch is moved beside its
# clock gate and drives the run to the registers itself.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    [[lindex $loads 0] getInst] setLocation {*}[$inst getLocation]
  }
}

# Wide leaf nets
# A leaf buffer whose registers spread beyond the 30 um diameter asked of the tree builder is
# split along the longer side, each half with a buffer of the same size at its middle. The tree
# builder leaves small gated nets as one cluster whatever their spread, and the move above then
# puts their buffer at the gate: on the routed database of run record 010 a BUFx12 there drove 12
# registers spread over 36.5 um, and their clock pins reached 91 ps at TT after routing.
# A net that also carries one of the tree builder's dummy loads (an inverter or buffer with a free
# output) is split too: on the route of run record 013 the two worst clock pins were on such nets,
# which a split of register-only nets had passed by. The spread is that of the registers; the
# dummy load stays on the first buffer, and the move below puts it beside that buffer.
proc dummy_load {iterm} {
  set inst [$iterm getInst]
  if {![string match {[BI][UN]*} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  expr {$output ne "NULL" && [$output getNet] eq "NULL"}
}

proc leaf_sinks {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return {}
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dummy_load $iterm]} continue
    if {![is_register [$iterm getInst]]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc middle {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set split 0
foreach pass {1 2} {
  foreach inst [$block getInsts] {
    set sinks [leaf_sinks $inst]
    if {[llength $sinks] < 2} continue
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($dx, $dy) <= 30000} continue
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $sinks {
      list $iterm [lindex [[$iterm getInst] getLocation] $axis]
    }]]
    set half [expr {[llength $sorted] / 2}]
    set near [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}]
    set far [lmap pair [lrange $sorted $half end] {lindex $pair 0}]
    set name leaf_split_$split
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}[middle $far]
    $buffer setPlacementStatus PLACED
    $inst setLocation {*}[middle $near]
    incr split
  }
}
puts "Wide leaf nets: $split buffers added to split them"

# Dummy loads at their drivers
# The tree builder adds loads with a free output to some tree nets for balance. The moves above
# leave them where the driver stood before: on the routed database of run record 010 ten of 316
# stood 20 to 59 um from their driver, and the farthest had the worst transition of the block.
# Each is put beside its driver, whose load it is meant to be.
set dummies 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![string match {[BIC][UNK]*} [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]
  set input [$inst findITerm A]
  if {$output eq "" || [$output getNet] ne "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} continue
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  $inst setLocation {*}[[$driver getInst] getLocation]
  incr dummies
}
puts "Dummy loads: $dummies moved beside their drivers"

# Long tree nets
# Upper tree nets of about 100 um reached 85 ps of transition at SS even from a BUFx24, so tree
# wires longer than 60 um get repeaters. Only then is SLVT allowed again.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

# Late branches
# A branch buffer that the move above took far from its parent, with a repeater on the stretched
# net, clocks its registers late: on run 022's route clkbuf_6_15 came 55 ps after the median
# register and launched 117 of the 122 setup misses. Such a branch takes its clock from another
# trunk net here (flow/scripts/late_branches.tcl), when its registers come more than 20 ps after
# the median on placement estimates: the estimate of that stretched net was 23 ps kinder than its
# routed wire (run record 023), so 20 ps here stands for the post-route ECO's 40 ps, half the skew
# target. A trunk net is taken only within 40 um and only if its pins stay within the clock
# transition limit. On run 022's placement this retapped three branches, clkbuf_6_15 among them,
# and setup at SS after this stage's repair went from -52.6 to -15.2 ps (run record 028).
source flow/scripts/late_branches.tcl
estimate_parasitics -placement
retap_late_branches 20.0 "Late branches" $::automotive::max_transition_clock
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)

# A buffer ahead of a clock pin, placed beside it
# The net gets a name of its own, because a Verilog netlist may not give a net and an instance
# the same name, and simulators reject it.
proc buffer_ahead {iterm name {master BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {[$iterm getNet] ne "NULL"} {
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Tree buffers from a register up to the port, or nothing behind a clock gate
proc clock_path {register} {
  set path {}
  set net [[$register findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return {}
    }
    lappend path $cell
    set net [[$cell findITerm A] getNet]
  }
  return $path
}

# Mean arrival at SS of clock pins, in ps
proc mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [dict get [clock_arrival $iterm clk] SS]}]
  }
  expr {$sum / [llength $iterms] * 1e12}
}

# Clock net transitions
# A tree net over its target at SS gets a stronger driver, a clock gate included. Leaf nets are
# routed on M2 to M4, whose resistance is well above M5's, so they are judged with M3's wire
# values and kept under 40 ps: judged with M5's, 19 clock pins were over 45 ps at TT after
# routing. This runs
# three times before the trees are trimmed and twice after the SRAMs have joined them.
proc strengthen_clock_drivers {} {
  set stronger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  set resized {}
  foreach {layer kind target} [list $::automotive::clock_wire_layer trunk $::automotive::max_transition_clock \
      M3 leaf 40.0] {
    set_wire_rc -clock -layer $layer
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
      set master [[[$driver getInst] getMaster] getName]
      if {![dict exists $stronger $master] || [dict exists $resized [$driver getInst]]} continue
      set sinks [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      set leaf 0
      foreach iterm $sinks {
        if {[is_register [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock]} {
          set leaf 1
        }
      }
      if {$leaf != ($kind eq "leaf")} continue
      foreach iterm $sinks {
        if {[get_property [sta_pin $iterm] slew_max] > $target} {
          dict set resized [$driver getInst] [dict get $stronger $master]
          break
        }
      }
    }
  }
  set_wire_rc -clock -layer $::automotive::clock_wire_layer
  dict for {inst master} $resized {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  puts "Clock net transitions: [dict size $resized] drivers made stronger"
}

foreach round {1 2 3} {
  strengthen_clock_drivers
}

# Early branches
# The tree builder balances the clock gates only by their mean insertion delay, and leaves beside
# the macros differ too. A clock gate, or a leaf buffer of the free tree, whose registers come
# early gets buffers ahead of its clock input, one for each 20 ps at SS.
estimate_parasitics -placement
set free {}
set branches [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || [$inst findITerm CLK] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  set input [[$net getFirstOutput] getInst]
  set input [$input findITerm A]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set input [$cell findITerm CLK]
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set net [[$cell findITerm A] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "clk" || $input eq "NULL"} continue
  if {![string match ICG* [[[$input getInst] getMaster] getName]]} {
    lappend free [$inst findITerm CLK]
  }
  dict lappend branches $input [$inst findITerm CLK]
}
set free_mean [mean_arrival $free]
set counts [dict map {input pins} $branches {
  expr {int(($free_mean - [mean_arrival $pins]) / 20.0 + 0.5)}
}]
set trimmed 0
set trimmed_branches 0
dict for {input count} $counts {
  for {set i 0} {$i < $count} {incr i} {
    buffer_ahead $input clock_delay_$trimmed
    incr trimmed
  }
  if {$count > 0} {
    incr trimmed_branches
  }
}
puts "Early branches: $trimmed buffers ahead of $trimmed_branches clock gates and leaf buffers"

# SRAM clock buffers
# An SRAM is clocked about 40 ps at SS ahead of its input registers, so that their 50 ps hold
# needs few buffers. Its clock pin gets a BUFx12 of its own, which the SRAM's 25 fF pin needs, and
# the buffer's input joins a tree net above those registers. The net is chosen by arrival, among
# the nets that clock the input registers two or more levels up, and near enough to the SRAM that
# the trunk is not stretched by more than 40 um. Trunk nets keep only buffer inputs, and the
# SRAM's own net is a leaf net like the others. Registers behind a clock gate are not counted,
# because an SRAM clock is never gated.
set sram_offset 40.0
set sram_taps {}
set index 0
foreach inst [dict keys $srams] {
  lassign [dict get $srams $inst] inputs registers
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set candidates [dict create]
  foreach register $registers {
    foreach driver [lrange [clock_path $register] 1 end] {
      set net [[$driver findITerm A] getNet]
      if {[dict exists $candidates $net]} continue
      set nearest ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
          set nearest [list $iterm $distance]
        }
      }
      dict set candidates $net $nearest
    }
  }
  if {![dict size $candidates]} {
    error "no input register of [$inst getName] hangs on the ungated tree"
  }
  set buffer [buffer_ahead $pin sram_clock_$index BUFx12_ASAP7_75t_L]
  [$buffer findITerm A] connect [lindex [dict keys $candidates] 0]
  dict set sram_taps $inst [list $buffer $candidates]
  incr index
}

# The buffer's own delay is measured where it stands, and its input then moves to the net that
# comes nearest the target. Later passes correct the first, since the delay changes with the
# buffer's input wire.
foreach pass {1 2 3} {
  estimate_parasitics -placement
  set choices [dict map {inst tap} $sram_taps {
    lassign $tap buffer candidates
    lassign [dict get $srams $inst] inputs registers
    set target [expr {[mean_arrival [lmap register $registers {$register findITerm CLK}]] - $sram_offset}]
    set delay [expr {[mean_arrival [list [$inst findITerm clk]]] - [mean_arrival [list [$buffer findITerm A]]]}]
    set best ""
    dict for {net nearest} $candidates {
      lassign $nearest iterm distance
      set error [expr {abs([mean_arrival [list $iterm]] + $delay - $target) + max(0.0, $distance - 40.0)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    set best
  }]
  dict for {inst net} $choices {
    set buffer [lindex [dict get $sram_taps $inst] 0]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    if {$pass == 3} {
      set nearest [dict get [lindex [dict get $sram_taps $inst] 1] $net]
      puts [format "SRAM clock: %s from %s, %.0f um away" [$inst getName] [$net getName] [lindex $nearest 1]]
    }
  }
}
set sram_taps [dict keys $sram_taps]
foreach round {1 2} {
  strengthen_clock_drivers
}

# Legalization of the tree
detailed_placement
estimate_parasitics -placement

# Propagated constraints
# With the tree built, the constraints are read once more: clocks become propagated and port
# budgets count from the mean register arrival. Reading them again sets the platform's clock
# wire back, so M5 is set again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $::automotive::clock_wire_layer
estimate_parasitics -placement

set clock_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr clock_cells
  }
}

# Register arrivals at each corner, one line each: clock, corner, min, mean and max in ps
proc register_arrivals {} {
  set lines {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend lines [format "%s at %s: registers %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
        $clock $corner $low $high $mean [expr {$high - $low}]]
    }
  }
  return $lines
}

# Transitions on the clock nets: the worst and the count over 45 ps
proc clock_slews {} {
  sta::worst_slack_cmd max
  set worst 0.0
  set over 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [sta_pin $iterm] slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $::automotive::max_transition_clock} {
        incr over
      }
    }
  }
  list $worst $over
}

# SRAM clocks ahead of their input registers, one line each, with the hold buffers on its inputs
proc sram_offsets {{hold {}}} {
  sta::worst_slack_cmd max
  set lines {}
  foreach inst $::sram_taps {
    lassign [dict get $::srams $inst] inputs registers
    set sram [clock_arrival [$inst findITerm clk] clk]
    set line [format "%-48s %4d registers" [$inst getName] [llength $registers]]
    foreach corner $::timing_corners {
      set sum 0.0
      foreach register $registers {
        set sum [expr {$sum + [dict get [clock_arrival [$register findITerm CLK] clk] $corner]}]
      }
      set offset [expr {($sum / [llength $registers] - [dict get $sram $corner]) * 1e12}]
      append line [format "  %s %5.1f ps" $corner $offset]
    }
    if {[dict exists $hold $inst]} {
      append line [format "  %4d hold buffers" [dict get $hold $inst]]
    }
    lappend lines $line
  }
  return $lines
}

puts "Clock tree: $clock_cells cells added for clk and sclk"
puts [format "Clock transitions: worst %.1f ps, %d pins over 45 ps at SS" {*}[clock_slews]]
foreach line [register_arrivals] {
  puts "Clock built: $line"
}
foreach line [sram_offsets] {
  puts "SRAM clock ahead: $line"
}

# Transitions
# Repaired here on placement estimates, to 80% of their limits as at global route, ahead of the
# timing repair. The global route's repair finds about half as many pins over the margin then,
# and there each mended pin costs about a second of rerouting (run record 028).
estimate_parasitics -placement
repair_design -slew_margin 20

# Timing repair
# scan_en misses setup by its own 380 ps input delay, which no repair inside the block recovers,
# so its setup paths are left out of setup repair and reported on their own.
set_false_path -setup -from [get_ports scan_en]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -setup -verbose
unset_path_exceptions -setup -from [get_ports scan_en]

# Hold repair with FF's own derates
# With both corners loaded the constraints apply the envelope, whose late clock derate is SS's,
# 4% over FF's. Hold at FF is therefore repaired with FF's set, as sign-off times it: on the tree
# before repair the envelope showed 3,267 failing endpoints and FF's set 2,442. Setup is then
# repaired once more with the envelope.
apply_derates FF
set hold_before [dict create]
foreach inst [$block getInsts] {
  dict set hold_before [$inst getName] 1
}
repair_timing -hold -verbose
# A second pass takes the global route's 10 ps margin here, on placement estimates and with FF's
# setup margin, so that the global route's repair, which reroutes every net it changes (about a
# second an endpoint), finds few endpoints left. The ports that fall with their reset are left
# out of it: their paths from rst_n share the reset's tree with the setup paths from its
# synchronizer, and this pass, which buffers the first driver on a path whose loads have the setup
# slack, filled that tree with hold buffers and left the ports' own gates no setup room, so that
# they missed hold after the global route (line F of run record 028, line F3 of run record 029).
set ff_setup_margin [expr {[get_property [get_clocks clk] period] * (1.0 -
  [dict get $::automotive::derates FF cell_late] / [dict get $::automotive::derates envelope cell_late])}]
set reset_ports [get_ports {pix_in_ready pix_out_valid sfy_req_ready sfy_rsp_valid}]
set_false_path -hold -to $reset_ports
repair_timing -hold -hold_margin 10 -setup_margin $ff_setup_margin -verbose
unset_path_exceptions -hold -to $reset_ports
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $hold_before [$inst getName]]} {
    dict set hold_buffers [$inst getName] 1
  }
}

# The second setup repair keeps every buffer, so that it can't take out hold buffers.
apply_derates envelope
set_false_path -setup -from [get_ports scan_en]
repair_timing -setup -skip_buffer_removal -verbose
unset_path_exceptions -setup -from [get_ports scan_en]
set setup_cells [expr {[llength [$block getInsts]] - [dict size $before] - [dict size $hold_buffers]}]

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the new cells
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply"
    }
  }
}

# Hold buffers on SRAM inputs
set sram_hold [dict create]
set sram_hold_cells [dict create]
foreach inst [dict keys $srams] {
  set counted [dict create]
  foreach iterm [lindex [dict get $srams $inst] 0] {
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
      if {[dict exists $hold_buffers [[$driver getInst] getName]]} {
        dict set counted [$driver getInst] 1
        dict set sram_hold_cells [$driver getInst] 1
      }
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }
  dict set sram_hold $inst [dict size $counted]
}
set sram_hold_total [dict size $sram_hold_cells]

# Timing after repair
# scan_en is left out of the setup figures again and reported on its own.
estimate_parasitics -placement
set_false_path -setup -from [get_ports scan_en]
set setup_wns [worst_slack -max -scene SS]
set setup_tns [total_negative_slack -max -scene SS]
set hold_wns_envelope [worst_slack -min -scene FF]
set arrivals [register_arrivals]
set offsets [sram_offsets $sram_hold]
set slews [clock_slews]
apply_derates FF
set hold_wns [worst_slack -min -scene FF]
set hold_tns [total_negative_slack -min -scene FF]
puts [format "Timing: setup WNS %.1f ps, TNS %.1f ps at SS without scan_en" $setup_wns $setup_tns]
puts [format "Timing: hold WNS %.1f ps, TNS %.1f ps at FF, %.1f ps with the envelope derates" $hold_wns $hold_tns \
  $hold_wns_envelope]
puts "Repair: $setup_cells cells from setup repair, [dict size $hold_buffers] hold buffers, $sram_hold_total of them on SRAM inputs"
puts [format "Clock transitions: worst %.1f ps, %d pins over 45 ps at SS" {*}$slews]
foreach line $arrivals {
  puts "Clock final: $line"
}
foreach line $offsets {
  puts "SRAM clock ahead: $line"
}

set report [open build/cts/timing.rpt w]
puts $report "ife after the clock tree: setup at SS, hold at FF with FF's derates, clock arrivals with the envelope\n"
puts $report [format "Setup WNS %.1f ps, TNS %.1f ps at SS, scan_en left out" $setup_wns $setup_tns]
puts $report [format "Hold WNS %.1f ps, TNS %.1f ps at FF with FF's derates, WNS %.1f ps with the envelope" \
  $hold_wns $hold_tns $hold_wns_envelope]
puts $report "Clock tree cells $clock_cells, setup repair cells $setup_cells, hold buffers [dict size $hold_buffers], on SRAM inputs $sram_hold_total"
puts $report [format "Clock net transitions: worst %.1f ps, %d pins over 45 ps at SS\n" {*}$slews]
puts $report [join $arrivals \n]
puts $report "\nSRAM clocks ahead of their input registers (mean arrival of the registers less the SRAM's)"
puts $report [join $offsets \n]
close $report

report_clock_skew -setup -scenes SS >> build/cts/timing.rpt
report_clock_skew -hold -scenes FF >> build/cts/timing.rpt
report_check_types -max_slew -max_capacitance -violators -max_count 20 >> build/cts/timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded >> build/cts/timing.rpt
apply_derates envelope
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded >> build/cts/timing.rpt

# scan_en on its own
unset_path_exceptions -setup -from [get_ports scan_en]
set scan_tns [expr {[total_negative_slack -max -scene SS] - $setup_tns}]
set scan_wns 0.0
foreach path [find_timing_paths -from [get_ports scan_en] -path_delay max] {
  set scan_wns [expr {min($scan_wns, [get_property $path slack])}]
}
puts [format "Timing: scan_en setup WNS %.1f ps, TNS %.1f ps at SS" $scan_wns $scan_tns]
report_checks -from [get_ports scan_en] -to [all_registers -clock clk] -path_delay max -scenes SS \
  -format full_clock_expanded >> build/cts/timing.rpt
report_checks -from [get_ports scan_en] -to [all_registers -clock sclk] -path_delay max -scenes SS \
  -format full_clock_expanded >> build/cts/timing.rpt
report_design_area

write_db build/cts/ife.odb
