# Tile global placement

source [file join [file dirname [info script]] setup.tcl]
tile_read $build_dir/2_4_power.odb
tile_constrain

# Keep the resizer off scan_en, whose tree is built by location after placement
set_dont_touch [get_nets scan_en]

# Time the placement in functional mode
# Unbuffered until the scan stitch, scan_en reaches every flop at about -10 ns in this session
# and took the timing weights from the real paths.
set_case_analysis 0 [get_ports scan_en]

# Buffer the ports before placing, so that their buffers are spread with the other cells and
# are not packed afterwards into the rows along the pins
buffer_ports

# Place for timing with the pins fixed
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

unset_dont_touch [get_nets scan_en]
write_db $build_dir/3_1_global_place.odb
