# Tile clock tree and post-tree repair

source [file join [file dirname [info script]] corners.tcl]
tile_read_corners $build_dir/3_3_place.odb
tile_constrain
tile_clock_wires
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Build the tree in LVT buffers
# The clock gates are sinks of the root tree and drive trees of their own, which the
# builder balances against the ungated registers by level and by latency.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -balance_levels -repair_clock_nets
tile_pad_cells
detailed_placement

# Take the port budgets from the built tree
# The budgets name the register nearest the mean clock arrival, so the tree's wires
# are estimated first, as sign-off reads its parasitics ahead of the constraints.
set ::clock_tree_built 1
tile_clock_wires
estimate_parasitics -placement
tile_constrain
tile_clock_wires
estimate_parasitics -placement

# Report the tree before repair
set report_dir $build_dir/reports
file mkdir $report_dir
set report $report_dir/cts.rpt
set channel [open $report w]
puts $channel "cts: before repair, placement parasitics"
tile_corner_slack $channel
close $channel
tile_clock_report $report

# Repair setup, then hold at both corners
# Threshold swaps are left out to hold the SLVT share under its 28% limit
repair_timing -setup -setup_margin 5 -skip_vt_swap -skip_crit_vt_swap
tile_repair_hold
tile_trim_hold
# With TILE_HOLD_CELLS = behind (the default, runs/tile_hold_cells.rst), the delay cells at the
# input pins go behind the input buffers, and every delay cell is made as small as hold allows
if {[info exists ::env(TILE_HOLD_CELLS)] && $::env(TILE_HOLD_CELLS) eq "behind"} {
    tile_hold_behind_input_buffers
    estimate_parasitics -placement
    tile_size_hold
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies_strict VDD VSS
check_setup_strict

write_db $build_dir/4_1_cts.odb

# Report timing at both corners with placement parasitics
estimate_parasitics -placement
puts "cts: after repair"
tile_corner_slack
set channel [open $report a]
puts $channel "cts: after repair, placement parasitics"
tile_corner_slack $channel
close $channel
tile_clock_report $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format summary >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format summary >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set channel [open $report a]
puts $channel [format "SLVT share %.1f%%" [tile_cell_count]]
close $channel
report_design_area
report_design_area >> $report
puts "cts: report in $report"
