# Slice names for the sign-off netlist

# Rename every net that shares its name with a cell
# The clock tree's balancing buffers and their output nets get one name from
# insert_buffer, and Verilog, so the sign-off netlist that Yosys reads, keeps one
# name space for both: Yosys stopped on clock_balance71394. Only names change;
# the routed wires stay as they are.
set_thread_count $::env(THREADS)
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final_names: $renamed nets renamed apart from their cells"
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "final_names: net [$net getName] still shares its name with a cell"
  }
}
write_db $::env(STAGE_ODB)
