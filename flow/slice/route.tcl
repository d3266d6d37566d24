# Slice detailed route and fill

source [file join [file dirname [info script]] setup.tcl]
slice_read_corners $::env(INPUT_ODB)
set ::clock_tree_built 1
slice_constrain
if {![grt::have_routes]} {
  error "route: $::env(INPUT_ODB) holds no global route"
}

# Route at the thread count of SLICE_ROUTE_THREADS where it is set
if {[info exists ::env(SLICE_ROUTE_THREADS)] && $::env(SLICE_ROUTE_THREADS) ne ""} {
  set_thread_count $::env(SLICE_ROUTE_THREADS)
}

# Route signals on M2 to M7
# The straps on M8 and M9 carry only power. SLICE_ROUTE_ITERATIONS stops the
# router early, for a timed run that needs a database before every violation
# is cleared.
set report_dir $::env(REPORTS)
file mkdir $report_dir
set route_arguments {}
if {[info exists ::env(SLICE_ROUTE_ITERATIONS)] && $::env(SLICE_ROUTE_ITERATIONS) ne ""} {
  lappend route_arguments -droute_end_iter $::env(SLICE_ROUTE_ITERATIONS)
}
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_arguments
set violations [drt::detailed_route_num_drvs]

# Fill the empty sites, decaps first
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(STAGE_ODB)

# Report violations, antennas and wire length
set report $report_dir/route.rpt
set channel [open $report w]
puts $channel "route: $violations violations after detailed route"
close $channel
check_antennas -report_file $report_dir/route_antennas.rpt
report_wire_length -detailed_route -summary >> $report
report_design_area >> $report
puts "route: $violations violations, report in $report"
