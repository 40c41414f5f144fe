# ==========================================================================
# clock_pin_slew.tcl  clock-network slew against the SDC's clock-path limit
# ==========================================================================

source scripts/flat_design.tcl

# ==========================================================================
# Limits as read
# ==========================================================================

# The limit is taken from the constraints as OpenSTA holds them, written
# back out, so that any way of setting it in the SDC is seen.
set written [file rootname $report].sdc
write_sdc -no_timestamp $written
set limits {}
set stream [open $written]
foreach line [split [read $stream] \n] {
    if {![regexp {^set_max_transition\s+(.*)-clock_path\s+(.*)$} $line -> before after]} {
        continue
    }
    if {![regexp {^(?:-(?:rise|fall)\s+)?([-0-9.eE]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $after -> value names]} {
        puts "ERROR: can't read '$line'"
        exit 2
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

# ==========================================================================
# Clock network
# ==========================================================================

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
        incr unlimited
        if {$unlimited <= 10} {
            result no_limit $name
        }
        continue
    }
    set level [level_of $name]
    if {![dict exists $worst $level] || $slew - $limit > [lindex [dict get $worst $level] 0] - [lindex [dict get $worst $level] 1]} {
        dict set worst $level [list $slew $limit $name]
    }
    if {$slew > $limit} {
        dict lappend over $level [list $slew $limit $name]
    }
}
result pins $count
result unlimited $unlimited

foreach level $levels {
    if {![dict exists $worst $level]} {
        result level $level none
        continue
    }
    lassign [dict get $worst $level] slew limit name
    set failing [expr {[dict exists $over $level] ? [llength [dict get $over $level]] : 0}]
    result level $level [ps $slew] [ps $limit] $failing $name
}

# The twenty pins furthest over in each level.
dict for {level entries} $over {
    set ranked [lsort -real -decreasing -index 0 [lmap entry $entries {
        list [expr {[lindex $entry 0] - [lindex $entry 1]}] {*}$entry
    }]]
    foreach entry [lrange $ranked 0 19] {
        lassign $entry excess slew limit name
        result over $level [ps $slew] [ps $limit] $name
    }
}

close $results
exit 0
