# ==========================================================================
# eco_fix.tcl  threshold swaps and driver-side buffers on the routed ECO tile
# ==========================================================================

# The merge places the new logic where the frozen tile has free sites, and
# the channels beside the slots have almost none (2 to 14% of their rows
# free, against 63 to 89% in the left channel; runs/eco.rst, Run
# eco_kept_nets). Nets between new cells therefore run up to 268 um, many
# from a gate of the smallest drive, and after the first route 406 pins
# were over the library's 320 ps of slew at SS and setup missed by
# 348.2 ps. The resizer on the routed tile inserted buffers along those
# nets, over the macros, and the legalizer moved them up to 81.5 um, so
# the route of its changes read -829.9 ps (Run eco_kept_nets). This stage
# makes threshold swaps, which keep every cell's layout, and inserts one
# buffer at the place of the driver of each net over the slew limit, and
# of the net of most capacitance on each failing path. The buffers are
# legalized with every routed cell locked; where a frozen driver sits in a
# full channel, a buffer lands up to 50 um away (Run eco_kept_nets). Only
# the changed nets are routed again, with every other wire kept.
source flow/setup.tcl
source flow/late.tcl
source flow/eco_steps.tcl
load_routed_stage 8_wire {ss ff} $out/8_wire.spef
set_flow_routing_layers

set block [ord::get_db_block]
set frozen_cells [read_frozen_cells]

proc report_worst {} {
    utl::info FLW 115 [format "Worst setup slack at SS %.1f ps, worst hold slack at FF %.1f ps." \
        [sta::worst_slack -scene ss -max] [sta::worst_slack -scene ff -min]]
}
report_worst

# The top keeps the frozen top's layout, which carries the tiles' scan
# outputs to its own scan_out ports over up to 18 repeaters. The merge
# loaded the last flop of chain 0 with a gate 41 um away, so its
# scan_out[0] arrived 111.4 ps later at SS than in the frozen tile
# (849.1 against 737.7 ps), and the top missed its scan_out[2] by 17.6 ps
# in func mode (runs/eco.rst, Run eco_owed_select). This stage holds both
# scan outputs to the frozen tile's arrivals with 300 ps more output
# delay than the constraints' 400 ps.
set_output_delay {*}[at_mean_arrival clk] -max 700 [get_ports scan_out*]

# ==========================================================================
# Threshold swaps
# ==========================================================================

# As in flow/eco.tcl: the drivers on paths within 25 ps of their limit go
# to LVT, and those already LVT to SLVT once no LVT swap is left. A cell
# whose output has less than 25 ps of hold slack keeps its threshold, as
# the tile's eco_hold.tcl keeps it.
set held {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [get_property $pin slack_min] < 25} {
            dict set held [$inst getName] 1
            break
        }
    }
}

proc path_drivers {slack_max} {
    set drivers {}
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 500 -endpoint_path_count 1 -slack_max $slack_max] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend drivers [get_full_name $pin]
            }
        }
    }
    return [lsort -unique $drivers]
}

set swapped_from {}
proc swap_threshold {cell from to} {
    global swapped_from
    set master [get_property $cell ref_name]
    if {[regexp "^(.*_ASAP7_75t_)$from\$" $master -> stem]} {
        set name [get_full_name $cell]
        if {![dict exists $swapped_from $name]} {
            dict set swapped_from $name $master
        }
        [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster ${stem}$to]
        return 1
    }
    return 0
}

for {set round 0} {$round < 20} {incr round} {
    set cells {}
    foreach name [path_drivers 25] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {![dict exists $held [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    set swapped 0
    foreach cell $cells {
        incr swapped [swap_threshold $cell R L]
    }
    set faster 0
    if {$swapped == 0} {
        foreach cell $cells {
            incr faster [swap_threshold $cell L SL]
        }
    }
    utl::info FLW 51 [format "Setup round %d: %d cells to LVT, %d to SLVT, worst slack %.1f ps." \
        $round $swapped $faster [sta::worst_slack -scene ss -max]]
    if {$swapped + $faster == 0} {
        break
    }
}

# The hold guard above is taken once, before the rounds, and many swaps
# on one path could still take its hold below zero. A cell that this
# stage swapped and that lies on a path with less than 3 ps of hold slack
# at FF goes back to its threshold. In Run eco_slide the rounds left hold
# at +6.3 ps and no cell went back.
for {set round 0} {$round < 10} {incr round} {
    set reverted 0
    foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 500 -endpoint_path_count 1 -slack_max 3] {
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            set name [get_full_name $cell]
            if {[dict exists $swapped_from $name]} {
                [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster [dict get $swapped_from $name]]
                dict unset swapped_from $name
                incr reverted
            }
        }
    }
    utl::info FLW 126 [format "Hold round %d: %d swapped cells given back their threshold, worst hold slack at FF %.1f ps, worst setup slack at SS %.1f ps." \
        $round $reverted [sta::worst_slack -scene ff -min] [sta::worst_slack -scene ss -max]]
    if {$reverted == 0} {
        break
    }
}

# A new flop on a leaf net of the frozen tree sits where its data nets put
# it, up to 40 um from the leaf's buffer, and the clock pin of
# g_slot[0].half read 61.4 ps of slew at TT against the specification's
# 60 ps (Run eco_kept_nets). The leaf buffer of a new flop whose clock pin
# is over 66 ps at SS is swapped to SLVT, which keeps its layout and its
# wires; its other sinks then see the clock a little earlier, and the ECO
# stage's hold guard times them.
set clock_swaps 0
foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [get_pins -quiet [get_full_name [sta::find_instance [$inst getName]]]/CLK]
    if {$clock_pin eq "" || [get_property $clock_pin slew_max] <= 66.0} {
        continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
    if {$driver ne ""} {
        incr clock_swaps [swap_threshold [get_cells -of_objects $driver] L SL]
    }
}
utl::info FLW 125 "$clock_swaps leaf buffers of new flops swapped to SLVT for their clock pins' slew."

remove_fillers
set present {}
set places {}
foreach inst [$block getInsts] {
    dict set present [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
set start [signatures]
global_route -start_incremental

# The nets that the stage changes are estimated from the placement, and
# every other net keeps its extracted parasitics. The resizer's parasitics
# are set up after the threshold swaps, since insert_buffer stopped on
# their state (EST-0104) when set up before them.
estimate_parasitics -placement
read_spef $out/8_wire.spef

# ==========================================================================
# Buffers beside drivers
# ==========================================================================

set units [$block getDbUnitsPerMicron]
set buffered 0

proc driver_spot {net} {
    global block units
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver ne ""} {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
    } else {
        set port [lindex [get_ports -quiet -of_objects $net] 0]
        if {$port eq ""} {
            return {}
        }
        set box [[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

proc buffer_at_driver {name} {
    global buffered
    set net [get_nets $name]
    if {[sta::sta_to_db_net $net] eq "NULL" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        return 0
    }
    set spot [driver_spot $net]
    if {$spot eq ""} {
        return 0
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $name -location $spot \
        -buffer_name eco_fix_buf_$buffered -net_name eco_fix_net_$buffered
    incr buffered
    return 1
}

# Nets with a pin over its slew limit
proc slew_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set report [sta::redirect_string_end]
    set nets {}
    foreach line [split $report "\n"] {
        if {[llength $line] < 4 || [lindex $line end] ne "(VIOLATED)"} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            set pin [get_ports -quiet [lindex $line 0]]
        }
        if {$pin ne ""} {
            lappend nets [get_full_name [get_nets -of_objects $pin]]
        }
    }
    return [lsort -unique $nets]
}

set count 0
foreach name [slew_nets] {
    incr count [buffer_at_driver $name]
}
utl::info FLW 120 "$count nets over the slew limit buffered beside their drivers."
report_worst

# On each failing path, the net of most capacitance above 8 fF whose
# driver is not one of this stage's buffers gets a buffer beside its
# driver, for up to three rounds. A round that leaves the worst slack
# lower ends the loop: in the first run of this stage a round took the
# estimate from -12.2 to -68.5 ps. Its buffers stay, since remove_buffers
# stopped the incremental global route (GRT-0703).
for {set round 0} {$round < 3} {incr round} {
    set worst_before [sta::worst_slack -scene ss -max]
    set nets {}
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
        set best ""
        set most 8.0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [string match eco_fix_buf_* [get_full_name $pin]]} {
                continue
            }
            set net [get_nets -of_objects $pin]
            set cap [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
            if {$cap > $most} {
                set most $cap
                set best [get_full_name $net]
            }
        }
        if {$best ne ""} {
            lappend nets $best
        }
    }
    set names {}
    foreach name [lsort -unique $nets] {
        if {[buffer_at_driver $name]} {
            lappend names eco_fix_buf_[expr {$buffered - 1}]
        }
    }
    if {[llength $names] > 0 && [sta::worst_slack -scene ss -max] < $worst_before} {
        utl::warn FLW 124 [format "Round %d left the worst slack at %.1f ps against %.1f ps before; no further round." \
            $round [sta::worst_slack -scene ss -max] $worst_before]
        report_worst
        break
    }
    utl::info FLW 123 "Round $round: [llength $names] nets on failing paths buffered beside their drivers."
    report_worst
    if {[llength $names] == 0} {
        break
    }
}

# ==========================================================================
# Legalization and the route of the changes
# ==========================================================================

# Only the new buffers move. A routed cell that moved all the same loses
# the wires of its nets. Put into the rows beside their drivers with routed
# cells sliding aside by up to 5 um, the 133 buffers still landed 11.6 um
# from their drivers on average, 489 routed cells moved, and the global
# route of the changes had not ended after 40 minutes (runs/eco.rst, Run
# eco_slide).
legalize $present
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
utl::info FLW 122 "$moved routed cells moved in the legalization."
report_moved [read_frozen_places] $out/reports/eco_moved_final.txt $::eco_slide_um
utl::info FLW 92 "Wires of [destroy_changed_wires $start] nets changed by the stage removed."

global_route -end_incremental -congestion_report_file $out/reports/eco_fix_congestion.rpt
global_route -allow_congestion -congestion_report_file $out/reports/eco_fix_congestion2.rpt
route_in_detail $out/reports/eco_fix_drc.rpt

# The threshold swaps leave SLVT cells, whose implant needs fillers of its
# own.
set fillers [concat $fillers [lmap name $fillers {regsub {_R$} $name _SL}]]
filler_placement [lsort -unique $fillers]
global_connect
check_placement

# ==========================================================================
# Cells added
# ==========================================================================

set report [open $out/reports/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $frozen_cells [$inst getName]] && [[$inst getMaster] getName] ni $fillers} {
        lassign [$inst getLocation] x y
        puts $report [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
}
dict for {name master} $frozen_cells {
    if {$master ni $fillers && [$block findInst $name] eq "NULL"} {
        puts $report "removed $name"
    }
}
close $report

save_stage 8_route
