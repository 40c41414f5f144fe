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
# loads, or the given ones, move to the last buffer's output, whose net is
# returned.
proc add_chain {net name points {loads {}}} {
    global block trunk_master
    if {[llength $loads] == 0} {
        set loads [$net getITerms]
    }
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

# The bounding box of pins, in database units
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

    # The partitions' clock pins lie within 10 um of each other at the
    # trunk's end. They are left out of the tree builder's tree and hang
    # on one buffer at the trunk's end, so that the partitions' registers,
    # which sit behind their own trees, are not later than the top's by
    # the depth of the top's tree as well. Fed by the tree builder, the
    # tiles' registers arrived about 200 ps after the top's at SS, and the
    # north tiles 54 ps after the south ones (runs/bressay_ste_rebuild.rst).
    # Left on the trunk's net as loads of a buffer, they were taken into
    # the tree builder's tree all the same, so they are disconnected while
    # it runs.
    set partition_pins {}
    foreach iterm [$trunk getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $blocks} {
            lappend partition_pins $iterm
        }
    }
    foreach iterm $partition_pins {
        $iterm disconnect
    }

    # Gated nets get a tree only when named.
    set nets [list [$trunk getName] [[[$block findBTerm ctl_clk] getNet] getName]]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }

    # The tree is built without the tree builder's insertion delays, with
    # which the top's gated registers came 1.1 ns after the clock port.
    # The top and the partitions are balanced against each other below.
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

    lassign [load_box $partition_pins] x0 y0 x1 y1
    set partition_net [add_chain $trunk clk_partitions \
        [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $partition_pins]

    # Each partition's clock pin gets a buffer of its own, behind one buffer
    # for the pins north of the crossbar's middle and one for those south
    # of it. Two tiles' pins on one leaf buffer (BUFx4) had reached 85.9 ps
    # of slew at SS and differed from the other pair by 26 ps
    # (runs/clock_pin_slew.rst, runs/port_register_skew.rst). The
    # partitions' buffer is legalized off the crossbar, about 40 um from
    # the south pins, and fed five pin buffers directly, the far ones
    # reached 92 ps at SS.
    set middle [expr {($y0 + $y1) / 2}]
    foreach side {north south} {
        set group {}
        foreach iterm $partition_pins {
            lassign [$iterm getAvgXY] found x y
            if {($y > $middle) == ($side eq "north")} {
                lappend group $iterm
            }
        }
        lassign [load_box $group] gx0 gy0 gx1 gy1
        set group_net [add_chain $partition_net clk_partitions_$side \
            [list [expr {($gx0 + $gx1) / 2}] [expr {($gy0 + $gy1) / 2}]] $group]
        foreach iterm $group {
            lassign [$iterm getAvgXY] found x y
            add_chain $group_net [[$iterm getInst] getName]_clk_driver [list $x $y] [list $iterm]
        }
    }
} else {
    clock_tree_synthesis \
        -root_buf BUFx12_ASAP7_75t_L \
        -buf_list $clock_buffers \
        -sink_clustering_enable \
        -sink_clustering_size 12 \
        -sink_clustering_max_diameter 20 \
        -balance_levels \
        -repair_clock_nets
    # The crossbar's 24 clock gates and their trees' first buffers sit in
    # two knots of about 5 x 3 um near the middle of the crossbar, and
    # every root net left them with the tree builder's doubled spacing.
    # The router's last 7 markers, a V3 cut spacing among them, all lay on
    # those nets there after 14 passes (runs/ste_xbar_route.rst), so the
    # crossbar's clock nets lose that rule.
    if {$level eq "ste_xbar"} {
        set cleared 0
        foreach net [$block getNets] {
            if {[$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
                incr cleared
            }
        }
        utl::info FLW 71 "$cleared clock nets routed without a non-default rule."
    }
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
# A gate's tree starts at one buffer, which the tree builder places at the
# centre of the gate's registers. Where that was far from the gate, the
# gate's weak output drove the whole way: in the tile, the command gate's
# output reached 108.9 ps of slew at SS (runs/clock_pin_slew.rst). That
# buffer moves next to its gate, which sits near the tree's root. The
# crossbar's gate outputs stayed within 41.5 ps, and its tree is kept as
# built.
if {$level ne "ste_xbar"} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        set root [[lindex $loads 0] getInst]
        if {![string match BUF* [[$root getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] gate_x gate_y
        lassign [$root getLocation] root_x root_y
        if {abs($gate_x - $root_x) + abs($gate_y - $root_y) <= 10000} {
            continue
        }
        $root setLocation $gate_x $gate_y
        $root setPlacementStatus PLACED
        incr moved
    }
    utl::info FLW 69 "$moved gate tree roots moved next to their gates."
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
        # An SRAM's clock pin (25 fF) behind a BUFx4 read 84.3 ps at SS on
        # the top's command queue (runs/clock_pin_slew.rst), so a group
        # with a macro's clock pin gets a BUFx12.
        set cell BUFx4_ASAP7_75t_L
        foreach iterm $group {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set cell BUFx12_ASAP7_75t_L
            }
        }
        insert_buffer -buffer_cell $cell -load_pins $pins \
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
# Long clock wires
# ==========================================================================

# Loads more than a reach from their driver get a buffer that far along the
# way to their centre, or, where that centre is near the driver, one for
# each group of them, until every load is within reach of its driver.
proc repeat_clock_net {net reach depth} {
    global repeat_index
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth > 8} {
        return
    }
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {![$iterm isOutputSignal] && abs($x - $dx) + abs($y - $dy) > $reach} {
            lappend far $iterm
        }
    }
    if {[llength $far] == 0} {
        return
    }
    lassign [load_box $far] x0 y0 x1 y1
    set distance [expr {abs(($x0 + $x1) / 2.0 - $dx) + abs(($y0 + $y1) / 2.0 - $dy)}]
    if {$distance > $reach} {
        set groups [list $far]
    } else {
        set groups [split_loads $far $reach]
    }
    foreach group $groups {
        lassign [load_box $group] x0 y0 x1 y1
        set cx [expr {($x0 + $x1) / 2.0}]
        set cy [expr {($y0 + $y1) / 2.0}]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$distance > $reach} {
            set cx [expr {$dx + ($cx - $dx) * $reach / $distance}]
            set cy [expr {$dy + ($cy - $dy) * $reach / $distance}]
        }
        set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
            -location [list [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]] \
            -buffer_name clk_repeat_$repeat_index -net_name clk_repeat_net
        incr repeat_index
        set child [[lindex $group 0] getNet]
        $child setSigType CLOCK
        repeat_clock_net $child 50000 [expr {$depth + 1}]
    }
}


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

# The top's branch nets run along the columns. Built by the tree builder,
# two of them spanned 142 and 181 um and reached 136 and 131 ps of slew at
# SS on the placement estimate, against the constraints' 75 ps, and 157 ps
# once routed (runs/clock_pin_slew.rst). A clock net whose slowest load
# is over 60 ps at SS is split in two halves along its longer side, each
# behind a buffer at its centre, and each half again while it spans more
# than 60 um. The register balance below evens out the added levels.
proc split_clock_net {net span depth} {
    global branch_index
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] < 2 || $depth > 3} {
        return
    }
    lassign [load_box [$net getITerms]] x0 y0 x1 y1
    if {($x1 - $x0) + ($y1 - $y0) <= $span} {
        return
    }
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
    set keyed {}
    foreach iterm $loads {
        lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
    }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {[llength $sorted] / 2}]
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        lassign [load_box $group] x0 y0 x1 y1
        set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
            -location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]] \
            -buffer_name clk_branch_$branch_index -net_name clk_branch_net
        incr branch_index
        set child [[lindex $group 0] getNet]
        $child setSigType CLOCK
        split_clock_net $child $span [expr {$depth + 1}]
    }
}

if {$level eq "bressay_ste"} {
    set ::clock_tree_built 1
    read_flow_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set slow {}
    foreach net [$block getNets] {
        # The trunk is left as it is, so that the balance below finds the
        # partitions' buffer on it. The partitions' net is split like the
        # others: it reached 92 ps at SS at the far partitions' buffers.
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"
            || [regexp {^clk_trunk_net_} [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [get_property $pin slew_max] > 60} {
                lappend slow $net
                break
            }
        }
    }
    set branch_index 0
    foreach net $slow {
        split_clock_net $net 60000 0
    }

    # The partitions' buffer is legalized north of the crossbar, 42 um from
    # the south group's buffer, whose input reached 77 ps at SS at global
    # route. That branch gets a buffer every 25 um.
    set repeat_index 0
    repeat_clock_net $partition_net 25000 0
    utl::info FLW 78 "$repeat_index buffers added between the partitions' buffer and its groups."
    utl::info FLW 70 "[llength $slow] clock nets over 60 ps of slew at SS split, with $branch_index buffers."
    detailed_placement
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

# ==========================================================================
# Partitions against the top
# ==========================================================================

# A partition's registers arrive at its clock pin's arrival plus its own
# insertion delay, which is taken from its timing view at SS as the
# midpoint of the view's earliest and latest clock-tree paths (359 ps for
# the tile against a mean of 360 ps in its own run, 203 ps for the
# crossbar against 214 ps). The tiles set the target. The top's tree gets
# buffers at its root until its registers' mean at SS is within half a
# buffer of the target, or the partitions' buffer gets them where the
# top's registers are the later. Then the crossbar's pin gets buffers
# until its registers reach the tiles'.
proc view_insertion {master} {
    global view_insertions
    if {![info exists view_insertions($master)]} {
        set file $::env(BUILD_ROOT)/$master/views/${master}_ss.lib
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
            utl::error FLW 63 "$file: the time unit is not 1ps."
        }
        foreach side {min max} {
            set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
            if {![regexp $pattern $text -> value]} {
                utl::error FLW 64 "$file: no ${side}_clock_tree_path on the clock pin."
            }
            set $side $value
        }
        set view_insertions($master) [expr {($min + $max) / 2.0}]
    }
    return $view_insertions($master)
}

proc clock_pin_arrival {name} {
    # The arrivals are searched as the budget helper does before it reads them.
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $name] vertices] 0]
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk ss]]
}

# {instance arrival}: the partitions' registers' mean arrival at SS
proc partition_arrivals {} {
    global block blocks
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $blocks} {
            dict set found [$inst getName] \
                [expr {[clock_pin_arrival [$inst getName]/clk] + [view_insertion $master]}]
        }
    }
    return $found
}

proc tile_target {arrivals} {
    set values [dict values [dict filter $arrivals key u_tile*]]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# One buffer between a net's driver and the given loads, or all its loads,
# placed at the driver; returns the buffer's output net.
proc delay_loads {net name {loads {}}} {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    return [add_chain $net $name [list $x $y] $loads]
}

if {$level eq "bressay_ste"} {
    set ::clock_tree_built 1
    read_flow_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    # The tiles are first brought to within half a buffer of the latest.
    set half 11.0
    foreach inst [dict keys [partition_arrivals]] {
        if {![string match u_tile* $inst]} {
            continue
        }
        for {set round 0} {$round < 8} {incr round} {
            set arrivals [partition_arrivals]
            set latest [tcl::mathfunc::max {*}[dict values [dict filter $arrivals key u_tile*]]]
            set arrival [dict get $arrivals $inst]
            utl::info FLW 75 [format "Round %d: %s's registers at %.1f ps, the latest tile's at %.1f ps at SS." \
                $round $inst $arrival $latest]
            if {$arrival >= $latest - $half} {
                break
            }
            set iterm [[$block findInst $inst] findITerm clk]
            delay_loads [$iterm getNet] ${inst}_clk_delay_$round [list $iterm]
            estimate_parasitics -placement
        }
    }

    # A buffer moves either side by about twice that, so the balance stops
    # once it has to turn back: from a gap of 11.0 ps it delayed the top and
    # the partitions in turn for four rounds (trial of runs/bressay_ste_closure.rst).
    #
    # Flat, the registers' mean at SS sat 7.2 ps after the tiles' figure
    # from their views, and the top's earliest register 50.1 ps before it,
    # against the 50 ps bar (runs/signoff_closure.rst). The top's registers
    # are balanced against the tiles' figure plus 8 ps.
    set flat_offset 8.0
    set top_net $trunk
    set last ""
    for {set round 0} {$round < 24} {incr round} {
        set arrivals [partition_arrivals]
        set target [expr {[tile_target $arrivals] + $flat_offset}]
        set mean [mean_clock_arrival clk ss]
        utl::info FLW 65 [format "Round %d: tiles' registers at %.1f ps, top's at %.1f ps at SS." \
            $round $target $mean]
        if {$mean < $target - $half && $last ne "partitions"} {
            set last top
            if {$top_net eq $trunk} {
                set loads {}
                foreach iterm [$trunk getITerms] {
                    if {![$iterm isOutputSignal] && ![string match clk_partitions_* [[$iterm getInst] getName]]} {
                        lappend loads $iterm
                    }
                }
                set top_net [delay_loads $trunk clk_top_delay_$round $loads]
            } else {
                set top_net [delay_loads $top_net clk_top_delay_$round]
            }
        } elseif {$mean > $target + $half && $last ne "top"} {
            set last partitions
            set partition_net [delay_loads $partition_net clk_partitions_delay_$round]
        } else {
            break
        }
        estimate_parasitics -placement
    }
    foreach inst [dict keys [partition_arrivals]] {
        if {[string match u_tile* $inst]} {
            continue
        }
        for {set round 0} {$round < 24} {incr round} {
            set arrival [dict get [partition_arrivals] $inst]
            utl::info FLW 66 [format "Round %d: %s's registers at %.1f ps, the tiles' at %.1f ps at SS." \
                $round $inst $arrival $target]
            if {$arrival >= $target - $half} {
                break
            }
            set iterm [[$block findInst $inst] findITerm clk]
            delay_loads [$iterm getNet] ${inst}_clk_delay_$round [list $iterm]
            estimate_parasitics -placement
        }
    }
    detailed_placement
    estimate_parasitics -placement
    set arrivals [partition_arrivals]
    dict for {inst arrival} $arrivals {
        utl::info FLW 67 [format "%s's registers at %.1f ps at SS, its clock pin at %.1f ps." \
            $inst $arrival [clock_pin_arrival $inst/clk]]
    }
    utl::info FLW 68 [format "The top's registers at %.1f ps at SS." [mean_clock_arrival clk ss]]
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
# Long clock wires in the tile
# ==========================================================================

# The tile's clock pin is at its corner, 133 and 190 um from the first
# level's buffers, and that net reached 131.4 ps of slew at SS once routed
# (runs/clock_pin_slew.rst). Loads more than 50 um from their driver get a
# buffer 50 um along the way to their centre, or, where that centre is
# near the driver, one for each group of them, until every load is within
# 50 um of its driver.
if {$level eq "ste_tile"} {
    set repeat_index 0
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $net
        }
    }
    # A clock gate drives at x1, and the command gate's output reached
    # 119.7 ps at SS over 38 um to its tree's first buffer, so a gate's
    # loads are kept within 10 um of it.
    foreach net $clock_nets {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            repeat_clock_net $net 10000 0
        } else {
            repeat_clock_net $net 50000 0
        }
    }
    utl::info FLW 72 "$repeat_index buffers added on clock nets with loads over 50 um from their driver, or 10 um from a clock gate."
    detailed_placement
    estimate_parasitics -placement
}

# ==========================================================================
# Tile port registers
# ==========================================================================

# Registers that a port's path starts or ends at, found through the
# netlist. Scan ports and scan pins are left out.
proc port_registers {} {
    global block
    set found {}
    set seen {}
    set front {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match scan_* [$bterm getName]]} {
            lappend front [list [$bterm getIoType] $net]
        }
    }
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item direction net
            if {[dict exists $seen $direction,[$net getName]]} {
                continue
            }
            dict set seen $direction,[$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] isBlock] || [string match ICG* $master] || [string match TIE* $master]
                    || [$iterm isOutputSignal] != ($direction eq "OUTPUT")} {
                    continue
                }
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {[[$iterm getMTerm] getName] ni {SE SI CLK}} {
                        dict set found $inst 1
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"
                        && [$other isOutputSignal] == ($direction eq "INPUT")} {
                        lappend next [list $direction $other_net]
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $found]
}

# {clock pin arrival}: port registers' clock pins and arrivals at SS
proc port_register_arrivals {registers} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getInst] in $registers} {
            lappend arrivals [list $iterm [sta::time_sta_ui [dict get $corners ss]]]
        }
    }
    return $arrivals
}

# In the tile's own run its port registers spread from 45.1 ps before the
# mean to 41.4 ps after it at SS, with bus_valid early and the write bus
# data behind its clock gate late, and flat, with the tiles' offsets at
# the top, bus_valid sat 63.1 ps early against 50 ps
# (runs/port_register_skew.rst). A clock gate whose port registers are
# more than 25 ps late, and none more than 5 ps early, is fed from one
# buffer further up the tree. Then the registers more than 20 ps early get
# a buffer ahead of them, in rounds.
if {$level eq "ste_tile"} {
    set ::clock_tree_built 1
    read_flow_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set registers [port_registers]
    set mean [mean_clock_arrival clk ss]
    set gates {}
    foreach pair [port_register_arrivals $registers] {
        lassign $pair iterm arrival
        set net [$iterm getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            if {[string match ICG* [[$driver getMaster] getName]]} {
                dict lappend gates $driver [expr {$arrival - $mean}]
                break
            }
            if {![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    set hoisted 0
    dict for {gate offsets} $gates {
        if {[tcl::mathfunc::max {*}$offsets] <= 25 || [tcl::mathfunc::min {*}$offsets] < -5} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set feed [[$clock_pin getNet] getFirstOutput]
        if {$feed eq "NULL" || ![string match BUF* [[[$feed getInst] getMaster] getName]]} {
            continue
        }
        set upper [[[$feed getInst] findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upper
        incr hoisted
        utl::info FLW 73 [format "%s fed from %s, its port registers %.1f to %.1f ps from the mean." \
            [$gate getName] [$upper getName] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    estimate_parasitics -placement

    for {set round 0} {$round < 6} {incr round} {
        set mean [mean_clock_arrival clk ss]
        set early {}
        foreach pair [port_register_arrivals $registers] {
            lassign $pair iterm arrival
            if {$arrival < $mean - 20} {
                dict lappend early [$iterm getNet] $iterm
            }
        }
        utl::info FLW 74 [format "Round %d: %d nets with port registers over 20 ps before the mean of %.1f ps at SS." \
            $round [dict size $early] $mean]
        if {[dict size $early] == 0} {
            break
        }
        dict for {net loads} $early {
            lassign [load_box $loads] x0 y0 x1 y1
            set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins \
                -location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]] \
                -buffer_name clk_port_delay -net_name clk_port_delay_net
            [[lindex $loads 0] getNet] setSigType CLOCK
        }
        detailed_placement
        estimate_parasitics -placement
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
