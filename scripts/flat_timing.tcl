# ==========================================================================
# flat_timing.tcl  slack of all levels timed flat
# ==========================================================================

source scripts/flat_design.tcl

# Setup and hold are judged at both corners.
set side_name {max setup min hold}

# ==========================================================================
# Verdicts over the sessions
# ==========================================================================

proc summarize {} {
    set sessions [read_sessions]
    if {[stopped_sessions flat_timing $sessions]} {
        return 1
    }

    set unannotated 0
    set shown {}
    set worst {}
    dict for {session lines} $sessions {
        set corner [lindex [split $session _] end]
        set crossing_shown {}
        foreach line $lines {
            set values [lrange $line 1 end]
            switch [lindex $line 0] {
                unannotated {
                    set count [lindex $values 0]
                    set unannotated [expr {max($unannotated, $count)}]
                    if {$count > 0} {
                        puts [format "  %-9s %d loaded nets without parasitics" $session $count]
                    }
                }
                unannotated_driver {
                    lassign $values kind driver
                    if {[llength $shown] < 10 && $driver ni $shown} {
                        lappend shown $driver
                        puts "    [expr {$kind eq "partial" ? "partly without" : "without"}] parasitics: $driver"
                    }
                }
                setup - hold {
                    lassign $values slack total failing
                    puts [format "  %-9s %-5s WNS %8.1f ps  TNS %11.1f ps  %6d failing endpoints" \
                        $session [lindex $line 0] $slack $total $failing]
                }
                region {
                    lassign $values instance side slack
                    set level [expr {[string match u_tile* $instance] ? "ste_tile" :
                        [string match u_xbar* $instance] ? "ste_xbar" : $::top}]
                    set key "$side $corner"
                    if {![dict exists $worst $level $key] || $slack < [lindex [dict get $worst $level $key] 0]} {
                        dict set worst $level $key [list $slack "$instance $session"]
                    }
                }
                crossing {
                    lassign $values side slack start end crossed
                    if {$side ni $crossing_shown} {
                        lappend crossing_shown $side
                        puts [format "  %-9s worst %s across a boundary %.1f ps, %s, %s to %s" \
                            $session $side $slack $crossed $start $end]
                    }
                }
            }
        }
    }

    set failed 0
    foreach level $::levels {
        set verdict PASS
        set text {}
        foreach side {setup hold} {
            foreach corner {SS FF} {
                if {![dict exists $worst $level "$side $corner"]} {
                    set verdict FAIL
                    lappend text "$side $corner not timed"
                    continue
                }
                lassign [dict get $worst $level "$side $corner"] slack where
                if {$slack < 0} {
                    set verdict FAIL
                }
                lappend text "$side $corner [ps $slack] ps ($where)"
            }
        }
        if {$level eq $::top} {
            lappend text "$unannotated loaded nets unannotated"
            if {$unannotated > 0} {
                set verdict FAIL
            }
        }
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        puts "flat_timing$::suffix $level: $verdict [join $text {, }]"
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

# Annotation
# A driver without parasitics counts only where its net has a load. The
# fanout one pin level down lists the driver itself and its loads.
proc load_count {name} {
    set driver [get_ports -quiet $name]
    if {![llength $driver]} {
        set driver [get_pins $name]
    }
    return [expr {[llength [get_fanout -from $driver -flat -pin_levels 1]] - 1}]
}

set text [capture {report_parasitic_annotation -report_unannotated}]
set unannotated {}
set unloaded 0
set kind ""
foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        set kind [expr {$section eq "unannotated" ? "none" : "partial"}]
        continue
    }
    if {$kind ne "" && [regexp {^\s+(\S+)$} $line -> driver]} {
        if {[load_count $driver] > 0} {
            lappend unannotated [list $kind $driver]
        } else {
            incr unloaded
        }
    }
}
result unannotated [llength $unannotated]
result unloaded_unannotated $unloaded
foreach entry [lrange $unannotated 0 19] {
    result unannotated_driver {*}$entry
}

# Slack
foreach side {max min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    result [dict get $side_name $side] [ps $worst] [ps $total] $failing
}

# Worst endpoint slack inside each instance, to compare with the
# partitions' own sign-off runs.
set region_pins {}
foreach pin [sta::endpoints] {
    dict lappend region_pins [instance_of [get_full_name $pin]] $pin
}
dict for {region pins} $region_pins {
    foreach side {max min} {
        set worst ""
        foreach end [find_timing_paths -to $pins -path_delay $side -group_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst ne ""} {
            result region $region [dict get $side_name $side] [ps $worst]
        }
    }
}

# Paths across a partition boundary
proc crossed {end} {
    set crossed {}
    foreach point [get_property $end points] {
        set instance [instance_of [get_full_name [get_property $point pin]]]
        if {[lindex $crossed end] ne $instance} {
            lappend crossed $instance
        }
    }
    return [join $crossed ">"]
}

set boundary {}
dict for {instance level} $partitions {
    lappend boundary {*}[boundary_pins $instance]
}
set paths_file [file rootname $report].paths
file delete $paths_file
foreach side {max min} {
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 9] {
        result crossing [dict get $side_name $side] [ps [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
            [crossed $end]
    }
    report_checks -through $boundary -path_delay $side -group_path_count 3 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
}

close $results
exit 0
