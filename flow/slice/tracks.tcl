# Slice routing tracks left free by the power grid

# Collect the supply shapes of the routing layers, vias included, by layer name
proc supply_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          continue
        }
        set via [$box getBlockVia]
        set via_boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$box getTechVia] getBoxes]}]
        lassign [$box getViaXY] x y
        foreach via_box $via_boxes {
          set layer [$via_box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          dict lappend shapes [$layer getName] [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      }
    }
  }
  return $shapes
}

# List the tracks of a layer within a window that no supply shape blocks
# A track is lost where a wire on it would come closer to a supply shape than
# the layer's spacing anywhere in the window. Returns the total count and the
# free tracks' coordinates.
proc free_track_list {layer_name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count step
    set low $x0
    set high $x1
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set low $y0
    set high $y1
  }
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing] - 1}]
  set first [expr {($low - $origin + $step - 1) / $step}]
  set last [expr {($high - $origin) / $step}]
  array set blocked {}
  set shapes [expr {[dict exists $::supply_shapes $layer_name] ? [dict get $::supply_shapes $layer_name] : {}}]
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} continue
    set from [expr {$vertical ? $sx0 : $sy0}]
    set to [expr {$vertical ? $sx1 : $sy1}]
    set index_from [expr {max($first, int(ceil(double($from - $reach - $origin) / $step)))}]
    set index_to [expr {min($last, int(floor(double($to + $reach - $origin) / $step)))}]
    for {set index $index_from} {$index <= $index_to} {incr index} {
      set blocked($index) 1
    }
  }
  set free {}
  for {set index $first} {$index <= $last} {incr index} {
    if {![info exists blocked($index)]} {
      lappend free [expr {$origin + $index * $step}]
    }
  }
  return [list [expr {$last - $first + 1}] $free]
}

# Count the free tracks: the total and the free count
proc free_tracks {layer_name x0 y0 x1 y1} {
  lassign [free_track_list $layer_name $x0 $y0 $x1 $y1] total free
  return [list $total [llength $free]]
}
