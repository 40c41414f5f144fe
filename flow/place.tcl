# ==========================================================================
# place.tcl  electrical repair, legal placement and setup repair
# ==========================================================================

source flow/setup.tcl
load_stage 4_gpl
estimate_parasitics -placement
set padding [dict get {ste_tile 0 ste_xbar 1 bressay_ste 0} $level]
set_placement_padding -global -left $padding -right $padding

# ==========================================================================
# Electrical repair
# ==========================================================================

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# An output held constant by a tie cell gets no port buffer, and repair
# leaves its net alone. At the top the drivers of s_axi_bresp[0] and
# s_axi_rresp[0] stayed beside their tie cell and reached 249 ps of slew
# at the ports, so such a driver is moved next to its port.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    set tied [string match TIE* [[$driver getMaster] getName]]
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getFirstOutput] ne "NULL"} {
            set tied [string match TIE* [[[[$input getFirstOutput] getInst] getMaster] getName]]
        }
    }
    if {!$tied} {
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    $driver setLocation $x $y
    incr moved
}
utl::info FLW 77 "$moved drivers of constant outputs moved to their ports."

# In the tile, input buffers at the south edge drive bank registers up to
# 145 um away. The routed net of one of them (input_key[13] of bank 1,
# 143 um from a BUFx2) reached 348.5 ps at SS against the library's
# 320 ps, where global routing had estimated it within the repair's
# margin, and 137 pins of the tile ended between 300 and 320 ps
# (runs/ste_tile_closure.rst). The tile's repair splits nets longer
# than 100 um, which are its 97 port and bank-crossing nets.
repair_design -slew_margin 10 -cap_margin 10 {*}[max_wire_option]
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Setup repair
# ==========================================================================

repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
estimate_parasitics -placement

# SLVT is kept for what LVT can't mend, and its share is reported below
# against the limit of a quarter of the cells.
if {[sta::worst_slack -scene ss -max] < 0} {
    unset_dont_use [get_lib_cells *_SL]
    repair_timing -setup -setup_margin 0 -repair_tns 0
    detailed_placement
}
optimize_mirroring
estimate_parasitics -placement
check_placement -verbose

# ==========================================================================
# Reports
# ==========================================================================

set reports $out/reports
report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -scenes ff -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/place_hold.txt
report_cell_usage -file $reports/place_cells.txt
report_design_area > $reports/place_area.txt

# Figures for the run table, in ps and um2.
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set figures [open $reports/place_figures.txt w]
puts $figures [format "setup_worst_slack_ps %.1f" [sta::worst_slack -scene ss -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -scene ss -max]]
puts $figures [format "hold_worst_slack_ps %.1f" [sta::worst_slack -scene ff -min]]
puts $figures [format "cell_area_um2 %.1f" $area]
puts $figures "cells $cells"
puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $figures

save_stage 5_place
