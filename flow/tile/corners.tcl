# Tile setup for the stages after placement

source [file join [file dirname [info script]] setup.tcl]

# Read a stage database with the slow and fast Liberty, each on its own corner
proc tile_read_corners {database} {
    source $::env(PLATFORM_TCL)
    define_corners slow fast
    foreach lib $::env(WC_NLDM_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(BC_NLDM_LIB_FILES) {
        read_liberty -corner fast $lib
    }
    read_db $database
    set_dont_use $::env(DONT_USE_CELLS)
}

# Give clock wires the resistance of M5, where the router puts the tree, in place of the
# platform's 51 ohm/um average
proc tile_clock_wires {} {
    set_wire_rc -clock -layer M5
}

# Count the placed logic cells and their SLVT share, physical cells aside
proc tile_cell_count {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr total
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {100.0 * $slvt / $total}]
    puts [format "cells: %d logic cells, %d SLVT (%.1f%%)" $total $slvt $share]
    return $share
}

# Write the worst and total negative setup and hold slack of each corner in ps
proc tile_corner_slack {{channel stdout}} {
    foreach name {slow fast} {
        set scene [sta::find_scene $name]
        set figures {}
        foreach {label side} {setup max hold min} {
            set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
            set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
            append figures [format "  %s WNS %8.1f TNS %9.1f" $label $worst $total]
        }
        puts $channel [format "%-5s%s" $name $figures]
    }
}

# Repair hold at both corners with delay cells and buffers outside SLVT
# The platform bars the HB delay cells with every other *xp* cell. Freed for this repair
# alone, one of them replaces a chain of two or three buffers on a port path.
# The setup margin keeps a delay cell off any path with less than 20 ps of setup slack left
# after it, because an HB4 of 158 ps at SS on a window input missed setup once extracted.
proc tile_repair_hold {{margin 10}} {
    set_dont_use *_ASAP7_75t_SL
    unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
        HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    repair_timing -hold -hold_margin $margin -setup_margin 20 -skip_vt_swap -skip_crit_vt_swap
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use $::env(DONT_USE_CELLS)
}

# Append the skew and latency of core_clk at each corner to a report
proc tile_clock_report {report} {
    foreach corner {slow fast} {
        set channel [open $report a]
        puts $channel "\nclock tree at the $corner corner"
        close $channel
        report_clock_skew -setup -scenes $corner -digits 1 >> $report
        report_clock_skew -hold -scenes $corner -digits 1 >> $report
        report_clock_latency -clocks core_clk -scenes $corner -digits 1 >> $report
    }
}

# Take out the hold delay cells that their path does not need
# Hold repair can leave a delay cell on a path that keeps far more than the margin,
# as on window paths that kept 60 ps at FF once the capture flops were clocked
# early. A cell goes when its path keeps the margin at both corners without it,
# counting the cell at its largest delay at that corner.
proc tile_trim_hold {{margin 10.0}} {
    set delays {HB1 {20 50} HB2 {30 75} HB3 {40 100} HB4 {50 125}}
    set removed 0
    foreach cell [get_cells -quiet hold*] {
        if {![regexp {^(HB[1-4])} [get_property $cell ref_name] -> kind]} {
            continue
        }
        set output [get_pins [get_full_name $cell]/Y]
        set keep 0
        foreach corner {fast slow} delay [dict get $delays $kind] {
            set path [find_timing_paths -path_delay min -through $output -scenes $corner]
            if {[llength $path] == 0 || [get_property [lindex $path 0] slack] - $delay < $margin} {
                set keep 1
                break
            }
        }
        if {!$keep} {
            remove_buffers [get_full_name $cell]
            incr removed
        }
    }
    puts "tile_trim_hold: $removed hold delay cells taken out"
    return $removed
}

# Put each hold delay cell that repair left between an input pin and its input buffer behind
# the buffer instead
# The slice's last repeater span reaches a tile pin with up to 360 ps of slew at SS, and an
# HB cell's delay grows with its input slew far more than a buffer's: in flat timing an HB4
# right at the pin took 332 ps with its wire. Behind the input buffer it sees that buffer's
# sharp edge. The port's load stays one cell. Called with TILE_HOLD_CELLS = behind (the default,
# runs/tile_hold_cells.rst).
proc tile_hold_behind_input_buffers {} {
    set block [ord::get_db_block]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set port_net [$bterm getNet]
        set loads [$port_net getITerms]
        if {[llength $loads] != 1} {
            continue
        }
        set hold_in [lindex $loads 0]
        set hold [$hold_in getInst]
        if {![string match HB* [[$hold getMaster] getName]]} {
            continue
        }
        set hold_out [$hold findITerm Y]
        set middle_net [$hold_out getNet]
        set middle_loads [lsearch -all -inline -not [$middle_net getITerms] $hold_out]
        if {[llength $middle_loads] != 1} {
            continue
        }
        set buffer_in [lindex $middle_loads 0]
        set buffer [$buffer_in getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set buffer_out [$buffer findITerm Y]
        set load_net [$buffer_out getNet]
        foreach iterm [list $hold_in $hold_out $buffer_in $buffer_out] {
            $iterm disconnect
        }
        $buffer_in connect $port_net
        $buffer_out connect $middle_net
        $hold_in connect $middle_net
        $hold_out connect $load_net
        # The buffer takes the delay cell's place at the pin and drives the wire across the
        # tile; the delay cell, a weak driver, goes to the centre of its loads
        set hold_location [$hold getLocation]
        set x 0
        set y 0
        set count 0
        foreach iterm [$load_net getITerms] {
            if {[$iterm getInst] eq $hold} {
                continue
            }
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            incr count
        }
        if {$count > 0} {
            $hold setLocation [expr {$x / $count}] [expr {$y / $count}]
        } else {
            $hold setLocation {*}[$buffer getLocation]
        }
        $buffer setLocation {*}$hold_location
        # The buffer now drives the wire to the delay cell, whose delay grows with its input
        # slew: a BUFx2 over 16 fF gave 88 ps of slew and an HB3 of 129 ps in flat timing
        if {[regexp {^BUFx2_ASAP7_75t_(.+)$} [[$buffer getMaster] getName] -> vt]} {
            $buffer swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$vt]
        }
        incr moved
    }
    puts "tile_hold_behind_input_buffers: $moved delay cells moved behind their input buffer"
    return $moved
}

# Give each hold delay cell the smallest HB flavour that keeps its path's hold margin at both
# corners
# Repair takes HB4 for every miss, also where a few picoseconds were missing: an HB4 on an
# act_coef pin kept 22 to 27 ps of hold at FF in tile route 4. Each ps taken off a pin's
# delay cell is a ps of setup for the slice's long wires into the tile.
proc tile_size_hold {{margin 10.0}} {
    set flavours {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(HB[1-4]xp67)_ASAP7_75t_(.+)$} $master -> flavour vt]} {
            continue
        }
        set name [$inst getName]
        set output [get_pins $name/Y]
        set current [lsearch $flavours $flavour]
        set chosen $master
        for {set k 0} {$k < $current} {incr k} {
            set candidate [lindex $flavours $k]_ASAP7_75t_$vt
            replace_cell $name $candidate
            set keep 1
            foreach corner {fast slow} {
                set path [find_timing_paths -path_delay min -through $output -scenes $corner]
                if {[llength $path] == 0 || [get_property [lindex $path 0] slack] < $margin} {
                    set keep 0
                    break
                }
            }
            if {$keep} {
                set chosen $candidate
                break
            }
        }
        if {$chosen ne [[$inst getMaster] getName]} {
            replace_cell $name $chosen
        }
        if {$chosen ne $master} {
            incr resized
        }
    }
    puts "tile_size_hold: $resized hold delay cells made smaller"
    return $resized
}
