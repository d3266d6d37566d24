# Block figures of a routed level

# Run the script inside a catch, so that a crash still ends on a FAIL line
if {![info exists ::block_figures_caught]} {
    set ::block_figures_caught 1
    if {[catch {source [info script]} message]} {
        puts "FAIL  block figures crashed: $message"
        exit 2
    }
    exit 0
}

set failures 0

proc report_check {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-24s %s" $name $detail]
    } else {
        puts [format "FAIL  %-24s %s" $name $detail]
        incr failures
    }
}

proc give_up {message} {
    puts "FAIL  block figures cannot run: $message"
    exit 2
}

proc figure {name value} {
    puts "FIGURE $::level_name $name $value"
}

foreach name {BLOCK_LEVEL BLOCK_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set level $::env(BLOCK_LEVEL)
set level_name cdeq_$level
if {$level ni {tile slice}} {
    give_up "level $level is neither tile nor slice"
}

# Targets of each level
set slvt_limit 28.0
set targets(tile) {aspect 2.0 utilization 58.0 signal_top M5 supply_layers {}}
set targets(slice) {channel 10.0 signal_top M7 supply_layers {M8 M9}}
set target $targets($level)

# Read the routed database
if {![file isfile $::env(BLOCK_DB)]} {
    give_up "no database $::env(BLOCK_DB)"
}
if {[catch {read_db $::env(BLOCK_DB)} message]} {
    give_up $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$::env(BLOCK_DB) holds no design"
}
set units [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {double($value) / $::units}]
}
puts "block_figures: $level, [$block getName] from $::env(BLOCK_DB)"

# Count the level's own cells, without fill, decap, taps and hardened blocks
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set type [$master getType]
    if {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {$type eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
if {$cells == 0} {
    give_up "no standard cells in the database"
}

# Share of SLVT cells
set share [expr {100.0 * $slvt / $cells}]
figure cells $cells
figure slvt_pct [format %.2f $share]
report_check "SLVT share" [expr {$share <= $slvt_limit}] \
    [format "%d of %d cells SLVT, %.2f%% against at most %.0f%%" $slvt $cells $share $slvt_limit]

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
figure die_um [format "%.3f x %.3f" [microns [$die dx]] [microns [$die dy]]]
figure utilization_pct [format %.2f $utilization]
puts [format "INFO  %-24s die %.3f x %.3f um, core %.3f x %.3f um, cells, taps and blocks %.2f%% of the core" \
    "outline" [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] $utilization]
if {[dict exists $target aspect]} {
    set aspect [dict get $target aspect]
    set die_aspect [expr {double([$die dy]) / [$die dx]}]
    set core_aspect [expr {double([$core dy]) / [$core dx]}]
    report_check "outline 1:2" [expr {abs($die_aspect / $aspect - 1) <= 0.01 && abs($core_aspect / $aspect - 1) <= 0.01}] \
        [format "height over width %.4f (die) and %.4f (core) against %.1f" $die_aspect $core_aspect $aspect]
}
if {[dict exists $target utilization]} {
    set goal [dict get $target utilization]
    set property [odb::dbDoubleProperty_find $block starting_cell_area]
    if {$property eq "NULL"} {
        report_check "starting utilization" 0 "the database records no starting_cell_area"
    } else {
        set starting [expr {100.0 * [$property getValue] / $core_area}]
        figure starting_utilization_pct [format %.2f $starting]
        report_check "starting utilization" [expr {abs($starting - $goal) <= 1.0}] \
            [format "%.2f%% of the core against %.0f%%" $starting $goal]
    }
}

# Channels between the tiles
if {[dict exists $target channel]} {
    set limit [dict get $target channel]
    if {[llength $macros] != 16} {
        report_check "channels" 0 "[llength $macros] tiles placed, not 16"
    } else {
        set ordered [lsort -integer -index 1 [lmap inst $macros {list $inst [[$inst getBBox] xMin]}]]
        set gaps {}
        for {set index 1} {$index < [llength $ordered]} {incr index} {
            set left [[lindex $ordered [expr {$index - 1}] 0] getBBox]
            set right [[lindex $ordered $index 0] getBBox]
            lappend gaps [microns [expr {[$right xMin] - [$left xMax]}]]
        }
        set widest [tcl::mathfunc::max {*}$gaps]
        set narrowest [tcl::mathfunc::min {*}$gaps]
        figure channel_max_um [format %.3f $widest]
        report_check "channels" [expr {$widest <= $limit && $narrowest >= 0}] \
            [format "15 channels of %.3f to %.3f um, at most %.1f" $narrowest $widest $limit]
    }
}

# Signal wiring by layer
# Only the length on each layer is given here, because signoff's routing check holds
# the signal nets to the top layer.
set decoder [odb::dbWireDecoder]
set signal_length [dict create]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    $decoder begin $wire
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                                $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            set layer [[$decoder getLayer] getName]
            if {$previous ne ""} {
                set length [microns [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]]
                set sum [expr {[dict exists $signal_length $layer] ? [dict get $signal_length $layer] : 0.0}]
                dict set signal_length $layer [expr {$sum + $length}]
            }
            set previous $point
        }
    }
}
if {$routed == 0} {
    report_check "signal wiring" 0 "no routed signal net in the database"
} else {
    set listing {}
    foreach layer [lsort -dictionary [dict keys $signal_length]] {
        lappend listing [format "%s %.0f" $layer [dict get $signal_length $layer]]
        figure wire_length_${layer}_um [format %.0f [dict get $signal_length $layer]]
    }
    puts [format "INFO  %-24s %d routed nets, um by layer: %s (top allowed [dict get $target signal_top])" \
        "signal wiring" $routed [join $listing ", "]]
}

# Supply straps on the layers that carry the power
foreach layer [dict get $target supply_layers] {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set straps 0
        set span_x 0
        set span_y 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                incr straps
                set span_x [expr {max($span_x, [$box getDX])}]
                set span_y [expr {max($span_y, [$box getDY])}]
            }
        }
        report_check "[$net getName] on $layer" [expr {$straps > 0}] \
            [format "%d straps, longest %.1f um across and %.1f um up" $straps [microns $span_x] [microns $span_y]]
    }
}

if {$failures > 0} {
    puts "block_figures: $level, failed checks: $failures"
    exit 1
}
puts "block_figures: $level, every check passed"
