# Slice areas for new cells

set block [ord::get_db_block]
set core [$block getCoreArea]

# Collect the areas
# Each region is an area, and so are the channels and the north strip, which
# belong to no region.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set tile_boxes [lsort -integer -index 0 $tile_boxes]
set areas {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend areas [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
for {set index 1} {$index < [llength $tile_boxes]} {incr index} {
  lassign [lindex $tile_boxes [expr {$index - 1}]] x0 y0 x1 y1
  lassign [lindex $tile_boxes $index] x2 y2 x3 y3
  lappend areas [list NULL $x1 $y0 $x2 $y1]
}
lappend areas [list NULL [lindex $tile_boxes 0 0] [lindex $tile_boxes 0 3] [lindex $tile_boxes end 2] [$core yMax]]

# Move each new cell into the nearest area
# Port buffers and repeaters join no group by themselves, and the legalizer
# keeps cells without a group out of every region. A new cell therefore joins
# the region nearest to it, unless a channel or the north strip is nearer, and
# moves into it. Repeaters that repair put over a tile would otherwise be too far
# from a free row for the legalizer.
proc place_in_areas {} {
  set adopted 0
  set free 0
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach area $::areas {
      lassign $area group x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1)}]
      lappend nearest [expr {hypot($dx, $dy)}]
    }
    set index [lindex [lsort -real -indices $nearest] 0]
    lassign [lindex $::areas $index] group x0 y0 x1 y1
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set new_x [expr {min(max([$box xMin], $x0), $x1 - $width)}]
    set new_y [expr {min(max([$box yMin], $y0), $y1 - $height)}]
    $inst setLocation $new_x $new_y
    if {$group ne "NULL"} {
      $group addInst $inst
      incr adopted
    } else {
      incr free
    }
  }
  puts "place: $adopted new cells joined a region, $free stay in channels or the north strip"
}
