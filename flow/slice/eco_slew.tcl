# Slice slew repair on the routed layout
#
# Routed and extracted, the ninth release run left 112 pins over the 320 ps slew limit at
# SS in sign-off (57 nets, runs/release_try9.rst), which repair on global route estimates
# had not seen: 24 inverters of one unit width at the heads of the outermost samples' window
# chains, 23 pass-through inverters of three units on spans of about 140 um, one scan input
# buffer, and 8 nets whose wires, not their drivers, take the time (6 configuration repeater
# spans behind BUFx12f, 2 nets of the scan_en tree behind BUFx16f, whose slew is about the
# same at FF). Timed on that run's extracted parasitics, a larger driver brought the first 49
# under 290 ps (runs/release_try10.rst); the largest buffer left the other 8 over 300 ps.
#
# This stage extracts the routed layout in a session of its own, finds the nets with a pin
# over 290 ps at either corner in the functional mode, and
# - gives an inverter or buffer driver the smallest larger size of its kind and flavour that
#   brings every load of the net under 290 ps at both corners, timed on the extracted wires;
#   a size is kept only where hold at the driver stays at 10 ps or above (or no worse than
#   before) and the slew of the driver's own input net stays under 290 ps (or no worse);
# - splits a net over the 320 ps limit that no size mends with one buffer of the driver's
#   size (BUFx12f where the driver is no buffer), halfway from the driver to its farthest
#   load, moved out of a tile to the nearer channel; the buffer drives the loads that lie
#   farther from the driver than it does.
# Only the resized and new cells move in legalization. The nets on their pins lose their
# wires, and global and detailed route take them up again incrementally. The ECO stage that
# follows extracts the result again, repairs setup and hold by threshold swaps and reports
# the slew that is left.

source [file join [file dirname [info script]] setup.tcl]
slice_read_corners $::env(INPUT_ODB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Extract the routed layout in a session of its own (see flow/slice/eco.tcl)
set build [file dirname $::env(STAGE_ODB)]
set spef $build/5_2_slew.spef
file delete $spef
set ::env(EXTRACT_SPEF) $spef
exec openroad -exit -no_init -threads $::env(THREADS) \
  [file join [file dirname [info script]] extract.tcl] > $build/logs/5_2_slew_extract.log 2>@ stderr
if {![file exists $spef]} {
  error "eco_slew: the extraction wrote no $spef, see $build/logs/5_2_slew_extract.log"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(PROJECT_DIR)/constraints/cdeq_slice_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_max_transition 320 [current_design]

set target 290.0
set hold_margin 10.0
set report $::env(REPORTS)/eco_slew.rpt
file delete $report
proc eco_slew_say {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
  puts $text
}
slice_summary "eco_slew: routed layout, extracted parasitics" $report

# Worst slew over the inputs on a net, the worse corner, in ps
proc eco_worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set value [get_property $pin slew_max]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# The nets with a pin over a slew limit at either corner, read from the violator report
proc eco_slew_nets {limit file} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators -max_count 100000 -no_line_splits -digits 1 > $file
  set_max_transition 320 [current_design]
  set nets {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "eco_slew: no pin or port $name in $file"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  close $channel
  return [lsort [dict keys $nets]]
}

# Larger sizes of an inverter or buffer in its own flavour, smallest first
set eco_ladder(INV) {x1 x2 x3 x4 x5 x6 x8 x11 x13}
set eco_ladder(BUF) {x2 x3 x4 x4f x5 x6f x8 x10 x12f x16f x24}
proc eco_larger {master} {
  if {![regexp {^(INV|BUF)(x[0-9a-z]+)_ASAP7_75t_(SL|L|R)$} $master -> kind size flavour]} {
    return {}
  }
  set ladder $::eco_ladder($kind)
  set at [lsearch $ladder $size]
  if {$at < 0} {
    return {}
  }
  set larger {}
  foreach bigger [lrange $ladder [expr {$at + 1}] end] {
    set name ${kind}${bigger}_ASAP7_75t_$flavour
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend larger $name
    }
  }
  return $larger
}

# Worst hold slack at a cell's pins
proc eco_cell_hold {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# Centre of an instance pin in um
proc eco_iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Record every cell and its placement once the fillers are gone: new cells take the
# removed fillers' places in the database
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [$inst getPlacementStatus]
}
global_route -start_incremental -allow_congestion

# Resize drivers
set nets [eco_slew_nets $target $build/eco_slew_violators.rpt]
eco_slew_say "eco_slew: [llength $nets] nets with a pin over $target ps at SS or FF in the functional mode"
set touched {}
set split {}
foreach name $nets {
  set net [get_nets $name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set slew [eco_worst_load_slew $net]
  if {[llength $drivers] != 1} {
    eco_slew_say [format "eco_slew: %s %.1f ps, no single driving pin, left as it is" $name $slew]
    continue
  }
  set inst [$drivers instance]
  set master [get_property $inst ref_name]
  set upstream [lmap pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {get_nets -of_objects $pin}]
  set up_before [tcl::mathfunc::max 0.0 {*}[lmap up $upstream {eco_worst_load_slew $up}]]
  set hold_before [eco_cell_hold $inst]
  set chosen ""
  foreach larger [eco_larger $master] {
    replace_cell $inst [lindex [get_lib_cells */$larger] 0]
    set after [eco_worst_load_slew $net]
    set up_after [tcl::mathfunc::max 0.0 {*}[lmap up $upstream {eco_worst_load_slew $up}]]
    set hold_after [eco_cell_hold $inst]
    if {$after <= $target && $up_after <= max($up_before, $target)
        && $hold_after >= min($hold_before, $hold_margin)} {
      set chosen $larger
      break
    }
  }
  if {$chosen ne ""} {
    set hold [expr {$hold_before > 1e20 ? "no hold path" : [format "hold %.1f -> %.1f ps" $hold_before $hold_after]}]
    eco_slew_say [format "eco_slew: %s %.1f -> %.1f ps, %s %s -> %s, input net %.1f -> %.1f ps, %s" \
      $name $slew $after [get_full_name $inst] $master $chosen $up_before $up_after $hold]
    dict set touched [sta::sta_to_db_inst $inst] resized
    continue
  }
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
  if {$slew > 320.0} {
    lappend split [list $name $slew $master]
  } else {
    eco_slew_say [format "eco_slew: %s %.1f ps, under the limit and no size of %s meets %.0f ps, left as it is" \
      $name $slew $master $target]
  }
}

# Split the nets that no size mends
proc eco_sum {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return $total
}
proc eco_pin_xy {pin} {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco_slew: no instance pin for [get_full_name $pin]"
  }
  return [eco_iterm_xy $iterm]
}
# A point outside the tiles: inside a tile, the nearer of its left and right edges, 1 um out
proc eco_site_near {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / 1000.0}]
    set x1 [expr {[$box xMax] / 1000.0}]
    set y0 [expr {[$box yMin] / 1000.0}]
    set y1 [expr {[$box yMax] / 1000.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 - 1.0 : $x1 + 1.0}]
    }
  }
  return [list $x $y]
}
set count 0
foreach item $split {
  lassign $item name slew master
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  # The planned chains' nets are kept from repair; insertion needs them open
  set dbnet [sta::sta_to_db_net $net]
  set kept [$dbnet isDoNotTouch]
  $dbnet setDoNotTouch 0
  set buffer [expr {[string match BUF* $master] ? $master : "BUFx12f_ASAP7_75t_R"}]
  lassign [eco_pin_xy $driver] dx dy
  set far 0.0
  foreach load $loads {
    lassign [eco_pin_xy $load] lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance >= $far} {
      set far $distance
      set fx $lx
      set fy $ly
    }
  }
  set location [eco_site_near [expr {($dx + $fx) / 2}] [expr {($dy + $fy) / 2}]]
  lassign $location bx by
  set reach [expr {abs($bx - $dx) + abs($by - $dy)}]
  set members {}
  foreach load $loads {
    lassign [eco_pin_xy $load] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > $reach} {
      lappend members $load
    }
  }
  set arguments [list -buffer_cell [lindex [get_lib_cells */$buffer] 0] -net $net -location $location \
    -buffer_name slew_buffer -net_name slew_net]
  if {[llength $members] < [llength $loads]} {
    lappend arguments -load_pins $members
  }
  set new [sta::sta_to_db_inst [insert_buffer {*}$arguments]]
  if {$new eq "NULL" || $new eq ""} {
    error "eco_slew: insert_buffer made no buffer on $name"
  }
  dict set touched $new inserted
  incr count
  set how [format "%s at (%.1f, %.1f), %.1f um from the driver, the farthest load %.1f um away; it drives %d of %d loads" \
    $buffer $bx $by $reach $far [llength $members] [llength $loads]]
  $dbnet setDoNotTouch $kept
  eco_slew_say [format "eco_slew: %s %.1f ps, driven by %s: %s" $name $slew $master $how]
}
eco_slew_say "eco_slew: [llength [lmap {inst kind} $touched {expr {$kind eq "resized" ? 1 : [continue]}}]] drivers resized,\
  $count buffers inserted"

# Legalize the resized and new cells alone
set old_place {}
foreach inst [dict keys $touched] {
  lappend old_place [list $inst [$inst getLocation]]
}
foreach inst [$block getInsts] {
  if {![dict exists $touched $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq "PLACED" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0.0
foreach item $old_place {
  lassign $item inst location
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
  if {$distance > $moved} {
    set moved $distance
  }
  if {$distance > 5.0} {
    eco_slew_say [format "eco_slew: legalization moved %s (%s) by %.1f um" [$inst getName] [[$inst getMaster] getName] $distance]
  }
}
eco_slew_say [format "eco_slew: legalization moved a resized or new cell by at most %.1f um" $moved]
check_placement -verbose

# Route the nets on the changed cells' pins again
set rerouted {}
foreach inst [dict keys $touched] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted $net 1
    }
  }
}
foreach net [dict keys $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_slew_say "eco_slew: [dict size $rerouted] nets to route again"
if {[info exists ::env(ECO_SLEW_DRY)] && $::env(ECO_SLEW_DRY) == 1} {
  puts "eco_slew: ECO_SLEW_DRY is 1, stopping before routing"
  exit 0
}
global_route -end_incremental -allow_congestion
if {[info exists ::env(SLICE_ROUTE_THREADS)] && $::env(SLICE_ROUTE_THREADS) ne ""} {
  set_thread_count $::env(SLICE_ROUTE_THREADS)
}
detailed_route -output_drc $::env(REPORTS)/eco_slew_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
eco_slew_say "eco_slew: $violations router violations after the incremental detailed route"
if {$violations > 0} {
  error "eco_slew: the router left $violations violations"
}
check_antennas -report_file $::env(REPORTS)/eco_slew_antennas.rpt
write_db $::env(STAGE_ODB)
puts "eco_slew: report in $report"
