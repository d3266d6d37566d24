# Tile parasitic extraction

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(TILE_STAGE)
tile_read $build_dir/$stage.odb

# Extract with the platform's rules, which hold one corner for SS, TT and FF alike
# The extraction drops the router's patches from the session, so this session never writes
# the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/$stage.spef
file delete cdeq_tile.totCap
puts "extract: $build_dir/$stage.spef"
