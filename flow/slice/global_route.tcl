# Slice global route and repair

source [file join [file dirname [info script]] setup.tcl]
slice_read_corners $::env(INPUT_ODB)

# Estimate the wires before reading the constraints
# The port budgets name the register nearest the mean clock arrival, and sign-off
# finds it with its parasitics read.
set ::clock_tree_built 1
slice_clock_wires
estimate_parasitics -placement
slice_constrain
slice_clock_wires
set block [ord::get_db_block]
set report_dir $::env(REPORTS)
file mkdir $report_dir
set report $report_dir/global_route.rpt
file delete $report

# Set the layer adjustments
# M4 and M6 keep every track as a base, and each region takes its own share
# back: the rest of the core keeps three quarters, the platform's figure, and
# the pass-through band four fifths of what its supply stacks leave, against
# the two thirds of those tracks that its bits take. With every M4 and M6
# track given to the band and the strip, the first detailed route ended its
# first iteration with 21,082 violations, three fifths on M4. M2 and M3 are
# held back further to leave the cells' pins room, as in the tile's flow.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax] + round(6.0 * $dbu))}]
  }
}
set x0 [expr {[$die xMin] / double($dbu)}]
set x1 [expr {[$die xMax] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
set yb [expr {$band_bottom / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
foreach layer {M4 M6} {
  set_global_routing_region_adjustment [list $x0 $y0 $x1 $yb] -layer $layer -adjustment 0.25
  set_global_routing_region_adjustment [list $x0 $yb $x1 $y1] -layer $layer -adjustment 0.2
}
puts [format "global_route: band from %.3f um, M4 and M6 held back 0.2 there and 0.25 below" $yb]

# Hold the pass-through, the configuration and the window chains on M4 to M7
# The router has no layer range for a signal net, and its layer assignment
# put a third of the pass-through spans on M2 whatever the adjustments, at
# about 260 ps a span against 100 ps on M4. A clock net that reaches no clock
# pin gets the clock layers, so the pass-through nets are typed as clock
# while they are routed and typed back before the database is written. The
# configuration nets, from the bank through the repeaters to the tiles' pins
# 70 um up the channels, get the same: left to the router, 200 of their pins
# were over the 320 ps slew limit on global route parasitics and the class
# missed setup by 13.5 ps; held, none was over, the class met with 158.3 ps to
# spare and the route kept no overflow (slice route 9, trials Y3 and Y4).
# The window chains' nets, from the input registers through the planned
# repeaters to the tiles' pins, get the same: left to the router, the window
# class missed by 33.6 ps with 187 pins over the slew limit at global route;
# held, it met with 103.4 ps to spare, 62 pins were over and the route kept no
# overflow (eighth release run's clock tree database, trial W, runs/slice_route10.rst).
# Holding every long net the same way overflowed M4 and M6 (runs/slice_long_nets.rst).
set pass_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(pass|config|window)_repeater} [$inst getName]]} {
    foreach pin {A Y} {
      lappend pass_nets [[$inst findITerm $pin] getNet]
    }
  }
}
set pass_nets [lsort -unique $pass_nets]
foreach net $pass_nets {
  $net setSigType CLOCK
}
puts "global_route: [llength $pass_nets] pass-through, configuration and window nets held to the clock layers"

# Trim the hold buffers that legalizing moved far
source [file join [file dirname [info script]] hold_trim.tcl]
estimate_parasitics -placement
trim_hold_buffers

# Route and keep the congestion lines of the log
# A route that keeps some overflow is written all the same, so that its
# congestion report and timing can be read, and the overflow stands in the
# report. Past ten iterations the overflow in the west column's corner fell
# only from about 220 to 95 in 25 minutes.
# The worst tenth of the nets by slack get the low-resistance layers first.
# On slice route 3's tree this moved a third of the M4 demand to M6 and
# lowered the overflow from 89 to 66.
# SLICE_GRT_ITERATIONS sets the congestion iterations, 50 unless given (it is not part of the
# stage's input hash, so remove 5_1_global_route.odb.inputs to rerun with another count). The
# router stops iterating once the overflow is gone, so a route that clears in fewer gives the
# same result. On the views of the tile's hold cell change (TILE_HOLD_CELLS=behind) one
# overflow stayed after 10, and the route lost the resistance-aware layers' gain (-346.6 ps);
# with 50 it routed clean in 33 minutes and read -133.2 ps (runs/tile_hold_cells.rst).
set congestion_iterations [expr {[info exists ::env(SLICE_GRT_ITERATIONS)] ? $::env(SLICE_GRT_ITERATIONS) : 50}]
pin_access
utl::teeStringBegin
global_route -congestion_iterations $congestion_iterations -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose \
  -critical_nets_percentage 10 -resistance_aware
set route_text [utl::teeStringEnd]
set channel [open $report w]
puts $channel "global_route: congestion and wire length"
foreach line [split $route_text \n] {
  if {[regexp {^(Layer|-{5}|M[0-9]|Total)|GRT-0018|overflow} $line]} {
    puts $channel $line
  }
}
close $channel

# Read the route's total overflow from its congestion table
set overflow -1
foreach line [split $route_text \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
if {$overflow < 0} {
  error "global_route: no total overflow in the router's congestion table"
}
puts "global_route: total overflow $overflow"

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

# A route that keeps overflow stops the flow here, once its congestion and timing are
# reported: the detailed route would start from guides that do not fit, and the leftover
# overflow costs the resistance-aware layers' gain. SLICE_GRT_ALLOW_OVERFLOW=1 goes on
# all the same, for trials.
if {$overflow > 0 && !([info exists ::env(SLICE_GRT_ALLOW_OVERFLOW)] && $::env(SLICE_GRT_ALLOW_OVERFLOW) eq "1")} {
  set channel [open $report a]
  puts $channel "global_route: stopped, $overflow overflow left after $congestion_iterations congestion iterations"
  close $channel
  error "global_route: $overflow overflow left after $congestion_iterations congestion iterations, see $report_dir/congestion.rpt"
}

# Repair hold with global route parasitics
# The placement estimate left hold misses of up to 31 ps at FF on the input
# ports after routing. Hold repair takes a few minutes, where setup repair
# at this size did not end.
set hold_start [clock seconds]
source [file join [file dirname [info script]] areas.tcl]
global_route -start_incremental -allow_congestion
slice_repair_hold
place_in_areas
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_hold.rpt
estimate_parasitics -global_routing
puts "global_route: hold repair and incremental route took [expr {[clock seconds] - $hold_start}] s"
slice_summary "global_route: after hold repair, global route parasitics" $report

# Repair setup, then hold, with global route parasitics, when SLICE_GRT_REPAIR=1
# repair_design is left out: it ran over ten minutes on 24,000 nets without
# finishing its first pass. The setup repair below, at most a few passes that
# keep the threshold flavours, made no progress in 25 minutes on the 3,109
# failing endpoints of slice route 2 (still at its first iteration), so it is
# off by default and the misses stand in the report.
if {[info exists ::env(SLICE_GRT_REPAIR)] && $::env(SLICE_GRT_REPAIR) eq "1"} {
  set repair_start [clock seconds]
  source [file join [file dirname [info script]] areas.tcl]
  global_route -start_incremental -allow_congestion
  repair_timing -setup -setup_margin 0 -max_passes 5 -max_iterations 300 -skip_vt_swap -skip_crit_vt_swap -skip_pin_swap
  slice_repair_hold
  place_in_areas
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_incremental.rpt
  estimate_parasitics -global_routing
  puts "global_route: repair and incremental route took [expr {[clock seconds] - $repair_start}] s"
  slice_summary "global_route: after repair, global route parasitics" $report
  class_report $report "after repair"
}

# Type the pass-through and configuration nets back as signal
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
