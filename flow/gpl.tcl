# ==========================================================================
# gpl.tcl  global placement and scan stitching
# ==========================================================================

source flow/setup.tcl
source flow/scan.tcl
load_stage 3_pdn

# ==========================================================================
# Macros
# ==========================================================================

# Every macro must be fixed inside the core, on the manufacturing grid, and
# clear of every other macro.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend illegal "[$inst getName] off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend illegal "[$inst getName] not fixed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
if {[llength $illegal]} {
    utl::error FLW 31 "Illegal macros: [join $illegal {, }]"
}

# ==========================================================================
# Global placement
# ==========================================================================

# The crossbar's mux cells are padded by one site on each side. Without
# it the router still had 11,700 violations after three passes, most at
# the pins of its densely packed rotator cells.
set padding [dict get {ste_tile 0 ste_xbar 1 bressay_ste 0} $level]
set_placement_padding -global -left $padding -right $padding
set density [dict get {ste_tile 0.62 ste_xbar 0.60 bressay_ste 0.60} $level]
global_placement -density $density -skip_io -timing_driven

# ==========================================================================
# Scan chains
# ==========================================================================

if {$level eq "bressay_ste"} {
    stitch_scan_chains {10 clk 11 ctl_clk}
} else {
    stitch_scan_chains {0 clk 1 clk}
}

# ==========================================================================
# Checks
# ==========================================================================

# Every endpoint and port must be constrained. An output that a tie cell
# drives, such as a response bit that is always 0, has no path to time.
proc tied_off {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set unconstrained {}
foreach problem [sta::check_timing_cmd 1 1 0 1 1 0 0] {
    foreach name [lrange $problem 1 end] {
        set port [$block findBTerm $name]
        if {$port eq "NULL" || ![tied_off [$port getNet]]} {
            lappend unconstrained $name
        }
    }
}
set unconstrained [lsort -unique $unconstrained]
if {[llength $unconstrained]} {
    utl::error FLW 30 "Unconstrained endpoints or ports: [join [lrange $unconstrained 0 19] {, }]"
}

estimate_parasitics -placement
report_worst_slack -max > $out/reports/gpl_slack.txt
report_tns >> $out/reports/gpl_slack.txt

save_stage 4_gpl
