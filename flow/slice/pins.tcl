# Slice pins

set_thread_count $::env(THREADS)
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Snap a coordinate to the nearest track of a layer
proc track {layer coordinate} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [expr {$origin + round(double($coordinate - $origin) / $step) * $step}]
}

proc pitch {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getPitch]
}

# Place a pin with its outer end on the die edge
proc place {name layer x y} {
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set length [expr {8 * $width}]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set size [list [um $width] [um $length]]
    set y [expr {$y == [$::die yMin] ? $y + $length / 2 : $y - $length / 2}]
  } else {
    set size [list [um $length] [um $width]]
    set x [expr {$x == [$::die xMin] ? $x + $length / 2 : $x - $length / 2}]
  }
  place_pin -pin_name $name -layer $layer -location [list [um $x] [um $y]] -pin_size $size
}

# Find the tiles by master
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict set tiles $lane $inst
  }
}
set lane_count [dict size $tiles]
set tile [dict get $tiles 0]
set tile_box [$tile getBBox]
set tile_bottom [$tile_box yMin]
set tile_top [$tile_box yMax]

proc lane_centre {lane} {
  set box [[dict get $::tiles $lane] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Spread ordered pins around their targets
# Pool adjacent violators over target minus rank times gap gives the order-keeping
# positions, at least one gap apart, nearest to the targets.
proc spread {targets gap} {
  set pools {}
  set rank 0
  foreach target $targets {
    lappend pools [list [expr {double($target - $rank * $gap)}] 1]
    incr rank
    while {[llength $pools] > 1} {
      lassign [lindex $pools end-1] mean_a count_a
      lassign [lindex $pools end] mean_b count_b
      if {$mean_a <= $mean_b} break
      set count [expr {$count_a + $count_b}]
      set mean [expr {($mean_a * $count_a + $mean_b * $count_b) / $count}]
      set pools [lreplace $pools end-1 end [list $mean $count]]
    }
  }
  set positions {}
  set rank 0
  foreach pool $pools {
    lassign $pool mean count
    for {set i 0} {$i < $count} {incr i} {
      lappend positions [expr {round($mean) + $rank * $gap}]
      incr rank
    }
  }
  return $positions
}

# Place the samples on the south edge under their lanes
# Sample n feeds lanes n-32 to n, so its pins go under the middle of those lanes.
set sample_count [expr {[llength [get_ports in_data*]] / 16}]
set middle [expr {([lane_centre 0] + [lane_centre [expr {$lane_count - 1}]]) / 2}]
set names {}
set targets {}
for {set sample 0} {$sample < $sample_count} {incr sample} {
  if {$sample == $sample_count / 2} {
    foreach name {in_valid core_clk core_rst_n} {
      lappend names $name
      lappend targets $middle
    }
  }
  set first [expr {max(0, $sample - 32)}]
  set last [expr {min($lane_count - 1, $sample)}]
  set target [expr {([lane_centre $first] + [lane_centre $last]) / 2}]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "in_data\[[expr {16 * $sample + $bit}]\]"
    lappend targets $target
  }
}
set south_gap [expr {2 * [pitch M5]}]
foreach name $names x [spread $targets $south_gap] {
  place $name M5 [track M5 $x] [$die yMin]
}
puts "south: [llength $names] pins on M5, [um $south_gap] um apart"

# Place each lane's outputs on the north edge above its tile pins
set north_count 0
dict for {lane inst} $tiles {
  set origin [lindex [$inst getLocation] 0]
  for {set bit 0} {$bit < 20} {incr bit} {
    set mterm [[$inst getMaster] findMTerm "out_data\[$bit\]"]
    set x [expr {$origin + ([[$mterm getBBox] xMin] + [[$mterm getBBox] xMax]) / 2}]
    place "out_data\[[expr {20 * $lane + $bit}]\]" M5 [track M5 $x] [$die yMax]
    incr north_count
  }
  if {$lane == 0} {
    set mterm [[$inst getMaster] findMTerm out_valid]
    set x [expr {$origin + ([[$mterm getBBox] xMin] + [[$mterm getBBox] xMax]) / 2}]
    place out_valid M5 [track M5 $x] [$die yMax]
    incr north_count
  }
}
puts "north: $north_count pins on M5 above their tiles"

# Place the pass-through on the west and east edges in the north strip
# Each bit enters and leaves on the same track above the output buffers. The
# pin tracks are the M4 and M6 tracks of the band that no supply shape blocks
# along the core, so that each bit can run straight from pin to pin, and the
# bits are spread evenly over them.
source [file join [file dirname [info script]] tracks.tcl]
set supply_shapes [supply_shapes $block]
set pass_width [llength [get_ports pt_in_data*]]
set band_bottom [expr {$tile_top + round(6.0 * $dbu)}]
set band_top [[$block getCoreArea] yMax]
set core_box [$block getCoreArea]
set positions {}
foreach layer {M4 M6} {
  lassign [free_track_list $layer [$core_box xMin] $band_bottom [$core_box xMax] $band_top] total free
  puts "pins: $layer has [llength $free] of $total tracks free in the band"
  foreach y $free {
    lappend positions [list $y $layer]
  }
}
set positions [lsort -integer -index 0 $positions]
set position_count [llength $positions]
set band_share [[odb::dbDoubleProperty_find $block band_share] getValue]
if {$pass_width > $band_share * $position_count} {
  error "the north band has $position_count free tracks for $pass_width pass-through bits,\
    more than a share of [format %.2f $band_share]"
}
puts [format "pins: the pass-through takes %.0f%% of the band's free tracks" [expr {100.0 * $pass_width / $position_count}]]
for {set bit 0} {$bit < $pass_width} {incr bit} {
  lassign [lindex $positions [expr {$bit * $position_count / $pass_width}]] y layer
  place "pt_in_data\[$bit\]" $layer [$die xMin] $y
  place "pt_out_data\[$bit\]" $layer [$die xMax] $y
}
puts "west and east: $pass_width pass-through pins each on $position_count free M4 and M6 tracks in the north strip"

# Place the register port, resets, clock and scan on the west edge beside the south strip
set names {}
foreach pattern {scan_en scan_in* scan_out* cfg_rst_n cfg_clk reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*} {
  set group {}
  foreach port [get_ports $pattern] {
    lappend group [get_full_name $port]
  }
  lappend names {*}[lsort -dictionary $group]
}
set west_gap [expr {($tile_bottom - [$die yMin]) / ([llength $names] + 1)}]
set west_gap [expr {max([pitch M4], $west_gap / [pitch M4] * [pitch M4])}]
set y [expr {$tile_bottom - [llength $names] * $west_gap}]
foreach name $names {
  place $name M4 [$die xMin] [track M4 $y]
  incr y $west_gap
}
puts "west: [llength $names] control pins on M4, [um $west_gap] um apart"

# Check that every port has a pin
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins are not placed"
}

write_db $::env(STAGE_ODB)
