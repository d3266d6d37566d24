# Tile repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
tile_read $build_dir/3_2_scan_stitch.odb
tile_constrain
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design -slew_margin 10 -cap_margin 10

# Size up the port paths that miss their budgets
# Threshold swaps are left out to hold the SLVT share under its 28% limit.
repair_timing -setup -skip_vt_swap -skip_crit_vt_swap

# Legalize
tile_pad_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on an open supply, a loose grid or an unconstrained endpoint
check_supplies_strict VDD VSS
check_setup_strict

write_db $build_dir/3_3_place.odb

# Report timing at SS with placement parasitics
estimate_parasitics -placement
set report $build_dir/reports/place_timing.rpt
file mkdir [file dirname $report]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format summary >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -format summary >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
report_design_area >> $report
puts "detail_place: timing report in $report"
