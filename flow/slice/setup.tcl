# Slice stage setup

source $::env(PROJECT_DIR)/flow/common/checks.tcl
set_thread_count $::env(THREADS)

# Read a stage database with the slow corner's Liberty, the tile's view included
proc slice_read {odb} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $odb
  set_dont_use $::env(DONT_USE_CELLS)
}

# Read the flow constraints, the wire model and the routing layers
# The tile's timing view gives its pins no slew limit, so repair would leave the
# long nets into them as slow as their drivers allow. Every pin is held to the
# platform's 320 ps instead. Signal wires are estimated with the platform's
# correlated average over all layers, since global route lays the long spans
# of the window and the configuration on M2 and M3 as well as M4 to M7.
# Estimated on M4 to M7 alone, the window met with 148.5 ps to spare at
# placement and missed by 231.5 ps routed and extracted (slice route 5); with
# this average it missed by 127.6 ps at global route, and estimated on M2 and
# M3 alone by 246.7 ps, with 24,093 cells (slice route 6, trials B and C).
proc slice_constrain {} {
  read_sdc_strict $::env(SDC_FILE)
  set_max_transition 320 [current_design]
  source $::env(SET_RC_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Read a stage database with the slow and fast Liberty, each on its own corner
proc slice_read_corners {odb} {
  source $::env(PLATFORM_TCL)
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $odb
  set_dont_use $::env(DONT_USE_CELLS)
}

# Give clock wires the resistance of M5, where the tree runs, in place of the
# platform's 51 ohm/um average
proc slice_clock_wires {} {
  set_wire_rc -clock -layer M5
}

# Count the slice's own logic cells and their SLVT share
proc slice_cell_count {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $logic [expr {100.0 * $slvt / $logic}]]
}

# Write the worst and total negative setup and hold slack of each corner in ps
proc slice_corner_slack {{channel stdout}} {
  foreach name {slow fast} {
    set scene [sta::find_scene $name]
    set figures {}
    foreach {label side} {setup max hold min} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      append figures [format "  %s WNS %8.1f TNS %10.1f" $label $worst $total]
    }
    puts $channel [format "%-5s%s" $name $figures]
  }
}

# Repair hold at both corners with delay cells and buffers outside SLVT
# The platform bars the HB delay cells with every other *xp* cell. They are
# freed for this repair alone, HB4 aside, because two HB4 on a port path
# fixed a fast-corner miss of 70 ps with 300 ps at the slow corner.
proc slice_repair_hold {} {
  set_dont_use *_ASAP7_75t_SL
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
  repair_timing -hold -hold_margin 10 -setup_margin 20 -skip_vt_swap -skip_crit_vt_swap
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $::env(DONT_USE_CELLS)
}

# Append skew and latency of both clocks at each corner to a report
proc slice_clock_report {report} {
  foreach corner {slow fast} {
    set channel [open $report a]
    puts $channel "\nclock tree at the $corner corner"
    close $channel
    report_clock_skew -setup -scenes $corner -digits 1 >> $report
    report_clock_skew -hold -scenes $corner -digits 1 >> $report
    report_clock_latency -clocks {core_clk cfg_clk} -scenes $corner -digits 1 >> $report
  }
}

# Write the slack of each corner, the cell count and the SLVT share to a report
proc slice_summary {stage report} {
  set channel [open $report a]
  puts $channel "$stage"
  slice_corner_slack $channel
  lassign [slice_cell_count] logic share
  puts $channel [format "cells: %d of the slice's own, %.1f%% SLVT" $logic $share]
  close $channel
  puts $stage
  slice_corner_slack
  puts [format "cells: %d of the slice's own, %.1f%% SLVT" $logic $share]
}
