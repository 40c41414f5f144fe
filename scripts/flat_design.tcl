# ==========================================================================
# flat_design.tcl  flat session and result files of the timing checks
# ==========================================================================

set top    bressay_ste
set levels {ste_tile ste_xbar bressay_ste}
set suffix [expr {[info exists ::env(OWN_SUFFIX)] ? $::env(OWN_SUFFIX) : ""}]

proc ps {value} {
    format %.1f $value
}

# ==========================================================================
# Result files
# ==========================================================================

# A session writes its results one per line as 'key value...'. The make
# rule then runs the same script in tclsh, which reads every session's
# file and prints the verdicts.
proc result {args} {
    puts $::results [join $args " "]
    flush $::results
}

# {session {line...}} for the sessions that TIMING_SUMMARY names. A
# session that stopped leaves an error line, which every check fails on.
proc read_sessions {} {
    set folder [lindex $::env(TIMING_SUMMARY) 0]
    set sessions {}
    foreach session [lrange $::env(TIMING_SUMMARY) 1 end] {
        set file $folder/$session.txt
        if {![file readable $file]} {
            dict set sessions $session [list [list error missing $file]]
            continue
        }
        set stream [open $file]
        set lines {}
        foreach line [split [string trim [read $stream]] \n] {
            lappend lines [regexp -all -inline {\S+} $line]
        }
        close $stream
        dict set sessions $session $lines
    }
    return $sessions
}

# Prints one failing line per level when a session stopped, and returns 1.
proc stopped_sessions {key sessions} {
    set stopped {}
    dict for {session lines} $sessions {
        foreach line $lines {
            if {[lindex $line 0] eq "error"} {
                puts "  $session: [join [lrange $line 1 end]]"
                if {$session ni $stopped} {
                    lappend stopped $session
                }
            }
        }
    }
    if {![llength $stopped]} {
        return 0
    }
    foreach level $::levels {
        puts "$key$::suffix $level: FAIL sessions could not run: [join $stopped {, }]"
    }
    return 1
}

# ==========================================================================
# Flat session
# ==========================================================================

# The environment names the data and the session: TIMING_DATA holds
# LEVEL/layout/final.v and LEVEL/parasitics/CORNER.spef for every level.
proc load_flat_design {} {
    global top levels data corner mode sdc report results partitions
    set data    $::env(TIMING_DATA)
    set corner  $::env(CORNER)
    set mode    $::env(MODE)
    set sdc     $::env(SDC)
    set report  $::env(REPORT)
    set kit     build/kit

    file mkdir [file dirname $report]
    set results [open $report w]

    # Views
    suppress_msg 1212
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        foreach vt {RVT LVT SLVT} {
            read_liberty $kit/asap7sc7p5t_${family}_${vt}_${corner}.lib
        }
    }

    # The SRAMs have one typical view, which the constraints derate.
    read_liberty $kit/fakeram_256x128.lib
    read_liberty $kit/fakeram7_256x32.lib

    # Netlists
    # No partition Liberty is read, so each partition instance links to
    # its own netlist and is timed as logic.
    foreach level $levels {
        require_file $data/$level/layout/final.v
        read_verilog $data/$level/layout/final.v
    }
    link_design $top

    set partitions {}
    foreach cell [get_cells *] {
        if {![get_property $cell is_hierarchical]} {
            continue
        }
        set instance [get_full_name $cell]
        if {![llength [get_cells -quiet $instance/*]]} {
            session_error "$instance links to an empty module"
        }
        dict set partitions $instance [get_property $cell ref_name]
    }
    if {![dict size $partitions]} {
        session_error "$top links no partition instance"
    }

    # Parasitics
    read_parasitics $data/$top/parasitics/$corner.spef
    dict for {instance level} $partitions {
        read_parasitics $data/$level/parasitics/$corner.spef $instance
    }

    # Constraints
    # Sign-off reads the SDC with the tree built, so that its helper
    # propagates every clock and budgets the ports from the mean arrival.
    set ::clock_tree_built 1
    require_file $sdc
    read_sdc $sdc
}

proc session_error {message} {
    puts "ERROR: $message"
    result error $message
    exit 2
}

proc require_file {path} {
    if {![file readable $path]} {
        session_error "missing $path"
    }
}

proc read_parasitics {file {path ""}} {
    require_file $file
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    if {$path eq ""} {
        read_spef $file
    } else {
        read_spef -path $path $file
    }
    sta::set_path_divider /
}

# ==========================================================================
# Queries
# ==========================================================================

proc instance_of {name} {
    dict for {instance level} $::partitions {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return $::top
}

proc level_of {name} {
    set instance [instance_of $name]
    if {$instance eq $::top} {
        return $::top
    }
    return [dict get $::partitions $instance]
}

# Boundary pins and ports that carry a clock. OpenSTA crashes when asked
# about a hierarchical pin or a port, so the cells' pins on the same net
# are asked which clocks reach them.
proc carries_clock {pin} {
    foreach leaf [get_fanout -from $pin -flat -pin_levels 1] {
        if {[get_property $leaf is_hierarchical] || [get_property $leaf is_port]} {
            continue
        }
        if {[llength [get_property $leaf clocks]]} {
            return 1
        }
    }
    return 0
}

# Pins of a partition instance, clocks left out.
proc boundary_pins {instance} {
    set pins {}
    foreach pin [get_pins $instance/*] {
        if {![carries_clock $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc capture {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}
