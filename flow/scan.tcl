# ==========================================================================
# scan.tcl  scan flop swap and chain stitching by location
# ==========================================================================

# SDFH has the same QN as DFFHQN when SE is low. The kit's flop has no Q,
# so every chain inverts at each stage.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr count
    }
    utl::info FLW 10 "Swapped $count flops to scan flops."
}

# The clock port behind a register's clock pin, through clock gates and
# buffers.
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# A snake over bands of rows keeps each link short.
proc order_by_location {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 $keyed] {
        lappend ordered $item
    }
    set result {}
    foreach item [lsort -integer -index 0 $ordered] {
        lappend result [lindex $item 2]
    }
    return $result
}

# A synchronizer's first stage may sit inside a chain but never at its end,
# where its capture of an asynchronous pin would reach a scan port.
proc keep_synchronizer_off_ends {chain} {
    foreach end {0 end} {
        if {[llength $chain] < 3} {
            break
        }
        set name [[lindex $chain $end] getName]
        if {[string match *first_stage* $name]} {
            set inner [expr {$end eq "0" ? 1 : [llength $chain] - 2}]
            set first [lindex $chain $end]
            lset chain $end [lindex $chain $inner]
            lset chain $inner $first
        }
    }
    return $chain
}

# The RTL ties every scan output low, through a buffer that insbuf added.
# The tie goes too once nothing else reads it.
proc remove_tie_driver {out_net} {
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set input_net ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set input_net [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
        if {$input_net eq "" || $input_net eq "NULL"} {
            continue
        }
        set loads 0
        foreach other [$input_net getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$input_net getBTerms]] == 0} {
            remove_tie_driver $input_net
            odb::dbNet_destroy $input_net
        }
    }
}

proc connect_chain {index chain} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set out_net [$scan_out getNet]
    remove_tie_driver $out_net

    set previous [$scan_in getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_net"]
        }
        set previous [$output getNet]
    }

    # The port gets its own buffer, so the last flop's load stays small.
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
}

# Chains 0 and 1 of a partition split its flops into a west and an east
# half. The top keeps one chain for each clock.
proc stitch_scan_chains {chain_clocks} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set band [expr {10 * [$site getHeight]}]

    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
        }
    }

    set chains {}
    set by_clock {}
    dict for {index clock} $chain_clocks {
        dict lappend by_clock $clock $index
    }
    dict for {clock indices} $by_clock {
        set members [dict get $flops $clock]
        set keyed {}
        foreach inst $members {
            lappend keyed [list [lindex [$inst getLocation] 0] $inst]
        }
        set members {}
        foreach item [lsort -integer -index 0 $keyed] {
            lappend members [lindex $item 1]
        }
        set parts [llength $indices]
        set size [expr {([llength $members] + $parts - 1) / $parts}]
        set part 0
        foreach index $indices {
            set slice [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            dict set chains $index [keep_synchronizer_off_ends [order_by_location $slice $band]]
            incr part
        }
    }

    set report [open $::out/reports/scan_chains.txt w]
    dict for {index chain} $chains {
        connect_chain $index $chain
        puts $report "chain $index [dict get $chain_clocks $index] [llength $chain]"
        foreach inst $chain {
            puts $report "  [$inst getName]"
        }
    }
    close $report
    utl::info FLW 11 "Stitched [dict size $chains] scan chains."
}
