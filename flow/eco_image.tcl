# ==========================================================================
# eco_image.tcl  placement pictures of the ECO tile's changes
# ==========================================================================

# Two pictures of the ECO tile's final database: the region of the
# chain-0 scan_out split, which holds the frozen cells that slid, and the
# whole tile. Run in the GUI (openroad -gui), offscreen, which draws the
# highlights. New cells are highlighted in the first group's colour, frozen cells
# that moved in the second's. Wires and the supply grid are left out, so
# that the cells show.
source flow/setup.tcl
source flow/eco_steps.tcl
read_db $out/$::env(IMAGE_STAGE).odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set frozen [read_frozen_cells]
set places [read_frozen_places]
set new 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $frozen $name]} {
        gui::highlight_inst $name 0
        incr new
    } elseif {[dict get $places $name] ne [$inst getLocation]} {
        gui::highlight_inst $name 1
        incr moved
    }
}
utl::info FLW 127 "$new new cells and $moved moved frozen cells highlighted."

set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false}}
set die [$block getDieArea]
lassign [[$block findInst eco_scan_split_buffer_0] getLocation] x y
set half [expr {12 * $units}]
set x0 [expr {max([$die xMin], $x - $half)}]
set y0 [expr {max([$die yMin], min($y + $half, [$die yMax]) - 2 * $half)}]
set area [lmap value [list $x0 $y0 [expr {$x0 + 2 * $half}] [expr {$y0 + 2 * $half}]] {expr {$value / double($units)}}]
save_image -width 800 -area $area {*}$hidden runs/ste_tile_eco_split.png
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($units)}}]
save_image -width 1200 -area $area {*}$hidden runs/ste_tile_eco_changes.png
