# Slice floorplan

source [file join [file dirname [info script]] grid.tcl]
set_thread_count $::env(THREADS)
read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
file mkdir $::env(REPORTS)
set report [open $::env(REPORTS)/floorplan.txt w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Find the tiles by master
set tiles [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "block instance [$inst getName] is not a lane tile"
  }
  dict set tiles $lane $inst
}
set lane_count [dict size $tiles]
if {$lane_count != 16} {
  error "expected 16 lane tiles, found $lane_count"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
note "tile [$tile_master getName]: [um $tile_width] x [um $tile_height] um"

# Sort the tile pins by edge
set tile_edge [dict create]
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  if {[$box yMin] == 0} {
    dict set tile_edge [$mterm getName] south
  } elseif {[$box xMin] == 0} {
    dict set tile_edge [$mterm getName] west
  } elseif {[$box yMax] == $tile_height} {
    dict set tile_edge [$mterm getName] north
  } else {
    dict set tile_edge [$mterm getName] east
  }
}

# Count the nets that cross each cut between tiles
for {set cut 0} {$cut < $lane_count - 1} {incr cut} {
  set window_crossing($cut) 0
  set control_crossing($cut) 0
}
set config_nets 0
set tile_scan_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set south_lanes {}
  set west_lanes {}
  set window 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    set pin [[$iterm getMTerm] getName]
    switch [dict get $tile_edge $pin] {
      south {
        lappend south_lanes $lane
        if {[string match win_data* $pin]} {
          set window 1
        }
      }
      west {
        lappend west_lanes $lane
      }
    }
  }
  if {[llength $south_lanes] > 1} {
    set first [tcl::mathfunc::min {*}$south_lanes]
    set last [tcl::mathfunc::max {*}$south_lanes]
    for {set cut $first} {$cut < $last} {incr cut} {
      if {$window} {
        incr window_crossing($cut)
      } else {
        incr control_crossing($cut)
      }
    }
  }
  if {[llength $west_lanes] > 1} {
    incr config_nets
  } elseif {[llength $west_lanes] == 1} {
    incr tile_scan_nets
  }
}
set worst_cut 0
for {set cut 0} {$cut < $lane_count - 1} {incr cut} {
  set crossing($cut) [expr {$window_crossing($cut) + $control_crossing($cut)}]
  if {$crossing($cut) > $crossing($worst_cut)} {
    set worst_cut $cut
  }
}
note "worst cut: between lanes $worst_cut and [expr {$worst_cut + 1}],\
  $window_crossing($worst_cut) window bits and $control_crossing($worst_cut) control bits"

# Allow for register copies
# The duplication stage places each copy at the centroid of its loads, so its
# input net runs along the strip from the port. Every copy is counted at the
# worst cut, and the duplication stage fails if it needs more than this.
set copy_allowance 64
set strip_demand [expr {$crossing($worst_cut) + $copy_allowance}]
note "strip demand at the worst cut: $strip_demand nets with $copy_allowance register copies"

# Derive the placement grid of the tiles
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set x_grid [lcm [lcm $site_width [[$tech findLayer M3] getPitch]] [[$tech findLayer M5] getPitch]]
set y_grid [lcm $row_height [[$tech findLayer M4] getPitch]]
set m4_pitch [[$tech findLayer M4] getPitch]
set m6_pitch [[$tech findLayer M6] getPitch]
note "tile grid: [um $x_grid] um in x, [um $y_grid] um in y"

# Keep margins between core and die for the pins
set margin_x [expr {2 * $x_grid}]
set margin_y [expr {4 * $row_height}]

# Place the tile row horizontally
# The tile pitch is the widest on the grid that keeps the channel at 10 um or less.
set west_width [expr {round(20.0 * $dbu)}]
set east_width [expr {round(20.0 * $dbu)}]
set channel_limit [expr {round(10.0 * $dbu)}]
set tile_pitch [expr {($tile_width + $channel_limit) / $x_grid * $x_grid}]
set channel [expr {$tile_pitch - $tile_width}]
set first_tile_x [expr {($margin_x + $west_width + $x_grid - 1) / $x_grid * $x_grid}]
set last_tile_right [expr {$first_tile_x + ($lane_count - 1) * $tile_pitch + $tile_width}]
set core_width [expr {$last_tile_right + $east_width - $margin_x}]
set core_width [expr {($core_width + $site_width - 1) / $site_width * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
note "tile pitch [um $tile_pitch] um, channel [um $channel] um"
note "west column [um [expr {$first_tile_x - $margin_x}]] um, east column\
  [um [expr {$margin_x + $core_width - $last_tile_right}]] um"

# Size the south strip from its tracks
# The window distribution and the active configuration, which runs along the
# strip's top rows to each channel, may take half of the usable M4 and M6
# tracks. The rest serves the local wiring of the registers and banks, and the
# pin escapes. Sized from the distribution alone, the strip was 42.12 um and
# its signals took 63% of the tracks; the first detailed route of the slice
# then left most of its violations on M4 in the strip and the band.
set distribution_share 0.5
set strip_min [expr {round(40.0 * $dbu)}]
set strip_max [expr {round(60.0 * $dbu)}]
set strip 0
for {set tile_y [expr {($margin_y + $strip_min + $y_grid - 1) / $y_grid * $y_grid}]} \
    {$tile_y - $margin_y <= $strip_max} {incr tile_y $y_grid} {
  set height [expr {$tile_y - $margin_y}]
  set rails [expr {$height / $row_height}]
  set m4_tracks [expr {$height / $m4_pitch - $m4_tracks_lost_per_rail * $rails}]
  set straps 0
  set strap_y [expr {round($m8_offset * $dbu)}]
  while {$strap_y < $height} {
    incr straps
    if {$strap_y + round(($m8_width + $m8_spacing) * $dbu) < $height} {
      incr straps
    }
    incr strap_y [expr {round($m8_pitch * $dbu)}]
  }
  set m6_tracks [expr {$height / $m6_pitch - $m6_tracks_lost_per_strap * $straps}]
  set usable [expr {$m4_tracks + $m6_tracks}]
  if {$strip_demand + $config_nets <= $distribution_share * $usable} {
    set strip $height
    break
  }
}
if {$strip == 0} {
  error "the south strip needs more than [um $strip_max] um for [expr {$strip_demand + $config_nets}] nets"
}
note "south strip [um $strip] um: $m4_tracks M4 and $m6_tracks M6 usable tracks,\
  [format %.0f [expr {100.0 * $strip_demand / $usable}]]% taken by the distribution,\
  [format %.0f [expr {100.0 * ($strip_demand + $config_nets) / $usable}]]% with the $config_nets configuration nets"
set tile_y [expr {$margin_y + $strip}]

# Size the north strip
# The output buffers take 6 um above the tiles, and the pass-through band runs
# above them on M4 and M6. Its bits may take two thirds of the tracks that the
# supply leaves free: the rails' stacks under each M5 stripe block two M4
# tracks at every rail, and the M8 straps' stacks three M6 tracks each. M6 over
# the tiles can't carry it, because the router keeps only a third of those
# tracks above the tiles' M5 obstruction. Sized from the raw tracks and routed
# on every M4 track, the band ended the first detailed route's first iteration
# with most of its 21,082 violations on M4.
set pass_through [llength [get_ports pt_out_data*]]
set output_height [expr {round(6.0 * $dbu)}]
set band_share [expr {2.0 / 3.0}]
set m4_free [expr {1.0 - double($m4_tracks_lost_per_rail * $m4_pitch) / $row_height}]
set m6_free [expr {1.0 - 2.0 * $m6_tracks_lost_per_strap * $m6_pitch / ($m8_pitch * $dbu)}]
set band_tracks_per_um [expr {$band_share * ($m4_free * $dbu / $m4_pitch + $m6_free * $dbu / $m6_pitch)}]
set pass_band [expr {round(ceil($pass_through / $band_tracks_per_um) * $dbu)}]
set pass_band [expr {($pass_band + $y_grid - 1) / $y_grid * $y_grid}]
set north_height [expr {$output_height + $pass_band}]
set core_height [expr {$strip + $tile_height + $north_height}]
set core_height [expr {($core_height + $row_height - 1) / $row_height * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
note "north strip [um [expr {$core_height + $margin_y - $tile_y - $tile_height}]] um"
note "die [um $die_width] x [um $die_height] um"

# Report the tracks of the band and over the tiles
set tile_m6_tracks [expr {$tile_height / $m6_pitch}]
note "pass-through band [um $pass_band] um for $pass_through nets"
note "over the tiles: $tile_scan_nets tile scan nets against $tile_m6_tracks M6 tracks"

# Make the die, rows and tracks
initialize_floorplan \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin_x] [um $margin_y] [um [expr {$margin_x + $core_width}]] [um [expr {$margin_y + $core_height}]]] \
  -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the tiles in one row
dict for {lane inst} $tiles {
  set x [expr {$first_tile_x + $lane * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $tile_y]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Insert taps and cut the rows under the tiles
set tile_halo 1.08
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $tile_halo \
  -halo_width_y $tile_halo

# Record the strip budget for the grid and duplication stages
odb::dbIntProperty_create $block strip_demand $strip_demand
odb::dbIntProperty_create $block copy_allowance $copy_allowance
odb::dbIntProperty_create $block config_nets $config_nets
odb::dbDoubleProperty_create $block band_share $band_share
odb::dbDoubleProperty_create $block distribution_share $distribution_share

close $report
write_db $::env(STAGE_ODB)
