# ==========================================================================
# eco_compare.tcl  endpoints whose logic the ECO changes
# ==========================================================================

yosys -import

set out $::env(LEVEL_DIR)
set kit $::env(KIT_DIR)
source flow/eco_tables.tcl

read_table frozen $out/frozen.netlist
read_table eco $out/eco.netlist
log "eco_compare: [match_register_names] registers take their frozen names"
set before [endpoints frozen]
set after [endpoints eco]

# ==========================================================================
# Endpoints by name
# ==========================================================================

# Synthesis of the patched RTL maps much unchanged logic to other cells,
# so the endpoints whose cells differ are proved below, and only those
# whose function differs count as changed.
set added {}
set removed {}
set candidates {}
dict for {endpoint value} $after {
    if {![dict exists $before $endpoint]} {
        lappend added $endpoint
    } elseif {[lindex [dict get $before $endpoint] 1] != [lindex $value 1]} {
        lappend candidates $endpoint
    }
}
dict for {endpoint value} $before {
    if {![dict exists $after $endpoint]} {
        lappend removed $endpoint
    }
}

# ==========================================================================
# Nets of the new cones that the frozen logic already computes
# ==========================================================================

# Nets of the new cones whose cells the frozen netlist lacks are simulated
# on 512 random patterns, with the same values at the leaves of both
# netlists. A net whose patterns equal those of a frozen net is a
# candidate for reuse, proved below like the endpoints.
set width 512
set mask [expr {(1 << $width) - 1}]
foreach family {AO OA SIMPLE INVBUF} {
    set channel [open $kit/asap7sc7p5t_${family}_RVT_SS.lib]
    set cell ""
    set pin ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            continue
        }
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function]} {
            set formula [string map {! ~ * & + |} $function]
            regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $formula {$value(\1)} formula
            set functions($cell,$pin) "(($formula) & $mask)"
        }
    }
    close $channel
}

proc leaf_pattern {key} {
    global width leaf_patterns mask
    if {![info exists leaf_patterns($key)]} {
        switch -- $key {
            high {set leaf_patterns($key) $mask}
            low {set leaf_patterns($key) 0}
            default {
                set pattern 0
                for {set i 0} {$i < $width} {incr i 31} {
                    set pattern [expr {($pattern << 31) | int(rand() * 2147483648)}]
                }
                set leaf_patterns($key) [expr {$pattern & $mask}]
            }
        }
    }
    return $leaf_patterns($key)
}

proc net_pattern {side net} {
    upvar #0 ${side}_pattern patterns ${side}_driver driver ${side}_master master ${side}_inputs inputs
    global functions
    if {[info exists patterns($net)]} {
        return $patterns($net)
    }
    if {![info exists driver($net)]} {
        set result [leaf_pattern open]
    } else {
        lassign $driver($net) inst pin
        if {$inst eq ""} {
            set result [leaf_pattern [list port $pin]]
        } else {
            set kind [cell_kind $master($inst)]
            switch $kind {
                register {set result [leaf_pattern [list state $inst $pin]]}
                high - low {set result [leaf_pattern $kind]}
                buffer {set result [net_pattern $side [lindex $inputs($inst) 0 1]]}
                default {
                    foreach input $inputs($inst) {
                        set value([lindex $input 0]) [net_pattern $side [lindex $input 1]]
                    }
                    set result [expr $functions($master($inst),$pin)]
                }
            }
        }
    }
    set patterns($net) $result
    return $result
}

expr {srand(1)}
set frozen_by_pattern {}
foreach net [array names frozen_driver] {
    set inst [lindex $frozen_driver($net) 0]
    if {$inst eq "" || [cell_kind $frozen_master($inst)] ne "logic"} {
        continue
    }
    set pattern [net_pattern frozen $net]
    if {$pattern != 0 && $pattern != $mask && ![dict exists $frozen_by_pattern $pattern]} {
        dict set frozen_by_pattern $pattern $net
    }
}
set frozen_ids {}
foreach net [array names frozen_driver] {
    dict set frozen_ids [net_id frozen $net] 1
}
set new_endpoints [concat $added $candidates]
set matches {}
foreach inst [cone_cells eco [lmap endpoint $new_endpoints {lindex [dict get $after $endpoint] 0}]] {
    foreach output $eco_outputs($inst) {
        set net [lindex $output 1]
        if {[dict exists $frozen_ids [net_id eco $net]]} {
            continue
        }
        set pattern [net_pattern eco $net]
        if {[dict exists $frozen_by_pattern $pattern]} {
            dict set matches $net [dict get $frozen_by_pattern $pattern]
        }
    }
}

# ==========================================================================
# Cones of the candidates
# ==========================================================================

# Each side's cones become a module whose inputs are the registers and
# ports at their leaves and whose outputs are the candidate endpoints and
# nets. Leaves and outputs get the same names in both modules.
proc port_name {key} {
    if {![info exists ::port_names($key)]} {
        set ::port_names($key) "port_[array size ::port_names]"
    }
    return $::port_names($key)
}

proc write_cones {side module outputs_by_name} {
    upvar #0 ${side}_master master ${side}_inputs inputs ${side}_outputs outputs
    set cells [cone_cells $side [dict values $outputs_by_name]]
    set local {}
    foreach inst $cells {
        foreach output $outputs($inst) {
            dict set local [lindex $output 1] "${module}_net_[dict size $local]"
        }
    }
    set body {}
    set index 0
    foreach inst $cells {
        set connections {}
        foreach pin [concat $inputs($inst) $outputs($inst)] {
            lassign $pin name net
            if {[dict exists $local $net]} {
                lappend connections ".$name\([dict get $local $net]\)"
            } else {
                lappend connections ".$name\([port_name [list leaf [net_id $side $net]]]\)"
            }
        }
        lappend body "  $master($inst) ${module}_cell_[incr index] ([join $connections {, }]);"
    }
    dict for {name net} $outputs_by_name {
        if {[dict exists $local $net]} {
            lappend body "  assign $name = [dict get $local $net];"
        } else {
            lappend body "  assign $name = [port_name [list leaf [net_id $side $net]]];"
        }
    }
    return $body
}

set gold_outputs {}
set gate_outputs {}
foreach endpoint $candidates {
    set name [port_name [list endpoint $endpoint]]
    dict set gold_outputs $name [lindex [dict get $before $endpoint] 0]
    dict set gate_outputs $name [lindex [dict get $after $endpoint] 0]
}
dict for {net frozen_net} $matches {
    set name [port_name [list match $net]]
    dict set gold_outputs $name $frozen_net
    dict set gate_outputs $name $net
}
set gold_body [write_cones frozen gold $gold_outputs]
set gate_body [write_cones eco gate $gate_outputs]
set outputs [dict keys $gold_outputs]
set leaves {}
foreach {key name} [array get port_names] {
    if {[lindex $key 0] eq "leaf"} {
        lappend leaves $name
    }
}
set channel [open $out/eco_cones.v w]
foreach {module body} [list gold $gold_body gate $gate_body] {
    puts $channel "module $module ([join [concat $leaves $outputs] {, }]);"
    foreach name $leaves {
        puts $channel "  input $name;"
    }
    foreach name $outputs {
        puts $channel "  output $name;"
    }
    puts $channel [join $body \n]
    puts $channel "endmodule"
}
close $channel

# ==========================================================================
# Proof
# ==========================================================================

foreach family {AO OA SIMPLE INVBUF} {
    read_liberty -ignore_miss_func $kit/asap7sc7p5t_${family}_RVT_SS.lib
}
read_verilog $out/eco_cones.v
hierarchy -check
flatten gold gate
design -save cones
equiv_make gold gate equiv
equiv_simple equiv
tee -q -o $out/reports/eco_equiv.txt equiv_status equiv

set unproven {}
set channel [open $out/reports/eco_equiv.txt]
foreach {match name} [regexp -all -inline {Unproven \$equiv \S+: \\?(port_\d+)_gold} [read $channel]] {
    dict set unproven $name 1
}
close $channel

# equiv_simple leaves some deep cones of equal logic unproven, such as the
# hit compare behind the ECC correction. Those whose patterns agree are
# proved again on a miter of the whole cones, one at a time.
design -load cones
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
set proved 0
foreach name [dict keys $unproven] {
    if {[net_pattern frozen [dict get $gold_outputs $name]] != [net_pattern eco [dict get $gate_outputs $name]]} {
        continue
    }
    tee -q -o $out/reports/eco_sat.txt sat -prove gold_$name gate_$name -timeout 120 miter
    set channel [open $out/reports/eco_sat.txt]
    set result [read $channel]
    close $channel
    if {[string match "*no model found: SUCCESS!*" $result]} {
        dict unset unproven $name
        incr proved
    }
}
log "eco_compare: $proved of the unproven outputs proved on the miter"

# ==========================================================================
# Changes
# ==========================================================================

set changed {}
foreach endpoint $candidates {
    if {[dict exists $unproven [port_name [list endpoint $endpoint]]]} {
        lappend changed $endpoint
    }
}
set reused {}
dict for {net frozen_net} $matches {
    if {![dict exists $unproven [port_name [list match $net]]]} {
        dict set reused $net $frozen_net
    }
}
set channel [open $out/eco_changes.txt w]
foreach {word list} [list added $added removed $removed changed $changed] {
    foreach endpoint [lsort $list] {
        puts $channel [join [list $word {*}$endpoint] \t]
    }
}
dict for {net frozen_net} $reused {
    puts $channel [join [list same $net $frozen_net] \t]
}
close $channel
log "eco_compare: [llength $added] endpoints added, [llength $removed] removed, [llength $changed] of [llength $candidates] with other cells changed, [dict size $reused] of [dict size $matches] nets of the new cones found in the frozen logic"
