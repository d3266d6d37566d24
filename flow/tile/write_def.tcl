# Tile routed DEF for streaming

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/6_final.odb
file mkdir $build_dir/gds
write_def $build_dir/gds/cdeq_tile.def
