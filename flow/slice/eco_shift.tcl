# Slice hold repair of the scan shift mode on the routed layout
#
# Run by the ECO stage in a session of its own, once its functional mode work is
# written, on the stage's database and the parasitics that it extracted.
# The functional mode holds scan_en low, so the ECO stage never times the paths
# into the scan inputs; sign-off times them in the shift mode. On slice route 8
# the chain input scan_in[32] reached in_data_q[8]/SI through one HB3 cell and its
# BUFx2 input buffer and missed hold by 3.6 ps at FF (runs/slice_route8.rst).
#
# Only cells whose every load is a scan input, directly or through other such
# cells, are swapped: no functional path passes them, so the functional mode's
# timing stays as the ECO stage left it. Each swap goes towards a slower flavour
# and is kept as eco_swap keeps it, with the shift mode's setup as the other side.

source [file join [file dirname [info script]] setup.tcl]
source $::env(PROJECT_DIR)/flow/common/eco.tcl
slice_read_corners $::env(STAGE_ODB)
set build [file dirname $::env(STAGE_ODB)]
set spef $build/5_2_route.spef
if {![file exists $spef]} {
  error "eco_shift: no parasitics at $spef; the ECO stage extracts them"
}
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc_strict $::env(PROJECT_DIR)/constraints/cdeq_slice_shift.sdc
read_parasitics

set report $::env(REPORTS)/eco.rpt
set channel [open $report a]
puts $channel "eco_shift: shift mode, routed layout, extracted parasitics"
slice_corner_slack $channel
close $channel

# Cells that feed scan inputs alone
array set shift_only {}
proc shift_only_cell {inst} {
  set name [get_full_name $inst]
  if {[info exists ::shift_only($name)]} {
    return $::shift_only($name)
  }
  set ::shift_only($name) 0
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if {[llength $outputs] != 1} {
    return 0
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $outputs] -filter "direction == input"]
  if {[llength $loads] == 0} {
    return 0
  }
  foreach pin $loads {
    set load [$pin instance]
    set ref [get_property $load ref_name]
    if {[string match SDF* $ref] && [get_property $pin lib_pin_name] eq "SI"} {
      continue
    }
    if {([string match BUF* $ref] || [string match HB* $ref]) && [shift_only_cell $load]} {
      continue
    }
    return 0
  }
  set ::shift_only($name) 1
  return 1
}

# Keep every other cell of the failing paths as it is: eco_swap leaves the cells that it
# is given as reference cells alone
set eco_reference_cells [eco_reference_registers]
set kept 0
set free 0
foreach entry [eco_paths min 6] {
  foreach name [lindex $entry 1] {
    if {$name in $eco_reference_cells} {
      continue
    }
    if {[shift_only_cell [get_cells $name]]} {
      incr free
    } else {
      lappend eco_reference_cells $name
      incr kept
    }
  }
}
puts "eco_shift: on the paths under 6 ps, $free driver entries free to swap and $kept kept"

set masters [dict create]
foreach name [array names shift_only] {
  if {$shift_only($name)} {
    dict set masters $name [get_property [get_cells $name] ref_name]
  }
}
set swaps [eco_swap min 6 50]
write_db $::env(STAGE_ODB)

# Name the swaps and the registers whose scan inputs still miss, for the ECO stage's
# functional session: it makes the same swaps in its own copy of the design and tries an
# earlier clock for those registers, with the functional mode's timing as the judge
set channel [open $build/eco_shift_swaps.txt w]
dict for {name before} $masters {
  set after [get_property [get_cells $name] ref_name]
  if {$after ne $before} {
    puts $channel "$name $after"
  }
}
close $channel
set channel [open $build/eco_shift_registers.txt w]
foreach path_end [find_timing_paths -path_delay min -slack_max 6 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  set inst [$pin instance]
  if {$inst ne "NULL" && [string match *DF* [get_property $inst ref_name]]} {
    puts $channel "[get_full_name $inst] [format %.1f [get_property $path_end slack]]"
  }
}
close $channel
set channel [open $report a]
puts $channel "eco_shift: $swaps threshold swaps for hold in the shift mode"
slice_corner_slack $channel
close $channel
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format summary >> $report
puts "eco_shift: $swaps threshold swaps for hold in the shift mode"
