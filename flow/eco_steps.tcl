# ==========================================================================
# eco_steps.tcl  shared steps of the ECO route stages
# ==========================================================================

set fillers {}
foreach vt {R L} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}

# Cells of the frozen tile, with their masters, as the merge found them
proc read_frozen_cells {} {
    global out
    set cells {}
    set channel [open $out/frozen.cells]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name master
        dict set cells $name $master
    }
    close $channel
    return $cells
}

# Connections of a net, to find the nets that a step changes
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc signatures {} {
    set result {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set result [$net getName] [net_signature $net]
        }
    }
    return $result
}

# A net whose pins, or whose cells' masters, differ from the signatures
# given has its wires removed. A threshold swap keeps the cell's layout and
# counts as no change.
proc destroy_changed_wires {before} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        set now [regsub -all {_ASAP7_75t_(R|L|SL)\M} [net_signature $net] {}]
        if {![dict exists $before $name] || [regsub -all {_ASAP7_75t_(R|L|SL)\M} [dict get $before $name] {}] ne $now} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Every frozen cell is locked while the others are legalized, and then
# given back the status that it had.
proc legalize {frozen {reach {60 30}}} {
    set block [ord::get_db_block]
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists $frozen [$inst getName]]} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    if {[catch {detailed_placement -max_displacement $reach}]} {
        utl::warn FLW 103 "Cells found no site within $reach um, legalized again with twice the reach."
        detailed_placement -max_displacement [lmap value $reach {expr {2 * $value}}]
    }
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
}

# ==========================================================================
# Parasitics of a partly routed tile
# ==========================================================================

# The global router routes only the nets without wires and counts the
# wires of the others as used tracks. Its estimate covers only the nets
# that it routed, so the routed nets are extracted, and the nets without
# wires are estimated one at a time afterwards. Reading the extracted
# parasitics clears every estimate.
proc eco_parasitics {} {
    global out
    global_route -allow_congestion -congestion_iterations 30 \
        -congestion_report_file $out/reports/eco_congestion.rpt
    estimate_parasitics -global_routing
    extract_flow_parasitics $out/eco_routed.spef
    set estimated 0
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {![$db_net isSpecial] && [$db_net getWire] eq "NULL"} {
            est::estimate_parasitic_net $net
            incr estimated
        }
    }
    utl::info FLW 101 "$estimated nets without wires estimated from the global route."
}
