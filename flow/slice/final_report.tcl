# Slice timing of the routed layout in one sign-off mode

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(SLICE_MODE)
slice_read_corners $::env(INPUT_ODB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Extract each corner
# The platform has one set of extraction rules, so both corners get the same
# parasitics, each in its own file.
set build [file dirname $::env(INPUT_ODB)]
foreach corner {slow fast} {
  set spef($corner) $build/5_3_final_$corner.spef
}
if {![file exists $spef(slow)] || [file mtime $spef(slow)] < [file mtime $::env(INPUT_ODB)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner {slow fast} {
    write_spef $spef($corner)
  }
}
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef($corner)
  }
}
read_parasitics

# Read the sign-off constraints of the mode, then the parasitics again, because loads set
# after the parasitics are timed wrongly until they are read once more
set ::clock_tree_built 1
read_sdc_strict $::env(PROJECT_DIR)/constraints/cdeq_slice_$mode.sdc
read_parasitics

# Report slack, skew and the worst paths at each corner
set report $::env(REPORTS)/final_timing_$mode.rpt
file delete $report
slice_summary "final_report: mode $mode, extracted parasitics" $report
foreach corner {slow fast} {
  foreach side {max min} {
    set channel [open $report a]
    puts $channel "\nfinal_report: $corner corner, path delay $side"
    close $channel
    report_checks -path_delay $side -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -format end >> $report
    report_checks -path_delay $side -scenes $corner -fields {slew cap fanout} -digits 1 >> $report
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
slice_clock_report $report
puts "final_report: report in $report"
