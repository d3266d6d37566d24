# Slice parasitic extraction of a routed database
# The extraction drops the router's patches from the session, so this session
# never writes the database. Its caller names the SPEF in EXTRACT_SPEF.

source [file join [file dirname [info script]] setup.tcl]
slice_read_corners $::env(INPUT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF)"
