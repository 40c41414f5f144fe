# ==========================================================================
# cts.tcl  clock tree, timing repair after the tree
# ==========================================================================

source flow/setup.tcl
source flow/late.tcl
load_stage 5_place
estimate_parasitics -placement

# ==========================================================================
# Clock tree
# ==========================================================================

# The SRAMs' clock pins sit behind their own clock gates, which stay on the
# register tree. Clock buffers are LVT, so that the insertion delay and its
# spread between corners stay small. Leaf clusters are at most 12 sinks
# within 20 um. With 20 sinks within 40 um, leaf nets in the tile's
# channels reached 97 um and 85 ps of slew at TT.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_inverters

# Buffers in a chain from a net, placed at the given points. The net's
# loads move to the last buffer's output, whose net is returned.
proc add_chain {net name points} {
    global block trunk_master
    set loads [$net getITerms]
    foreach iterm $loads {
        if {[$iterm isOutputSignal]} {
            set loads [lsearch -all -inline -not -exact $loads $iterm]
        }
    }
    set index 0
    foreach {x y} $points {
        set buffer [odb::dbInst_create $block $trunk_master ${name}_$index]
        $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        incr index
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    global_connect
    return $net
}

if {$level eq "bressay_ste"} {
    # The clk port is on the south edge at the die centre, between the
    # south tiles, where the power grid keeps a row of sites free. A trunk
    # of four buffers runs up that gap to the spine band, and the tree
    # builder starts from its end, next to the partitions' clock pins.
    set port [$block findBTerm clk]
    set pin [$port getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set north [[[$block findInst u_tile2] getBBox] yMax]
    set points {}
    foreach fraction {0.02 0.34 0.66 0.98} {
        lappend points $x [expr {round($north * $fraction)}]
    }
    set trunk [add_chain [$port getNet] clk_trunk $points]

    # Gated nets get a tree only when named.
    set nets [list [$trunk getName] [[[$block findBTerm ctl_clk] getNet] getName]]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }

    # The partitions are balanced by their place in the floorplan. With
    # the tree builder's insertion delays the top's gated registers came
    # 1.1 ns after the clock port.
    clock_tree_synthesis \
        -root_buf BUFx12_ASAP7_75t_L \
        -buf_list $clock_buffers \
        -clk_nets [join $nets " "] \
        -sink_clustering_enable \
        -sink_clustering_size 12 \
        -sink_clustering_max_diameter 20 \
        -distance_between_buffers 30 \
        -no_insertion_delay \
        -dont_use_dummy_load \
        -repair_clock_nets
} else {
    clock_tree_synthesis \
        -root_buf BUFx12_ASAP7_75t_L \
        -buf_list $clock_buffers \
        -sink_clustering_enable \
        -sink_clustering_size 12 \
        -sink_clustering_max_diameter 20 \
        -balance_levels \
        -repair_clock_nets
}

# The tree's roots are placed next to the clock port. Left at the sinks'
# centre, they made the port's weak driver charge the whole trunk (235 ps
# of slew at SS).
foreach port [get_ports -quiet {clk ctl_clk}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    foreach iterm [[$bterm getNet] getITerms] {
        set root [$iterm getInst]
        if {![string match clk_trunk_* [$root getName]]} {
            $root setLocation $x $y
            $root setPlacementStatus PLACED
        }
    }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==========================================================================
# Leaf drivers
# ==========================================================================

# The tree builder left gated branches' leaf buffers up to 40 um from their
# registers, and those pins reached 105 ps of slew at TT. Registers more
# than 25 um from their driver, counting the driver's own place, get a
# buffer at the centre of each group of them within 25 um.
proc load_box {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc split_loads {loads limit} {
    lassign [load_box $loads] x0 y0 x1 y1
    if {[llength $loads] < 2 || ($x1 - $x0) + ($y1 - $y0) <= $limit} {
        return [list $loads]
    }
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
    set keyed {}
    foreach iterm $loads {
        lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
    }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_loads [lrange $sorted $half end] $limit]]
}

set limit 25000
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}
set index 0
foreach net $clock_nets {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {![string match BUF* $master] && ![string match INV* $master]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        continue
    }
    lassign [load_box [concat $loads [list $driver]]] x0 y0 x1 y1
    if {($x1 - $x0) + ($y1 - $y0) <= $limit} {
        continue
    }
    foreach group [split_loads $loads $limit] {
        lassign [load_box $group] x0 y0 x1 y1
        set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
            -location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]] \
            -buffer_name clk_leaf_$index -net_name clk_leaf_net
        [[lindex $group 0] getNet] setSigType CLOCK
        incr index
    }
}
utl::info FLW 56 "$index leaf buffers added on clock nets longer than 25 um."
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Top register balance
# ==========================================================================

# The top's tree is built without insertion-delay balancing, and its port
# registers arrived from 123 ps before to 75 ps after the mean at SS
# (runs/bressay_ste_signoff.rst). Each round gives the registers of a leaf
# net one more buffer, where its earliest register is more than 15 ps
# before the mean and its latest stays within 35 ps after it. SRAMs are
# not delayed: in a trial on the first pass's tree that delayed them too,
# hold at the queue SRAM's write data fell to -80 ps. On a net that clocks
# an SRAM, or whose latest register would end too late, only the
# registers more than 15 ps early move behind the new buffer. Balanced
# as whole nets only, one clk register beside the data SRAM stayed 108 ps
# early and 19 ctl_clk registers up to 114 ps (runs/bressay_ste_rebuild.rst).
# Both clocks are balanced, each to its own mean.
proc balance_round {clock} {
    set mean [mean_clock_arrival $clock ss]
    set entries {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend entries [$iterm getNet] [list $iterm [sta::time_sta_ui [dict get $corners ss]]]
    }
    set added 0
    dict for {net pairs} $entries {
        set arrivals [lmap pair $pairs {lindex $pair 1}]
        if {[tcl::mathfunc::min {*}$arrivals] > $mean - 15} {
            continue
        }
        set macro 0
        set loads {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                set macro 1
            } elseif {![$iterm isOutputSignal] && ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
                lappend loads $iterm
            }
        }
        if {$macro || [tcl::mathfunc::max {*}$arrivals] + 30 > $mean + 35} {
            set loads {}
            foreach pair $pairs {
                lassign $pair iterm arrival
                if {$arrival < $mean - 15 && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend loads $iterm
                }
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        lassign [load_box $loads] x0 y0 x1 y1
        set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins \
            -location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]] \
            -buffer_name clk_delay -net_name clk_delay_net
        [[lindex $loads 0] getNet] setSigType CLOCK
        incr added
    }
    utl::info FLW 57 [format "%s round: mean arrival %.1f ps at SS, %d buffers added." $clock $mean $added]
    return $added
}

if {$level eq "bressay_ste"} {
    set ::clock_tree_built 1
    read_flow_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    foreach clock {clk ctl_clk} {
        for {set round 0} {$round < 16} {incr round} {
            if {[balance_round $clock] == 0} {
                break
            }
            detailed_placement
            estimate_parasitics -placement
        }
    }
}

# ctl_clk is timed synchronously with clk, so its tree is delayed by a
# chain at its root until its registers' mean arrival at SS is within one
# buffer of clk's.
if {$level eq "bressay_ste"} {
    set ::clock_tree_built 1
    read_flow_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set late [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival ctl_clk ss]}]
    set step 22.0
    set count [expr {int(round($late / $step))}]
    utl::info FLW 54 [format "clk arrives %.1f ps after ctl_clk; %d buffers added to ctl_clk." $late $count]
    if {$count > 0} {
        set port [$block findBTerm ctl_clk]
        set root [[lindex [[$port getNet] getITerms] 0] getInst]
        lassign [$root getLocation] x y
        set points {}
        for {set index 0} {$index < $count} {incr index} {
            lappend points [expr {$x + 2000 + 1000 * ($index % 8)}] [expr {$y + 270 * ($index / 8)}]
        }
        add_chain [$port getNet] ctl_clk_delay $points
        detailed_placement
        estimate_parasitics -placement
        utl::info FLW 55 [format "clk arrives %.1f ps after ctl_clk." \
            [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival ctl_clk ss]}]]
    }
}

# ==========================================================================
# Constraints on the built tree
# ==========================================================================

# Port budgets count from the mean clock arrival at the registers, which
# the constraints find once the tree exists.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==========================================================================
# Timing repair
# ==========================================================================

repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Hold is repaired at FF with the kit's delay cells allowed, and a margin
# for the difference between placement and extracted parasitics.
allow_delay_cells
repair_timing -hold -hold_margin 12 -max_buffer_percent 30
forbid_delay_cells
detailed_placement
estimate_parasitics -placement

if {[sta::worst_slack -scene ss -max] < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100
    detailed_placement
    estimate_parasitics -placement
}
optimize_mirroring
check_placement -verbose

# ==========================================================================
# Reports
# ==========================================================================

report_stage_figures cts
report_clock_skew -digits 1 > $out/reports/cts_skew.txt
report_clock_latency -digits 1 > $out/reports/cts_latency.txt

save_stage 6_cts
