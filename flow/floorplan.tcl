# ==========================================================================
# floorplan.tcl  outline, macros, rows, pins and scan flops
# ==========================================================================

source flow/setup.tcl
source flow/plan.tcl
source flow/scan.tcl

read_physical_views
read_timing_views
read_verilog $out/synth.v
link_design $level
read_flow_constraints
set_flow_cells

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ==========================================================================
# Scan flops
# ==========================================================================

swap_scan_flops

# ==========================================================================
# Sizes
# ==========================================================================

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

proc macro_size {inst} {
    global units
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}

proc macros_of {pattern} {
    global macros
    set found {}
    foreach inst $macros {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Halos are cut out of the rows, so they are part of the free area's
# complement and every keep-out is exactly this wide.
set halo 2.0
set pin_channel_limit 12.0
set row [row_height]

# Two empty rows at the south and north edges keep the outer rails and
# their vias inside the outline.
set margin [expr {2 * $row}]

switch $level {
    ste_tile {
        set target 0.52
        set sram [macros_of fakeram_256x128]
        lassign [macro_size [lindex $sram 0]] macro_width macro_height

        # The spine strip keeps 16 rows below the macro halo. The pin
        # channels then widen until the free area holds the cells at the
        # target, since they carry most of the macros' 2,128 signal pins.
        set macro_rows [expr {int(ceil(($macro_height + $halo) / $row))}]
        set rows [expr {$macro_rows + 16 + ($macro_rows % 2)}]
        set height [expr {$rows * $row + 2 * $margin}]
        set strip_height [expr {$rows * $row - $macro_height - $halo}]
        set free_needed [expr {$cell_area / $target}]
        set channel [expr {2 * $halo}]
        while {1} {
            set width [outline_width [expr {8 * $macro_width + 4 * $channel}]]
            set channel [expr {($width - 8 * $macro_width) / 4}]
            set free [expr {$width * $strip_height + 4 * ($channel - 2 * $halo) * $macro_height}]
            if {$free >= $free_needed} {
                break
            }
            set channel [expr {$channel + 0.054}]
        }
        if {$channel > $pin_channel_limit} {
            utl::error FLW 20 "Pin channel of $channel um is over $pin_channel_limit um."
        }
    }
    ste_xbar {
        set target 0.50
        set rows 108
        set height [expr {$rows * $row + 2 * $margin}]
        set width [outline_width [expr {$cell_area / $target / ($rows * $row)}]]
    }
}

utl::info FLW 21 [format "Die %.3f x %.3f um, cells %.1f um2, target %.0f%%." $width $height $cell_area [expr {100 * $target}]]

set core [list 0 $margin $width [expr {$height - $margin}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ==========================================================================
# Macros
# ==========================================================================

proc place_at {inst x y orientation} {
    global units
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus FIRM
}

if {$level eq "ste_tile"} {
    # Four facing pairs along the outer edge. The west macro of a pair is
    # mirrored, so both face their pins into the channel between them. The
    # macro's top edge sits on the M4 grid below the core's top edge.
    set macro_y [expr {floor(($height - $margin - $macro_height) / 0.048) * 0.048}]
    set slot 0
    foreach inst $sram {
        set pair [expr {$slot / 2}]
        set pair_x [expr {$pair * (2 * $macro_width + $channel)}]
        if {$slot % 2 == 0} {
            place_at $inst $pair_x $macro_y MY
        } else {
            place_at $inst [expr {$pair_x + $macro_width + $channel}] $macro_y R0
        }
        incr slot
    }
}

# ==========================================================================
# Rows and taps
# ==========================================================================

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y $halo

# ==========================================================================
# Pins
# ==========================================================================

proc pin {name layer x y} {
    set size [expr {$layer eq "M6" ? {0.032 0.096} : {0.024 0.096}}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

switch $level {
    ste_tile {
        # The inner corner is the south-east one. Mirrored copies bring it
        # to the die centre.
        foreach {name distance} [concat [tile_spine_pins] [tile_outer_pins]] {
            pin $name M5 [expr {$width - $distance}] 0
        }
    }
    ste_xbar {
        set tile_width [outline_width [expr {8 * 16.72 + 4 * 11.9}]]
        set gap [tile_gap $tile_width $width 6.0]
        set centre [expr {$width / 2}]

        # Bank pins mirror the tiles' spine pins across each channel.
        foreach {name distance} [tile_spine_pins] {
            if {![regexp {^(\w+)\[(\d+)\]$} $name -> port bit]} {
                continue
            }
            switch $port {
                rsp_o  { set size 69; set bank_port bank_rsp_i }
                req_i  { set size 56; set bank_port bank_req_o }
                idle_i { set size 1;  set bank_port bank_idle_o }
            }
            set local_bank [expr {$bit / $size}]
            set offset [expr {$bit % $size}]
            set west_x [expr {$centre - $gap / 2 - $distance}]
            set east_x [expr {$centre + $gap / 2 + $distance}]
            foreach {tile x y} [list 0 $west_x $height 1 $east_x $height 2 $west_x 0 3 $east_x 0] {
                set bank [expr {2 * $tile + $local_bank}]
                pin "$bank_port\[[expr {$size * $bank + $offset}]\]" M5 $x $y
            }
        }
        pin clk M5 [expr {[snap [expr {$centre - 0.012}] 0.048] + 0.012}] 0

        # Lanes in pipeline order from north to south, ingress on the west
        # edge and egress on the east. Requests use M4 and responses M6.
        set quarter [expr {$height / 4}]
        for {set lane 0} {$lane < 8} {incr lane} {
            set x [expr {$lane < 4 ? 0 : $width}]
            set top [expr {$height - ($lane % 4) * $quarter - 0.5}]
            for {set bit 0} {$bit < 56} {incr bit} {
                set y [expr {[snap [expr {$top - $bit * 0.096}] 0.048] + 0.012}]
                pin "lane_req_i\[[expr {56 * $lane + $bit}]\]" M4 $x $y
            }
            for {set bit 0} {$bit < 68} {incr bit} {
                set y [expr {[snap [expr {$top - $bit * 0.064}] 0.064] + 0.016}]
                pin "lane_rsp_o\[[expr {68 * $lane + $bit}]\]" M6 $x $y
            }
        }

        # Idle flag, reset and scan enter below the last ingress lane.
        set y 0.492
        foreach name {lane_idle_i rst_n scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
            pin $name M4 0 $y
            set y [expr {$y + 0.192}]
        }
    }
}

save_stage 2_floorplan
