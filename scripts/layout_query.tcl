# ==========================================================================
# layout_query.tcl  geometry and pin-side queries on a layout
# ==========================================================================

# The callers set units, level and die_x0 to die_y1 at global scope.

proc um {value} {
    global units
    return [expr {$value / double($units)}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_of {object} {
    return [corners [$object getBBox]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ==========================================================================
# Pin sides
# ==========================================================================

proc side_of {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
            return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        }
    }
    return unplaced
}

# Expected side of each signal pin, by name pattern; the first match wins.
proc pin_rules {level} {
    switch $level {
        ste_tile {
            return {* south}
        }
        ste_xbar {
            return {
                bank_*_o* ?
                bank_rsp_i* ?
                lane_req_i* ?
                lane_rsp_o* ?
                * south
            }
        }
        bressay_ste {
            return {ing_* west idle_slot west active_version west egr_* east * south}
        }
    }
}

proc expected_side {name} {
    global rules level
    foreach {pattern side} $rules {
        if {![string match $pattern $name]} {
            continue
        }
        if {$side ne "?"} {
            return $side
        }
        # Crossbar banks 0 to 3 face the north tiles; lanes 0 to 3 are
        # ingress on the west edge.
        regexp {^(\w+)\[(\d+)\]$} $name -> port bit
        switch $port {
            bank_req_o  { return [expr {$bit / 56 < 4 ? "north" : "south"}] }
            bank_idle_o { return [expr {$bit < 4 ? "north" : "south"}] }
            bank_rsp_i  { return [expr {$bit / 69 < 4 ? "north" : "south"}] }
            lane_req_i  { return [expr {$bit / 56 < 4 ? "west" : "east"}] }
            lane_rsp_o  { return [expr {$bit / 68 < 4 ? "west" : "east"}] }
        }
    }
    return any
}
