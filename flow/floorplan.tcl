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
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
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

# The rows are cut back by the halo around every macro, so the halo is the
# keep-out and is not counted as free area.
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
    bressay_ste {
        # The die follows from the partitions' outlines. The west column
        # holds both queue macros above each other with their logic beside
        # them, and the east column the egress stations.
        set tile [lindex [macros_of ste_tile] 0]
        set xbar [lindex [macros_of ste_xbar] 0]
        lassign [macro_size $tile] tile_width tile_height
        lassign [macro_size $xbar] xbar_width xbar_height
        set west_column 36.0
        set east_column 14.4
        set gap [tile_gap $xbar_width 6.0]

        # The crossbar's origin sits on the M6 pitch and the M4 pitch, so
        # its side pins stay on the top's tracks. Its channels to the
        # tiles stay between 4 and 12 um.
        set south_tile_y $margin
        set xbar_y [expr {ceil(($south_tile_y + $tile_height + 4.0) / 0.192) * 0.192}]
        set north_tile_y [expr {$xbar_y + $xbar_height + 4.0}]
        set height [expr {$north_tile_y + $tile_height + $margin}]
        set height [expr {ceil($height / $row) * $row}]
        set north_tile_y [expr {$height - $margin - $tile_height}]
        set west_tile_x $west_column
        set east_tile_x [expr {$west_tile_x + $tile_width + $gap}]
        set centre [expr {$west_tile_x + $tile_width + $gap / 2}]
        set xbar_x [expr {$centre - $xbar_width / 2}]
        set width [expr {ceil(($east_tile_x + $tile_width + $east_column) / 0.054) * 0.054}]
        foreach {name limit} [list north [expr {$north_tile_y - $xbar_y - $xbar_height}] south [expr {$xbar_y - $south_tile_y - $tile_height}]] {
            if {$limit > $pin_channel_limit} {
                utl::error FLW 22 "Channel $name of the crossbar is $limit um, over $pin_channel_limit um."
            }
        }
    }
    ste_xbar {
        # The crossbar's height sets its east-west routing tracks, which
        # every request and response bit crosses. At 108 rows the detailed
        # router failed in the middle of the crossbar, where about 1,160
        # nets cross, and at 120 rows it stalled at about 200 violations
        # with M4 at 71% in global route (runs/ste_xbar_route.rst). The
        # bank pins, which repeat the tiles' spine pins, need a width of
        # 84 um, which at 50% utilization allows at most 128 rows.
        set target 0.50
        set rows 128
        set height [expr {$rows * $row + 2 * $margin}]
        set width [outline_width [expr {$cell_area / $target / ($rows * $row)}]]
    }
}

utl::info FLW 21 [format "Die %.3f x %.3f um, cells %.1f um2." $width $height $cell_area]
if {$level eq "bressay_ste"} {
    utl::info FLW 23 [format "Tile gap %.3f um, crossbar at %.3f %.3f, channels %.3f and %.3f um." $gap $xbar_x $xbar_y \
        [expr {$north_tile_y - $xbar_y - $xbar_height}] [expr {$xbar_y - $south_tile_y - $tile_height}]]
}

set core [list 0 $margin $width [expr {$height - $margin}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Partitions route to M6, the top to M7.
set top_layer [expr {$level eq "bressay_ste" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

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

    # Each pair holds one bank's entry or action macros. Bank 0, whose
    # spine pins come first from the inner corner, takes the two eastern
    # pairs, and each bank's entry pair stands east of its action pair,
    # nearer the pins that its hashed request comes from.
    set order {}
    foreach key {1,action 1,entry 0,action 0,entry} {
        lassign [split $key ,] bank kind
        foreach inst $sram {
            if {[regexp "g_bank\\\\?\\\[$bank\\\\?\\\].*g_${kind}_macro" [$inst getName]]} {
                lappend order $inst
            }
        }
    }
    if {[llength $order] != 8} {
        utl::error FLW 24 "Found [llength $order] of the 8 bank macros by name."
    }

    set slot 0
    foreach inst $order {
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

if {$level eq "bressay_ste"} {
    # Tile 0 is placed as drawn and the others mirrored, so that every
    # tile's spine pins face the crossbar near the die centre.
    set placements [list \
        u_tile0 $west_tile_x $north_tile_y R0 \
        u_tile1 $east_tile_x $north_tile_y MY \
        u_tile2 $west_tile_x $south_tile_y MX \
        u_tile3 $east_tile_x $south_tile_y R180 \
        u_xbar  $xbar_x      $xbar_y       R0]
    foreach {name x y orientation} $placements {
        place_at [$block findInst $name] $x $y $orientation
    }

    # The queue macros stand against the west edge above the control
    # pins, mirrored so that their pins face the update engine's logic.
    set queue_data [lindex [macros_of fakeram_256x128] 0]
    set queue_command [lindex [macros_of fakeram7_256x32] 0]
    lassign [macro_size $queue_data] data_width data_height
    place_at $queue_data $halo [snap [expr {$margin + 12.0}] 0.048] MY
    place_at $queue_command $halo [snap [expr {$margin + 12.0 + $data_height + 2 * $halo + 2.0}] 0.048] MY
}

# ==========================================================================
# Rows and taps
# ==========================================================================

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y $halo

if {$level eq "bressay_ste"} {
    # Narrow slivers of rows keep no cells, since the supply grid could not
    # reach their rails. The gaps between the tiles are kept for the clock
    # trunk, and the power grid runs an M5 pair up them.
    set centre_x [expr {round($centre * $units)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < 3 * $units && ([$box xMin] > $centre_x || [$box xMax] < $centre_x)} {
            foreach inst [$block getInsts] {
                set cell [$inst getBBox]
                if {![[$inst getMaster] isBlock] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
                        && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbRow_destroy $row
        }
    }
}

# ==========================================================================
# Pins
# ==========================================================================

# Pins are as wide as the layer's minimum and long enough for its minimum
# area. M5 runs north and south, M4 and M6 east and west.
proc pin {name layer x y} {
    set size [dict get {M4 {0.096 0.024} M5 {0.024 0.096} M6 {0.096 0.032}} $layer]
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
        set gap [tile_gap $width 6.0]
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
        # The M6 supply straps run to the west and east edges, so response
        # pins skip the M6 tracks within 0.048 um of a strap pair. On every
        # M6 track, 93 of the router's 151 violations at 128 rows were on
        # M6 at those edges (runs/ste_xbar_route.rst). pdngen centres the
        # first strap at the core's edge plus the offset of 0.513 um, and
        # a pair (0.288 + 0.096 + 0.288 um) repeats every 5.4 um; the power
        # grid stage stops if a pin touches a strap.
        proc m6_track_clear {y} {
            global margin
            set base [expr {$margin + 0.513 - 0.144}]
            set phase [expr {fmod($y - $base + 5.4 * 100, 5.4)}]
            set low [expr {-0.016 - 0.048}]
            set high [expr {0.672 + 0.016 + 0.048}]
            return [expr {!($phase > $low + 5.4 || ($phase > $low && $phase < $high))}]
        }
        set quarter [expr {$height / 4}]
        for {set lane 0} {$lane < 8} {incr lane} {
            set x [expr {$lane < 4 ? 0 : $width}]
            set top [expr {$height - ($lane % 4) * $quarter - 0.5}]
            for {set bit 0} {$bit < 56} {incr bit} {
                set y [expr {[snap [expr {$top - $bit * 0.096}] 0.048] + 0.012}]
                pin "lane_req_i\[[expr {56 * $lane + $bit}]\]" M4 $x $y
            }
            set y [expr {[snap $top 0.064] + 0.016}]
            for {set bit 0} {$bit < 68} {incr bit} {
                while {![m6_track_clear $y]} {
                    set y [expr {$y - 0.064}]
                }
                pin "lane_rsp_o\[[expr {68 * $lane + $bit}]\]" M6 $x $y
                set y [expr {$y - 0.064}]
            }
        }

        # Idle flag, reset and scan come from the west column and enter on
        # the south edge near the west corner.
        set x 1.164
        foreach name {lane_idle_i rst_n scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
            pin $name M5 $x 0
            set x [expr {$x + 0.192}]
        }
    }
}

if {$level eq "bressay_ste"} {
    # Lookup ports in pipeline order from north to south, ingress on the
    # west edge and egress on the east, beside the north tiles' lower half.
    # Requests use M4 and responses M6.
    foreach {side x} [list ing 0 egr $width] {
        set top [expr {$north_tile_y + 48.0}]
        for {set pipeline 0} {$pipeline < 4} {incr pipeline} {
            for {set bit 0} {$bit < 56} {incr bit} {
                pin "${side}_req_$pipeline\[$bit\]" M4 $x [expr {[snap [expr {$top - $bit * 0.096}] 0.048] + 0.012}]
            }
            for {set bit 0} {$bit < 68} {incr bit} {
                pin "${side}_rsp_$pipeline\[$bit\]" M6 $x [expr {[snap [expr {$top - $bit * 0.064}] 0.064] + 0.016}]
            }
            set top [expr {$top - 6.0}]
        }
        if {$side eq "ing"} {
            pin idle_slot M4 0 [expr {[snap [expr {$top - 2.0}] 0.048] + 0.012}]
            pin active_version M4 0 [expr {[snap [expr {$top - 2.4}] 0.048] + 0.012}]
        }
    }

    # Control port, resets and scan on the south edge from the west corner.
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match s_axi_* $name]} {
            lappend names $name
        }
    }
    set names [lsort -dictionary $names]
    lappend names ctl_clk rst_n ctl_rst_n scan_en
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    set x [expr {2.0 + 0.012}]
    foreach name $names {
        pin $name M5 $x 0
        set x [expr {$x + 0.192}]
    }

    # The clock enters at the die centre, below the gap between the south
    # tiles, where the trunk rises to the spine.
    pin clk M5 [expr {[snap [expr {$centre - 0.012}] 0.048] + 0.012}] 0
}

save_stage 2_floorplan
