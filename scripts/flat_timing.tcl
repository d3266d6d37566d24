# Flat timing of the slice

set start [clock seconds]

# Run the script inside a catch, so that a crash still ends on a FAIL line
if {![info exists ::flat_timing_caught]} {
    set ::flat_timing_caught 1
    if {[catch {source [info script]} message]} {
        puts "FAIL flat timing: crashed: $message"
        exit 1
    }
    exit 0
}

proc give_up {message} {
    puts "FAIL flat timing: $message"
    exit 1
}

proc note {message} {
    puts "flat_timing: $message ([expr {[clock seconds] - $::start}] s)"
}

foreach name {FLAT_CORNER FLAT_MODE FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set project [file normalize [file join [file dirname [info script]] ..]]
set sdc $project/constraints/cdeq_slice_$mode.sdc
if {$corner ni {SS FF}} {
    give_up "corner $corner is neither SS nor FF"
}
if {![file exists $sdc]} {
    give_up "no constraints for mode $mode ($sdc)"
}

# Refuse a missing netlist or SPEF before reading anything
foreach {what path} [list "slice netlist" $::env(FLAT_SLICE_NETLIST) "slice SPEF" $::env(FLAT_SLICE_SPEF) \
                         "tile netlist" $::env(FLAT_TILE_NETLIST) "tile SPEF" $::env(FLAT_TILE_SPEF)] {
    if {![file isfile $path]} {
        give_up "no $what at $path"
    }
}
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set tag ${mode}_[string tolower $corner]
note "corner $corner, mode $mode"

# Read the kit Liberty of the corner, every flavor the flow uses
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        set lib $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$suffix
        if {![file isfile $lib]} {
            give_up "no kit Liberty $lib"
        }

        # Keep the kit's own warnings out of the log
        sta::redirect_string_begin
        set failed [catch {read_liberty $lib} message]
        sta::redirect_string_end
        if {$failed} {
            give_up "cannot read $lib: $message"
        }
    }
}
note "kit Liberty read"

# Link the slice with the tile netlist under every tile instance
foreach netlist [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_SLICE_NETLIST)] {
    if {[catch {read_verilog $netlist} message]} {
        give_up "cannot read $netlist: $message"
    }
}
if {[catch {link_design cdeq_slice} message]} {
    give_up "cannot link cdeq_slice: $message"
}
set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "cdeq_tile"} {
        lappend tiles $cell
    }
}
if {[llength $tiles] != 16} {
    give_up "[llength $tiles] cdeq_tile instances in the slice netlist, not 16"
}
foreach cell $tiles {
    if {![get_property $cell is_hierarchical]} {
        give_up "[get_full_name $cell] is a black box, not the tile netlist"
    }
}
note "linked, [llength [get_cells -hierarchical *]] instances"

# Read one SPEF, with the hierarchy divider its header gives, and stop on any name in it that
# matches nothing in the netlist
proc read_parasitics {spef args} {
    set channel [open $spef]
    set header [read $channel 4000]
    close $channel
    if {[regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
        sta::set_path_divider $divider
    }
    set what [expr {[llength $args] ? "$spef [join $args]" : $spef}]
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args $spef} message]
    set text [sta::redirect_string_end]
    sta::set_path_divider /
    if {$failed} {
        give_up "cannot read $what: $message"
    }
    set missing [regexp -all -inline -line {^.*not found.*$} $text]
    if {[llength $missing] > 0} {
        give_up "[llength $missing] names in $what match nothing in the netlist, first:\n[join [lrange $missing 0 4] \n]"
    }
}

# Read the slice SPEF and one copy of the tile SPEF for each instance
read_parasitics $::env(FLAT_SLICE_SPEF)
foreach cell $tiles {
    read_parasitics $::env(FLAT_TILE_SPEF) -path [get_full_name $cell]
}
note "parasitics read"

# Constrain the mode, with the clock tree built
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    give_up "cannot read $sdc: $message"
}
note "constraints of $mode read"

# Refuse a run in which a driver of a loaded net has no parasitics, or only part of them
report_parasitic_annotation -report_unannotated > $reports/annotation_$tag.rpt
set channel [open $reports/annotation_$tag.rpt]
set annotation [split [read $channel] \n]
close $channel
set sections 0
set unannotated {}
set open_nets 0
foreach line $annotation {
    if {[regexp {^Found (\d+) } $line]} {
        incr sections
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        give_up "cannot find the driver $name of $reports/annotation_$tag.rpt"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend unannotated $name
    } else {
        incr open_nets
    }
}
if {$sections == 0} {
    give_up "no count of unannotated drivers in $reports/annotation_$tag.rpt"
}
if {[llength $unannotated] > 0} {
    give_up "[llength $unannotated] drivers of loaded nets lack parasitics, first [lrange $unannotated 0 4]"
}
note "every driver of a loaded net annotated, $open_nets drivers of open nets left out"

# Report the worst path of a search into a file and give its slack, or an empty string when
# the search finds no path. One search serves both, since a search through every tile pin
# takes minutes.
proc report_worst {file delay args} {
    set options {-format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
    sta::parse_report_path_options report_checks options full 0
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        set channel [open $file w]
        puts $channel "No paths found."
        close $channel
        return ""
    }
    sta::redirect_file_begin $file
    sta::report_path_ends [lrange $paths 0 0]
    sta::redirect_file_end
    return [get_property [lindex $paths 0] slack]
}

# Report the worst paths into and out of the tiles
set inputs [get_pins -of_objects $tiles -filter "direction == input"]
set outputs [get_pins -of_objects $tiles -filter "direction == output"]
note "[llength $inputs] tile input pins and [llength $outputs] tile output pins"
set results {}
foreach {group delay pins} [list into_tiles max $inputs into_tiles min $inputs out_of_tiles max $outputs out_of_tiles min $outputs] {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    dict set results "$check $group" [report_worst $reports/${group}_${check}_$tag.rpt $delay -through $pins]
    note "$check paths $group searched"
}

# Report the overall worst slack
dict set results "setup all" [report_worst $reports/worst_setup_$tag.rpt max]
dict set results "hold all" [report_worst $reports/worst_hold_$tag.rpt min]
report_tns > $reports/tns_$tag.rpt
note "paths reported in $reports"

# Judge every slack, in ps as the SDC gives them
set failed 0
dict for {key slack} $results {
    lassign $key check group
    if {$slack eq ""} {
        puts [format "FAIL  %-6s %-12s %s %s: no path found" $check $group $corner $mode]
        incr failed
        continue
    }
    set passed [expr {$slack >= 0}]
    puts [format "%s  %-6s %-12s %s %s: worst slack %.1f ps" [expr {$passed ? "PASS" : "FAIL"}] $check $group $corner $mode $slack]
    puts "FIGURE flat_${tag}_${check}_${group}_ps [format %.1f $slack]"
    if {!$passed} {
        incr failed
    }
}
if {$failed > 0} {
    puts "flat_timing: $corner $mode, failed checks: $failed"
    exit 1
}
puts "flat_timing: $corner $mode, every boundary and the whole slice meet timing"
