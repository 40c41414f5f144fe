# ==========================================================================
# abstract.tcl  abstract and timing model of a routed partition
# ==========================================================================

# One corner is loaded in each session. With both loaded, the fast model
# takes the slow clock-to-output and hides hold misses at the top.
set corner $::env(MODEL_CORNER)
set ::timing_model 1

source flow/setup.tcl
source flow/late.tcl
load_routed_stage 9_final $corner $out/views/$level.spef

# Written with ideal input edges, the slow model hid what up to 1.1 ns of
# slew from the top's wires added behind the tile's scan_in pins, which
# flat timing showed (runs/flat_timing.rst), and the fast model read setup
# at FF up to 39.6 ps above flat timing at the same pins
# (runs/commit_busy.rst). Every model is written at 100 ps of input slew
# and limits its data inputs to that, so that the top is held to it. The
# hold arcs are moved below to ideal edges, which give the shortest paths
# behind each pin.
set input_slew 100
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set_input_transition $input_slew [all_inputs -no_clocks]

# The top joins the supply on the M6 straps alone, so the rail ends on M1
# and M2 at the outline stay out of the abstract.
foreach net {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net]
    foreach bpin [$bterm getBPins] {
        set kept {}
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] >= 6} {
                lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach shape $kept {
            odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus FIRM
    }
}

write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $out/views/${level}_$corner.lib

# ==========================================================================
# On-chip variation inside the model
# ==========================================================================

# write_timing_model leaves out the constraints' derates, and the top
# derates the model's delay arcs but not its setup and hold arcs. Timed
# flat, scan_en's setup in shift mode came out 102.6 ps and scan_in's
# 36.9 ps worse than through the models, and output arcs that take the
# latest arrival put scan_out's hold 31.1 ps above flat
# (runs/flat_timing.rst). Each input's setup and hold arcs take the
# difference that the derates make to the worst path from the pin, found
# as slack plus the pin's arrival, so that the input delay's own
# reference latency cancels. Hold arcs are taken at ideal input edges at
# every corner, since a short edge from the top's wire shortens the path
# behind the pin (a BUFx2 at SS is 21 ps faster at 20 ps than at 100 ps).
proc input_keys {side} {
    set keys {}
    foreach port [all_inputs -no_clocks] {
        set path [lindex [find_timing_paths -from $port -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} {
            continue
        }
        set arrival [get_property [lindex [get_property $path points] 0] arrival]
        set slack [get_property $path slack]
        dict set keys [get_full_name $port] \
            [expr {$side eq "max" ? $slack + $arrival : $arrival - $slack}]
    }
    return $keys
}

proc output_arrivals {side edge} {
    set arrivals {}
    foreach port [all_outputs] {
        set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path ne ""} {
            dict set arrivals [get_full_name $port] \
                [get_property [lindex [get_property $path points] end] arrival]
        }
    }
    return $arrivals
}

set derated_setup [input_keys max]
set_input_transition 0 [all_inputs -no_clocks]
set derated_hold [input_keys min]
set_input_transition $input_slew [all_inputs -no_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram*]
set raw_setup [input_keys max]
set raw_hold [input_keys min]

set shifts {}
dict for {pin key} $raw_setup {
    if {[dict exists $derated_setup $pin]} {
        dict set shifts $pin setup_rising [expr {$key - [dict get $derated_setup $pin]}]
    }
}
dict for {pin key} $raw_hold {
    if {[dict exists $derated_hold $pin]} {
        dict set shifts $pin hold_rising [expr {[dict get $derated_hold $pin] - $key}]
    }
}

# The top times setup and hold at each corner through one model. Each
# clock-to-output arc of write_timing_model, which takes the latest
# arrival, is followed by a copy that takes the earliest. The copy's
# condition on the clock pin is always true, and is there because the
# Liberty reader keeps only the first of two arcs that match in every
# attribute. The timer then takes the later arc for setup and the earlier
# one for hold.
set early_shifts {}
foreach edge {rise fall} {
    set latest [output_arrivals max $edge]
    dict for {pin earliest} [output_arrivals min $edge] {
        if {[dict exists $latest $pin]} {
            dict set early_shifts $pin cell_$edge [expr {$earliest - [dict get $latest $pin]}]
        }
    }
}

# ==========================================================================
# Model post-processing
# ==========================================================================

# Each data input gets the slew limit, and the tables above their shifts.
proc shift_numbers {line shift} {
    set parts [split $line {"}]
    if {[regexp {^\s*index_} $line]} {
        return $line
    }
    for {set index 1} {$index < [llength $parts]} {incr index 2} {
        set numbers [lmap number [split [lindex $parts $index] ,] {format %.5f [expr {[string trim $number] + $shift}]}]
        lset parts $index [join $numbers ,]
    }
    return [join $parts {"}]
}

# Earliest-arrival copy of a clock-to-output arc
proc early_copy {group kinds} {
    set related ""
    foreach line $group {
        regexp {related_pin : "([^"]+)";} $line -> related
    }
    set copy {}
    set table ""
    foreach line $group {
        if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(\w*\) \{} $line -> table]} {
        } elseif {[regexp {^\s*\}\s*$} $line]} {
            set table ""
        } elseif {[string match cell_* $table]} {
            set line [shift_numbers $line [dict get $kinds $table]]
        }
        lappend copy $line
        if {[regexp {^(\s*)timing_type : } $line -> indent]} {
            lappend copy "${indent}when : \"$related + !$related\";"
        }
    }
    return $copy
}

set model $out/views/${level}_$corner.lib
set output_names [lmap port [all_outputs] {get_full_name $port}]
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
set limited 0
set shifted 0
set copied 0
set current ""
set type ""
set group {}
set depth 0
set channel [open $model w]
foreach line $lines {
    if {$depth > 0} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            puts $channel [join $group "\n"]
            if {[lsearch -regexp $group {timing_type : (rising|falling)_edge;}] >= 0} {
                if {![dict exists $early_shifts $current cell_rise] || ![dict exists $early_shifts $current cell_fall]} {
                    utl::error FLW 129 "$model: no earliest arrival of both edges at $current."
                }
                set kinds [dict get $early_shifts $current]
                puts $channel [join [early_copy $group $kinds] "\n"]
                incr copied
            }
        }
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} {
        set current $pin_name
        set type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
        set current ""
    } elseif {[regexp {^\s*timing\(\) \{} $line] && $current in $output_names} {
        set group [list $line]
        set depth 1
        continue
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*values\(} $line] && [dict exists $shifts $current $type]} {
        set line [shift_numbers $line [dict get $shifts $current $type]]
        incr shifted
    }
    puts $channel $line
    if {[regexp {^(\s*)direction : input;} $line -> indent] && $current in $data_inputs} {
        puts $channel "${indent}max_transition : $input_slew;"
        incr limited
    }
}
close $channel
if {$limited != [llength $data_inputs]} {
    utl::error FLW 76 "$model: $limited of [llength $data_inputs] data inputs given a slew limit."
}
set setup_shifts [lmap {pin kinds} $shifts {expr {[dict exists $kinds setup_rising] ? [dict get $kinds setup_rising] : 0}}]
set hold_shifts [lmap {pin kinds} $shifts {expr {[dict exists $kinds hold_rising] ? [dict get $kinds hold_rising] : 0}}]
utl::info FLW 80 [format "%s: %d tables shifted, setup arcs by up to %.1f ps, hold arcs by up to %.1f ps, %d earliest-arrival arcs." \
    $model $shifted [tcl::mathfunc::max {*}$setup_shifts] [tcl::mathfunc::max {*}$hold_shifts] $copied]
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
