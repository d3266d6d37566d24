# Slice setup and hold repair on the routed layout

source [file join [file dirname [info script]] setup.tcl]
source $::env(PROJECT_DIR)/flow/common/eco.tcl
slice_read_corners $::env(INPUT_ODB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Extract the routed layout in a session of its own
# Extraction drops the router's patches from its session, and this session
# writes the database. Extracted here, slice route 5's ECO database lost every
# patch: sign-off then found 23,315 M2 minimum area and 5,363 corner spacing
# misses, 19,926 V1 vias without their M2 enclosure and an M2 shape missing
# from the GDS. The platform has one set of extraction rules, so both corners
# read the same file.
set build [file dirname $::env(STAGE_ODB)]
set spef $build/5_2_route.spef
file delete $spef
set ::env(EXTRACT_SPEF) $spef
exec openroad -exit -no_init -threads $::env(THREADS) \
  [file join [file dirname [info script]] extract.tcl] > $build/logs/5_2_extract.log 2>@ stderr
if {![file exists $spef]} {
  error "eco: the extraction wrote no $spef, see $build/logs/5_2_extract.log"
}
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}

# Read the sign-off constraints of the functional mode between two reads of the parasitics
# Loads set after the parasitics are timed wrongly until these are read once more. The shift
# mode times the same input paths for hold, with the same budgets.
read_parasitics
set ::clock_tree_built 1
read_sdc_strict $::env(PROJECT_DIR)/constraints/cdeq_slice_func.sdc
read_parasitics

# Report slack before the repair
set report $::env(REPORTS)/eco.rpt
file delete $report
slice_summary "eco: routed layout, extracted parasitics" $report

# Repair setup by threshold swaps towards SLVT, pass by pass until a pass finds none
# A swap keeps every pin shape, so no wire is touched. SLVT stays far under the
# requirements' 28% of cells (slice route 6: 5.1% before, 6.2% after 700 swaps), and a
# swap is kept only where hold at every pin of the cell stays 8 ps or more. On slice
# route 6 the swaps took setup at SS from -116.2 to -42.1 ps in the final report at
# a target of 0 ps; what is left are repeater spans of the strip whose wires, not
# their drivers, take the time.
set eco_reference_cells [eco_reference_registers]
set ::eco_allow_slvt 1
# Slack read in the session after swaps came out 12.6 ps better than the final report's
# (slice route 6: -29.5 against -42.1 ps at SS), so each pass starts from timing
# recomputed on the parasitics read anew. On slice route 8 the swaps met their 10 ps
# target in this session and sign-off still read -4.9 ps on 41 endpoints, about 15 ps
# less; aimed at 25 ps, they left one endpoint at -2.2 ps (runs/slice_route8.rst).
set setup_swaps 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set swaps [eco_swap max 25 8]
  puts "eco: setup pass $pass, $swaps threshold swaps"
  incr setup_swaps $swaps
  if {$swaps == 0} {
    break
  }
  read_parasitics
}
set ::eco_allow_slvt 0
set channel [open $report a]
puts $channel "eco: $setup_swaps threshold swaps for setup"
close $channel
puts "eco: $setup_swaps threshold swaps for setup"

# Repair hold by threshold swaps towards RVT
# The margin leaves the 4 to 6 ps by which flat timing reads hold inside the
# slice worse.
set hold_swaps [eco_swap min 6 10]
set channel [open $report a]
puts $channel "eco: $hold_swaps threshold swaps for hold"
close $channel
puts "eco: $hold_swaps threshold swaps for hold"

# Repair the hold that the data path swaps left by the capture clock
# Where no cell of a data path has a slower flavour left, as on the input port paths whose
# HB4 buffers are already RVT (in_data[542] missed by 0.28 ps at FF in sign-off on slice
# route 6), the leaf clock buffer of the capturing register is swapped towards a faster
# flavour, so that the register is clocked earlier. The swap moves every register on that
# leaf: it is kept only where the endpoint gains, setup into the leaf's registers stays at
# the margin or above (or no worse than before), and hold of the paths that they launch
# stays at the target or above (or no worse than before).
proc eco_leaf_slack {registers side kind} {
  set worst 1e30
  foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
      set direction [get_property $pin direction]
      if {($side eq "launch" && $direction ne "output")
          || ($side eq "capture" && ($direction ne "input" || [get_property $pin is_clock]))} {
        continue
      }
      set value [get_property $pin $kind]
      if {$value ne "" && $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}
proc eco_hold_clock {target margin} {
  set swaps 0
  set tried {}
  # The endpoints are named first: a swap leaves the path ends of the search stale
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000 \
      -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }
  foreach endpoint $endpoints {
    set end_pin [get_pins -quiet $endpoint]
    if {[llength $end_pin] != 1} {
      continue
    }
    set register [$end_pin instance]
    # Registers of the slice's own only: a tile's clock pin, or a port, is no leaf's
    if {![string match *DF* [get_property $register ref_name]]} {
      continue
    }
    set clock_pins [get_pins -quiet -of_objects $register -filter "is_clock == 1"]
    if {[llength $clock_pins] != 1} {
      continue
    }
    set leaf_net [get_nets -of_objects $clock_pins]
    set driver [get_pins -quiet -of_objects $leaf_net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set leaf [$driver instance]
    set name [get_full_name $leaf]
    set before [get_property $leaf ref_name]
    set after [eco_flavour $before faster]
    if {$name in $tried || ![string match BUF* $before] || $after eq ""} {
      continue
    }
    lappend tried $name
    set registers {}
    foreach pin [get_pins -of_objects $leaf_net -filter "direction == input"] {
      lappend registers [$pin instance]
    }
    # A leaf that clocks a register that the port budgets count from stays: moving that
    # register's clock would move every input and output budget in this session
    if {[llength [lmap inst $registers {expr {[get_full_name $inst] in $::eco_reference_cells ? $inst : [continue]}}]] > 0} {
      continue
    }
    set slack [get_property $end_pin slack_min]
    set setup_before [eco_leaf_slack $registers capture slack_max]
    set hold_before [eco_leaf_slack $registers launch slack_min]
    replace_cell $leaf [lindex [get_lib_cells */$after] 0]
    set gained [get_property $end_pin slack_min]
    set setup_after [eco_leaf_slack $registers capture slack_max]
    set hold_after [eco_leaf_slack $registers launch slack_min]
    if {$gained > $slack && $setup_after >= min($setup_before, $margin)
        && $hold_after >= min($hold_before, $target)} {
      puts "eco: clock leaf $name $before -> $after, [llength $registers] registers,\
        $endpoint [format %.1f $slack] -> [format %.1f $gained] ps"
      incr swaps
    } else {
      replace_cell $leaf [lindex [get_lib_cells */$before] 0]
    }
  }
  return $swaps
}
set clock_swaps [eco_hold_clock 6 10]
set channel [open $report a]
puts $channel "eco: $clock_swaps clock leaf swaps for hold"
close $channel
puts "eco: $clock_swaps clock leaf swaps for hold"

# Insert delay cells where the swaps were not enough, and route them
# Only the new cells move in legalization, so that every other wire stays,
# and the router rebuilds the nets whose pins changed.
# The database with the swaps alone is written first. Should the insertion fail or leave
# router violations, the stage keeps it, says so in its report, and sign-off shows the
# hold that is left.
set left [llength [find_timing_paths -path_delay min -slack_max 6 -group_path_count 1000 -endpoint_path_count 1]]
puts "eco: $left hold endpoints under 6 ps after the swaps"
check_placement -verbose
write_db $::env(STAGE_ODB)
proc eco_insert {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before $inst [$inst getPlacementStatus]
  }
  remove_fillers
  global_route -start_incremental -allow_congestion
  set_dont_use *_ASAP7_75t_SL
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
  repair_timing -hold -hold_margin 6 -setup_margin 10 -skip_vt_swap -skip_crit_vt_swap -skip_pin_swap \
    -skip_gate_cloning -skip_size_down -match_cell_footprint
  set_dont_use $::env(DONT_USE_CELLS)
  set inserted {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend inserted $inst
    }
  }
  detailed_placement
  dict for {inst status} $before {
    if {$status eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set touched {}
  foreach inst $inserted {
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
  detailed_route -verbose 0
  set violations [drt::detailed_route_num_drvs]
  filler_placement $::env(FILL_CELLS)
  global_connect
  set channel [open $::report a]
  puts $channel "eco: [llength $inserted] delay cells inserted, [dict size $touched] nets rerouted, $violations router violations"
  close $channel
  puts "eco: [llength $inserted] delay cells inserted, [dict size $touched] nets rerouted, $violations router violations"
  if {$violations > 0} {
    error "eco: the router left $violations violations"
  }
}

# On slice route 5 the incremental detailed route of the insertion stopped the whole
# session with a connectivity error on untouched nets (pt_out_data[101] among them), which
# no catch holds, so the insertion runs only where SLICE_ECO_INSERT is 1.
if {$left > 0 && [info exists ::env(SLICE_ECO_INSERT)] && $::env(SLICE_ECO_INSERT) == 1} {
  if {[catch eco_insert message]} {
    set channel [open $report a]
    puts $channel "eco: delay cell insertion stopped ($message); the stage keeps the swaps alone"
    close $channel
    puts "eco: delay cell insertion stopped ($message); the stage keeps the swaps alone"
    exit 0
  }
  check_placement -verbose
  write_db $::env(STAGE_ODB)
}

# Report the worst paths that are left
# Summed figures read wrongly after the pin slack queries of the repair, so
# only path reports follow.
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format summary >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format summary >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format summary >> $report
puts "eco: report in $report"
