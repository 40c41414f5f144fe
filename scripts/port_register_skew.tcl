# ==========================================================================
# port_register_skew.tcl  clock arrival at registers on boundary paths
# ==========================================================================

source scripts/flat_design.tcl

# The bar is read as the looser of 5% of the register's clock period and
# 30 ps, the way the specification's other "X% or Y" limits are read,
# and it applies to each register's offset from the mean arrival of its
# clock over every register of the flat design. The spread within each
# boundary is reported beside it, with the count over 30 ps.
set bar_share 0.05
set bar_floor 30.0

# ==========================================================================
# Register arrivals
# ==========================================================================

# The SDC's helper gives each register's arrival of its active edge,
# midway between early and late, and leaves out clock gates. SRAMs are
# left out here as well, as the budgets' mean leaves them out.
if {[info commands ::clock_arrival::latencies] eq ""} {
    puts "ERROR: the SDC did not load the clock arrival helper"
    exit 2
}
set arrivals {}
set register_of {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
            continue
        }
        set time [expr {[lindex [dict values $corners] 0] * 1e12}]
        set instance [get_full_name $cell]
        dict set arrivals $clock $instance $time
        dict lappend register_of $instance $clock
    }
}

set mean {}
set bar {}
dict for {clock registers} $arrivals {
    set times [dict values $registers]
    dict set mean $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set period [get_property [get_clocks $clock] period]
    dict set bar $clock [expr {max($bar_share * $period, $bar_floor)}]
    result mean $clock [ps [dict get $mean $clock]] [llength $times] [ps [dict get $bar $clock]]
}

# ==========================================================================
# Registers on boundary paths
# ==========================================================================

# Registers that launch a path through a pin are the start points of its
# fan-in, and those that capture one own the end points of its fan-out.
# Constant pins stop both traces, as in timing.
proc registers_through {pins} {
    set found {}
    set other 0
    foreach pin $pins {
        foreach start [get_fanin -to $pin -flat -startpoints_only] {
            if {[get_property $start is_port]} {
                continue
            }
            set instance [get_full_name [get_cells -of_objects $start]]
            if {[dict exists $::register_of $instance]} {
                dict set found $instance 1
            } else {
                incr other
            }
        }
        foreach end [get_fanout -from $pin -flat -endpoints_only] {
            if {[get_property $end is_port]} {
                continue
            }
            set instance [get_full_name [get_cells -of_objects $end]]
            if {[dict exists $::register_of $instance]} {
                dict set found $instance 1
            } else {
                incr other
            }
        }
    }
    return [list [dict keys $found] $other]
}

proc judge {boundary level registers other} {
    set failing 0
    dict for {clock times} $::arrivals {
        set offsets {}
        foreach instance $registers {
            if {[dict exists $times $instance]} {
                lappend offsets [list [expr {[dict get $times $instance] - [dict get $::mean $clock]}] $instance]
            }
        }
        if {![llength $offsets]} {
            continue
        }
        set sorted [lsort -real -index 0 $offsets]
        lassign [lindex $sorted 0] early early_name
        lassign [lindex $sorted end] late late_name
        set limit [dict get $::bar $clock]
        set over 0
        set over_floor 0
        foreach entry $offsets {
            set offset [lindex $entry 0]
            if {abs($offset) > $limit} {
                incr over
                if {$over <= 10} {
                    result over $boundary $clock [ps $offset] [lindex $entry 1]
                }
            }
            if {abs($offset) > $::bar_floor} {
                incr over_floor
            }
        }
        set worst [expr {abs($early) > abs($late) ? $early_name : $late_name}]
        result boundary $boundary $level $clock [llength $offsets] [ps $early] [ps $late] \
            [ps [expr {$late - $early}]] [ps $limit] $over $over_floor $worst
        incr failing $over
    }
    result other $boundary $other
    return $failing
}

# Partition instances, each by its own pins.
dict for {instance level} $partitions {
    set pins {}
    foreach pin [get_pins $instance/*] {
        if {![carries_clock $pin]} {
            lappend pins $pin
        }
    }
    lassign [registers_through $pins] registers other
    judge $instance $level $registers $other
}

# The top's ports.
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {![carries_clock $port]} {
        lappend ports $port
    }
}
lassign [registers_through $ports] registers other
judge ports $top $registers $other

close $results
exit 0
