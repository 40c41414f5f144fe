# ==========================================================================
# eco.tcl  threshold swaps on the routed database
# ==========================================================================

set ::constraints_alone 1
source flow/setup.tcl
source flow/late.tcl

# The extracted nets of a congested channel came out up to 45% above the
# global-route estimate, so the last setup and slew misses are mended here
# with the extracted parasitics. Only threshold swaps are made. The cells
# share their layout, so no wire moves and no net is routed again.
# Resizing with a reroute restarted the router on every net. Extraction
# drops the router's patches from the database, so this stage writes only
# the list of swaps, and the final stage applies it to the routed database.
#
# The slow corner is loaded alone, as in sign-off. With both corners in one
# session the port budgets count from the register nearest the mean at
# both corners, which sat 22.7 ps before sign-off's at SS in the crossbar,
# so a path seen here at +15.7 ps read -7.0 ps in sign-off. The fast
# corner's session (eco_hold.tcl) extracts the parasitics and lists the
# cells that keep their threshold for hold.
load_routed_stage 8_route {ss} $out/8_route.spef
set held {}
set channel [open $out/8_eco.hold]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set held $name 1
}
close $channel

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

proc swap_to_lvt {inst} {
    set master [get_property $inst ref_name]
    if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
        replace_cell $inst ${stem}L
        return 1
    }
    return 0
}

proc swap_to_slvt {inst} {
    set master [get_property $inst ref_name]
    if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
        replace_cell $inst ${stem}SL
        return 1
    }
    return 0
}

# Drivers of the nets whose pins are over their slew limit
proc slew_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set report [sta::redirect_string_end]
    set drivers {}
    foreach line [split $report "\n"] {
        if {[llength $line] < 4 || [lindex $line end] ne "(VIOLATED)"} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend drivers [get_cells -of_objects $driver]
        }
    }
    return [lsort -unique $drivers]
}

# ==========================================================================
# Setup
# ==========================================================================

# Paths within 25 ps of their limit have their cells swapped to LVT, and
# those already LVT to SLVT in the later rounds, unless held for hold.
set setup_margin 25
for {set round 0} {$round < 20} {incr round} {
    # The path objects go stale at the next timing update, so the drivers
    # are collected by name before any slack is asked for or cell swapped.
    set drivers {}
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend drivers [get_full_name $pin]
            }
        }
    }
    set cells {}
    foreach name [lsort -unique $drivers] {
        # Output ports are points of the paths too, and are no cells' pins.
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {![dict exists $held [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    set swapped 0
    foreach cell $cells {
        incr swapped [swap_to_lvt $cell]
    }
    set faster 0
    if {$swapped == 0} {
        foreach cell $cells {
            incr faster [swap_to_slvt $cell]
        }
    }
    utl::info FLW 51 [format "Setup round %d: %d cells to LVT, %d to SLVT, worst slack %.1f ps." \
        $round $swapped $faster [sta::worst_slack -scene ss -max]]
    if {$swapped + $faster == 0} {
        break
    }
}

# ==========================================================================
# Slew
# ==========================================================================

# Each pin over its slew limit has its net's driver swapped to LVT, and
# to SLVT where LVT was not enough.
set swapped 0
foreach inst [slew_drivers] {
    incr swapped [swap_to_lvt $inst]
}
utl::info FLW 52 "Slew: $swapped drivers to LVT."
set swapped 0
foreach inst [slew_drivers] {
    incr swapped [swap_to_slvt $inst]
}
utl::info FLW 53 "Slew: $swapped drivers to SLVT."

set reports $out/reports
report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/eco_setup.txt
set figures [open $reports/eco_figures.txt w]
puts $figures [format "setup_worst_slack_ps %.1f" [sta::worst_slack -scene ss -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -scene ss -max]]
close $figures

# ==========================================================================
# Swap list
# ==========================================================================

set swaps [open $out/8_eco.swaps w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $before [$inst getName]] ne $master} {
        puts $swaps [list [$inst getName] $master]
    }
}
close $swaps
