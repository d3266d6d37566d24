# Tile timing of the routed layout in one sign-off mode

source [file join [file dirname [info script]] corners.tcl]
set mode $::env(TILE_MODE)
tile_read_corners $build_dir/6_final.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read the extracted parasitics into each corner
set spef $build_dir/6_final.spef
proc tile_read_spef {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
tile_read_spef $spef

# Read the sign-off constraints of the mode, then the parasitics again, because loads set
# after the parasitics are timed wrongly until they are read once more
set ::clock_tree_built 1
read_sdc_strict $project_dir/constraints/cdeq_tile_$mode.sdc
tile_read_spef $spef

# Report slack, skew and the five worst paths of each kind at each corner
set report $build_dir/reports/final_timing_$mode.rpt
set channel [open $report w]
puts $channel "final_report: mode $mode, extracted parasitics"
tile_corner_slack $channel
close $channel
puts "final_report: mode $mode"
tile_corner_slack
foreach corner {slow fast} {
    foreach side {max min} {
        set channel [open $report a]
        puts $channel "\nfinal_report: $corner corner, path delay $side, summary"
        close $channel
        report_checks -path_delay $side -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -format summary >> $report
    }
}
foreach corner {slow fast} {
    foreach side {max min} {
        set channel [open $report a]
        puts $channel "\nfinal_report: $corner corner, path delay $side, five worst paths"
        close $channel
        report_checks -path_delay $side -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 >> $report
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
tile_clock_report $report
set channel [open $report a]
puts $channel [format "SLVT share %.1f%%" [tile_cell_count]]
close $channel
report_design_area >> $report
puts "final_report: report in $report"
