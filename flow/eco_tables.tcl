# ==========================================================================
# eco_tables.tcl  netlist tables and logic cones for the ECO
# ==========================================================================

# A table from eco_netlist.tcl, kept in the arrays SIDE_master (cell of
# each instance), SIDE_inputs and SIDE_outputs (its pins and nets, by pin
# name), SIDE_driver (instance and pin, or "" and port, of each net) and
# the list SIDE_ports (output ports and their nets).
proc read_table {side file} {
    upvar #0 ${side}_master master ${side}_inputs inputs ${side}_outputs outputs
    upvar #0 ${side}_driver driver ${side}_ports ports
    set ports {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            port {
                lassign $fields - name direction net
                if {$direction eq "INPUT"} {
                    set driver($net) [list "" $name]
                } else {
                    lappend ports $name $net
                }
            }
            inst {
                set master([lindex $fields 1]) [lindex $fields 2]
                set inputs([lindex $fields 1]) {}
                set outputs([lindex $fields 1]) {}
            }
            pin {
                lassign $fields - inst pin direction net
                if {$direction eq "OUTPUT"} {
                    set driver($net) [list $inst $pin]
                    lappend outputs($inst) [list $pin $net]
                } else {
                    lappend inputs($inst) [list $pin $net]
                }
            }
        }
    }
    close $channel
    foreach inst [array names inputs] {
        set inputs($inst) [lsort -index 0 $inputs($inst)]
    }
}

# A register that synthesis of the patched RTL maps to another flop type
# differs from its frozen name only in the type suffix. It takes the
# frozen name, so that its flop stays in the database and the logic behind
# its output keeps its number.
proc match_register_names {} {
    set frozen_bases {}
    foreach inst [array names ::frozen_master] {
        if {[cell_kind $::frozen_master($inst)] eq "register" && ![info exists ::eco_master($inst)]
            && [regsub {\$_[A-Z0-9_]+$} $inst {} base]} {
            dict lappend frozen_bases $base $inst
        }
    }
    set renamed 0
    foreach inst [array names ::eco_master] {
        if {[info exists ::frozen_master($inst)] || [cell_kind $::eco_master($inst)] ne "register"
            || ![regsub {\$_[A-Z0-9_]+$} $inst {} base] || ![dict exists $frozen_bases $base]
            || [llength [dict get $frozen_bases $base]] != 1} {
            continue
        }
        set name [lindex [dict get $frozen_bases $base] 0]
        foreach table {master inputs outputs} {
            set ::eco_${table}($name) [set ::eco_${table}($inst)]
            unset ::eco_${table}($inst)
        }
        foreach output $::eco_outputs($name) {
            set ::eco_driver([lindex $output 1]) [list $name [lindex $output 0]]
        }
        incr renamed
    }
    return $renamed
}

# Flops, SRAMs and clock gates hold state or a clock, and bound the cones.
proc cell_kind {master} {
    switch -glob $master {
        DFFHQN* - SDFH* - fakeram* - ICG* {return register}
        TIEHI* {return high}
        TIELO* {return low}
        BUF* {return buffer}
        default {return logic}
    }
}

proc intern {key} {
    if {![info exists ::function_keys($key)]} {
        set ::function_keys($key) [incr ::function_count]
    }
    return $::function_keys($key)
}

# A number for the logic that drives a net. Nets of either netlist get the
# same number when the same cells, whatever their drive, combine the same
# registers and ports in the same way. Buffers are looked through.
proc net_id {side net} {
    upvar #0 ${side}_id ids ${side}_driver driver ${side}_master master ${side}_inputs inputs
    if {[info exists ids($net)]} {
        return $ids($net)
    }
    if {![info exists driver($net)]} {
        set id [intern open]
    } else {
        lassign $driver($net) inst pin
        if {$inst eq ""} {
            set id [intern [list port $pin]]
        } else {
            set kind [cell_kind $master($inst)]
            switch $kind {
                register {set id [intern [list state $inst $pin]]}
                high - low {set id [intern $kind]}
                buffer {set id [net_id $side [lindex $inputs($inst) 0 1]]}
                default {
                    regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master($inst) {} key
                    foreach input $inputs($inst) {
                        lappend key [lindex $input 0] [net_id $side [lindex $input 1]]
                    }
                    set id [intern $key]
                }
            }
        }
    }
    set ids($net) $id
    return $id
}

# Inputs of registers, SRAMs and clock gates, and the output ports, each
# with the number of the logic that drives it
proc endpoints {side} {
    upvar #0 ${side}_master master ${side}_inputs inputs ${side}_ports ports
    set result {}
    foreach inst [array names master] {
        if {[cell_kind $master($inst)] eq "register"} {
            foreach input $inputs($inst) {
                lassign $input pin net
                dict set result [list $inst $pin] [list $net [net_id $side $net]]
            }
        }
    }
    foreach {name net} $ports {
        dict set result [list "" $name] [list $net [net_id $side $net]]
    }
    return $result
}

# Logic cells behind a list of nets, up to registers and ports
proc cone_cells {side nets} {
    upvar #0 ${side}_driver driver ${side}_master master ${side}_inputs inputs
    set cells {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {![info exists driver($net)]} {
            continue
        }
        set inst [lindex $driver($net) 0]
        if {$inst eq "" || [dict exists $cells $inst] || [cell_kind $master($inst)] eq "register"} {
            continue
        }
        dict set cells $inst 1
        foreach input $inputs($inst) {
            lappend nets [lindex $input 1]
        }
    }
    return [dict keys $cells]
}
