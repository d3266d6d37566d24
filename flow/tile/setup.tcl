# Tile stage setup

set project_dir [file normalize [file join [file dirname [info script]] ../..]]
set build_dir [file normalize [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "$project_dir/build/tile"}]]
set flow_sdc $project_dir/constraints/cdeq_tile_flow.sdc

# Load the settings that ORFS derived from config.mk
source $build_dir/vars.tcl
source $project_dir/flow/common/scan.tcl
source $project_dir/flow/common/checks.tcl
source $project_dir/flow/common/fanout.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]

# Read a stage database with the Liberty of one corner (WC, TC or BC)
proc tile_read {database {corner WC}} {
    source $::env(PLATFORM_TCL)
    foreach lib $::env(${corner}_NLDM_LIB_FILES) {
        read_liberty $lib
    }
    read_db $database
    set_dont_use $::env(DONT_USE_CELLS)
}

# Keep a free site on each side of flops, clock gates and hold delay cells when legalizing
# Packed side by side, their M1 pins left the router no room for M2 access at the south edge.
proc tile_pad_cells {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(SDF|ICG|HB)} [$master getName]]} {
                lappend masters [$master getName]
            }
        }
    }
    set_placement_padding -masters $masters -left 1 -right 1
}

# Read the flow constraints and the platform's wire model
proc tile_constrain {} {
    read_sdc_strict $::flow_sdc
    source $::env(SET_RC_TCL)
}
