# Slice register duplication

source [file join [file dirname [info script]] setup.tcl]
slice_read $::env(INPUT_ODB)
slice_constrain
set block [ord::get_db_block]

# Find the registers that drive the tiles
# The active bank, the valid bit and the core reset reach the tiles through
# the planned repeater chains of the placement stage (repeaters.tcl), which
# take each tile pin's loads from one net, so only the input port's data
# registers are candidates. Copies of the active bank split those nets, and
# the chains' buffer insertion then stopped on ODB-1200 in slice route 6's
# trial.
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern {in_data_q*} {
    if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
      lappend candidates $inst
      break
    }
  }
}
puts "duplicate: [llength $candidates] input port data registers"

# The active bank is copied whole to the strip's quarter points (design review
# row 16): one copy drives lanes 0 to 7 and one lanes 8 to 15, each at the
# centroid of its tile pins, and the original keeps only its own hold loop in
# the bank. From the middle of the row, the configuration chains took four
# repeater spans to the outer tiles, and slice route 6's worst configuration
# paths after its ECO stage missed setup at SS by 42.1 ps on them
# (u_config.active_coef[91] to g_lane[14]). From a quarter point they take two.
# Judged at global route in trial D of slice route 7, the copies took the
# configuration from -60.9 to +69.6 ps but crowded the strip, and the window
# fell from -127.6 to -404.4 ps, so they are made only where
# SLICE_ACTIVE_COPIES is 1.
set active {}
if {[info exists ::env(SLICE_ACTIVE_COPIES)] && $::env(SLICE_ACTIVE_COPIES) == 1} {
  foreach inst [$block getInsts] {
    if {[string match u_config.active_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend active $inst
    }
  }
}
puts "duplicate: [llength $active] active bank registers to copy"

# Follow a register to the tiles through its inverters or buffers
# Other loads of the register, such as its own hold logic, stay off the chain.
proc tile_net {inst} {
  set paths [list [list [[$inst findITerm QN] getNet] {}]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next_paths {}
    foreach path $paths {
      lassign $path net chain
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          return [list $net $chain]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set inputs [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        set outputs [lmap pin [$cell getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$cell getMaster] isSequential]} {
          lappend next_paths [list [[lindex $outputs 0] getNet] [concat $chain [list $cell]]]
        }
      }
    }
    set paths $next_paths
  }
  return {}
}

# List the load pins of a net
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Measure the worst slack of the paths that a register starts
proc register_slack {inst} {
  return [get_property [get_pins "[$inst getName]/QN"] slack_max]
}

# Buffer the long nets as the placement stage will, and measure
# The buffers are taken out again before the loads are split, so that each
# copy is buffered afresh for its own share.
proc repair_and_measure {registers} {
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before $inst 1
  }
  estimate_parasitics -placement
  repair_design
  estimate_parasitics -placement
  set slacks [dict create]
  foreach inst $registers {
    dict set slacks $inst [register_slack $inst]
  }
  set added {}
  foreach inst [$::block getInsts] {
    if {![dict exists $before $inst]} {
      lappend added [$inst getName]
    }
  }
  return [list $slacks $added]
}

# Find the centre of a set of pins
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

# Copy a register with its output chain and give the copy some of its loads
# The copy shares the original's D, clock and scan enable nets, so the two
# always hold the same value. Its scan input is stitched with the rest.
proc copy_register {inst chain loads number {group ""}} {
  set block $::block
  if {$group eq ""} {
    set group [$inst getGroup]
  }
  set name [$inst getName]_copy$number
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach pin {CLK D SE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block ${name}_QN]
  [$copy findITerm QN] connect $net
  set cells [list $copy]
  foreach cell $chain {
    set cell_copy [odb::dbInst_create $block [$cell getMaster] [$cell getName]_copy$number]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        [$cell_copy findITerm [[$iterm getMTerm] getName]] connect $net
      } elseif {[$iterm isOutputSignal]} {
        set net [odb::dbNet_create $block [$cell_copy getName]_Y]
        [$cell_copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    lappend cells $cell_copy
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }

  # Place the copy at the centre of its loads, inside the original's region
  lassign [centroid $loads] x y
  set region [$group getRegion]
  set best {}
  foreach box [$region getBoundaries] {
    set cx [expr {min(max($x, [$box xMin]), [$box xMax] - [[$copy getMaster] getWidth])}]
    set cy [expr {min(max($y, [$box yMin]), [$box yMax] - [[$copy getMaster] getHeight])}]
    lappend best [list [expr {hypot($cx - $x, $cy - $y)}] $cx $cy]
  }
  lassign [lindex [lsort -real -index 0 $best] 0] distance cx cy
  foreach cell $cells {
    $cell setLocation $cx $cy
    $cell setPlacementStatus PLACED
    $group addInst $cell
  }
  return $copy
}

# Count each register's loads before repair buffers them
set fanout [dict create]
foreach inst $candidates {
  set found [tile_net $inst]
  if {$found ne ""} {
    dict set fanout $inst [llength [net_loads [lindex $found 0]]]
  }
}

# Measure the registers with buffered nets
# A register is split when its slack on the placement estimate is below the
# margin of 100 ps, which stands for part of what the estimate misses: the
# extracted window read 76 ps worse than on global route parasitics in slice
# route 5. The floorplan's allowance bounds the copies. SLICE_DUP_MARGIN (ps)
# sets another margin for a trial.
set margin 100.0
if {[info exists ::env(SLICE_DUP_MARGIN)]} {
  set margin [expr {double($::env(SLICE_DUP_MARGIN))}]
}
lassign [repair_and_measure [concat $candidates $active]] slacks added
set active_before [dict create]
foreach inst $active {
  dict set active_before $inst [dict get $slacks $inst]
}
set failing {}
foreach inst $candidates {
  if {[dict get $slacks $inst] < $margin} {
    lappend failing $inst
  }
}
set failing [lsort -command {apply {{a b} {
  expr {[dict get $::slacks $a] < [dict get $::slacks $b] ? -1 : 1}
}}} $failing]
puts "duplicate: margin [format %.1f $margin] ps"
set worst_slack [tcl::mathfunc::min {*}[dict values $slacks]]
set counts {}
foreach limit {0 50 100 150 200 250 300} {
  lappend counts "[llength [lmap value [dict values $slacks] {expr {$value < $limit ? 1 : [continue]}}]] under $limit ps"
}
puts "duplicate: worst register slack [format %.1f $worst_slack] ps; [join $counts {, }]"
puts "duplicate: [llength $failing] registers miss slack with one copy each"

# Split the tile loads of every failing register in halves along the row
# The half nearer to the register stays, and a copy takes the other. Other
# loads stay with the original. Registers that still miss slack are split
# again, up to three times, the worst first. The floorplan sized the strip for
# copy_allowance copies at its worst cut, so splitting stops there.
set family [dict create]
set before [dict create]
foreach inst $failing {
  if {![dict exists $fanout $inst]} {
    puts "duplicate: [$inst getName] reaches no tile through inverters or buffers, left alone"
    continue
  }
  dict set family $inst [list $inst]
  dict set before $inst [dict get $slacks $inst]
}
set split [dict keys $family]
set copies 0
set allowance [[odb::dbIntProperty_find $block copy_allowance] getValue]
set round 0
while {[llength $split] > 0 && $round < 3} {
  incr round
  if {[llength $added] > 0} {
    remove_buffers {*}$added
  }
  foreach inst $split {
    if {$copies >= $allowance} {
      puts "duplicate: the allowance of $allowance copies is reached, [$inst getName] and later ones stay as they are"
      break
    }
    lassign [tile_net $inst] net chain
    set loads [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
    if {[llength $loads] < 2} continue
    set keyed [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] $iterm}]]
    set half [expr {[llength $keyed] / 2}]
    set low [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
    set high [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
    set x [lindex [$inst getLocation] 0]
    set moved [expr {abs([lindex [centroid $low] 0] - $x) <= abs([lindex [centroid $high] 0] - $x) ? $high : $low}]
    set original [lindex [dict filter $family script {key members} {expr {$inst in $members}}] 0]
    incr copies
    set copy [copy_register $inst $chain $moved $copies]
    dict lappend family $original $copy
  }
  global_connect
  set members [concat {*}[dict values $family]]
  lassign [repair_and_measure $members] slacks added
  set split [lmap inst $members {expr {[dict get $slacks $inst] < $margin ? $inst : [continue]}}]
  set split [lsort -command {apply {{a b} {
    expr {[dict get $::slacks $a] < [dict get $::slacks $b] ? -1 : 1}
  }}} $split]
  puts "duplicate: round $round, $copies copies, [llength $split] registers still miss slack"
}

# Copy the active bank
# Each tile pin that an active register reaches goes to the copy of its half of
# the row. The copies share the original's D, clock and scan enable nets, so all
# three hold the same value.
set active_family [dict create]
if {[llength $active] > 0} {
if {[llength $added] > 0} {
  remove_buffers {*}$added
  set added {}
}
set south_group [$block findGroup south]
set active_fanout [dict create]
foreach inst $active {
  set found [tile_net $inst]
  if {$found eq ""} {
    puts "duplicate: [$inst getName] reaches no tile through inverters or buffers, left alone"
    continue
  }
  lassign $found net chain
  set halves [dict create west {} east {}]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![[$cell getMaster] isBlock]} continue
    if {![regexp {g_lane\\?\[(\d+)\\?\]} [$cell getName] -> lane]} continue
    dict lappend halves [expr {$lane < 8 ? "west" : "east"}] $iterm
  }
  dict set active_fanout $inst [llength [concat {*}[dict values $halves]]]
  set members {}
  foreach half {west east} number {1 2} {
    if {[llength [dict get $halves $half]] == 0} continue
    lappend members [copy_register $inst $chain [dict get $halves $half] $number $south_group]
  }
  dict set active_family $inst $members
}
# Spread each half's copies and their inverters over a box of the strip at the
# half's centroid, 40 um wide and as tall as they need at a third of its area,
# from the strip's top down, rather than all at one point: packed at the
# centroid, in trial D, they crowded the window wires that rise there.
set south_box [lindex [lsort -command {apply {{a b} {
  expr {[$a yMax] > [$b yMax] ? -1 : 1}
}}} [[$south_group getRegion] getBoundaries]] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [$block getDbUnitsPerMicron]
foreach number {1 2} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match u_config.active_*_copy$number [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} continue
  set chain_cells {}
  foreach inst $cells {
    set net [[$inst findITerm QN] getNet]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {$cell ne $inst && [string match *_copy$number [$cell getName]] && ![[$cell getMaster] isSequential]} {
        lappend chain_cells $cell
      }
    }
  }
  set all [concat $cells $chain_cells]
  set area 0.0
  set sum_x 0.0
  foreach inst $all {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    set sum_x [expr {$sum_x + [lindex [$inst getLocation] 0]}]
  }
  set width [expr {40 * $dbu}]
  set rows [expr {int(ceil($area * 3 / $width / $row_height))}]
  set centre [expr {round($sum_x / [llength $all])}]
  set left [expr {max([$south_box xMin], $centre - $width / 2)}]
  set top [$south_box yMax]
  set per_row [expr {int(ceil(double([llength $cells]) / $rows))}]
  set index 0
  foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    set row [expr {$index / $per_row}]
    set column [expr {$index % $per_row}]
    set x [expr {$left + $column * $width / $per_row}]
    set y [expr {$top - ($row + 1) * $row_height}]
    $inst setLocation $x $y
    set net [[$inst findITerm QN] getNet]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {$cell in $chain_cells} {
        $cell setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
      }
    }
    incr index
  }
  puts [format "duplicate: %d copies of the bank's half %d spread over %.1f x %.1f um at x %.1f um" \
    [llength $cells] $number [expr {double($width) / $dbu}] [expr {double($rows * $row_height) / $dbu}] \
    [expr {double($left + $width / 2) / $dbu}]]
}
global_connect
set active_members [concat {*}[dict values $active_family]]
lassign [repair_and_measure $active_members] active_slacks added
puts "duplicate: [llength $active_members] copies of [dict size $active_family] active bank registers"
}

# Write the duplication table
file mkdir $::env(REPORTS)
set table [open $::env(REPORTS)/duplication.tsv w]
puts $table "register\toriginal_fanout\tcopies\tslack_before_ps\tslack_after_ps"
dict for {original members} $family {
  set after [tcl::mathfunc::min {*}[lmap inst $members {dict get $slacks $inst}]]
  puts $table [format "%s\t%d\t%d\t%.1f\t%.1f" [string map {\\ {}} [$original getName]] \
    [dict get $fanout $original] [expr {[llength $members] - 1}] [dict get $before $original] $after]
}
dict for {original members} $active_family {
  set after [tcl::mathfunc::min {*}[lmap inst $members {dict get $active_slacks $inst}]]
  puts $table [format "%s\t%d\t%d\t%.1f\t%.1f" [string map {\\ {}} [$original getName]] \
    [dict get $active_fanout $original] [llength $members] [dict get $active_before $original] $after]
}
close $table
puts "duplicate: $copies copies of [dict size $family] registers, table in $::env(REPORTS)/duplication.tsv"

# Take out the measuring buffers
# Placement buffers every net afresh, the scan enable through its own tree.
if {[llength $added] > 0} {
  remove_buffers {*}$added
}

write_db $::env(STAGE_ODB)
