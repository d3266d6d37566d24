# Tile supply feed points from the slice grid

# Read the slice database that holds the power grid
set slice_odb [expr {[info exists ::env(SLICE_ODB)] ? $::env(SLICE_ODB) : ""}]
if {$slice_odb eq "" || ![file exists $slice_odb]} {
  puts "tile_feed_points: FAIL no slice database '$slice_odb'"
  exit 1
}
read_db $slice_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the first tile and its placement
set tile [$block findInst {g_lane\[0\].u_tile}]
if {$tile eq "NULL"} {
  puts "tile_feed_points: FAIL no instance g_lane\[0\].u_tile"
  exit 1
}
set box [$tile getBBox]
set orient [$tile getOrient]
if {$orient ne "R0"} {
  puts "tile_feed_points: FAIL g_lane\[0\].u_tile is placed $orient, only R0 is handled"
  exit 1
}
set tile_x [$box xMin]
set tile_y [$box yMin]

# Collect the M5 to M6 cuts that land inside the tile, one point per stack
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "tile_feed_points: FAIL no supply net $net_name"
    exit 1
  }
  set points {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via_name [expr {[$sbox getBlockVia] ne "NULL" ? [[$sbox getBlockVia] getBottomLayer] : [[$sbox getTechVia] getBottomLayer]}]
      if {[$via_name getName] ne "M5"} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      lappend points [list [format %.3f [expr {($x - $tile_x) / double($dbu)}]] [format %.3f [expr {($y - $tile_y) / double($dbu)}]]]
    }
  }
  set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
  if {[llength $points] == 0} {
    puts "tile_feed_points: FAIL no M5 stack of $net_name inside the tile"
    exit 1
  }
  puts "tile_feed_points: $net_name has [llength $points] feed points"
  set entries [lmap point $points {format {["M5", %s, %s]} {*}$point}]
  puts "sources.$net_name = \[[join $entries {, }]\]"
}
