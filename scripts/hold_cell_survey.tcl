# Hold delay cells of a routed tile: for each HB cell, the input port behind it (through a
# chain of single-input cells) or "internal", its fanout, and the worst hold slack at FF and SS
# and setup slack at SS of the paths through it, from extracted parasitics.
# Environment: TILE_BUILD, SURVEY_STAGE (database name without .odb), SURVEY_SPEF (file in
# TILE_BUILD) and SURVEY_OUT (CSV to write). A report for run records, not a check.

source [file join [file dirname [info script]] .. flow tile corners.tcl]
tile_read_corners $build_dir/$::env(SURVEY_STAGE).odb
set ::clock_tree_built 1
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$::env(SURVEY_SPEF)
}
tile_constrain
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$::env(SURVEY_SPEF)
}

# Worst slack through a pin at one corner, in ps; an unconstrained pin stops the survey
proc survey_slack {pin side corner} {
    set path [find_timing_paths -path_delay $side -through $pin -scenes $corner]
    if {[llength $path] == 0} {
        error "hold_cell_survey: no $side path through [get_full_name $pin] at $corner"
    }
    return [get_property [lindex $path 0] slack]
}

set block [ord::get_db_block]
set out [open $::env(SURVEY_OUT) w]
puts $out "cell,master,source,fanout,hold_ff_ps,hold_ss_ps,setup_ss_ps"
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match HB* $master]} {
        continue
    }
    set name [$inst getName]
    # Walk back through single-input cells to a port, at most eight cells
    set source internal
    set cell $inst
    for {set k 0} {$k < 8} {incr k} {
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            regexp {^([a-z_]+)} [[lindex $bterms 0] getName] -> source
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [llength [[$driver getMaster] getMTerms]] > 4} {
            break
        }
        set cell $driver
    }
    set output [get_pins $name/Y]
    set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]]
    puts $out [format "%s,%s,%s,%d,%.1f,%.1f,%.1f" $name $master $source $fanout \
        [survey_slack $output min fast] [survey_slack $output min slow] [survey_slack $output max slow]]
    incr count
}
close $out
puts "hold_cell_survey: $count delay cells written to $::env(SURVEY_OUT)"
