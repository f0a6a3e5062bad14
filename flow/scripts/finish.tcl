# Finishing: filler, supplies, final netlists, DEF and extracted parasitics

source flow/scripts/session.tcl
read_db build/$::env(FINISH_SOURCE)/ife.odb
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# Filler
# Plain fillers close every row. Decap cells are left out, because their metal put in after
# routing can break spacing to the wires.
set fillers {}
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
filler_placement $fillers
check_placement -verbose

# Supplies
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply"
    }
  }
}

# Database and DEF
# Both are written ahead of extraction, which drops the router's patches from the database.
write_db build/finish/ife.odb
write_def build/finish/ife.def

# Netlists
# The plain netlist has no physical cells. The one with supplies keeps the taps, which tie the
# wells, and leaves out the fillers.
write_verilog -remove_cells $physical build/finish/ife.v
write_verilog -include_pwr_gnd -remove_cells $fillers build/finish/ife_pg.v

# Parasitics
# The kit's extraction rules hold one process corner, so one SPEF serves SS, TT and FF. The
# corners differ in their Liberty and in the net derates of the constraints.
set rules [file join [file dirname $::env(SET_RC_TCL)] rcx_patterns.rules]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef build/finish/ife.spef

# Timing at the slow corner
read_spef build/finish/ife.spef
set_false_path -setup -from [get_ports scan_en]
puts [format "Timing: setup WNS %.1f ps, TNS %.1f ps at SS with extracted parasitics, scan_en left out" \
  [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > build/finish/timing.rpt
report_check_types -max_slew -max_capacitance -violators -max_count 20 >> build/finish/timing.rpt
report_design_area
