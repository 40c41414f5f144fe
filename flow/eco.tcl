# ==========================================================================
# eco.tcl  threshold swaps on the routed database
# ==========================================================================

source flow/setup.tcl
source flow/late.tcl
load_routed_stage 8_route

# The extracted nets of a congested channel came out up to 45% above the
# global-route estimate, so the last setup and slew misses are mended here
# with the extracted parasitics. Only threshold swaps are made. The cells
# share their layout, so no wire moves and no net is routed again.
# Resizing with a reroute restarted the router on every net. Extraction
# drops the router's patches from the database, so this stage writes only
# the list of swaps, and the final stage applies it to the routed database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_route.spef
read_spef $out/8_route.spef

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

# Sign-off read the crossbar's worst path 12.3 ps below this session's
# figure (+1.2 ps here, -11.1 ps there) and the tile's output budget of
# rbus_data_o[0] 0.4 ps short where this session saw it met
# (runs/ste_tile_clock_leaves.rst). With a margin of 15 ps, a crossbar
# path that this session put at +17.5 ps read -2.1 ps in sign-off, behind
# an input buffer with 170 ps of slew (runs/ste_xbar_route.rst), so paths
# within 25 ps of their limit are swapped. A cell whose output has less
# than 10 ps of hold slack is not swapped.
set setup_margin 25
set hold_floor 10
for {set round 0} {$round < 10} {incr round} {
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
        if {[get_property $pin slack_min] >= $hold_floor} {
            lappend cells [get_cells -of_objects $pin]
        }
    }
    set swapped 0
    foreach cell $cells {
        incr swapped [swap_to_lvt $cell]
    }
    utl::info FLW 51 [format "Setup round %d: %d cells to LVT, worst slack %.1f ps." \
        $round $swapped [sta::worst_slack -scene ss -max]]
    if {$swapped == 0} {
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

report_stage_figures eco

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
