# Tile views of one corner

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
set stage $::env(TILE_STAGE)
set views $::env(VIEW_DIR)
set routed [expr {$stage eq "6_final"}]
tile_read $build_dir/$stage.odb $corner

# Read the constraints without drivers, which write_timing_model would count into every arc
set ::clock_tree_built $routed
set ::sdc_without_drivers 1
tile_constrain
if {$routed} {
    read_spef $build_dir/$stage.spef
} else {
    estimate_parasitics -placement
}

# Write the timing view of this corner alone, so that it carries only this corner's delays
file mkdir $views
set suffix [dict get {WC ss TC tt BC ff} $corner]
write_timing_model -library_name cdeq_tile_$suffix $views/cdeq_tile_$suffix.lib
puts "views: $views/cdeq_tile_$suffix.lib from $stage"

# Write the abstract once, from the slow session
if {$corner ne "WC"} {
    exit
}
write_abstract_lef -bloat_occupied_layers $views/cdeq_tile.lef
if {!$routed} {
    exit
}

# Write the netlist without physical cells, the parasitics and the constraints of the routed tile
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/cdeq_tile.v
file copy -force $build_dir/$stage.spef $views/cdeq_tile.spef
write_sdc -no_timestamp $views/cdeq_tile.sdc
puts "views: abstract, netlist, parasitics and constraints in $views"
