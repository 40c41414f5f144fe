# ==========================================================================
# eco_hold.tcl  cells kept out of the threshold swaps
# ==========================================================================

set ::constraints_alone 1
source flow/setup.tcl
source flow/late.tcl
load_routed_stage 8_route {ff} extract

# A cell whose output has less than 10 ps of hold slack at FF is not
# swapped to a faster threshold. In the tile, the swaps took four cells in
# a row on writeback_parity's path to an action SRAM's address to LVT, and
# its hold at FF fell from +18.4 ps on the routed database to -1.0 ps
# (runs/ste_tile_closure.rst, Run ste_tile_enable_fanout), so the tile
# keeps a cell whose output has less than 25 ps.
set hold_floor [dict get {ste_tile 25 ste_xbar 10 bressay_ste 10} $level]
set held [open $out/8_eco.hold w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [get_property $pin slack_min] < $hold_floor} {
            puts $held [get_full_name [get_cells -of_objects $pin]]
            break
        }
    }
}
close $held

set figures [open $out/reports/eco_hold_figures.txt w]
puts $figures [format "hold_worst_slack_ps %.1f" [sta::worst_slack -scene ff -min]]
puts $figures [format "hold_tns_ps %.1f" [sta::total_negative_slack -scene ff -min]]
close $figures
