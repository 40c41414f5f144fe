# ==========================================================================
# clock_pin_slew.tcl  clock-network slew against the SDC's clock-path limit
# ==========================================================================

source scripts/flat_design.tcl

# ==========================================================================
# Verdicts over the sessions
# ==========================================================================

proc summarize {} {
    set sessions [read_sessions]
    if {[stopped_sessions clock_pin_slew $sessions]} {
        return 1
    }

    set failed 0
    set worst {}
    set over {}
    set shown {}
    dict for {session lines} $sessions {
        set limits 0
        foreach line $lines {
            set values [lrange $line 1 end]
            switch [lindex $line 0] {
                limit {
                    incr limits
                }
                unlimited {
                    if {[lindex $values 0] > 0} {
                        puts "  $session: [lindex $values 0] clock pins whose clock has no clock-path limit in the SDC"
                        set failed 1
                    }
                }
                level {
                    lassign $values level slew limit failing name
                    if {$slew eq "none"} {
                        continue
                    }
                    puts [format "  %-9s %-11s worst %6.1f ps of %5.1f at %s" $session $level $slew $limit $name]
                    set excess [expr {$slew - $limit}]
                    if {![dict exists $worst $level] || $excess > [lindex [dict get $worst $level] 0]} {
                        dict set worst $level [list $excess "[ps $slew] ps of [ps $limit] at $session, $name"]
                    }
                    if {![dict exists $over $level] || $failing > [dict get $over $level]} {
                        dict set over $level $failing
                    }
                }
                over {
                    lassign $values level slew limit name
                    if {[dict incr shown $level] <= 5} {
                        puts "    over the SDC's clock-path limit: $name [ps $slew] ps at $session"
                    }
                }
            }
        }
        if {!$limits} {
            puts "  $session: the SDC sets no clock-path transition limit"
            set failed 1
        }
    }

    # A session without limits fails every level; one level's pins over
    # the limit fail that level and the check.
    set session_failed $failed
    foreach level $::levels {
        if {![dict exists $worst $level]} {
            puts "clock_pin_slew$::suffix $level: FAIL no clock pin found"
            set failed 1
            continue
        }
        set count [expr {[dict exists $over $level] ? [dict get $over $level] : 0}]
        set verdict [expr {$count || $session_failed ? "FAIL" : "PASS"}]
        if {$count} {
            set failed 1
        }
        puts "clock_pin_slew$::suffix $level: $verdict worst [lindex [dict get $worst $level] 1], $count pins over in the worst session"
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

# Limits as read
# The constraints are written back out as OpenSTA holds them, so that any
# way of setting the limit in the SDC is seen.
set written [file rootname $report].sdc
write_sdc -no_timestamp $written
set limits {}
set stream [open $written]
foreach line [split [read $stream] \n] {
    if {![regexp {^set_max_transition\s+(.*)-clock_path\s+(.*)$} $line -> before after]} {
        continue
    }
    if {![regexp {^(?:-(?:rise|fall)\s+)?([-0-9.eE]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $after -> value names]} {
        session_error "can't read '$line'"
    }
    foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}
close $stream
dict for {name value} $limits {
    result limit $name [ps $value]
}

# Clock network
# Every cell pin that a clock reaches as a clock: tree buffers and
# inverters, clock gates, and the clock pins of registers and SRAMs. The
# pins' is_clock property marks only the last of these.
set worst {}
set over {}
set unlimited 0
set count 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        continue
    }
    incr count
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]

    # A pin that several clocks reach is held to the tightest limit.
    set limit ""
    foreach clock $clocks {
        set clock_name [get_full_name $clock]
        if {![dict exists $limits $clock_name]} {
            set limit ""
            break
        }
        set value [dict get $limits $clock_name]
        if {$limit eq "" || $value < $limit} {
            set limit $value
        }
    }
    if {$limit eq ""} {
        if {[incr unlimited] <= 10} {
            result no_limit $name
        }
        continue
    }

    set level [level_of $name]
    set excess [expr {$slew - $limit}]
    if {![dict exists $worst $level] || $excess > [lindex [dict get $worst $level] 0]} {
        dict set worst $level [list $excess $slew $limit $name]
    }
    if {$excess > 0} {
        dict lappend over $level [list $excess $slew $limit $name]
    }
}
result pins $count
result unlimited $unlimited

foreach level $levels {
    if {![dict exists $worst $level]} {
        result level $level none
        continue
    }
    lassign [dict get $worst $level] excess slew limit name
    set failing [expr {[dict exists $over $level] ? [llength [dict get $over $level]] : 0}]
    result level $level [ps $slew] [ps $limit] $failing $name
}

# The twenty pins furthest over in each level
dict for {level entries} $over {
    foreach entry [lrange [lsort -real -decreasing -index 0 $entries] 0 19] {
        lassign $entry excess slew limit name
        result over $level [ps $slew] [ps $limit] $name
    }
}

close $results
exit 0
