# Tile timing repair on the routed layout

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
tile_read_corners $build_dir/5_2_route.odb

# Read the parasitics ahead of the constraints, as sign-off does, and again after them,
# because loads set after the parasitics are timed wrongly until they are read once more
set ::clock_tree_built 1
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_2_route.spef
}
tile_constrain
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_2_route.spef
}

# Report slack and electrical violations
set report_dir $build_dir/reports
file mkdir $report_dir
set report $report_dir/eco.rpt
proc eco_report {title} {
    set channel [open $::report a]
    puts $channel "eco: $title"
    tile_corner_slack $channel
    close $channel
    puts "eco: $title"
    tile_corner_slack
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::report
}
close [open $report w]
eco_report "routed layout, extracted parasitics"

# Keep the registers that the port budgets count from as they are
set eco_reference_cells [eco_reference_registers]
puts "eco: reference registers $eco_reference_cells"

# Repair setup, then hold, by threshold swaps, with SLVT left out to hold its share
# Hold is held to 6 ps, because flat timing of the slice reads it 4 to 6 ps worse.
set setup_swaps [eco_swap max 0 8]
set hold_swaps [eco_swap min 6 10]
puts "eco: $setup_swaps swaps for setup, $hold_swaps for hold"

# Rename every net that shares its name with a cell
# The scan enable tree names each buffer and its output net alike, and Verilog, so the
# sign-off netlist that Yosys reads, keeps one name space for both.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "eco: $renamed nets renamed apart from their cells"

check_placement -verbose
write_db $build_dir/6_final.odb

# Report the worst paths that are left
# After the pin slack queries above, the summed figures of this session read setup near
# -970 ps while every path report agrees with a fresh session, so only path reports follow.
set channel [open $report a]
puts $channel "eco: $setup_swaps threshold swaps for setup, $hold_swaps for hold"
puts $channel [format "SLVT share %.1f%%" [tile_cell_count]]
puts $channel "eco: after repair, worst setup paths at SS and hold paths at FF"
close $channel
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format summary >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format summary >> $report
puts "eco: report in $report"
