# Tile global route and repair

source [file join [file dirname [info script]] corners.tcl]
tile_read_corners $build_dir/4_1_cts.odb

# Estimate the wires before reading the constraints
# The port budgets name the register nearest the mean clock arrival, and sign-off
# finds it with its parasitics read.
set ::clock_tree_built 1
tile_clock_wires
estimate_parasitics -placement
tile_constrain
tile_clock_wires

# Route signals on M2 to M5, the clock on M4 and M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Take more of M2 and M3 from the global router than of M4 and M5. At a flat 0.25 it filled
# M2 and M3 to about half and M4 and M5 to a fifth and a tenth, and the detailed router met
# most of its violations on M2 and M3.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15

# Pad cells for each legalization after repair
tile_pad_cells

# Route and write the congestion of the last iteration
set report_dir $build_dir/reports
file mkdir $report_dir
pin_access
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
set route_text [utl::teeStringEnd]
set report $report_dir/global_route.rpt
set channel [open $report w]
puts $channel "global_route: congestion and wire length"
foreach line [split $route_text \n] {
    if {[regexp {^(Layer|-{5}|M[0-9]|Total)|GRT-0018|overflow} $line]} {
        puts $channel $line
    }
}
close $channel

# Time with global route parasitics
estimate_parasitics -global_routing
puts "global_route: before repair"
tile_corner_slack
set channel [open $report a]
puts $channel "global_route: before repair, global route parasitics"
tile_corner_slack $channel
close $channel

# Repair slew and capacitance, then setup and hold, where the routes show them
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [string trim [utl::teeStringEnd]]
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
if {$setup_worst < 0 || $hold_worst < 0 || $electrical ne ""} {
    repair_design -slew_margin 10 -cap_margin 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 5 -skip_vt_swap -skip_crit_vt_swap
    tile_repair_hold
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

    # Repair slew again on the rerouted nets, with a margin for extraction
    estimate_parasitics -global_routing
    repair_design -slew_margin 10 -cap_margin 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_slew.rpt

    # Mend the hold misses that repair left, with delay cells ahead of the first load pin on
    # the path that has 60 ps of setup slack for each
    # repair_timing gives up on an endpoint whose driver also feeds the worst setup paths, as
    # win_valid does through the capture gate enables on its way to valid_q[2].
    estimate_parasitics -global_routing
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 10 -group_path_count 100 \
            -endpoint_path_count 1] {
        lappend paths [lmap pin [[$path_end path] pins] {get_full_name $pin}]
    }
    set misses {}
    foreach path $paths {
        set loads {}
        foreach name $path {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [get_property $pin direction] ne "input"} {
                continue
            }
            if {[get_property $pin is_clock]} {
                break
            }
            lappend loads $name
        }
        lappend misses [list [lindex $path 0] $loads]
    }
    set block [ord::get_db_block]
    set delay_cell [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
    set mends 0
    global_route -start_incremental
    foreach miss $misses {
        lassign $miss endpoint loads
        if {[get_pins -quiet $endpoint] eq ""} {
            continue
        }
        foreach name $loads {
            while {[get_property [get_pins $endpoint] slack_min] < 10
                    && [get_property [get_pins $name] slack_max] >= 60} {
                set iterm [sta::sta_to_db_pin [get_pins $name]]
                set driven [odb::dbNet_create $block hold_mend_net_$mends]
                set cell [odb::dbInst_create $block $delay_cell hold_mend_$mends]
                [$cell findITerm A] connect [$iterm getNet]
                $iterm disconnect
                $iterm connect $driven
                [$cell findITerm Y] connect $driven
                $cell setLocation {*}[[$iterm getInst] getLocation]
                $cell setPlacementStatus PLACED
                estimate_parasitics -global_routing
                puts "global_route: delay cell hold_mend_$mends ahead of $name"
                incr mends
            }
            if {[get_property [get_pins $endpoint] slack_min] >= 10} {
                break
            }
        }
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_mend.rpt

    estimate_parasitics -global_routing
    puts "global_route: after repair"
    tile_corner_slack
    set channel [open $report a]
    puts $channel "global_route: after repair, global route parasitics"
    tile_corner_slack $channel
    close $channel
}

# With TILE_HOLD_CELLS = behind (the default, runs/tile_hold_cells.rst), the delay cells are sized
# again on the global route parasitics, where most keep far more hold than the clock tree
# stage's placement estimate gave them. Each only shrinks in place, so no cell moves, and the
# detailed route that follows routes the changed nets with the rest. (Sizing them on the
# routed database instead stopped its detailed route on DRT-1231.)
if {[info exists ::env(TILE_HOLD_CELLS)] && $::env(TILE_HOLD_CELLS) eq "behind"} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    set resized_hold [tile_size_hold 10.0]
    global_route -end_incremental -congestion_report_file $report_dir/congestion_size_hold.rpt
    estimate_parasitics -global_routing
    puts "global_route: after sizing $resized_hold delay cells"
    tile_corner_slack
    set channel [open $report a]
    puts $channel "global_route: $resized_hold delay cells made smaller, global route parasitics"
    tile_corner_slack $channel
    close $channel
}

check_placement -verbose
check_setup_strict
write_db $build_dir/5_1_global_route.odb

# Report the worst paths and the cell count
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format summary >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format summary >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
tile_clock_report $report
set channel [open $report a]
puts $channel [format "SLVT share %.1f%%" [tile_cell_count]]
close $channel
report_design_area >> $report
puts "global_route: report in $report"
