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
# Setup into the tiles with the margin that the tile's timing view leaves out
# The tile's Liberty view carries no OCV derate in its setup arcs and scalar constraint arcs,
# so timed flat, with the tile's netlist and parasitics, the paths into the tiles read up to
# 51 ps worse than here (project check handoff_liberty; in the ninth release run flat timing
# read -29.7 ps at SS from u_config.active_coef[82] into g_lane[15].u_tile/act_coef[82],
# where sign-off of the slice read every setup path met). The tiles' input pins are given
# a target of 75 ps, the swaps' 25 ps and that 50 ps, on the same terms as above.
proc eco_tile_input_pins {} {
  set pins {}
  foreach inst [get_cells -quiet g_lane*.u_tile] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
proc eco_swap_into_tiles {target margin} {
  set swaps 0
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -to [eco_tile_input_pins] -slack_max $target \
      -group_path_count 5000 -endpoint_path_count 1] {
    set drivers {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [$pin instance]
      lappend drivers [get_full_name $inst]
      if {[llength [get_pins -quiet -of_objects $inst -filter "is_clock == 1"]] > 0} break
    }
    lappend ends [list [get_full_name [get_property $path_end endpoint]] $drivers]
  }
  foreach entry $ends {
    lassign $entry endpoint drivers
    set end_pin [get_pins $endpoint]
    foreach name $drivers {
      set slack [get_property $end_pin slack_max]
      if {$slack >= $target} break
      if {$name in $::eco_reference_cells} continue
      set inst [get_cells $name]
      set before [get_property $inst ref_name]
      set after [eco_flavour $before faster]
      if {$after eq ""} continue
      set own_before [eco_cell_slack $inst slack_max]
      replace_cell $inst [lindex [get_lib_cells */$after] 0]
      set own_after [eco_cell_slack $inst slack_max]
      if {[get_property $end_pin slack_max] > $slack && [eco_cell_slack $inst slack_min] >= $margin
          && $own_after >= min($own_before, 25.0)} {
        puts "eco: $name $before -> $after (into a tile), $endpoint [format %.1f $slack] ->\
          [format %.1f [get_property $end_pin slack_max]] ps"
        incr swaps
      } else {
        replace_cell $inst [lindex [get_lib_cells */$before] 0]
      }
    }
  }
  return [list $swaps [llength $ends]]
}
set tile_swaps 0
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign [eco_swap_into_tiles 75 8] swaps ends
  puts "eco: into the tiles, pass $pass, $ends endpoints under 75 ps, $swaps threshold swaps"
  incr tile_swaps $swaps
  if {$swaps == 0} {
    break
  }
  read_parasitics
}
set left [llength [find_timing_paths -path_delay max -to [eco_tile_input_pins] -slack_max 75 \
  -group_path_count 5000 -endpoint_path_count 1]]
set channel [open $report a]
puts $channel "eco: $tile_swaps threshold swaps for setup into the tiles, $left tile input pins left under 75 ps at SS"
close $channel
puts "eco: $tile_swaps threshold swaps for setup into the tiles, $left tile input pins left under 75 ps at SS"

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

# Move the capture clock where the data path swaps were not enough
# Where no cell of a data path has a slower flavour left, as on the input port paths whose
# HB4 buffers are already RVT (in_data[542] missed by 0.28 ps at FF in sign-off on slice
# route 6), a clock buffer that clocks the capturing register is swapped towards a faster
# flavour, so that the register is clocked earlier. Where no cell of a failing setup path
# has a faster flavour left, as on the pass-through's input port paths behind their BUFx2
# input buffers (pt_in_data[357] at -2.2 ps on slice route 8), the capture clock buffer is
# swapped towards a slower flavour, so that the register is clocked later. The leaf buffer
# is tried first; where it has no flavour left that way, the buffers above it, up to three
# levels, and never a trunk or balance buffer of the planned tree. The swap moves every
# register under that buffer: it is kept only where the endpoint gains, the slack of the
# other kind into those registers stays at its margin or above (or no worse than before),
# and the slack of the same kind on the paths that they launch stays at the target or
# above (or no worse than before).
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
# The registers under a clock buffer, through the buffers below it, or nothing where the
# buffer also clocks a tile or anything else than a register of the slice's own or a dummy
# load of the clock tree
proc eco_clock_registers {buffer} {
  set registers {}
  set output [get_pins -quiet -of_objects $buffer -filter "direction == output"]
  if {[llength $output] != 1} {
    return {}
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set inst [$pin instance]
    set ref [get_property $inst ref_name]
    if {[string match *DF* $ref]} {
      lappend registers $inst
    } elseif {[string match clkload* [get_full_name $inst]]} {
      # A dummy load that the clock tree stage added to balance the leaves
      continue
    } elseif {[string match BUF* $ref]} {
      set below [eco_clock_registers $inst]
      if {[llength $below] == 0} {
        return {}
      }
      lappend registers {*}$below
    } else {
      puts "eco: clock buffer [get_full_name $buffer] also clocks [get_full_name $pin] ($ref)"
      return {}
    }
  }
  return $registers
}
# The clock buffer of a register that has a flavour left in a direction: the leaf, or one
# of up to three buffers above it
proc eco_clock_buffer {register direction} {
  set clock_pins [get_pins -quiet -of_objects $register -filter "is_clock == 1"]
  if {[llength $clock_pins] != 1} {
    return ""
  }
  set net [get_nets -of_objects $clock_pins]
  for {set level 0} {$level < 4} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set buffer [$driver instance]
    set ref [get_property $buffer ref_name]
    set name [get_full_name $buffer]
    if {![string match BUF* $ref] || [string match clock_trunk* $name] || [string match clock_balance* $name]} {
      return ""
    }
    if {[eco_flavour $ref $direction] ne ""} {
      return $buffer
    }
    set input [get_pins -quiet -of_objects $buffer -filter "direction == input"]
    if {[llength $input] != 1} {
      return ""
    }
    set net [get_nets -of_objects $input]
  }
  return ""
}
proc eco_clock_swap {side target margin} {
  if {$side eq "min"} {
    set direction faster
    set own slack_min
    set other slack_max
  } else {
    set direction slower
    set own slack_max
    set other slack_min
  }
  set swaps 0
  set tried {}
  # The endpoints are named first: a swap leaves the path ends of the search stale
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max $target -group_path_count 1000 \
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
    set slack [get_property $end_pin $own]
    if {$slack >= $target} {
      continue
    }
    set buffer [eco_clock_buffer $register $direction]
    if {$buffer eq ""} {
      puts "eco: no clock buffer to swap ($side) for $endpoint"
      continue
    }
    set name [get_full_name $buffer]
    if {$name in $tried} {
      continue
    }
    lappend tried $name
    set before [get_property $buffer ref_name]
    set after [eco_flavour $before $direction]
    set registers [eco_clock_registers $buffer]
    if {[llength $registers] == 0} {
      puts "eco: clock buffer $name ($side) clocks more than registers, left as it is"
      continue
    }
    # A buffer that clocks a register that the port budgets count from stays: moving that
    # register's clock would move every input and output budget in this session
    if {[llength [lmap inst $registers {expr {[get_full_name $inst] in $::eco_reference_cells ? $inst : [continue]}}]] > 0} {
      continue
    }
    set other_before [eco_leaf_slack $registers capture $other]
    set own_before [eco_leaf_slack $registers launch $own]
    replace_cell $buffer [lindex [get_lib_cells */$after] 0]
    set gained [get_property $end_pin $own]
    set other_after [eco_leaf_slack $registers capture $other]
    set own_after [eco_leaf_slack $registers launch $own]
    if {$gained > $slack && $other_after >= min($other_before, $margin)
        && $own_after >= min($own_before, $target)} {
      puts "eco: clock buffer $name $before -> $after ($side), [llength $registers] registers,\
        $endpoint [format %.1f $slack] -> [format %.1f $gained] ps"
      incr swaps
    } else {
      puts "eco: clock buffer $name ($side) refused, $endpoint [format %.1f $slack] -> [format %.1f $gained] ps,\
        other side [format %.1f $other_before] -> [format %.1f $other_after], launch [format %.1f $own_before] -> [format %.1f $own_after] ps"
      replace_cell $buffer [lindex [get_lib_cells */$before] 0]
    }
  }
  return $swaps
}
# Rounds until one finds no swap: a leaf swapped in one round, and still short, has its
# parent tried in the next. With a setup margin of 25 ps, the setup swaps' target, the leaf
# swaps that took in_data[224] from -1.5 to -0.3 ps were refused and sign-off read -1.4 ps
# in place of -0.04 ps on slice route 8, so the margin stays at 10 ps.
set clock_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set swaps [eco_clock_swap min 6 10]
  puts "eco: clock round $round, $swaps clock buffer swaps for hold"
  incr clock_swaps $swaps
  if {$swaps == 0} {
    break
  }
}
set channel [open $report a]
puts $channel "eco: $clock_swaps clock buffer swaps for hold"
close $channel
puts "eco: $clock_swaps clock buffer swaps for hold"
set clock_swaps [eco_clock_swap max 25 6]
set channel [open $report a]
puts $channel "eco: $clock_swaps clock buffer swaps for setup"
close $channel
puts "eco: $clock_swaps clock buffer swaps for setup"

# Bring the port registers' clocks back near their mean arrival
# The registers at the timed core_clk inputs and the pass-through (in_data_q, in_valid_q, the
# core reset synchronizer's first stage and both pass-through stages) must be clocked within
# 5% of the period of their mean arrival. The clock tree stage
# balances the local trees on placement parasitics, the strip's 20 ps after the pass-through
# stages, and routing moves them further apart: in the seventh release run the latest
# in_data_q register was clocked 41.1 ps after the port registers' mean at SS at the clock
# tree stage, 50.8 ps on global route parasitics and 57.5 ps in sign-off, against 44.45 ps,
# in the two local trees behind the longest BUFx4 balance chains (in_data_q[80] to [111]
# and [160] to [175]).
# The latest (or earliest) port register's clock path is swapped towards a faster (or
# slower) flavour one buffer at a time, from the leaf up to the tap, balance buffers
# included, since they are the tree's balancing delay. A buffer is tried only where every
# port register under it lies on the same side of the mean, and a swap is kept only where
# that register moves towards the mean, no port register under the buffer ends beyond the
# limit on the other side, setup of the registers under it stays at the margin or above
# (or no worse than before), on the paths that they launch as on those that they capture,
# and hold likewise at the target. The limit is 20 ps, well inside the 44.45 ps: the input
# budgets count from a register near the mean, so an input port register clocked later
# has less hold. On the seventh release run's routed slice, a limit of 36 ps took sign-off's
# port skew to 37.2 ps and left hold at -2.85 ps (in_data_q[199], 25.6 ps after the mean at
# SS); 20 ps took it to 21.5 ps with hold met at +0.28 ps in both modes (trials Z and Z2,
# runs/slice_port_skew.rst).
set eco_port_patterns {in_data_q* in_valid_q* u_core_reset_sync.stage1_q* u_pass_through.pt_stage1_q* u_pass_through.pt_stage2_q*}
proc eco_port_arrivals {} {
  set arrivals [dict create]
  foreach register [get_cells $::eco_port_patterns] {
    set clock_pin [get_pins -quiet -of_objects $register -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} {
      error "eco: port register [get_full_name $register] has no single clock pin"
    }
    dict set arrivals [get_full_name $register] [get_property $clock_pin arrival_max_rise]
  }
  return $arrivals
}
proc eco_mean {arrivals} {
  set total 0.0
  foreach value [dict values $arrivals] {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [dict size $arrivals]}]
}
proc eco_port_spread {arrivals} {
  set mean [eco_mean $arrivals]
  set values [lsort -real [dict values $arrivals]]
  return [format "%d port registers, mean %.1f ps, %.1f to %+.1f ps from it" [dict size $arrivals] $mean \
    [expr {[lindex $values 0] - $mean}] [expr {[lindex $values end] - $mean}]]
}
# Setup into and out of a set of registers, then hold into and out of them
proc eco_port_slacks {registers} {
  return [list [eco_leaf_slack $registers capture slack_max] [eco_leaf_slack $registers launch slack_max] \
    [eco_leaf_slack $registers capture slack_min] [eco_leaf_slack $registers launch slack_min]]
}
# The buffers of a register's clock path below the trunk, from the leaf up
proc eco_clock_path {register} {
  set buffers {}
  set net [get_nets -of_objects [get_pins -of_objects $register -filter "is_clock == 1"]]
  for {set level 0} {$level < 12} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set buffer [$driver instance]
    if {![string match BUF* [get_property $buffer ref_name]] || [string match clock_trunk* [get_full_name $buffer]]} break
    lappend buffers $buffer
    set input [get_pins -quiet -of_objects $buffer -filter "direction == input"]
    if {[llength $input] != 1} break
    set net [get_nets -of_objects $input]
  }
  return $buffers
}
proc eco_port_skew {limit target margin} {
  set swaps 0
  set tried {}
  for {set round 0} {$round < 200} {incr round} {
    set arrivals [eco_port_arrivals]
    set mean [eco_mean $arrivals]
    set outliers {}
    dict for {name value} $arrivals {
      if {abs($value - $mean) > $limit} {
        lappend outliers [list $name [expr {$value - $mean}]]
      }
    }
    set outliers [lsort -real -decreasing -index 1 [lmap item $outliers {list [lindex $item 0] [expr {abs([lindex $item 1])}] [lindex $item 1]}]]
    set swapped 0
    foreach outlier $outliers {
      lassign $outlier name distance offset
      set direction [expr {$offset > 0 ? "faster" : "slower"}]
      set sign [expr {$offset > 0 ? 1 : -1}]
      set register [get_cells $name]
      set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
      foreach buffer [eco_clock_path $register] {
        set buffer_name [get_full_name $buffer]
        if {"$buffer_name $direction" in $tried} continue
        set before [get_property $buffer ref_name]
        set after [eco_flavour $before $direction]
        if {$after eq ""} continue
        lappend tried "$buffer_name $direction"
        set under [eco_clock_registers $buffer]
        if {[llength $under] == 0} break
        if {[llength [lmap inst $under {expr {[get_full_name $inst] in $::eco_reference_cells ? $inst : [continue]}}]] > 0} break
        set same_side 1
        set ports_under {}
        foreach inst $under {
          set under_name [get_full_name $inst]
          if {[dict exists $arrivals $under_name]} {
            lappend ports_under $under_name
            if {$sign * ([dict get $arrivals $under_name] - $mean) < 0} {
              set same_side 0
            }
          }
        }
        if {!$same_side} break
        set slack_before [eco_port_slacks $under]
        replace_cell $buffer [lindex [get_lib_cells */$after] 0]
        set moved [expr {$sign * ([get_property $clock_pin arrival_max_rise] - $mean)}]
        set overshoot 0
        foreach under_name $ports_under {
          set pin [get_pins -of_objects [get_cells $under_name] -filter "is_clock == 1"]
          if {$sign * ([get_property $pin arrival_max_rise] - $mean) < -$limit} {
            set overshoot 1
          }
        }
        set slack_after [eco_port_slacks $under]
        set kept 1
        foreach value_before $slack_before value_after $slack_after floor [list $margin $margin $target $target] {
          if {$value_after < min($value_before, $floor)} {
            set kept 0
          }
        }
        if {$moved < $distance && !$overshoot && $kept} {
          puts "eco: clock buffer $buffer_name $before -> $after (port skew), [llength $under] registers,\
            $name [format %+.1f $offset] -> [format %+.1f [expr {$sign * $moved}]] ps from the mean"
          incr swaps
          set swapped 1
          break
        }
        puts "eco: clock buffer $buffer_name (port skew) refused, $name [format %+.1f $offset] ->\
          [format %+.1f [expr {$sign * $moved}]] ps, setup in and out, hold in and out\
          [join [lmap value $slack_before {format %.1f $value}] /] -> [join [lmap value $slack_after {format %.1f $value}] /] ps"
        replace_cell $buffer [lindex [get_lib_cells */$before] 0]
      }
      if {$swapped} break
    }
    if {!$swapped} break
  }
  return $swaps
}
set port_before [eco_port_spread [eco_port_arrivals]]
set port_swaps [eco_port_skew 20.0 6 10]
set port_after [eco_port_spread [eco_port_arrivals]]
set channel [open $report a]
puts $channel "eco: core_clk at SS before the port skew swaps: $port_before"
puts $channel "eco: $port_swaps clock buffer swaps for port skew, after: $port_after"
close $channel
puts "eco: core_clk at SS before the port skew swaps: $port_before"
puts "eco: $port_swaps clock buffer swaps for port skew, after: $port_after"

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
# Swap the drivers of the pins still over the slew limit towards a faster flavour
# A swap keeps every pin shape, so no wire is touched. Judged on the extracted wires, a swap
# is kept where every load of the net comes under 310 ps at both corners and hold at the
# cell stays at 10 ps or more (or no worse than before). In the tenth release run the slew
# repair stage left one pin at 322.6 ps (pass_repeater64157/A) once its nets were routed again.
proc eco_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set value [get_property $pin slew_max]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}
set_max_transition 320 [current_design]
report_check_types -max_slew -violators -max_count 100000 -no_line_splits -digits 1 > $build/eco_slew_before.rpt
set slew_swaps 0
set slew_nets {}
set channel [open $build/eco_slew_before.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      dict set slew_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
}
close $channel
foreach name [dict keys $slew_nets] {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set inst [$driver instance]
  set before [get_property $inst ref_name]
  set slew_before [eco_net_slew $net]
  set hold_before [eco_cell_slack $inst slack_min]
  set master $before
  while {[set faster [eco_flavour $master faster]] ne ""} {
    replace_cell $inst [lindex [get_lib_cells */$faster] 0]
    set master $faster
    if {[eco_net_slew $net] <= 310.0} break
  }
  set slew_after [eco_net_slew $net]
  set hold_after [eco_cell_slack $inst slack_min]
  if {$master ne $before && $slew_after <= 310.0 && $hold_after >= min($hold_before, 10.0)} {
    puts [format "eco: %s %s -> %s for slew, %s %.1f -> %.1f ps" [get_full_name $inst] $before $master $name \
      $slew_before $slew_after]
    incr slew_swaps
  } else {
    replace_cell $inst [lindex [get_lib_cells */$before] 0]
    puts [format "eco: no faster flavour of %s (%s) brings %s under 310 ps (%.1f ps)" [get_full_name $inst] $before \
      $name $slew_before]
  }
}
set channel [open $report a]
puts $channel "eco: $slew_swaps threshold swaps for slew"
close $channel
puts "eco: $slew_swaps threshold swaps for slew"
if {$slew_swaps > 0} {
  write_db $::env(STAGE_ODB)
}

# Report the slew that is left, at the limit of the specification
set_max_transition 320 [current_design]
report_check_types -max_slew -violators -max_count 100000 -no_line_splits -digits 1 > $build/eco_slew_left.rpt
set over [llength [regexp -all -inline -line {\(VIOLATED\)$} [read [set channel [open $build/eco_slew_left.rpt]]]]]
close $channel
set channel [open $report a]
puts $channel "eco: $over pins over the 320 ps slew limit at SS or FF in the functional mode"
close $channel
puts "eco: $over pins over the 320 ps slew limit at SS or FF in the functional mode"
puts "eco: report in $report"

# Repair hold of the shift mode in a session of its own (flow/slice/eco_shift.tcl)
# That session swaps the cells that feed scan inputs alone. Where a scan input still misses,
# as scan_in[32] into in_data_q[8]/SI behind an RVT HB3 cell (-0.6 ps at FF in sign-off
# with its BUFx2 input buffer swapped to RVT), this session makes the same swaps, tries an
# earlier clock for the register as eco_clock_swap does, judged on the functional mode alone
# since the shift mode's gain cannot be timed here, writes the database again, and the shift
# session runs once more. Where the delay cell insertion above ran, its new nets have no
# extracted parasitics and the shift mode pass is left out, as the report says.
proc eco_shift_session {} {
  exec openroad -exit -no_init -threads $::env(THREADS) \
    [file join [file dirname [info script]] eco_shift.tcl] >> $::build/logs/5_2_eco_shift.log 2>@ stderr
}
proc eco_clock_earlier {registers target margin} {
  set swaps 0
  set tried {}
  foreach name $registers {
    set register [get_cells $name]
    set buffer [eco_clock_buffer $register faster]
    if {$buffer eq "" || [get_full_name $buffer] in $tried} {
      continue
    }
    set buffer_name [get_full_name $buffer]
    lappend tried $buffer_name
    set under [eco_clock_registers $buffer]
    if {[llength $under] == 0 || [llength [lmap inst $under {expr {[get_full_name $inst] in $::eco_reference_cells ? $inst : [continue]}}]] > 0} {
      continue
    }
    set before [get_property $buffer ref_name]
    set after [eco_flavour $before faster]
    set setup_before [eco_leaf_slack $under capture slack_max]
    set hold_before [eco_leaf_slack $under launch slack_min]
    replace_cell $buffer [lindex [get_lib_cells */$after] 0]
    set setup_after [eco_leaf_slack $under capture slack_max]
    set hold_after [eco_leaf_slack $under launch slack_min]
    if {$setup_after >= min($setup_before, $margin) && $hold_after >= min($hold_before, $target)} {
      puts "eco: clock buffer $buffer_name $before -> $after for the scan input of $name, [llength $under] registers"
      incr swaps
    } else {
      replace_cell $buffer [lindex [get_lib_cells */$before] 0]
    }
  }
  return $swaps
}
if {[info exists ::env(SLICE_ECO_INSERT)] && $::env(SLICE_ECO_INSERT) == 1} {
  set channel [open $report a]
  puts $channel "eco: the shift mode pass is left out after the delay cell insertion"
  close $channel
} else {
  file delete $build/logs/5_2_eco_shift.log
  eco_shift_session
  set shift_swaps 0
  set channel [open $build/eco_shift_swaps.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line name master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    incr shift_swaps
  }
  close $channel
  set registers {}
  set channel [open $build/eco_shift_registers.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lappend registers [lindex $line 0]
  }
  close $channel
  set clock_swaps [eco_clock_earlier $registers 6 10]
  set channel [open $report a]
  puts $channel "eco: the shift mode session made $shift_swaps swaps and left [llength $registers] registers with a hold endpoint\
    under 6 ps in the shift mode; $clock_swaps clock buffer swaps for them"
  close $channel
  puts "eco: the shift mode session made $shift_swaps swaps and left [llength $registers] registers with a hold endpoint\
    under 6 ps in the shift mode; $clock_swaps clock buffer swaps for them"
  if {$clock_swaps > 0} {
    write_db $::env(STAGE_ODB)
    eco_shift_session
  }
}
