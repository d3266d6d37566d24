# Tile scan stitch and scan enable tree

source [file join [file dirname [info script]] setup.tcl]
tile_read $build_dir/3_1_global_place.odb
tile_constrain

# Stitch the core_clk flops into the tile's chains by location
set scan_ins {}
set scan_outs {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend scan_ins "scan_in\[$chain\]"
    lappend scan_outs "scan_out\[$chain\]"
}
scan_stitch core_clk $scan_ins $scan_outs

# Buffer scan_en to every SE pin through a tree placed by location
fanout_tree scan_en BUFx16f_ASAP7_75t_L 16

# Buffer the scan outputs, which are tied low until the stitch and so got no port buffer.
# The port keeps its net, and the last flop of the chain and its other loads move to a new one.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driven [odb::dbNet_create $block scan_out_driver_$chain]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set location [[$iterm getInst] getLocation]
        }
        $iterm disconnect
        $iterm connect $driven
    }
    set buffer [odb::dbInst_create $block $master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

write_db $build_dir/3_2_scan_stitch.odb
