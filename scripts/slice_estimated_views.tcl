# Slice netlist and parasitics before detailed routing

# Read a slice stage database that has global routes
source $::env(PROJECT_DIR)/flow/slice/setup.tcl
if {![info exists ::env(INPUT_ODB)] || ![file exists $::env(INPUT_ODB)]} {
  puts "slice_estimated_views: FAIL no database in INPUT_ODB"
  exit 1
}
slice_read $::env(INPUT_ODB)
slice_constrain
set ::clock_tree_built 1
set out $::env(VIEW_DIR)
file mkdir $out

# Rename every net that shares its name with a cell
# A SPEF node such as name:2 otherwise reads as a pin of the cell, and OpenSTA drops it.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "slice_estimated_views: $renamed nets renamed apart from their cells"

# Write the parasitics estimated from the global routes, and the netlist without physical cells
estimate_parasitics -global_routing -spef_file $out/cdeq_slice_estimated.spef
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/cdeq_slice_estimated.v
puts "slice_estimated_views: netlist and parasitics in $out"
