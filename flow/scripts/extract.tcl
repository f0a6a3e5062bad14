# Parasitics of a routed database, in a session of their own

# Extraction drops the router's patches from the database in memory, so the stage that edits the
# database reads this SPEF instead of extracting in its own session.
source flow/scripts/session.tcl
read_db $::env(EXTRACT_DB)

set rules [file join [file dirname $::env(SET_RC_TCL)] rcx_patterns.rules]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
puts "Extraction: $::env(EXTRACT_DB) to $::env(EXTRACT_SPEF)"
