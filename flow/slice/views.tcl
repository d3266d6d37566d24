# Slice views of one corner

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set build [file dirname $::env(INPUT_ODB)]

# Read this corner's Liberty alone, so that the view carries only its delays
set libs [dict get [list slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(INPUT_ODB)

# Read the flow constraints without drivers, which write_timing_model would count into every arc
set ::clock_tree_built 1
set ::sdc_without_drivers 1
read_sdc_strict $::env(SDC_FILE)
set spef $build/5_3_final_$corner.spef
if {![file exists $spef]} {
  puts "views: FAIL no parasitics at $spef"
  exit 1
}
read_spef $spef

# Write the timing view
file mkdir $views
set suffix [dict get {slow ss fast ff} $corner]
write_timing_model -library_name cdeq_slice_$suffix $views/cdeq_slice_$suffix.lib
puts "views: $views/cdeq_slice_$suffix.lib"
if {$corner ne "slow"} {
  exit
}

# Write the abstract, the netlist without physical cells, the parasitics and the constraints
write_abstract_lef -bloat_occupied_layers $views/cdeq_slice.lef
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/cdeq_slice.v
file copy -force $spef $views/cdeq_slice.spef
write_sdc -no_timestamp $views/cdeq_slice.sdc
puts "views: abstract, netlist, parasitics and constraints in $views"
