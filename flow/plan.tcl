# ==========================================================================
# plan.tcl  shared outline grid and spine pin plan
# ==========================================================================

# Widths are whole sites (0.054 um) and leave 0.024 um over a multiple of
# the M5 pitch (0.048 um). A mirrored copy then keeps its M5 pins on the
# top's tracks, because the M5 offset is a quarter pitch.
proc outline_width {minimum} {
    set sites [expr {int(ceil($minimum / 0.054 - 1e-9))}]
    while {$sites % 8 != 4} {
        incr sites
    }
    return [expr {$sites * 0.054}]
}

proc row_height {} {
    return 0.27
}

# Spine pins of a tile, as distances from its inner corner, the one nearest
# the die centre. Distances stay 0.012 um over a multiple of the M5 pitch,
# so pins land on tracks in every orientation. The crossbar's bank pins
# repeat these distances, so each bus crosses its channel straight.
proc tile_spine_pins {} {
    set pins {}
    lappend pins clk 0.972
    set distance 2.028
    foreach bank {0 1} {
        for {set bit 0} {$bit < 69} {incr bit} {
            lappend pins "rsp_o\[[expr {69 * $bank + $bit}]\]" $distance
            set distance [expr {$distance + 0.144}]
        }
        for {set bit 0} {$bit < 56} {incr bit} {
            lappend pins "req_i\[[expr {56 * $bank + $bit}]\]" $distance
            set distance [expr {$distance + 0.144}]
        }
        lappend pins "idle_i\[$bank\]" $distance
        set distance [expr {$distance + 0.432}]
    }
    return $pins
}

# Pins of a tile that come from the top's own logic follow the crossbar
# group, away from the die centre.
proc tile_outer_pins {} {
    set names {rst_n scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1] wbus_valid_i wbus_header_i}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend names "wbus_data_i\[$bit\]"
    }
    lappend names rbus_valid_o
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend names "rbus_data_o\[$bit\]"
    }
    set pins {}
    set distance [expr {[lindex [tile_spine_pins] end] + 1.968}]
    foreach name $names {
        lappend pins $name $distance
        set distance [expr {$distance + 0.192}]
    }
    return $pins
}

# Gap between the west and east tiles. Tile widths leave 0.024 um over the
# M5 pitch, so the tiles' M5 pins and the crossbar's, centred on the gap,
# are all on the top's tracks when this holds.
proc tile_gap {xbar_width minimum} {
    set gap 0.024
    while {$gap < $minimum || ![on_pitch [expr {0.024 + $gap / 2 - $xbar_width / 2}] 0.048]} {
        set gap [expr {$gap + 0.048}]
    }
    return $gap
}

proc on_pitch {value pitch} {
    set steps [expr {$value / $pitch}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}
