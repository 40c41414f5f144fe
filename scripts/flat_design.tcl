# ==========================================================================
# flat_design.tcl  loads all levels flat for one corner and mode
# ==========================================================================

# Read by flat_timing.tcl, clock_pin_slew.tcl and port_register_skew.tcl
# in sta. The environment names the data and the session:
#   TIMING_DATA  folder with LEVEL/layout/final.v and LEVEL/parasitics/CORNER.spef
#   CORNER       SS, TT or FF
#   MODE         func or shift
#   SDC          the top's constraints for that mode
#   REPORT       file that takes the session's results

set top     bressay_ste
set data    $::env(TIMING_DATA)
set corner  $::env(CORNER)
set mode    $::env(MODE)
set sdc     $::env(SDC)
set report  $::env(REPORT)
set kit     build/kit

file mkdir [file dirname $report]
set results [open $report w]

# Results are written one per line as 'key value...', so that the make
# rule can collect them across sessions.
proc result {args} {
    puts $::results [join $args " "]
    flush $::results
}

proc require_file {path} {
    if {![file readable $path]} {
        puts "ERROR: missing $path"
        exit 2
    }
}

proc ps {value} {
    format %.1f $value
}

# ==========================================================================
# Views and netlists
# ==========================================================================

suppress_msg 1212
foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
        read_liberty $kit/asap7sc7p5t_${family}_${vt}_${corner}.lib
    }
}

# The SRAMs have one typical view, which the constraints derate.
read_liberty $kit/fakeram_256x128.lib
read_liberty $kit/fakeram7_256x32.lib

# The partitions' netlists are read ahead of the top's, so that each
# partition instance links to its logic and never to a timing model.
set levels {ste_tile ste_xbar bressay_ste}
foreach level $levels {
    require_file $data/$level/layout/final.v
    read_verilog $data/$level/layout/final.v
}
link_design $top

# Partition instances are the top's cells that a netlist defines.
set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
        dict set partitions [get_full_name $cell] [get_property $cell ref_name]
    }
}
if {[dict size $partitions] == 0} {
    puts "ERROR: $top links no partition instance"
    exit 2
}

# ==========================================================================
# Parasitics
# ==========================================================================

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

read_parasitics $data/$top/parasitics/$corner.spef
dict for {instance level} $partitions {
    read_parasitics $data/$level/parasitics/$corner.spef $instance
}

# ==========================================================================
# Constraints
# ==========================================================================

# Sign-off reads the SDC with the tree built, so that its helper
# propagates every clock and budgets the ports from the mean arrival.
set ::clock_tree_built 1
require_file $sdc
read_sdc $sdc

# ==========================================================================
# Helpers for the checks
# ==========================================================================

# Level that holds an instance or pin, by its partition prefix.
proc level_of {name} {
    dict for {instance level} $::partitions {
        if {[string match $instance/* $name]} {
            return $level
        }
    }
    return $::top
}

proc instance_of {name} {
    dict for {instance level} $::partitions {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return $::top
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

# Hierarchical pins of every partition instance, clocks left out.
proc boundary_pins {} {
    set pins {}
    dict for {instance level} $::partitions {
        foreach pin [get_pins $instance/*] {
            if {![carries_clock $pin]} {
                lappend pins $pin
            }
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
