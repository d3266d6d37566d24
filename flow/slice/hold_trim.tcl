# Slice hold buffer trim

# Hold repair put two HB3 beside the HB4 of some port paths that needed none,
# and took their setup slack below zero. Each hold buffer on a path that misses
# setup is taken out again while the path keeps this much hold slack at both
# corners, which is more than any of these cells adds at FF.
proc trim_hold_buffers {{hold_reserve 60.0}} {
  set total 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set removed 0
    foreach cell [get_cells -quiet hold*] {
      set output [get_pins -quiet [get_full_name $cell]/Y]
      if {[llength $output] == 0} continue
      set setup [get_property $output slack_max]
      if {$setup eq "INF" || $setup >= 0} continue
      set hold [get_property $output slack_min]
      if {$hold eq "INF" || $hold < $hold_reserve} continue
      remove_buffers [get_full_name $cell]
      incr removed
    }
    incr total $removed
    if {$removed == 0} break
  }
  puts "trim_hold_buffers: $total hold buffers taken off paths that miss setup"
  return $total
}
