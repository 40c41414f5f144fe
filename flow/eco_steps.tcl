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
# that it routed. The nets with wires take the frozen tile's extracted
# parasitics from its file, and the nets without wires are estimated one
# at a time afterwards, since reading the file clears every estimate. The
# database itself is never extracted here: extraction on the routed tile,
# in the session or saved with the database, took the detailed router's
# first pass on it from 70 to 295,564 violations at 30% and made every
# later route of the ECO a route of every net (runs/eco.rst, Run
# eco_route_repair). A frozen net that the merge changed has lost its
# wires and is estimated.
proc eco_parasitics {} {
    global out
    global_route -allow_congestion -congestion_iterations 30 \
        -congestion_report_file $out/reports/eco_congestion.rpt
    estimate_parasitics -global_routing
    read_spef $::env(FROZEN_SPEF)
    set estimated 0
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {![$db_net isSpecial] && [$db_net getWire] eq "NULL"} {
            est::estimate_parasitic_net $net
            incr estimated
        }
    }
    utl::info FLW 101 "Nets with wires from the frozen tile's parasitics, $estimated nets without wires estimated from the global route."
}

# ==========================================================================
# Detailed route with kept wires
# ==========================================================================

# The detailed router reuses the wires on the database and routes the nets
# without them. It can stop on a pin without an access point (DRT-1231)
# on a net that keeps its wires; the nets of the pins that its messages
# name then lose their wires, and the route runs again, at most three
# times. The error that the router returns does not name the pin, so its
# messages are captured as well as printed.
proc destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

proc unreachable_pin_nets {text} {
    set block [ord::get_db_block]
    set nets {}
    foreach {match name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set name [string map {\\ {}} $name]
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    return [lsort -unique $nets]
}

proc route_in_detail {drc_report} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
        } message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set nets [unreachable_pin_nets "$text\n$message"]
        if {$attempt == 3 || [llength $nets] == 0} {
            utl::error FLW 93 "Detailed route failed: $message"
        }
        utl::warn FLW 94 "Detailed route attempt $attempt stopped ($message), the wires of [destroy_wires $nets] nets removed: $nets"
    }
}
