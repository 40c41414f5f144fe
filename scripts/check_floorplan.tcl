# ==========================================================================
# check_floorplan.tcl  placed design against the floorplan and scan targets
# ==========================================================================

source flow/setup.tcl
source scripts/layout_query.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_gpl"}]
read_db $out/$stage.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name passed detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# Targets of each level: utilization, halo, top routing layer, and the
# orientation of each macro by instance name.
set halo 2.0
switch $level {
    ste_tile {
        set target 52.0
        set top_layer M6
    }
    ste_xbar {
        set target 50.0
        set top_layer M6
    }
    bressay_ste {
        set target ""
        set top_layer M7
    }
}

set core [corners [$block getCoreArea]]
set die [corners [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# ==========================================================================
# Utilization
# ==========================================================================

# Rows are cut around every macro and its halo, so their area is the core
# less macros and halos.
set row_area 0.0
foreach row [$block getRows] {
    lassign [box_of $row] x0 y0 x1 y1
    set row_area [expr {$row_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
if {$target eq ""} {
    verdict utilization 1 [format "%.1f%% of %.0f um2, no target at this level" $utilization $row_area]
} elseif {$stage eq "5_place"} {
    verdict utilization [expr {$utilization <= $target + 15.0}] [format "%.1f%% after repair, at most %.0f%%" $utilization [expr {$target + 15.0}]]
} else {
    verdict utilization [expr {abs($utilization - $target) <= 3.0}] [format "%.1f%%, target %.0f%% within 3 points" $utilization $target]
}

# ==========================================================================
# Macros and keep-outs
# ==========================================================================

set halo_units [expr {round($halo * $units)}]
set bad_macros {}
foreach inst $macros {
    set box [box_of $inst]
    lassign $box x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1 || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend bad_macros [$inst getName]
    }
}
verdict macro_placement [expr {[llength $bad_macros] == 0}] \
    [expr {[llength $bad_macros] ? "outside the core or not fixed: $bad_macros" : "[llength $macros] macros fixed inside the core"}]

set intruders 0
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $halo_units}] [expr {$y0 - $halo_units}] [expr {$x1 + $halo_units}] [expr {$y1 + $halo_units}]]
    foreach row [$block getRows] {
        if {[overlap [box_of $row] $keep_out]} {
            incr intruders
        }
    }
    # Cells are legal only after detailed placement.
    if {$stage ne "5_place"} {
        continue
    }
    foreach other [$block getInsts] {
        if {$other ne $inst && ![[$other getMaster] isBlock] && [$other isPlaced] && [overlap [box_of $other] $keep_out]} {
            incr intruders
        }
    }
}
verdict keep_outs [expr {$intruders == 0}] \
    "$intruders [expr {$stage eq "5_place" ? "rows or cells" : "rows"}] inside a $halo um halo"

# ==========================================================================
# Macro orientation and channels
# ==========================================================================

switch $level {
    ste_tile {
        # Macros stand along the north core edge, mirrored and plain in turn
        # from the west, so that each pair faces its pin channel.
        set ordered [lsort -command {apply {{a b} {expr {[lindex [box_of $a] 0] - [lindex [box_of $b] 0]}}}} $macros]
        set wrong {}
        set widest 0.0
        set index 0
        foreach inst $ordered {
            set expected [expr {$index % 2 ? "R0" : "MY"}]
            lassign [box_of $inst] x0 y0 x1 y1
            if {[$inst getOrient] ne $expected || [um [expr {[lindex $core 3] - $y1}]] > 0.1} {
                lappend wrong [$inst getName]
            }
            if {$index % 2} {
                set channel [um [expr {$x0 - [lindex [box_of [lindex $ordered [expr {$index - 1}]]] 2]}]]
                set widest [expr {max($widest, $channel)}]
            }
            incr index
        }
        verdict macro_orientation [expr {[llength $wrong] == 0 && [llength $ordered] == 8}] \
            [expr {[llength $wrong] ? "misplaced: $wrong" : "8 macros in facing pairs on the north edge"}]
        verdict pin_channels [expr {$widest <= 12.0}] [format "widest %.3f um, at most 12 um" $widest]
    }
    bressay_ste {
        set expected {u_tile0 R0 u_tile1 MY u_tile2 MX u_tile3 R180 u_xbar R0}
        set wrong {}
        dict for {name orientation} $expected {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst getOrient] ne $orientation} {
                lappend wrong $name
            }
        }
        verdict macro_orientation [expr {[llength $wrong] == 0}] \
            [expr {[llength $wrong] ? "misplaced: $wrong" : "tiles R0, MY, MX and R180, crossbar R0"}]
        set xbar [box_of [$block findInst u_xbar]]
        set north [um [expr {[lindex [box_of [$block findInst u_tile0]] 1] - [lindex $xbar 3]}]]
        set south [um [expr {[lindex $xbar 1] - [lindex [box_of [$block findInst u_tile2]] 3]}]]
        set between [um [expr {[lindex [box_of [$block findInst u_tile1]] 0] - [lindex [box_of [$block findInst u_tile0]] 2]}]]
        verdict pin_channels [expr {max($north, $south, $between) <= 12.0}] \
            [format "spine %.3f and %.3f um, between tiles %.3f um, at most 12 um" $north $south $between]
    }
}

# ==========================================================================
# Pin sides
# ==========================================================================

set rules [pin_rules $level]

set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set side [side_of $bterm]
    if {$side ne [expected_side [$bterm getName]]} {
        lappend misplaced "[$bterm getName]:$side"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] of $pins on the wrong side, first [lrange $misplaced 0 4]" : "$pins signal pins on their sides"}]

if {$level eq "bressay_ste"} {
    # Control pins stay in the western fifth of the south edge. clk enters
    # below the gap between the south tiles, the centre line of the spine,
    # because the die's own centre lies over a tile.
    set width [expr {$die_x1 - $die_x0}]
    set spine_centre [expr {([lindex [box_of [$block findInst u_tile2]] 2] + [lindex [box_of [$block findInst u_tile3]] 0]) / 2 - $die_x0}]
    set far {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - $die_x0}]
        if {[string match s_axi_* $name] || $name in {ctl_clk rst_n ctl_rst_n scan_en} || [string match scan_* $name]} {
            if {$x > $width / 5} {
                lappend far $name
            }
        }
        if {$name eq "clk" && abs($x - $spine_centre) > 5 * $units} {
            lappend far clk
        }
    }
    verdict control_pins [expr {[llength $far] == 0}] \
        [expr {[llength $far] ? "away from their place: [lrange $far 0 4]" : "control pins near the west corner, clk on the spine's centre line"}]
}

if {$level eq "bressay_ste"} {
    # Every partition pin sits on the top's tracks in its orientation, and
    # each crossbar bank pin lines up with its tile pin across the channel.
    set off_track 0
    set misaligned 0
    foreach inst $macros {
        if {[[$inst getMaster] getName] ni {ste_tile ste_xbar}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            lassign [lindex [$iterm getGeometries] 0] layer shape
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            switch [$layer getName] {
                M4 { set on [expr {($y - 12) % 48 == 0}] }
                M5 { set on [expr {($x - 12) % 48 == 0}] }
                M6 { set on [expr {($y - 16) % 64 == 0}] }
                default { set on 0 }
            }
            if {!$on} {
                incr off_track
            }
            set net [$iterm getNet]
            if {[$inst getName] ne "u_xbar" || $net eq "NULL" || ![string match bank_* [[$iterm getMTerm] getName]]} {
                continue
            }
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] getName] eq "ste_tile"} {
                    lassign [lindex [$other getGeometries] 0] other_layer other_shape
                    if {([$other_shape xMin] + [$other_shape xMax]) / 2 != $x} {
                        incr misaligned
                    }
                }
            }
        }
    }
    verdict partition_pins [expr {$off_track == 0 && $misaligned == 0}] \
        "$off_track pins off the top's tracks, $misaligned crossbar and tile pin pairs not aligned"
}

# ==========================================================================
# Routing layers
# ==========================================================================

set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $limit && [$bterm getSigType] ni {POWER GROUND}} {
                lappend high [$bterm getName]
            }
        }
    }
}
set setting [$block getMaxRoutingLayer]
set supply_limit [expr {$level eq "bressay_ste" ? [[$tech findLayer M8] getRoutingLevel] : $limit}]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getRoutingLevel] > $supply_limit} {
                lappend high [$net getName]
                break
            }
        }
    }
}
verdict routing_layers [expr {[llength $high] == 0 && $setting == $limit}] \
    "signals to $top_layer (flow setting level $setting), [llength $high] pins or supply wires above their limit"

# ==========================================================================
# Scan chains
# ==========================================================================

# The port behind a clock or scan enable pin, through clock gates and
# buffers.
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

# Repair may put buffers on a chain, so the trace passes through cells with
# one input and one output.
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set output [[$iterm getInst] findITerm Y]
        if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"
                && [llength [[$iterm getInst] getITerms]] <= 4} {
            set found [scan_load [$output getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# The partition pin that a top scan input feeds, through buffers.
proc block_load {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set output [[$iterm getInst] findITerm Y]
        if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"
                && [llength [[$iterm getInst] getITerms]] <= 4} {
            set found [block_load [$output getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc reaches_port {net name} {
    foreach port [$net getBTerms] {
        if {[$port getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set output [[$iterm getInst] findITerm Y]
        if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"
                && [llength [[$iterm getInst] getITerms]] <= 4 && [reaches_port [$output getNet] $name]} {
            return 1
        }
    }
    return 0
}

set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} {
        lappend unscanned [$inst getName]
    }
    if {[string match SDFH* $master_name]} {
        dict set flops [$inst getName] 0
    }
}
verdict scan_flops [expr {![info exists unscanned]}] \
    [expr {[info exists unscanned] ? "[llength $unscanned] flops without scan" : "[dict size $flops] scan flops"}]

# A chain runs from scan_in[k] through SI and QN to the buffer of
# scan_out[k]. Top chains 0 to 9 pass through the partitions.
set chain_problems {}
set chain_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    incr chain_count
    set net [$bterm getNet]
    set partition [block_load $net]
    if {$partition ne ""} {
        # The partition's own chain must come back out to the same index.
        set inst [lindex $partition 0]
        set pin [lindex $partition 1]
        regsub {^scan_in} $pin scan_out out_pin
        if {![reaches_port [[$inst findITerm $out_pin] getNet] "scan_out\[$index\]"]} {
            lappend chain_problems "chain $index does not return from [$inst getName]"
        }
        continue
    }
    set clocks {}
    set length 0
    while {[set inst [scan_load $net]] ne ""} {
        if {[dict get $flops [$inst getName]]} {
            lappend chain_problems "chain $index loops at [$inst getName]"
            break
        }
        dict set flops [$inst getName] 1
        dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
        incr length
        set net [[$inst findITerm QN] getNet]
        if {[$inst findITerm SE] eq "NULL" || [clock_root [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend chain_problems "[$inst getName] SE not on scan_en"
        }
        set last $inst
    }
    if {![reaches_port $net "scan_out\[$index\]"]} {
        lappend chain_problems "chain $index does not reach scan_out\[$index\]"
    }
    if {[dict size $clocks] != 1} {
        lappend chain_problems "chain $index crosses clocks [dict keys $clocks]"
    }
    if {$length && [string match *first_stage* [$last getName]]} {
        lappend chain_problems "chain $index ends on a synchronizer's first stage"
    }
}
set missing 0
dict for {name visited} $flops {
    if {!$visited} {
        incr missing
    }
}
if {$missing} {
    lappend chain_problems "$missing scan flops on no chain"
}
verdict scan_chains [expr {[llength $chain_problems] == 0}] \
    [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 3] "; "] : "$chain_count chains complete, each in one clock domain"}]

# ==========================================================================
# Verdict
# ==========================================================================

if {$failures} {
    utl::error FLW 90 "$failures floorplan or scan checks failed on $out/$stage.odb."
}
puts "All floorplan and scan checks passed on $out/$stage.odb."
