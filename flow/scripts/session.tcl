# Kit settings, timing libraries and constraints shared by the stage scripts

# Kit files and cells as ORFS resolved them at synthesis
source build/synth/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# The kit's Liberty gives some output pins a timing group, which is harmless and floods the log.
suppress_message STA 1212

# Timing libraries
# A stage reads the slow corner alone unless it lists its corners in timing_corners before
# sourcing this file. The SRAM views are typical only and serve every corner.
set corner_libraries {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {[info exists ::timing_corners]} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach lib [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

proc read_netlist {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog build/synth/ife.v
  link_design ife
}

# A constraint that matches nothing stops the stage, where the timer would only warn.
proc read_constraints {} {
  tee -variable messages {read_sdc constraints/func.sdc}
  if {[regexp -line {^.*STA-[0-9]+\].* not found.*$} $messages line]} {
    error "constraints/func.sdc: $line"
  }
  source $::env(SET_RC_TCL)

  # The platform gives M8 and M9 no resistance, which stops grid analysis (PSM-0021).
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Derates of one corner's set, as the constraints apply them
proc apply_derates {name} {
  set derate [dict get $::automotive::derates $name]
  set_timing_derate -early -cell_delay [dict get $derate cell_early]
  set_timing_derate -late -cell_delay -data [dict get $derate cell_late]
  set_timing_derate -late -cell_delay -clock [dict get $derate clock_late]
  set_timing_derate -early -net_delay [dict get $derate net_early]
  set_timing_derate -late -net_delay [dict get $derate net_late]
  foreach cell $::automotive::typical_only {
    set views [get_lib_cells -quiet */$cell]
    if {[llength $views]} {
      set_timing_derate -early -cell_delay [dict get $derate view_early] $views
      set_timing_derate -late -cell_delay [dict get $derate view_late] $views
    }
  }
}

# Hold endpoints under a margin at one scene, by full pin name
proc hold_endpoints {scene margin} {
  set pins [dict create]
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path pin]
    dict set pins [get_full_name $pin] $pin
  }
  return $pins
}
