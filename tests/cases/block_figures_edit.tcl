# Block figures test databases

# Copy a database with one target broken
read_db $::env(EDIT_IN)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(EDIT_KIND) {
    slvt {
        # Swap LVT and RVT cells for their SLVT twins until 30% of the cells are SLVT
        set cells {}
        set slvt 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAP)} $name]} {
                continue
            }
            lappend cells $inst
            if {[string match *_SL $name]} {
                incr slvt
            }
        }
        set wanted [expr {int(0.30 * [llength $cells]) + 1}]
        foreach inst $cells {
            if {$slvt >= $wanted} {
                break
            }
            set name [[$inst getMaster] getName]
            if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
                set twin [$db findMaster ${stem}SL]
                if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                    incr slvt
                }
            }
        }
        puts "block_figures_edit: $slvt of [llength $cells] cells SLVT"
    }
    aspect {
        # Make the die square
        set die [$block getDieArea]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
        puts "block_figures_edit: die made square"
    }
    channel {
        # Move the easternmost tile 2 um further east
        set east {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && ($east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin])} {
                set east $inst
            }
        }
        lassign [$east getLocation] x y
        $east setPlacementStatus PLACED
        $east setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
        puts "block_figures_edit: [$east getName] moved 2 um east"
    }
    default {
        puts "block_figures_edit: unknown kind $::env(EDIT_KIND)"
        exit 1
    }
}
write_db $::env(EDIT_OUT)
