# ==========================================================================
# flat_timing.tcl  slack of all levels timed flat
# ==========================================================================

source scripts/flat_design.tcl

# Setup is judged at SS and hold at FF. The other side is reported.
set judged [dict get {SS max FF min TT max} $corner]
set names  {max setup min hold}

# ==========================================================================
# Annotation
# ==========================================================================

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
set section ""
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        continue
    }
    if {$section ne "" && [regexp {^\s+(\S+)$} $line -> driver]} {
        if {[load_count $driver] > 0} {
            lappend unannotated "$section $driver"
        } else {
            incr unloaded
        }
    }
}
result unannotated [llength $unannotated]
result unloaded_unannotated $unloaded
foreach entry [lrange $unannotated 0 19] {
    result unannotated_driver $entry
}

# ==========================================================================
# Slack
# ==========================================================================

foreach side {max min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    result [dict get $names $side] [ps $worst] [ps $total] $failing [expr {$side eq $judged}]
}

# Worst endpoint slack inside each instance, to compare with the
# partitions' own sign-off runs.
set region_pins {}
foreach pin [sta::endpoints] {
    dict lappend region_pins [instance_of [get_full_name $pin]] $pin
}
dict for {region pins} $region_pins {
    foreach side {max min} {
        set ends [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
        set worst ""
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst ne ""} {
            result region $region [dict get $names $side] [ps $worst]
        }
    }
}

# ==========================================================================
# Paths across a partition boundary
# ==========================================================================

set boundary [boundary_pins]

proc crossed {end} {
    set crossed {}
    foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        set instance [instance_of $name]
        if {[lindex $crossed end] ne $instance} {
            lappend crossed $instance
        }
    }
    return [join $crossed ">"]
}

set paths_file [file rootname $report].paths
foreach side {max min} {
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 9] {
        result crossing [dict get $names $side] [ps [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
            [crossed $end]
    }
    report_checks -through $boundary -path_delay $side -group_path_count 3 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
}

close $results
exit 0
