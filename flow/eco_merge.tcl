# ==========================================================================
# eco_merge.tcl  action word merge cells added to the routed tile
# ==========================================================================

source flow/setup.tcl
source flow/eco_tables.tcl
source flow/eco_steps.tcl
read_db $out/frozen.odb

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

read_table frozen $out/frozen.netlist
read_table eco $out/eco.netlist
utl::info FLW 104 "[match_register_names] registers take their frozen names."
set changes {added {} removed {} changed {}}
set channel [open $out/eco_changes.txt]
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] word first second
    if {$word eq "same"} {
        set same($first) $second
    } else {
        dict lappend changes $word [list $first $second]
    }
}
close $channel

set start [signatures]
set frozen_cells {}
set frozen_places {}
set frozen_list [open $out/frozen.cells w]
foreach inst [$block getInsts] {
    dict set frozen_cells [$inst getName] [[$inst getMaster] getName]
    dict set frozen_places [$inst getName] [$inst getLocation]
    puts $frozen_list [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]] \t]
}
close $frozen_list

# ==========================================================================
# Fillers
# ==========================================================================

# Filler and decap cells go, so that the new cells find free sites. The
# route stage places them again.
set removed_fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
        odb::dbInst_destroy $inst
        incr removed_fillers
    }
}
utl::info FLW 81 "$removed_fillers filler and decap cells removed."

# ==========================================================================
# New registers
# ==========================================================================

# Cells and nets that the ECO adds take the ECO netlist's names with the
# prefix eco_, and new flops the names of the registers that they hold.
proc eco_name {name} {
    regsub {^_?} $name eco_ name
    return $name
}

# New flops are scan flops from the start, swapped as scan.tcl swaps the
# frozen ones, and keep the names of the registers that they hold.
set scan_enable [$block findNet scan_en]
set new_flops {}
foreach endpoint [dict get $changes added] {
    lassign $endpoint name pin
    if {$name eq "" || [dict exists $new_flops $name]} {
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $eco_master($name) -> drive vt]} {
        utl::error FLW 82 "New register $name is a $eco_master($name), not a flop."
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach output $eco_outputs($name) {
        lassign $output pin net
        [$inst findITerm $pin] connect [odb::dbNet_create $block [eco_name $net]]
    }
    dict set new_flops $name $inst
}
utl::info FLW 83 "[dict size $new_flops] new flops."

# ==========================================================================
# Cones of the new and changed endpoints
# ==========================================================================

# A net of the ECO netlist maps to a net of the database when the same
# cells, or logic proved equal by eco_compare.tcl, drive a net of the
# frozen netlist whose driver is still in the database. Only logic that
# the frozen netlist lacks is copied.
foreach net [array names frozen_driver] {
    lassign $frozen_driver($net) inst pin
    if {$inst eq "" || [cell_kind $frozen_master($inst)] ne "logic"} {
        continue
    }
    set id [net_id frozen $net]
    if {![info exists reuse($id)] && [$block findInst $inst] ne "NULL"} {
        set reuse($id) [list $inst $pin]
    }
}

# Frozen logic behind a hold cell is not reused, and its function is
# copied from the registers instead. New cones that reused the frozen
# gates after entry_command_target[0] took the 267 ps of its two delay
# cells, which hold command_bank's scan input.
proc behind_hold_cell {inst} {
    global behind
    set name [$inst getName]
    if {[info exists behind($name)]} {
        return $behind($name)
    }
    set behind($name) 0
    set master [$inst getMaster]
    if {[string match HB* [$master getName]] || [string match hold* $name]} {
        set behind($name) 1
    } elseif {[cell_kind [$master getName]] ne "register" && ![$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach source [[$iterm getNet] getITerms] {
                if {[$source isOutputSignal] && [behind_hold_cell [$source getInst]]} {
                    set behind($name) 1
                }
            }
        }
    }
    return $behind($name)
}

# The net behind a port's input buffer or hold cell
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# A frozen net that fed a register's data pin is reused even behind a hold
# cell, because its paths into the registers were closed with that cell.
set register_data_nets {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm D]
    if {[cell_kind [[$inst getMaster] getName]] eq "register" && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set register_data_nets [[$iterm getNet] getName] 1
    }
}

# An inverter of the ECO netlist is copied rather than reused, so that the
# new logic reads a register at its output. The frozen inverters sit at
# the ends of the registers' fan-out trees, and the merge compare read
# entry_command_macro[1] through four buffers and an inverter, 340 ps
# after the flop.
proc reusable {inst pin {eco_inst ""}} {
    global block register_data_nets eco_master
    if {$eco_inst ne "" && [string match INV* $eco_master($eco_inst)]} {
        return 0
    }
    set inst [$block findInst $inst]
    return [expr {![behind_hold_cell $inst] || [dict exists $register_data_nets [[[$inst findITerm $pin] getNet] getName]]}]
}

set copied {}
proc database_net {net} {
    global block db reuse same resolved copied eco_driver eco_master eco_inputs eco_outputs frozen_driver
    if {[info exists resolved($net)]} {
        return $resolved($net)
    }
    if {![info exists eco_driver($net)]} {
        utl::error FLW 84 "Net $net of the ECO netlist has no driver."
    }
    lassign $eco_driver($net) inst pin
    set id [net_id eco $net]
    if {$inst eq ""} {
        set result [port_net $pin]
    } elseif {[cell_kind $eco_master($inst)] eq "register"} {
        set result [[[$block findInst $inst] findITerm $pin] getNet]
    } elseif {[cell_kind $eco_master($inst)] eq "buffer"} {
        set result [database_net [lindex $eco_inputs($inst) 0 1]]
    } elseif {[info exists reuse($id)] && [reusable {*}$reuse($id) $inst]} {
        lassign $reuse($id) driver driver_pin
        set result [[[$block findInst $driver] findITerm $driver_pin] getNet]
    } elseif {[info exists same($net)] && [$block findInst [lindex $frozen_driver($same($net)) 0]] ne "NULL"
              && [reusable {*}$frozen_driver($same($net)) $inst]} {
        lassign $frozen_driver($same($net)) driver driver_pin
        set result [[[$block findInst $driver] findITerm $driver_pin] getNet]
    } else {
        set cell [odb::dbInst_create $block [$db findMaster $eco_master($inst)] [eco_name $inst]]
        lappend copied $cell
        foreach output $eco_outputs($inst) {
            lassign $output output_pin output_net
            set created [odb::dbNet_create $block [eco_name $output_net]]
            [$cell findITerm $output_pin] connect $created
            set resolved($output_net) $created
        }
        foreach input $eco_inputs($inst) {
            [$cell findITerm [lindex $input 0]] connect [database_net [lindex $input 1]]
        }
        set result $resolved($net)
    }
    if {$result eq "NULL"} {
        utl::error FLW 85 "Net $net of the ECO netlist maps to no net of the database."
    }
    set resolved($net) $result
    return $result
}

# Each endpoint is moved to its new cone, and the net that it leaves is
# kept for the sweep.
set left_nets {}
set endpoint_count 0
foreach endpoint [concat [dict get $changes changed] [dict get $changes added]] {
    lassign $endpoint name pin
    if {$name eq ""} {
        utl::error FLW 86 "Output port $pin changes, which the ECO does not allow."
    }
    if {$pin eq "CLK"} {
        continue
    }
    set net [lindex [lsearch -index 0 -inline $eco_inputs($name) $pin] 1]
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend left_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect [database_net $net]
    incr endpoint_count
}
utl::info FLW 87 "$endpoint_count endpoints joined to their cones, [llength $copied] cells copied."

# ==========================================================================
# Sweep
# ==========================================================================

# Cells whose outputs nothing reads any more go, and the nets before them
# are looked at in turn. Only logic, buffers and delay cells are swept.
set swept {}
proc sweep {names} {
    global block swept
    while {[llength $names]} {
        set name [lindex $names end]
        set names [lrange $names 0 end-1]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set loads [llength [$net getBTerms]]
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {$loads > 0} {
            continue
        }
        foreach inst $drivers {
            if {[cell_kind [[$inst getMaster] getName]] eq "register" || [[$inst getMaster] isBlock]} {
                continue
            }
            set read 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                    set read 1
                }
            }
            if {$read} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend names [[$iterm getNet] getName]
                }
            }
            lappend swept [$inst getName]
            odb::dbInst_destroy $inst
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}
sweep $left_nets

# ==========================================================================
# Removed registers
# ==========================================================================

# A removed flop leaves its scan chain once the logic that it fed is
# swept: the pins that its output fed through the chain, directly or
# through hold buffers, take its scan input instead.
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDFH* $master]) || [string match scan_out_buffer_* [$inst getName]]} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set inputs 0
            foreach other [$output getITerms] {
                incr inputs [$other isInputSignal]
            }
            if {$inputs > 0 && [llength [chain_loads $output]] == $inputs} {
                lappend found $iterm
            }
        }
    }
    return $found
}

set removed_flops {}
foreach endpoint [dict get $changes removed] {
    set name [lindex $endpoint 0]
    if {$name eq "" || $name in $removed_flops} {
        continue
    }
    set inst [$block findInst $name]
    set scan_in [[$inst findITerm SI] getNet]
    foreach iterm [chain_loads [[$inst findITerm QN] getNet]] {
        $iterm disconnect
        $iterm connect $scan_in
    }
    lappend removed_flops $name
}

foreach name $removed_flops {
    set inst [$block findInst $name]
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1} {
                set loads [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]}]
                utl::error FLW 88 "Removed register $name still has loads on [$net getName]: $loads"
            }
            set output $net
        } else {
            lappend inputs [$net getName]
        }
    }
    lappend swept $name
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    sweep $inputs
}
utl::info FLW 89 "[llength $swept] cells swept, [llength $removed_flops] of them removed registers."

# ==========================================================================
# Placement
# ==========================================================================

# Each new cell goes to the spot that gives it the least wire on its nets
# of at most ten pins, and the sweep is repeated until the cells settle.
# Wider nets are left out, so that the selects of a whole word do not pull
# a bit's gates to the middle of the tile. The global placer in
# incremental mode diverged (GPL-0305) on the few hundred new cells.
set new_cells [concat [dict values $new_flops] $copied]
set is_new {}
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}

# The last flop of each chain drives its scan_out buffer beside it, whose
# path to the port the top times in the functional mode. New cells that
# the merge hangs on that flop's output take it through a buffer of their
# own, placed beside the flop, so that the net to the scan_out buffer
# keeps its frozen length and load. Without it, the last flop of chain 0,
# g_slot[0].bucket[7], also drove a merge gate 41 um away, and the tile's
# clk to scan_out[0] rose from 676 to 799 ps at SS, which the top missed
# by 38.0 ps at scan_out[2] (runs/release_1_0.rst, Run release_1_0).
set split_buffers {}
foreach buffer [$block getInsts] {
    if {![string match scan_out_buffer_* [$buffer getName]]} {
        continue
    }
    set net [[$buffer findITerm A] getNet]
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match SDFH* [[$driver getMaster] getName]] || [$driver findITerm A] eq "NULL"} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $is_new [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        continue
    }
    set index [llength $split_buffers]
    set split [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_scan_split_buffer_$index]
    set split_net [odb::dbNet_create $block eco_scan_split_net_$index]
    [$split findITerm A] connect $net
    [$split findITerm Y] connect $split_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $split_net
    }
    $split setLocation {*}[$driver getLocation]
    $split setPlacementStatus PLACED
    lappend split_buffers [list $split $driver]
    lappend new_cells $split
    dict set is_new [$split getName] 1
    utl::info FLW 111 "[llength $loads] new loads of [$driver getName], the last flop before [$buffer getName], take buffer [$split getName]."
}

# Areas with rows, the strip and the channels, each as x and y spans
set areas {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set span [list [$box xMin] [$box xMax]]
    if {[dict exists $areas $span]} {
        lassign [dict get $areas $span] y0 y1
        dict set areas $span [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set areas $span [list [$box yMin] [$box yMax]]
    }
}

proc legal_spot {x y} {
    global areas
    set best {}
    dict for {span range} $areas {
        lassign $span x0 x1
        lassign $range y0 y1
        set px [expr {min(max($x, $x0 + 500), $x1 - 500)}]
        set py [expr {min(max($y, $y0 + 135), $y1 - 135)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return [lrange $best 1 2]
}

set links {}
foreach inst $new_cells {
    set name [$inst getName]
    dict set links $name {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 10} {
            continue
        }
        set fixed {}
        set movable {}
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $is_new [$other_inst getName]]} {
                lappend movable [$other_inst getName]
            } else {
                lassign [$other getAvgXY] found ox oy
                if {$found} {
                    lappend fixed [list $ox $oy]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found bx by
            if {$found} {
                lappend fixed [list $bx $by]
            }
        }
        if {[llength $fixed] + [llength $movable] > 0} {
            dict lappend links $name [list $fixed $movable]
        }
    }
}

# The spot that gives a cell the least wire on its nets is, in each
# axis, the median of the ends of the spans of the other pins, one span
# for each net. At the mean instead, the gates of one bit sat halfway
# between its slots in one channel and its new action in the write
# buffer 130 um away, and were legalized into neither.
proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    return [expr {([lindex $sorted [expr {($count - 1) / 2}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Each spot is updated in place. Updated all at once from the spots of
# the previous sweep, a flop and the gate before it swapped places on
# every sweep and never settled.
set spot {}
for {set pass 0} {$pass < 60} {incr pass} {
    dict for {name nets} $links {
        set xs {}
        set ys {}
        foreach link $nets {
            lassign $link fixed movable
            set points $fixed
            foreach other $movable {
                if {[dict exists $spot $other]} {
                    lappend points [dict get $spot $other]
                }
            }
            if {[llength $points] == 0} {
                continue
            }
            set px [lmap point $points {lindex $point 0}]
            set py [lmap point $points {lindex $point 1}]
            lappend xs [tcl::mathfunc::min {*}$px] [tcl::mathfunc::max {*}$px]
            lappend ys [tcl::mathfunc::min {*}$py] [tcl::mathfunc::max {*}$py]
        }
        if {[llength $xs]} {
            dict set spot $name [legal_spot [expr {round([median $xs])}] [expr {round([median $ys])}]]
        }
    }
}

# A new cell that takes over a frozen register's data net goes beside
# that net's driver, so that the driver keeps its short wire and the new
# cell drives the registers in its place. The frozen merge drove the slots'
# flops with about 40 ps of slack, and with the new mux placed between its
# inputs it drove a long wire and missed by 134 ps.
set beside 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $register_data_nets [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] found x y
            dict set spot [$inst getName] [legal_spot $x $y]
            incr beside
            break
        }
    }
}
utl::info FLW 107 "$beside new cells placed beside the drivers of frozen register data nets."
foreach pair $split_buffers {
    lassign $pair split driver
    lassign [$driver getLocation] x y
    dict set spot [$split getName] [legal_spot $x $y]
}

set unlinked 0
foreach inst $new_cells {
    set name [$inst getName]
    if {![dict exists $spot $name]} {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {![dict exists $is_new $other_name]} {
                    lassign [$other getAvgXY] found ox oy
                    if {$found} {
                        lappend xs $ox
                        lappend ys $oy
                    }
                } elseif {[dict exists $spot $other_name]} {
                    lassign [dict get $spot $other_name] ox oy
                    lappend xs $ox
                    lappend ys $oy
                }
            }
        }
        if {[llength $xs] == 0} {
            utl::error FLW 105 "New cell $name has no placed neighbour."
        }
        dict set spot $name [legal_spot [expr {round([median $xs])}] [expr {round([median $ys])}]]
        incr unlinked
    }
    $inst setLocation {*}[dict get $spot $name]
    $inst setPlacementStatus PLACED
}
utl::info FLW 106 "[dict size $links] new cells placed by their short nets, $unlinked of them by all their nets."

# Frozen flops that the ECO netlist clocks from the same gate as a new flop
set by_clock {}
dict for {name inst} $new_flops {
    dict lappend by_clock [net_id eco [lindex [lsearch -index 0 -inline $eco_inputs($name) CLK] 1]] $inst
}
set siblings {}
foreach name [array names eco_master] {
    if {[dict exists $new_flops $name] || ![string match DFFHQN* $eco_master($name)] || [$block findInst $name] eq "NULL"} {
        continue
    }
    set id [net_id eco [lindex [lsearch -index 0 -inline $eco_inputs($name) CLK] 1]]
    if {[dict exists $by_clock $id]} {
        dict lappend siblings $id [$block findInst $name]
    }
}


# A new flop and the new gates that feed it alone are moved to the flop's
# spot before legalization, so that the legalizer keeps them together. From
# the global placer alone, the last two gates of one bit sat 85 um apart.
set movable {}
foreach inst $new_cells {
    dict set movable [$inst getName] 1
}
set grouped 0
dict for {name flop} $new_flops {
    lassign [$flop getLocation] fx fy
    set nets [list [[$flop findITerm D] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set loads [llength [$net getBTerms]]
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || $loads != 1 || ![dict exists $movable [$driver getName]] || [dict exists $new_flops [$driver getName]]} {
            continue
        }
        $driver setLocation $fx $fy
        incr grouped
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
}
utl::info FLW 98 "$grouped gates moved to the flops that they alone feed."

# The scan_out splits go first into the rows beside their flops, where
# frozen cells slide aside for them. The other new cells then go to the
# free sites nearest their spots, with every frozen cell and the splits
# locked. With the muxes beside frozen drivers and the cells that drive a
# flop's data pin also put first into the rows, setup at global route
# read -162.6 ps (TNS -8,402.6 ps) against -128.9 ps (TNS -4,298.0 ps)
# this way, and the first detailed route of the tile did not end, with
# 1 to 7 violations left after 43 passes (runs/eco.rst, Run eco_slide).
set order [lmap pair $split_buffers {[lindex $pair 0] getName}]
set later [lmap inst $new_cells {expr {[lsearch -exact $order [$inst getName]] < 0 ? [$inst getName] : [continue]}}]
utl::info FLW 114 "[llength $order] new cells placed first, [llength $later] last."
legalize_in_rows $order $frozen_places $later
set settled $frozen_cells
foreach name $order {
    dict set settled $name 1
}
legalize $settled

# Where the new cells went: in the channel of a pair of macros, or in the
# strip below them
set pairs {}
foreach inst [$block getInsts] {
    if {[regexp {g_bank\\?\[([01])\\?\]\.u_bank\.g_(action|entry)_macro} [$inst getName] -> bank kind]} {
        dict lappend pairs "bank $bank $kind" [$inst getBBox]
    }
}
set placed_in {}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set where "elsewhere"
    dict for {pair boxes} $pairs {
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        if {$x >= $x0 && $x < $x1} {
            set where [expr {$y >= $y0 ? "$pair channel" : "strip below the $pair macros"}]
        }
    }
    dict incr placed_in $where
}
dict for {where count} $placed_in {
    utl::info FLW 96 "$count new cells in the $where."
}

# A new flop takes the scan enable of the nearest frozen flop, from the
# tree that the flow buffered from scan_en. On the port's own net, the
# new flops' enable pins missed hold by up to 69 ps.
set enables {}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend enables [list {*}[$inst getLocation] [[$inst findITerm SE] getNet]]
    }
}
dict for {name inst} $new_flops {
    lassign [$inst getLocation] x y
    set nearest {}
    foreach enable $enables {
        lassign $enable ex ey net
        set distance [expr {abs($ex - $x) + abs($ey - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $net]
        }
    }
    [$inst findITerm SE] connect [lindex $nearest 1]
}

# ==========================================================================
# Clocks of the new flops
# ==========================================================================

# A new flop takes the gated clock of the frozen flops that the ECO
# netlist clocks from the same gate. One or two new flops join the leaf
# net of that gate's tree whose driver lies nearest them. Larger groups get a tree of their own
# under the gate's first buffer, one branch for each channel or part of
# the strip that holds new flops, and leaves for at most 12 flops along
# it. Groups split by size and spread alone hung some twenty buffers on
# the gate's first buffer.
set strip_top [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : 1e12}}]]
set macro_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set macro_spans [lsort -integer -index 0 $macro_spans]

proc clock_region {iterm} {
    global strip_top macro_spans units
    lassign [$iterm getAvgXY] found x y
    if {$y < $strip_top} {
        return "strip [expr {$x / (25 * $units)}]"
    }
    set region 0
    foreach span $macro_spans {
        if {$x >= [lindex $span 0]} {
            set region [lindex $span 1]
        }
    }
    return "channel $region"
}

# One buffer of the given master for a group of loads, fed from the feed
# net and placed at the centre of its group
proc clock_buffer {master feed group} {
    global block clock_buffers
    set index [llength $clock_buffers]
    set buffer [odb::dbInst_create $block $master eco_clock_buffer_$index]
    set net [odb::dbNet_create $block eco_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2)}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
    return $buffer
}

proc clock_tree {master feed loads} {
    set regions {}
    foreach iterm $loads {
        dict lappend regions [clock_region $iterm] $iterm
    }
    dict for {region members} $regions {
        set axis [expr {[lindex $region 0] eq "strip" ? 1 : 2}]
        set keyed [lmap iterm $members {list [lindex [$iterm getAvgXY] $axis] $iterm}]
        set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
        set count [expr {([llength $sorted] + 11) / 12}]
        set size [expr {([llength $sorted] + $count - 1) / $count}]
        set groups {}
        for {set i 0} {$i < [llength $sorted]} {incr i $size} {
            lappend groups [lrange $sorted $i [expr {$i + $size - 1}]]
        }
        if {[llength $groups] == 1} {
            clock_buffer $master $feed [lindex $groups 0]
            continue
        }
        set leaves [lmap group $groups {clock_buffer $master $feed $group}]
        clock_buffer $master $feed [lmap leaf $leaves {$leaf findITerm A}]
    }
}

set clock_buffers {}
dict for {id flops} $by_clock {
    if {![dict exists $siblings $id]} {
        utl::error FLW 90 "No frozen flop shares the clock of [[lindex $flops 0] getName]."
    }
    if {[llength $flops] <= 2} {
        set leaves {}
        foreach other [dict get $siblings $id] {
            set leaf [[$other findITerm CLK] getNet]
            foreach iterm [$leaf getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set leaves [$leaf getName] [$iterm getInst]
                }
            }
        }
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set nearest {}
            dict for {leaf driver} $leaves {
                lassign [$driver getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $leaf]
                }
            }
            [$inst findITerm CLK] connect [$block findNet [lindex $nearest 1]]
        }
        continue
    }
    set leaf [[[lindex [dict get $siblings $id] 0] findITerm CLK] getNet]
    set leaf_driver {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver [$iterm getInst]
        }
    }
    if {[string match BUF* [[$leaf_driver getMaster] getName]]} {
        set feed [[$leaf_driver findITerm A] getNet]
        set master [$leaf_driver getMaster]
    } else {
        set feed $leaf
        set master [$db findMaster BUFx4_ASAP7_75t_L]
    }
    foreach inst $flops {
        [$inst findITerm CLK] connect $feed
    }
    clock_tree $master $feed [lmap inst $flops {$inst findITerm CLK}]
}
legalize $frozen_cells
utl::info FLW 91 "[llength $clock_buffers] clock buffers for the new flops."

# ==========================================================================
# Scan chains
# ==========================================================================

# The new flops join chain 1, the shorter chain of the signed-off tile,
# after its last flop and ahead of its scan_out buffer.
set groups [dict create 0 {} 1 [dict values $new_flops]]
set chain_report [open $out/reports/eco_scan_chains.txt w]
dict for {index members} $groups {
    set buffer [$block findInst scan_out_buffer_$index]
    set tail [[$buffer findITerm A] getNet]
    set last $tail
    while {1} {
        set driver {}
        foreach iterm [$last getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            break
        }
        set last [[$driver findITerm A] getNet]
    }
    # The group is ordered from the scan_out buffer backwards, each flop
    # followed by the nearest one left, so that the chain ends beside the
    # buffer, whose path to the port is timed at 400 ps in the functional
    # mode. Ended at the far end of the group in location order, that path
    # read -170.9 ps at global route.
    set previous $last
    lassign [$buffer getLocation] x y
    set left $members
    set ordered {}
    while {[llength $left]} {
        set nearest 0
        set best {}
        for {set i 0} {$i < [llength $left]} {incr i} {
            lassign [[lindex $left $i] getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $i
            }
        }
        set inst [lindex $left $nearest]
        set ordered [linsert $ordered 0 $inst]
        set left [lreplace $left $nearest $nearest]
        lassign [$inst getLocation] x y
    }
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    if {$tail ne $last} {
        sweep [list [$tail getName]]
    }
    puts $chain_report "chain $index after [$driver getName]: [llength $ordered] flops"
    foreach inst $ordered {
        puts $chain_report "  [$inst getName]"
    }
}
close $chain_report

# ==========================================================================
# Changed nets
# ==========================================================================

# Only the nets whose connections changed lose their wires. The others
# keep the frozen tile's routing.
utl::info FLW 92 "Wires of [destroy_changed_wires $start] changed nets removed."

# The frozen cells that stepped aside for the new ones lose the wires of
# their signal nets, and reports/eco_moved.txt lists them with their
# displacement.
set moved [report_moved $frozen_places $out/reports/eco_moved.txt]
utl::info FLW 112 "Wires of [destroy_moved_wires $moved] nets of moved cells removed."

# The removed cells as the sign-off configuration lists them under
# [frozen] except, by their names without escapes
set names [lmap name [lsort $swept] {format {"%s"} [string map {\\ ""} $name]}]
set report [open $out/reports/eco_removed.toml w]
puts $report "except = \["
for {set i 0} {$i < [llength $names]} {incr i 4} {
    puts $report "    [join [lrange $names $i [expr {$i + 3}]] {, }],"
}
puts $report "\]"
close $report

save_stage 8_merge
