# Slice global route and repair

source [file join [file dirname [info script]] setup.tcl]
slice_read_corners $::env(INPUT_ODB)
set ::clock_tree_built 1
slice_constrain
slice_clock_wires
set block [ord::get_db_block]
set report_dir $::env(REPORTS)
file mkdir $report_dir
set report $report_dir/global_route.rpt
file delete $report

# Set the layer adjustments
# The pass-through band needs nearly every M4 and M6 track, so both layers
# keep all their tracks in place of the platform's three quarters. At a tenth
# held back, the band overflowed by about a thousand on M6.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0

# Hold the pass-through on M4 to M7
# The router has no layer range for a signal net, and its layer assignment
# put a third of the pass-through spans on M2 whatever the adjustments, at
# about 260 ps a span against 100 ps on M4. A clock net that reaches no clock
# pin gets the clock layers, so the pass-through nets are typed as clock
# while they are routed and typed back before the database is written.
set pass_nets {}
foreach inst [$block getInsts] {
  if {[string match pass_repeater* [$inst getName]]} {
    foreach pin {A Y} {
      lappend pass_nets [[$inst findITerm $pin] getNet]
    }
  }
}
set pass_nets [lsort -unique $pass_nets]
foreach net $pass_nets {
  $net setSigType CLOCK
}
puts "global_route: [llength $pass_nets] pass-through nets held to the clock layers"

# Trim the hold buffers that legalizing moved far
source [file join [file dirname [info script]] hold_trim.tcl]
estimate_parasitics -placement
trim_hold_buffers

# Route and keep the congestion lines of the log
# A route that keeps some overflow is written all the same, so that its
# congestion report and timing can be read, and the overflow stands in the
# report. Past ten iterations the overflow in the west column's corner fell
# only from about 220 to 95 in 25 minutes.
pin_access
utl::teeStringBegin
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
set route_text [utl::teeStringEnd]
set channel [open $report w]
puts $channel "global_route: congestion and wire length"
foreach line [split $route_text \n] {
  if {[regexp {^(Layer|-{5}|M[0-9]|Total)|GRT-0018|overflow} $line]} {
    puts $channel $line
  }
}
close $channel

# Report the worst setup slack of each class of path at the slow corner
proc class_slack {channel label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -scenes slow {*}$args]
  if {[llength $paths] == 0} {
    puts $channel [format "  %-14s no path" $label]
    return
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  puts $channel [format "  %-14s %8.1f ps to %s" $label [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}
proc class_report {report title} {
  set channel [open $report a]
  puts $channel "worst setup slack by class, slow corner, $title"
  class_slack $channel pass-through -to [get_pins -of_objects [get_cells u_pass_through.pt_stage2_q*] -filter "name==D"]
  class_slack $channel window -to [get_pins -of_objects [get_cells g_lane*] -filter "name=~win_*"]
  class_slack $channel configuration -to [get_pins -of_objects [get_cells g_lane*] -filter "name=~act_*"]
  class_slack $channel pt_in -from [get_ports pt_in_data*]
  class_slack $channel pt_out -to [get_ports pt_out_data*]
  class_slack $channel out_data -to [get_ports {out_data* out_valid}]
  class_slack $channel in_data -from [get_ports {in_data* in_valid}]
  close $channel
}

# Time with global route parasitics
estimate_parasitics -global_routing
slice_summary "global_route: before repair, global route parasitics" $report
class_report $report "before repair"

# Leave repair to the next pass
# repair_design at this stage ran over ten minutes on 24,000 nets without
# finishing its first pass, and each incremental route reran the overflow
# iterations, so the misses stand in the report for the next pass.

# Type the pass-through back as signal
foreach net $pass_nets {
  $net setSigType SIGNAL
}

check_placement -verbose
check_setup_strict
write_db $::env(STAGE_ODB)

# Report the worst paths and the clock trees
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
slice_clock_report $report
puts "global_route: report in $report"
