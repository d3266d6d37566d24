# Tile pins by edge

source [file join [file dirname [info script]] setup.tcl]
tile_read $build_dir/2_2_floorplan.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Find each edge's ports from the settings
proc edge_ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Bit number of a bus port, -1 for a scalar
proc bit_of {name} {
    if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
        return $bit
    }
    return -1
}

# Snap a coordinate to a layer's tracks
proc on_track {layer coordinate direction} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    return [expr {$origin + round(double($coordinate - $origin) / $step) * $step}]
}

# Spread pins evenly along an edge from low to high, alternating the layers
proc spread_pins {names edge layers low high} {
    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $names]
    set pitch [expr {double($high - $low) / $count}]
    set length [expr {round(0.2 * $units)}]
    for {set index 0} {$index < $count} {incr index} {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$low + ($index + 0.5) * $pitch}]
        set width [[[ord::get_db_tech] findLayer $layer] getWidth]
        switch $edge {
            south {
                set x [on_track $layer $along x]
                set y [expr {[$die yMin] + $length / 2}]
                set size [list $width $length]
            }
            north {
                set x [on_track $layer $along x]
                set y [expr {[$die yMax] - $length / 2}]
                set size [list $width $length]
            }
            west {
                set x [expr {[$die xMin] + $length / 2}]
                set y [on_track $layer $along y]
                set size [list $length $width]
            }
            east {
                set x [expr {[$die xMax] - $length / 2}]
                set y [on_track $layer $along y]
                set size [list $length $width]
            }
        }
        place_pin -pin_name [lindex $names $index] -layer $layer \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -pin_size [list [expr {double([lindex $size 0]) / $units}] [expr {double([lindex $size 1]) / $units}]] \
            -placed_status
    }
    puts "spread_pins: $count pins on the $edge edge ([join $layers /])"
}

# Place the window on the south edge in sample order from west to east, with clock, reset
# and valid at the centre, inside the central sample between its I and Q bytes
set south {}
foreach name [edge_ports $::env(PINS_SOUTH)] {
    switch -glob $name {
        win_data* { lappend south [list [bit_of $name] $name] }
        core_rst_n { lappend south [list 263.6 $name] }
        core_clk { lappend south [list 263.7 $name] }
        win_valid { lappend south [list 263.8 $name] }
        default { lappend south [list 263.9 $name] }
    }
}
set south [lmap entry [lsort -real -index 0 $south] {lindex $entry 1}]
spread_pins $south south {M3 M5} [$core xMin] [$core xMax]

# Place the output lane on the north edge in bit order, valid last
set north {}
foreach name [edge_ports $::env(PINS_NORTH)] {
    set bit [bit_of $name]
    lappend north [list [expr {$bit < 0 ? 1000 : $bit}] $name]
}
set north [lmap entry [lsort -real -index 0 $north] {lindex $entry 1}]
spread_pins $north north {M5 M3} [$core xMin] [$core xMax]

# Place the west edge from south to north, with chain 0 in the southern half and chain 1 in
# the northern, each starting and ending on this edge, and the configuration buses between them.
# With TILE_CONFIG_PINS = south (a trial, runs/tile_config_pins.rst), the configuration buses
# are packed at the south end instead, next to the slice's strip that drives them, after
# scan_in[0], with scan_out[0], scan_en and scan_in[1] at the middle and scan_out[1] at the
# north end.
set configuration {}
foreach prefix {act_index act_sum_shift act_coef act_out_shift} {
    set bus {}
    foreach name [edge_ports $::env(PINS_WEST)] {
        if {[string match $prefix\\\[* $name] || $name eq $prefix} {
            lappend bus [list [bit_of $name] $name]
        }
    }
    lappend configuration {*}[lmap entry [lsort -integer -index 0 $bus] {lindex $entry 1}]
}
if {[info exists ::env(TILE_CONFIG_PINS)] && $::env(TILE_CONFIG_PINS) eq "south"} {
    set west [concat {scan_in[0]} $configuration {scan_out[0] scan_en scan_in[1] scan_out[1]}]
    set expected [lsort [edge_ports $::env(PINS_WEST)]]
    if {[lsort $west] ne $expected} {
        error "pins: west order misses ports: [lsort $west] against $expected"
    }
    # Five M4 tracks between configuration pins
    set units [$block getDbUnitsPerMicron]
    set pitch [expr {5 * round(0.048 * $units)}]
    set low [$core yMin]
    set packed [expr {$low + ([llength $configuration] + 1) * $pitch}]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    if {$packed > $middle - 2 * $pitch} {
        error "pins: the configuration pins do not fit below the middle of the west edge"
    }
    spread_pins [lrange $west 0 [llength $configuration]] west {M4} $low $packed
    spread_pins {scan_out[0] scan_en scan_in[1]} west {M4} [expr {$middle - 2 * $pitch}] [expr {$middle + 2 * $pitch}]
    spread_pins {scan_out[1]} west {M4} [expr {[$core yMax] - 2 * $pitch}] [$core yMax]
} else {
    set half [expr {[llength $configuration] / 2}]
    set west [concat {scan_in[0]} [lrange $configuration 0 [expr {$half - 1}]] \
        {scan_out[0] scan_en scan_in[1]} [lrange $configuration $half end] {scan_out[1]}]
    set expected [lsort [edge_ports $::env(PINS_WEST)]]
    if {[lsort $west] ne $expected} {
        error "pins: west order misses ports: [lsort $west] against $expected"
    }
    spread_pins $west west {M4} [$core yMin] [$core yMax]
}

# Stop on any port left without a place
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "pins: [$bterm getName] has no edge in the settings"
    }
}

write_db $build_dir/2_3_pins.odb
