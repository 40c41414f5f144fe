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

# Places of the frozen tile's cells, in database units
proc read_frozen_places {} {
    global out
    set places {}
    set channel [open $out/frozen.cells]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name master x y
        dict set places $name [list $x $y]
    }
    close $channel
    return $places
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
# Legalization with room made by the neighbours
# ==========================================================================

# A placed cell that may slide aside for a new one: a standard cell that
# is no flop, latch or clock gate and has no pin on a clock net and none
# on a port's net. Macros, taps, the clock tree with its sinks, and the
# cells at the pins never move, so every clock net and every port net
# keeps its wires.
proc may_step_aside {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
            return 0
        }
    }
    return 1
}

# ==========================================================================
# Legalization along the rows
# ==========================================================================

# The named cells are put into the rows one at a time, each as near the
# spot that it was given as the rows allow. A placed cell that may slide
# aside makes room by sliding along its own row, never to another row,
# and never more than the bound from its place in the frozen tile; every
# other placed cell is an obstacle. Where the rows near the spot have no
# room within the bound, the window grows. The bound is the
# specification's (section 18.9).
set ::eco_slide_um 5.0

# Rows as a list of {y x0 x1 site orient}, and for each row its cells as
# a sorted list of {x width name movable}. Cells named in skip are left
# out.
proc build_rows {skip} {
    global eco_rows eco_cells
    set block [ord::get_db_block]
    set eco_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend eco_rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set eco_rows [lsort -integer -index 0 [lsort -integer -index 1 $eco_rows]]
    set ::eco_rows_at {}
    set eco_cells {}
    for {set i 0} {$i < [llength $eco_rows]} {incr i} {
        dict set eco_cells $i {}
        dict lappend ::eco_rows_at [lindex $eco_rows $i 0] $i
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [dict exists $skip [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set index [find_row $x $y]
        if {$index < 0} {
            utl::error FLW 113 "Cell [$inst getName] at $x $y lies in no row."
        }
        dict lappend eco_cells $index [list $x [[$inst getMaster] getWidth] [$inst getName] [may_step_aside $inst]]
    }
    dict for {index cells} $eco_cells {
        dict set eco_cells $index [lsort -integer -index 0 $cells]
    }
}

proc find_row {x y} {
    global eco_rows eco_rows_at
    if {![dict exists $eco_rows_at $y]} {
        return -1
    }
    foreach i [dict get $eco_rows_at $y] {
        lassign [lindex $eco_rows $i] ry x0 x1
        if {$x >= $x0 && $x < $x1} {
            return $i
        }
    }
    return -1
}

# Segments of a row between obstacles, as {s0 s1 movable}
proc row_segments {index} {
    global eco_rows eco_cells
    lassign [lindex $eco_rows $index] ry r0 r1
    set segments {}
    set s0 $r0
    set movable {}
    foreach cell [dict get $eco_cells $index] {
        lassign $cell cx cw name free
        if {$free} {
            lappend movable $cell
            continue
        }
        if {$cx > $s0} {
            lappend segments [list $s0 $cx $movable]
        }
        set s0 [expr {max($s0, $cx + $cw)}]
        set movable {}
    }
    if {$r1 > $s0} {
        lappend segments [list $s0 $r1 $movable]
    }
    return $segments
}

# Tries a cell of the given width in one segment of a row, as near x as
# it can go. Returns {cost target shifts}, shifts being a list of {name
# new_x old_x}, or {} where it cannot go.
proc try_segment {segment width x site r0 origins bound} {
    lassign $segment s0 s1 movable
    set used 0
    foreach cell $movable {
        incr used [lindex $cell 1]
    }
    if {$s1 - $s0 - $used < $width} {
        return {}
    }
    set target [expr {$r0 + (($x - $r0 + $site / 2) / $site) * $site}]
    set target [expr {min(max($target, $s0), $s1 - $width)}]
    set middle [expr {$target + $width / 2.0}]
    set left {}
    set right {}
    foreach cell $movable {
        if {[lindex $cell 0] + [lindex $cell 1] / 2.0 < $middle} {
            lappend left $cell
        } else {
            lappend right $cell
        }
    }
    for {set pass 0} {$pass < 3} {incr pass} {
        set shifts {}
        set position [expr {$target + $width}]
        foreach cell $right {
            lassign $cell cx cw name
            set nx [expr {max($cx, $position)}]
            if {$nx != $cx} {
                lappend shifts [list $name $nx $cx]
            }
            set position [expr {$nx + $cw}]
        }
        if {$position > $s1} {
            set target [expr {$target - ($position - $s1)}]
            continue
        }
        set position $target
        foreach cell [lreverse $left] {
            lassign $cell cx cw name
            set nx [expr {min($cx + $cw, $position) - $cw}]
            if {$nx != $cx} {
                lappend shifts [list $name $nx $cx]
            }
            set position $nx
        }
        if {$position < $s0} {
            set target [expr {$target + ($s0 - $position)}]
            continue
        }
        set moved 0
        foreach shift $shifts {
            lassign $shift name nx cx
            if {abs($nx - [dict get $origins $name]) > $bound} {
                return {}
            }
            incr moved [expr {abs($nx - $cx)}]
        }
        return [list [expr {abs($target - $x) + 0.5 * $moved}] $target $shifts]
    }
    return {}
}

# Tries a cell in every segment of a row within reach of x. Returns {cost
# target shifts} of the best, or {}.
proc try_row {index width x reach origins bound} {
    global eco_rows
    lassign [lindex $eco_rows $index] ry r0 r1 site
    set best {}
    foreach segment [row_segments $index] {
        lassign $segment s0 s1
        if {$s1 < $x - $reach || $s0 > $x + $reach || $s1 - $s0 < $width} {
            continue
        }
        set tried [try_segment $segment $width $x $site $r0 $origins $bound]
        if {$tried ne "" && ($best eq "" || [lindex $tried 0] < [lindex $best 0])} {
            set best $tried
        }
    }
    return $best
}

# Puts the named cells into the rows, in the order given, and leaves the
# cells named in ignore out of the rows meanwhile. origins holds the
# frozen tile's places (name to {x y}); a cell without one counts from
# where it is now. Returns the names of the cells that slid.
proc legalize_in_rows {names origins {ignore {}}} {
    global eco_rows eco_cells
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set bound [expr {round($::eco_slide_um * $units)}]
    set skip {}
    foreach name [concat $names $ignore] {
        dict set skip $name 1
    }
    build_rows $skip
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set starts {}
    dict for {index cells} $eco_cells {
        foreach cell $cells {
            set name [lindex $cell 2]
            if {[dict exists $origins $name]} {
                dict set starts $name [lindex [dict get $origins $name] 0]
            } else {
                dict set starts $name [lindex $cell 0]
            }
        }
    }
    set slid {}
    set travel {}
    foreach name $names {
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] x y
        set best {}
        foreach {window_y window_x} {4 5000 12 15000 40 40000 400 200000} {
            for {set i 0} {$i < [llength $eco_rows]} {incr i} {
                lassign [lindex $eco_rows $i] ry r0 r1
                if {abs($ry - $y) > $window_y * $height || $r1 < $x - $window_x || $r0 > $x + $window_x} {
                    continue
                }
                set tried [try_row $i $width $x $window_x $starts $bound]
                if {$tried eq ""} {
                    continue
                }
                set cost [expr {[lindex $tried 0] + abs($ry - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $i {*}[lrange $tried 1 2]]
                }
            }
            if {$best ne ""} {
                break
            }
        }
        if {$best eq ""} {
            utl::error FLW 114 "No row has room for $name near [expr {$x / double($units)}] [expr {$y / double($units)}] um."
        }
        lassign $best cost index target shifts
        lassign [lindex $eco_rows $index] ry r0 r1 site orient
        set moved_to {}
        foreach shift $shifts {
            lassign $shift shifted nx
            dict set moved_to $shifted $nx
            set other [$block findInst $shifted]
            set status [$other getPlacementStatus]
            $other setPlacementStatus PLACED
            $other setLocation $nx $ry
            $other setPlacementStatus $status
            lappend slid $shifted
        }
        set cells [lmap cell [dict get $eco_cells $index] {
            if {[dict exists $moved_to [lindex $cell 2]]} {
                lset cell 0 [dict get $moved_to [lindex $cell 2]]
            }
            set cell
        }]
        lappend cells [list $target $width $name [may_step_aside $inst]]
        dict set eco_cells $index [lsort -integer -index 0 $cells]
        dict set starts $name $target
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $target $ry
        lappend travel [expr {(abs($target - $x) + abs($ry - $y)) / double($units)}]
    }
    set slid [lsort -unique $slid]
    set largest [expr {[llength $travel] ? [tcl::mathfunc::max {*}$travel] : 0.0}]
    set mean [expr {[llength $travel] ? [tcl::mathop::+ 0.0 {*}$travel] / [llength $travel] : 0.0}]
    utl::info FLW 115 [format "%d cells put into the rows, %.2f um from their spots on average, %.2f um at most; %d placed cells slid." \
        [llength $names] $mean $largest [llength $slid]]
    return $slid
}

# Displacement of the cells of the start database that moved, as a list
# of name, master, x and y at the start and at the end, and the distance
# (um, along x plus along y), written to a report. The start locations
# are a dict of name to {x y} in database units. Given a bound in um, a
# cell that left its row or moved further along it than the bound stops
# the stage.
proc report_moved {start file {bound {}}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set rows {}
    dict for {name location} $start {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        if {$x0 != $x1 || $y0 != $y1} {
            lappend rows [list $name [[$inst getMaster] getName] \
                [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
                [expr {double($x1) / $units}] [expr {double($y1) / $units}] \
                [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $units}]]
        }
    }
    set rows [lsort -real -decreasing -index 6 $rows]
    set total 0.0
    foreach row $rows {
        set total [expr {$total + [lindex $row 6]}]
    }
    set count [llength $rows]
    set channel [open $file w]
    puts $channel [format "moved %d mean %.3f largest %.3f" $count \
        [expr {$count ? $total / $count : 0.0}] [expr {$count ? [lindex $rows 0 6] : 0.0}]]
    foreach row $rows {
        puts $channel [format "%s %s %.3f %.3f %.3f %.3f %.3f" {*}$row]
    }
    close $channel
    utl::info FLW 110 [format "%d cells of the start database moved, mean %.3f um, largest %.3f um (%s)." \
        $count [expr {$count ? $total / $count : 0.0}] [expr {$count ? [lindex $rows 0 6] : 0.0}] [file tail $file]]
    if {$bound ne ""} {
        set outside {}
        foreach row $rows {
            lassign $row name master x0 y0 x1 y1
            if {$y0 != $y1 || abs($x1 - $x0) > $bound + 1e-6} {
                lappend outside "$name ($x0 $y0 to $x1 $y1)"
            }
        }
        if {[llength $outside]} {
            utl::error FLW 116 "[llength $outside] cells left their rows or moved more than $bound um: [lrange $outside 0 9]"
        }
    }
    return [lmap row $rows {lindex $row 0}]
}

# Every signal net of a moved cell loses its wires.
proc destroy_moved_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
    }
    return $count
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
