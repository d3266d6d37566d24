# Slice slew and setup repair with new cells on the routed layout
#
# Not a stage of the flow. Run by hand on slice route 6's ECO database
# (runs/slice_eco_setup.rst), it buffered 911 slew misses with 486 cells, but the
# detailed route that followed takes up the whole design's wires (the same track
# assignment as the full route) and about 27 GB, and was stopped each of four times
# beside other runs, before its first iteration ended. Alone, on slice route 8's ECO
# database (runs/slice_route8.rst), it buffered 990 slew misses with 515 cells and its
# route ended clean in 84 minutes, but sign-off read setup at SS -202.3 ps: repair put
# BUFx3 cells behind the configuration repeaters, and the setup repair that followed
# reported no setup violation (the new nets had no extracted parasitics in this session,
# which is the likely reason; not checked).
#
# Runs on the ECO stage's database (threshold swaps done) with the parasitics
# that the ECO stage extracted. Repair buffers or resizes what the swaps could
# not mend: pins over the 320 ps slew limit on the strip's long wires and the
# setup misses on them. Only new and
# resized cells move in legalization; the nets on their pins lose their wires
# and the router routes them again, incrementally.
#
# The incremental detailed route of slice route 5's ECO stopped on
# "checkConnectivity break" on nets that it had not touched; that session had
# extracted parasitics itself, which drops the router's patches
# (runs/slice_eco_patches.rst). Here, as in the ECO stage, extraction runs in a
# session of its own.

source [file join [file dirname [info script]] setup.tcl]
slice_read_corners $::env(INPUT_ODB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set build [file dirname $::env(STAGE_ODB)]
set spef $build/5_2_route.spef
if {![file exists $spef]} {
  error "eco_route: no parasitics at $spef; the ECO stage extracts them"
}
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc_strict $::env(PROJECT_DIR)/constraints/cdeq_slice_func.sdc
read_parasitics
# The slew limit of the flow's constraints and of the specification, and the
# platform's wire resistance and capacitance, which repair needs to buffer
set_max_transition 320 [current_design]
source $::env(SET_RC_TCL)

set report $::env(REPORTS)/eco_route.rpt
file delete $report
slice_summary "eco_route: before repair, extracted parasitics" $report


# The planned chains were kept from repair at placement; here their slew
# misses are repaired too
set kept 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 0
    incr kept
  }
}
puts "eco_route: $kept planned nets opened to repair"

# Record every cell and its master, to find what repair adds or resizes, once
# the fillers are gone: new cells take the removed fillers' places in the
# database, and counted before, they read as resized fillers
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
global_route -start_incremental -allow_congestion
repair_design -slew_margin 5
# No buffer is removed: a removed buffer joins two routed nets, whose wires
# would then be left half done.
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_buffer_percent 2
# No hold repair: the ECO stage's swaps close hold in sign-off (+0.69 ps at FF on slice
# route 6, runs/slice_eco_hold_clock.rst), while this session reads the input port paths
# about 10 ps worse and would add delay cells that sign-off does not ask for.

# Legalize only the new and resized cells
set moved {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    lappend moved $inst
  } elseif {[lindex [dict get $before $inst] 0] ne [[$inst getMaster] getName]} {
    lappend moved $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# New cells join the nearest region, channel or the north strip first, as at
# placement: the legalizer keeps cells without a group out of every region, and
# repair puts some over the tiles.
source [file join [file dirname [info script]] areas.tcl]
place_in_areas
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $inst]
      && [lindex [dict get $before $inst] 1] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
set new [llength [lmap inst $moved {expr {[dict exists $before $inst] ? [continue] : $inst}}]]
puts "eco_route: [llength $moved] cells new or resized, $new of them new"

# Route again every net on a moved cell's pins
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
# ECO_ROUTE_DRY = 1 stops here, before the detailed route, to try the repair and the
# legalization in a few minutes and a few GB
if {[info exists ::env(ECO_ROUTE_DRY)] && $::env(ECO_ROUTE_DRY) == 1} {
  slice_summary "eco_route: after repair, dry run, before the detailed route" $report
  puts "eco_route: dry run, [llength $moved] cells new or resized ($new new), [dict size $touched] nets to route again"
  exit 0
}
detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set channel [open $report a]
puts $channel "eco_route: [llength $moved] cells new or resized ($new new), [dict size $touched] nets routed again, $violations router violations"
lassign [slice_cell_count] logic share
puts $channel [format "cells: %d of the slice's own, %.1f%% SLVT" $logic $share]
close $channel
puts "eco_route: [llength $moved] cells new or resized ($new new), [dict size $touched] nets routed again, $violations router violations"
# Should the router leave violations, the stage keeps its input database, the
# ECO stage's, and says so in its report; sign-off then shows what is left.
if {$violations > 0} {
  set channel [open $report a]
  puts $channel "eco_route: the router left $violations violations; the ECO stage's database is kept"
  close $channel
  puts "eco_route: the router left $violations violations; the ECO stage's database is kept"
  file copy -force $::env(INPUT_ODB) $::env(STAGE_ODB)
  exit 0
}
write_db $::env(STAGE_ODB)
