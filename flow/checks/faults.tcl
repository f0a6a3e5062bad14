# Bad inputs for the checks: a scratch copy of FAULT_DB with one fault (FAULT), written to FAULT_OUT

read_db $::env(FAULT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Flop behind an output port, across the port's buffers and inverters
proc driving_flop {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "$port has no driving flop"
    }
    switch -glob [[$driver getMaster] getName] {
      BUF* - INV* { set net [[$driver findITerm A] getNet] }
      SDF* - DFF* { return $driver }
      default { error "$port is driven by [$driver getName], not a flop" }
    }
  }
}

switch $::env(FAULT) {
  scan_shift {
    # Chain 3 skips its 1000th flop: the 1001st takes its scan input from the 999th.
    set channel [open $::env(CHAINS)]
    set names {}
    foreach line [split [read $channel] \n] {
      if {[regexp {^chain ([0-9]+)} $line -> chain]} continue
      if {$chain == 3 && [string trim $line] ne ""} {
        lappend names [string trim $line]
      }
    }
    close $channel
    set skipped [$block findInst [lindex $names 999]]
    set scan_input [[$block findInst [lindex $names 1000]] findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$skipped findITerm SI] getNet]
    puts "[lindex $names 1000] now follows [lindex $names 998]"
  }
  xprop {
    # The flop behind pix_out_valid loads its own output, so no reset reaches it.
    set flop [driving_flop pix_out_valid]
    set data [$flop findITerm D]
    $data disconnect
    $data connect [[$flop findITerm QN] getNet]
    puts "[$flop getName] has lost its reset"
  }
  reserved_m7 {
    # A wire 10 um long on the 101st reserved M7 track, on a net of its own
    set layer [[$db getTech] findLayer M7]
    set first [lindex [lsort -integer [[$block findTrackGrid $layer] getGridX]] 0]
    set x [expr {$first + 300 * 64}]
    set net [odb::dbNet_create $block fault_m7_wire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x 10000
    $encoder addPoint $x 20000
    $encoder end
    puts "[$net getName] runs on M7 at x = $x"
  }
  slvt_share {
    # Every combinational cell that has an SLVT twin takes it.
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_L $name] || [string match {SDF*} $name] || [string match {DFF*} $name]} continue
      set twin [$db findMaster [string range $name 0 end-1]SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "$swapped cells made SLVT"
  }
  utilization {
    # Every scan flop is upsized from x1 to x4.
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regsub {^SDFHx1_} $name SDFHx4_ twin] && [$inst swapMaster [$db findMaster $twin]]} {
        incr swapped
      }
    }
    puts "$swapped scan flops upsized"
  }
  clock_layers {
    # The clk port's net gets a 20 um run on M3 beside its own wire.
    set net [[$block findBTerm clk] getNet]
    set layer [[$db getTech] findLayer M3]
    lassign [[$block findBTerm clk] getFirstPinLocation] found x y
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
      $encoder begin [odb::dbWire_create $net]
    } else {
      $encoder append $wire
    }
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr {$x + 5000}] $y
    $encoder addPoint [expr {$x + 25000}] $y
    $encoder end
    puts "[$net getName] has 20 um of M3"
  }
  skew {
    # Eight buffers go in front of the clock pin of the register behind sfy_alarm.
    set flop [driving_flop sfy_alarm]
    set clock_pin [$flop findITerm CLK]
    set net [$clock_pin getNet]
    lassign [$flop getLocation] x y
    $clock_pin disconnect
    for {set index 0} {$index < 8} {incr index} {
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] fault_clock_delay_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block fault_clock_delay_$index]
      [$buffer findITerm Y] connect $net
    }
    $clock_pin connect $net
    puts "[$flop getName] is clocked through eight more buffers"
  }
  clock_slew {
    # The leaf buffer with the most register clock pins becomes the kit's weakest hold buffer,
    # which leaves its leaf net far over 45 ps. The nets stay as they were, so a SPEF of the
    # checked database still fits the copy.
    set buffer NULL
    set most 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set registers 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF[FH]*} [[[$iterm getInst] getMaster] getName]]} {
          incr registers
        }
      }
      if {$registers > $most} {
        set buffer $inst
        set most $registers
      }
    }
    if {$buffer eq "NULL"} {
      error "no clock buffer drives a register"
    }
    set master [[$buffer getMaster] getName]
    $buffer swapMaster [$db findMaster HB1xp67_ASAP7_75t_L]
    puts "[$buffer getName] is now HB1xp67_ASAP7_75t_L in place of $master, driving $most register clock pins"
  }
  default {
    error "no fault named $::env(FAULT)"
  }
}

write_db $::env(FAULT_OUT)
