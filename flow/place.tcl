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

# The tile's input buffers sit at its south edge, and some drive registers
# of the far bank. One such net, 143 um from a BUFx2, reached 348.5 ps at
# SS against the library's 320 ps once routed, where global routing had
# estimated it within the repair's margin (runs/ste_tile_closure.rst). On
# the same wires a BUFx6f read 286.1 ps, or 274.6 ps in LVT, so the tile's
# input buffers on nets over 100 um are BUFx6f. Splitting every net over
# 100 um instead added 111 buffers, and the tile then failed legalization
# at global route.
set block [ord::get_db_block]
if {$level eq "ste_tile"} {
    set upsized 0
    foreach inst [$block getInsts] {
        if {![regexp {^input[0-9]+$} [$inst getName]]} {
            continue
        }
        set box [[[$inst findITerm Y] getNet] getTermBBox]
        if {[$box dx] + [$box dy] > 100000} {
            replace_cell [$inst getName] BUFx6f_ASAP7_75t_R
            incr upsized
        }
    }
    utl::info FLW 79 "$upsized input buffers on nets over 100 um sized to BUFx6f."
}

# An output held constant by a tie cell gets no port buffer, and repair
# leaves its net alone. At the top the drivers of s_axi_bresp[0] and
# s_axi_rresp[0] stayed beside their tie cell and reached 249 ps of slew
# at the ports, so such a driver is moved next to its port.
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

# The tile's scan-enable tree came out as 26 BUFx24 nets of 51 to 101 SE
# pins each on M2 and M3, and routed they reached 338.9 ps at FF against
# the library's 320 ps (runs/signoff_closure.rst). With at most 32 loads a
# driver, a trial met the slew at every corner (runs/ste_tile_closure.rst,
# Run ste_tile_enable_fanout).
if {$level eq "ste_tile"} {
    set_max_fanout 32 [current_design]
}
repair_design -slew_margin 10 -cap_margin 10 {*}[long_wire_limit]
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
