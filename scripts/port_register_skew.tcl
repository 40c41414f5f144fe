# ==========================================================================
# port_register_skew.tcl  clock arrival at registers on boundary paths
# ==========================================================================

source scripts/flat_design.tcl

# The specification's bar for ASAP7 reads "within 5% or 30 ps of the
# mean". It is taken as the looser of 5% of the register's clock period
# and 30 ps, as its other "X% or Y" limits are read, and it applies to
# each register's offset from the mean arrival of its clock over all
# registers of the flat design. The count over 30 ps alone is reported
# beside it.
set bar_share 0.05
set bar_floor 30.0

# ==========================================================================
# Verdicts over the sessions
# ==========================================================================

proc summarize {} {
    set sessions [read_sessions]
    if {[stopped_sessions port_register_skew $sessions]} {
        return 1
    }

    set largest {}
    set over {}
    set shown {}
    dict for {session lines} $sessions {
        foreach line $lines {
            set values [lrange $line 1 end]
            switch [lindex $line 0] {
                boundary {
                    lassign $values boundary level clock count early late spread bar failing over_floor worst_name
                    puts [format "  %-9s %-7s %-7s %5d registers, offsets %7.1f to %6.1f ps, spread %6.1f, bar %5.1f, %d over, %d over 30 ps" \
                        $session $boundary $clock $count $early $late $spread $bar $failing $over_floor]
                    set offset [expr {max(-$early, $late)}]
                    if {![dict exists $largest $level] || $offset - $bar > [lindex [dict get $largest $level] 0]} {
                        dict set largest $level [list [expr {$offset - $bar}] \
                            "largest offset [ps $offset] ps against [ps $bar] ($session $boundary $clock)"]
                    }
                    dict incr over $level $failing
                }
                over {
                    lassign $values boundary clock offset name
                    if {[dict incr shown $boundary] <= 5} {
                        puts "    off the mean by [ps $offset] ps: $name ($boundary $clock, $session)"
                    }
                }
            }
        }
    }

    set failed 0
    foreach level $::levels {
        if {![dict exists $largest $level]} {
            puts "port_register_skew$::suffix $level: FAIL no register on a boundary path"
            set failed 1
            continue
        }
        set count [dict get $over $level]
        set verdict [expr {$count ? "FAIL" : "PASS"}]
        if {$count} {
            set failed 1
        }
        puts "port_register_skew$::suffix $level: $verdict [lindex [dict get $largest $level] 1], $count over the bar in all sessions"
    }
    return $failed
}

if {[info exists ::env(TIMING_SUMMARY)]} {
    exit [summarize]
}

# ==========================================================================
# Session
# ==========================================================================

load_flat_design

# Register arrivals
# The SDC's helper gives each register's arrival of its active edge,
# midway between early and late, and leaves out clock gates. SRAMs are
# left out here as well, as the budgets' mean leaves them out.
if {[info commands ::clock_arrival::latencies] eq ""} {
    session_error "the SDC did not load the clock arrival helper"
}
set arrivals {}
set register_of {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
            continue
        }
        set instance [get_full_name $cell]
        dict set arrivals $clock $instance [expr {[lindex [dict values $corners] 0] * 1e12}]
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

# Registers on boundary paths
# Registers that launch a path through a pin are the start points of its
# fan-in, and those that capture one own the end points of its fan-out.
# Constant pins stop both traces, as in timing.
proc registers_through {pins} {
    set found {}
    set other 0
    foreach pin $pins {
        set ends [concat [get_fanin -to $pin -flat -startpoints_only] \
            [get_fanout -from $pin -flat -endpoints_only]]
        foreach end $ends {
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
        foreach entry $sorted {
            lassign $entry offset name
            if {abs($offset) > $limit && [incr over] <= 10} {
                result over $boundary $clock [ps $offset] $name
            }
            if {abs($offset) > $::bar_floor} {
                incr over_floor
            }
        }
        set worst [expr {abs($early) > abs($late) ? $early_name : $late_name}]
        result boundary $boundary $level $clock [llength $offsets] [ps $early] [ps $late] \
            [ps [expr {$late - $early}]] [ps $limit] $over $over_floor $worst
    }
    result other $boundary $other
}

dict for {instance level} $partitions {
    lassign [registers_through [boundary_pins $instance]] registers other
    judge $instance $level $registers $other
}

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
