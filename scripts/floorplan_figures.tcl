# ==========================================================================
# floorplan_figures.tcl  final layout against the floorplan targets
# ==========================================================================

set level    $::env(LEVEL)
set database $::env(DATABASE)
set results  $::env(RESULTS)
set suffix   [expr {[info exists ::env(OWN_SUFFIX)] ? $::env(OWN_SUFFIX) : ""}]
set stage    [file rootname [file tail $database]]

if {![file exists $database]} {
    puts "floorplan$suffix $level: FAIL no database $database"
    exit 1
}

source scripts/layout_query.tcl
source flow/plan.tcl
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set rules [pin_rules $level]
set core  [corners [$block getCoreArea]]
lassign [corners [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

set report [open $results/$level.rpt w]
set failed {}

proc item {name passed detail} {
    global report failed
    if {!$passed} {
        lappend failed "$name: $detail"
    }
    puts $report [format "%-5s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc figure {name detail} {
    global report
    puts $report [format "%-5s %-18s %s" "" $name $detail]
}

# Targets of each level
set channel_limit 12.0
switch $level {
    ste_tile {
        set target       52.0
        set top_layer    M6
        set supply_layer M6
    }
    ste_xbar {
        set target       50.0
        set top_layer    M6
        set supply_layer M6
    }
    bressay_ste {
        set target       ""
        set top_layer    M7
        set supply_layer M8
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# ==========================================================================
# Utilization
# ==========================================================================

# Standard cells include taps but neither fill nor decap, which are CORE
# SPACER in the kit. The rows are cut around every macro and its halo, so
# their area is the plan's measure of the free core.
proc areas {block} {
    set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set cells 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $scale}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + $area}]
        }
    }
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [$box dx] * double([$box dy]) / $scale}]
    }
    set box [$block getCoreArea]
    set core [expr {[$box dx] * double([$box dy]) / $scale}]
    return [dict create cells $cells macros $macro_area rows $rows core $core]
}

set final [areas $block]
set over_core [expr {100.0 * ([dict get $final cells] + [dict get $final macros]) / [dict get $final core]}]
set over_rows [expr {100.0 * [dict get $final cells] / [dict get $final rows]}]
figure utilization [format "%.1f%% cells and macros over the core, %.1f%% cells over the rows (%s)" $over_core $over_rows $stage]

# The plan's figure is a starting one, so it is judged on the globally
# placed database, before clock tree and repair add cells. The ECO keeps
# the frozen placement and has no such database of its own, so it is
# given the frozen level's.
set start_file $::env(START_DATABASE)
set start ""
if {[file exists $start_file]} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_file
    set start_areas [areas [[$start_db getChip] getBlock]]
    set start [expr {100.0 * [dict get $start_areas cells] / [dict get $start_areas rows]}]
}
if {$start eq ""} {
    item start_utilization 0 "no $start_file"
} elseif {$target eq ""} {
    figure start_utilization [format "%.1f%% cells over the rows at 4_gpl, no target at this level" $start]
} else {
    item start_utilization [expr {abs($start - $target) <= 3.0}] \
        [format "%.1f%% cells over the rows at 4_gpl, plan %.0f%% within 3 points, final %+.1f points" \
            $start $target [expr {$over_rows - $target}]]
}

# ==========================================================================
# Outline
# ==========================================================================

set width  [um [expr {$die_x1 - $die_x0}]]
set height [um [expr {$die_y1 - $die_y0}]]
set aspect [expr {$width / $height}]

# About 2:1 is read as 1.7:1 to 2.3:1.
if {$level eq "bressay_ste"} {
    item outline_aspect [expr {$aspect >= 1.7 && $aspect <= 2.3}] \
        [format "%.2f x %.2f um, %.2f:1, about 2:1 (1.7 to 2.3)" $width $height $aspect]
} else {
    figure outline_aspect [format "%.2f x %.2f um, %.2f:1" $width $height $aspect]
}

# ==========================================================================
# Channels
# ==========================================================================

# Sides of each macro where the plan sets a channel. The other sides face
# the top's columns, the ends of the spine band or a tile's logic strip.
switch $level {
    ste_tile {
        set channel_sides {* {west east north}}
    }
    ste_xbar {
        set channel_sides {}
    }
    bressay_ste {
        set channel_sides {
            u_tile0          {north east south}
            u_tile1          {north west south}
            u_tile2          {south east north}
            u_tile3          {south west north}
            u_xbar           {north south}
            *u_data_ram*     {west north}
            *u_command_ram*  {west south}
        }
    }
}

# Distance from a macro to the nearest macro that faces it on one side,
# else to the core edge.
proc gap {inst side} {
    global macros core
    lassign [box_of $inst] x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    switch $side {
        west  { set best [list [expr {$x0 - $cx0}] "core edge"] }
        east  { set best [list [expr {$cx1 - $x1}] "core edge"] }
        south { set best [list [expr {$y0 - $cy0}] "core edge"] }
        north { set best [list [expr {$cy1 - $y1}] "core edge"] }
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        lassign [box_of $other] ox0 oy0 ox1 oy1
        set beside [expr {$oy0 < $y1 && $y0 < $oy1}]
        set above [expr {$ox0 < $x1 && $x0 < $ox1}]
        set distance ""
        switch $side {
            west  { if {$beside && $ox1 <= $x0} { set distance [expr {$x0 - $ox1}] } }
            east  { if {$beside && $ox0 >= $x1} { set distance [expr {$ox0 - $x1}] } }
            south { if {$above && $oy1 <= $y0} { set distance [expr {$y0 - $oy1}] } }
            north { if {$above && $oy0 >= $y1} { set distance [expr {$oy0 - $y1}] } }
        }
        if {$distance ne "" && $distance < [lindex $best 0]} {
            set best [list $distance [$other getName]]
        }
    }
    return [list [um [lindex $best 0]] [lindex $best 1]]
}

proc plan_sides {name table} {
    foreach {pattern sides} $table {
        if {[string match $pattern $name]} {
            return $sides
        }
    }
    return {}
}

set widest 0.0
set wide {}
set channels 0
foreach inst $macros {
    set sides [plan_sides [$inst getName] $channel_sides]
    foreach side $sides {
        lassign [gap $inst $side] distance neighbour
        incr channels
        set widest [expr {max($widest, $distance)}]
        if {$distance > $channel_limit || $distance < -0.001} {
            lappend wide [format "%s %s %.3f um" [$inst getName] $side $distance]
        }
        puts $report [format "      channel  %-52s %-5s %8.3f um to %s" [$inst getName] $side $distance $neighbour]
    }
}
if {$channels} {
    item channels [expr {[llength $wide] == 0}] \
        [expr {[llength $wide] ? "over $channel_limit um or negative: [lrange $wide 0 3]" \
            : [format "%d channel sides, widest %.3f um, at most %.0f um" $channels $widest $channel_limit]}]
} else {
    figure channels "no macros at this level"
}

# ==========================================================================
# Macro orientation
# ==========================================================================

# The side of a macro that holds its signal pins, from their centre, and
# on the top the number of partition pins off that side.
proc pin_side {inst} {
    global units
    lassign [box_of $inst] x0 y0 x1 y1
    set sum_x 0.0
    set sum_y 0.0
    set boxes {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [box_of $iterm]
        lappend boxes $box
        lassign $box px0 py0 px1 py1
        set sum_x [expr {$sum_x + ($px0 + $px1) / 2.0}]
        set sum_y [expr {$sum_y + ($py0 + $py1) / 2.0}]
    }
    set count [llength $boxes]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set side [lindex [lsort -real -stride 2 -index 1 [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]] 0]
    set off 0
    foreach box $boxes {
        lassign $box px0 py0 px1 py1
        switch $side {
            west  { set on [expr {$px0 - $x0 < $units}] }
            east  { set on [expr {$x1 - $px1 < $units}] }
            south { set on [expr {$py0 - $y0 < $units}] }
            north { set on [expr {$y1 - $py1 < $units}] }
        }
        if {!$on} {
            incr off
        }
    }
    set half [expr {$x < ($x0 + $x1) / 2.0 ? "west" : "east"}]
    return [list $side $off $half]
}

set wrong {}
set orientations {}
switch $level {
    ste_tile {
        # Each macro faces its pins into a pin channel, never against the
        # back of its neighbour.
        set ordered [lsort -command {apply {{a b} {expr {[lindex [box_of $a] 0] - [lindex [box_of $b] 0]}}}} $macros]
        foreach inst $ordered {
            lappend orientations [$inst getOrient]
            set side [lindex [pin_side $inst] 0]
            set distance [lindex [gap $inst $side] 0]
            if {$side ni {west east} || $distance < 2.0 || $distance > $channel_limit} {
                lappend wrong "[$inst getName] pins $side onto [format %.3f $distance] um"
            }
        }
        item macro_orientation [expr {[llength $wrong] == 0 && [llength $macros] == 8}] \
            [expr {[llength $wrong] ? "pins not on a pin channel: [lrange $wrong 0 2]" \
                : "[llength $macros] macros, $orientations from the west, pins on their pair's channel"}]
    }
    bressay_ste {
        # Tiles face their pins to the crossbar, in the half nearest the
        # die centre. The queue macros face theirs east to the update
        # engine's logic.
        set plan {
            u_tile0          {R0   south east}
            u_tile1          {MY   south west}
            u_tile2          {MX   north east}
            u_tile3          {R180 north west}
            u_xbar           {R0   {}    {}}
            *u_data_ram*     {MY   east  {}}
            *u_command_ram*  {MY   east  {}}
        }
        foreach inst $macros {
            set name [$inst getName]
            set expected [plan_sides $name $plan]
            if {$expected eq ""} {
                lappend wrong "$name not in the plan"
                continue
            }
            lassign $expected orientation side half
            lassign [pin_side $inst] found_side off found_half
            lappend orientations "$name [$inst getOrient]"
            if {[$inst getOrient] ne $orientation} {
                lappend wrong "$name [$inst getOrient], plan $orientation"
            }
            if {$side ne "" && $found_side ne $side} {
                lappend wrong "$name pins $found_side, plan $side"
            }
            if {$half ne "" && ($found_half ne $half || $off)} {
                lappend wrong "$name pins in the $found_half half with $off off the $found_side edge"
            }
        }
        foreach {pattern expected} $plan {
            set found [llength [lsearch -all -glob [lmap inst $macros {$inst getName}] $pattern]]
            if {$found != 1} {
                lappend wrong "$found macros match $pattern"
            }
        }
        item macro_orientation [expr {[llength $wrong] == 0}] \
            [expr {[llength $wrong] ? "[join [lrange $wrong 0 3] {; }]" \
                : "[llength $macros] macros as planned: tiles R0, MY, MX and R180, crossbar R0, queue macros MY, pins toward their logic"}]
    }
}

# ==========================================================================
# Pin sides and order
# ==========================================================================

set misplaced {}
set pins 0
set centres [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set name [$bterm getName]
    set side [side_of $bterm]
    if {$side ne [expected_side $name]} {
        lappend misplaced "$name:$side"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict set centres $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
item pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] of $pins on the wrong side, first [lrange $misplaced 0 4]" \
        : "$pins signal pins on their planned sides"}]

# Groups of pins in pipeline order from north to south. Each group lies
# wholly north of the next one on its edge.
proc group_of {name} {
    if {[regexp {^(ing|egr)_(req|rsp)_(\d)\[} $name -> side kind index]} {
        return [list $side $index]
    }
    if {[regexp {^lane_req_i\[(\d+)\]$} $name -> bit]} {
        set lane [expr {$bit / 56}]
        return [list [expr {$lane < 4 ? "west" : "east"}] [expr {$lane % 4}]]
    }
    if {[regexp {^lane_rsp_o\[(\d+)\]$} $name -> bit]} {
        set lane [expr {$bit / 68}]
        return [list [expr {$lane < 4 ? "west" : "east"}] [expr {$lane % 4}]]
    }
    return {}
}

set spans [dict create]
dict for {name centre} $centres {
    set group [group_of $name]
    if {$group eq ""} {
        continue
    }
    set y [lindex $centre 1]
    if {[dict exists $spans $group]} {
        lassign [dict get $spans $group] low high
        dict set spans $group [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    } else {
        dict set spans $group [list $y $y]
    }
}
if {[dict size $spans]} {
    set disorder {}
    foreach edge [lsort -unique [lmap group [dict keys $spans] {lindex $group 0}]] {
        for {set index 0} {$index < 3} {incr index} {
            set this [list $edge $index]
            set next [list $edge [expr {$index + 1}]]
            if {![dict exists $spans $this] || ![dict exists $spans $next]
                    || [lindex [dict get $spans $this] 0] <= [lindex [dict get $spans $next] 1]} {
                lappend disorder "$edge $index and [expr {$index + 1}]"
            }
        }
    }
    item pipeline_order [expr {[llength $disorder] == 0}] \
        [expr {[llength $disorder] ? "groups out of order or overlapping: $disorder" \
            : "[dict size $spans] pin groups in pipeline order from north to south"}]
}

# The tile's pins follow the plan's order from its inner, south-east
# corner, so that mirrored copies bring them to the die centre.
if {$level eq "ste_tile"} {
    set planned [lmap {name distance} [concat [tile_spine_pins] [tile_outer_pins]] {set name}]
    set placed [lmap name [lsort -command {apply {{a b} {
        global centres
        expr {[lindex [dict get $centres $b] 0] - [lindex [dict get $centres $a] 0]}
    }}} $planned] {set name}]
    set first ""
    foreach want $planned got $placed {
        if {$want ne $got} {
            set first "$got where the plan has $want"
            break
        }
    }
    item pin_order [expr {$first eq "" && [llength $planned] == $pins}] \
        [expr {$first ne "" ? "first out of order: $first" \
            : "[llength $planned] pins in the plan's order from the inner corner, of $pins"}]
}

# Control port in the western fifth of the south edge
if {$level eq "bressay_ste"} {
    set farthest 0.0
    set far {}
    dict for {name centre} $centres {
        if {[string match s_axi_* $name] || $name in {ctl_clk ctl_rst_n}} {
            set x [um [expr {[lindex $centre 0] - $die_x0}]]
            set farthest [expr {max($farthest, $x)}]
            if {$x > $width / 5} {
                lappend far $name
            }
        }
    }
    item control_port [expr {[llength $far] == 0 && $farthest > 0}] \
        [format "farthest pin %.1f um from the west corner, at most %.1f um (a fifth of the width)%s" \
            $farthest [expr {$width / 5}] [expr {[llength $far] ? ", over: [lrange $far 0 3]" : ""}]]
}

# ==========================================================================
# Routing layers
# ==========================================================================

proc routing_level {layer} {
    return [$layer getRoutingLevel]
}

# Highest routing level of a net's wires and vias
proc wire_level {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set highest 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set layer [expr {$via eq "NULL" ? [$decoder getLayer] : [$via getTopLayer]}]
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_POINT \
                $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_RECT]} {
            set layer [$decoder getLayer]
        } else {
            continue
        }
        set highest [expr {max($highest, [routing_level $layer])}]
    }
    return $highest
}

set limit [routing_level [$tech findLayer $top_layer]]
set supply_limit [routing_level [$tech findLayer $supply_layer]]
set layer_names [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layer_names [$layer getRoutingLevel] [$layer getName]
    }
}

set highest 0
set routed 0
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        set top 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [$via getTopLayer]
                }
                set top [expr {max($top, [routing_level $layer])}]
            }
        }
        if {$top > $supply_limit} {
            lappend high "[$net getName] on [dict get $layer_names $top]"
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set top [wire_level $wire]
    set highest [expr {max($highest, $top)}]
    if {$top > $limit} {
        lappend high "[$net getName] on [dict get $layer_names $top]"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[routing_level [$box getTechLayer]] > $limit} {
                lappend high "pin [$bterm getName]"
            }
        }
    }
}

set setting [$block getMaxRoutingLayer]
set words [format "signals to %s (flow setting %s), supply to %s, %d pins or nets above" \
    $top_layer [dict get $layer_names $setting] $supply_layer [llength $high]]
if {$routed} {
    item routing_layers [expr {[llength $high] == 0 && $setting == $limit}] \
        "$routed routed nets, highest [dict get $layer_names $highest]; $words[expr {[llength $high] ? ", first [lrange $high 0 3]" : ""}]"
} elseif {$stage in {2_floorplan 3_pdn 4_gpl 5_place 6_cts 7_grt}} {
    # Before detailed routing only the pins and the flow's setting can be
    # judged, and the line says so.
    item routing_layers [expr {[llength $high] == 0 && $setting == $limit}] "no wires at $stage, pins and setting only; $words"
} else {
    item routing_layers 0 "no routed signal net in $database"
}

# ==========================================================================
# Verdict
# ==========================================================================

close $report
set summary [format "%.1f%% over rows" $over_rows]
if {$start ne ""} {
    append summary [format " (%.1f%% at 4_gpl%s)" $start [expr {$target ne "" ? ", plan [format %.0f $target]%" : ""}]]
}
append summary [format ", aspect %.2f:1" $aspect]
if {$channels} {
    append summary [format ", widest channel %.2f um" $widest]
}
append summary ", top wire [expr {$routed ? [dict get $layer_names $highest] : "none"}] ($stage)"
if {[llength $failed]} {
    puts "floorplan$suffix $level: FAIL [join $failed { | }] | $summary; see $results/$level.rpt"
    exit 1
}
puts "floorplan$suffix $level: PASS $summary"
