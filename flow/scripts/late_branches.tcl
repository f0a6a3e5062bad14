# Late clock branches of the ungated clk tree, taken from another trunk net
#
# The clock-tree stage moves a branch buffer to the middle of its leaf buffers when the tree
# builder left it over 20 um away, and its repair of long tree nets then adds repeaters on the
# stretched net above. On run 022's route one such branch (clkbuf_6_15, 88 um from its level-5
# parent, with a repeater between) clocked its 200 registers 55 ps after the median register of
# the ungated tree at SS, and 117 of the 122 setup misses (-57.4 ps) were launched there.
#
# retap_late_branches takes each branch buffer (one whose loads are all leaf buffers of that tree)
# whose registers come more than late_limit ps after the median register at SS, and gives it its
# clock from another trunk net: the net whose nearest input pin, plus the branch's own delay from
# its input to its registers, comes nearest the median, among the nets whose nearest input pin
# lies within 40 um. Given slew_limit (in ps), a net is taken only if none of its input pins then
# passes that transition on placement estimates, and the next candidate is tried otherwise. In the
# clock-tree stage of run record 028, two branches retapped 43 and 46 um from their new nets,
# whose drivers were already BUFx24, reached 54.2 and 48.6 ps at SS on placement estimates; with
# the 40 um reach alone, one retapped 28 um from clknet_5_5_0 put three pins of that net at 55.7
# to 58.9 ps. Buffers left driving nothing up the old branch are removed. The procedure returns
# the names of the nets that it changed or removed. The clock-tree stage calls it on placement
# estimates with the clock transition limit; the post-route ECO calls it on the extracted wires,
# whose transitions it repairs afterwards.

proc late_branch_arrival {iterm} {
  get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc late_branch_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc retap_late_branches {late_limit label {slew_limit ""}} {
  set block [ord::get_db_block]
  set changed [dict create]

  # Registers of the ungated clk tree by leaf net, and the trunk nets above the leaf buffers
  sta::worst_slack_cmd max
  set leaf_registers [dict create]
  set trunk_nets [dict create]
  set register_arrivals {}
  foreach inst [$block getInsts] {
    if {![string match {*DF[FH]*} [[$inst getMaster] getName]] || [set clock_pin [$inst findITerm CLK]] eq "NULL"} continue
    set leaf [$clock_pin getNet]
    set net $leaf
    set path {}
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" &&
           [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend path $net
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || [$net getFirstOutput] ne "NULL" ||
        [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk] < 0} continue
    lappend path $net
    dict lappend leaf_registers $leaf $clock_pin
    foreach trunk [lrange $path 2 end] {
      dict set trunk_nets $trunk 1
    }
    lappend register_arrivals [late_branch_arrival $clock_pin]
  }
  if {![llength $register_arrivals]} {
    error "$label: no register on the ungated clk tree"
  }
  set register_arrivals [lsort -real $register_arrivals]
  set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]

  # Branch buffers: those whose loads are all leaf buffers of that tree
  set branches [dict create]
  dict for {leaf pins} $leaf_registers {
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set branch_net [[$leaf_buffer findITerm A] getNet]
    if {[set driver [$branch_net getFirstOutput]] eq "NULL"} continue
    dict lappend branches [$driver getInst] {*}$pins
  }
  set retapped 0
  dict for {branch pins} $branches {
    set leaves [late_branch_loads [[$branch findITerm Y] getNet]]
    if {[llength [lmap iterm $leaves {
      if {[dict exists $leaf_registers [[[$iterm getInst] findITerm Y] getNet]]} continue
      set iterm
    }]]} continue
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [late_branch_arrival $pin]}]
    }
    set late [expr {$sum / [llength $pins] - $median}]
    if {$late <= $late_limit} continue
    set input [$branch findITerm A]
    set old_net [$input getNet]
    set own_delay [expr {$sum / [llength $pins] - [late_branch_arrival $input]}]
    lassign [$input getAvgXY] found x y
    # Candidates, the nearest in arrival first: for each trunk net, its best input pin within reach
    set candidates [dict create]
    dict for {net _} $trunk_nets {
      if {$net eq $old_net} continue
      foreach iterm [late_branch_loads $net] {
        lassign [$iterm getAvgXY] found load_x load_y
        set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / 1000.0}]
        if {$distance > 40.0} continue
        set error [expr {abs([late_branch_arrival $iterm] + $own_delay - $median)}]
        if {$error < $late && (![dict exists $candidates $net] || $error < [lindex [dict get $candidates $net] 0])} {
          dict set candidates $net [list $error $distance]
        }
      }
    }
    set taken ""
    foreach {net entry} [lsort -stride 2 -index {1 0} -real [dict get $candidates]] {
      lassign $entry error distance
      $input disconnect
      $input connect $net
      if {$slew_limit ne ""} {
        # The new net's input pins within the clock transition limit, on placement estimates
        estimate_parasitics -placement
        set worst 0.0
        foreach iterm [late_branch_loads $net] {
          set worst [expr {max($worst, [get_property [sta::find_pin \
            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
        }
        if {$worst > $slew_limit} {
          puts [format "%s: %s not from %s (%.0f um away, %.1f ps off the median): %.1f ps of transition on it" \
            $label [$branch getName] [$net getName] $distance $error $worst]
          $input disconnect
          $input connect $old_net
          continue
        }
      }
      set taken $net
      break
    }
    if {$taken eq ""} {
      if {$slew_limit ne ""} {
        estimate_parasitics -placement
      }
      puts [format "%s: %s, %d registers %.1f ps after the median, keeps its clock: no trunk net within 40 um\
        takes it nearer the median" $label [$branch getName] [llength $pins] $late]
      continue
    }
    set net $taken
    dict set changed [string map {\\ {}} [$net getName]] 1
    puts [format "%s: %s, %d registers %.1f ps after the median, from %s to %s (%.0f um away), %.1f ps\
      off the median expected" $label [$branch getName] [llength $pins] $late [$old_net getName] [$net getName] \
      $distance $error]
    incr retapped
    # Buffers left driving nothing, up the old branch
    set net $old_net
    while {![llength [late_branch_loads $net]] && [set driver [$net getFirstOutput]] ne "NULL"} {
      set buffer [$driver getInst]
      set above [[$buffer findITerm A] getNet]
      puts "$label: [$buffer getName] removed, it drives nothing"
      dict set changed [string map {\\ {}} [$net getName]] 1
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $above
    }
    dict set changed [string map {\\ {}} [$net getName]] 1
  }
  puts "$label: median register arrival $median ps at SS, $retapped branch buffers take their clock from another\
    trunk net"
  dict keys $changed
}
