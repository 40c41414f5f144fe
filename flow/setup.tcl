# ==========================================================================
# setup.tcl  kit views, corners and shared steps of the stages
# ==========================================================================

set level     $::env(LEVEL)
set out       $::env(LEVEL_DIR)
set kit       $::env(KIT_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7
set blocks    [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
set_thread_count $::env(THREADS)

# ==========================================================================
# Views
# ==========================================================================

proc read_physical_views {} {
    global platform blocks
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_256x32.lef
    foreach block $blocks {
        read_lef $::env(BUILD_ROOT)/$block/views/$block.lef
    }
}

# Setup is judged at SS and hold at FF, and the partitions' typical
# models use TT. The SRAMs have one typical view, which serves every
# corner under the derate in the constraints.
proc read_timing_views {{corners {ss ff}}} {
    global kit blocks
    define_corners {*}$corners
    foreach corner $corners {
        set tag [string toupper $corner]
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            foreach vt {RVT LVT SLVT} {
                read_liberty -corner $corner $kit/asap7sc7p5t_${family}_${vt}_${tag}.lib
            }
        }
        read_liberty -corner $corner $kit/fakeram_256x128.lib
        read_liberty -corner $corner $kit/fakeram7_256x32.lib
        foreach block $blocks {
            read_liberty -corner $corner $::env(BUILD_ROOT)/$block/views/${block}_${corner}.lib
        }
    }
}

# ==========================================================================
# Constraints
# ==========================================================================

# Every warning while the constraints are read stops the stage, so that a
# pattern that matches nothing can't pass unseen.
proc read_constraints {file} {
    rename ::sta::sta_warn ::sta::sta_warn_lenient
    proc ::sta::sta_warn {id message} {
        ::sta::sta_warn_lenient $id $message
        error "constraint warning STA-$id: $message"
    }
    set failed [catch {read_sdc $file} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_lenient ::sta::sta_warn
    if {$failed} {
        utl::error FLW 1 "$file: $message"
    }
}

# The flow times the scan paths at the functional period, so that shift
# paths get hold repair.
proc read_flow_constraints {} {
    global level
    read_constraints constraints/$level.func.sdc
    unset_case_analysis [get_ports scan_en]

    # scan_en changes only between shift and capture, at the 10 ns shift
    # period, so its setup is timed over ten functional periods and its
    # hold as usual.
    set_multicycle_path -setup 10 -end -from [get_ports scan_en]
    set_multicycle_path -hold 9 -end -from [get_ports scan_en]

    if {$level eq "ste_tile" && ![info exists ::timing_model] && ![info exists ::constraints_alone]} {
        set_flow_hold_margins
    }
}

# The flow judges hold at both corners on global-route parasitics, and
# sign-off one corner at a time on the routed ones. A tile that met hold
# with 8 ps of margin at global route missed it in sign-off by 5.2 ps at
# SS on the write bus's input registers, whose clock comes from a gate
# 44 ps after the budgets' reference register, and by 1.0 ps at FF at an
# action SRAM's address (runs/ste_tile_closure.rst, Run
# ste_tile_enable_fanout). The flow asks 15 ps more hold at the clock pins
# of the registers that the tile's data inputs reach and at the SRAMs'
# clock pins. A pin's own uncertainty replaces the clock's for setup too,
# so these pins carry no setup uncertainty up to routing. Given the setup
# figure as well, the tile's tree stage failed legalization on five slot
# registers (DPL-0036, runs/signoff_closure.rst). The threshold-swap and
# final stages, sign-off and the timing models time every pin with the
# constraints' uncertainty alone.
proc set_flow_hold_margins {} {
    set data_inputs [lsearch -all -inline -not -exact \
        [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
    set pins {}
    foreach path [find_timing_paths -from [get_ports $data_inputs] -path_delay min \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $endpoint]
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            lappend pins $pin
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "is_clock"] {
                lappend pins $pin
            }
        }
    }
    set pins [lsort -unique $pins]
    set_clock_uncertainty -hold 23 $pins
    return [llength $pins]
}

# ==========================================================================
# Cells and wires
# ==========================================================================

# The top's repeaters on long nets: routed, two nets of 87 and 153 um
# from one repeater to the next came out 35% slower than their
# global-route estimate and reached 153.3 ps against the 150 ps data-slew
# limit at SS (runs/signoff_closure.rst). The top's repair splits every
# net over 80 um.
proc long_wire_limit {} {
    global level
    if {$level eq "bressay_ste"} {
        return {-max_wire_length 80}
    }
    return {}
}

proc set_flow_cells {} {
    global platform
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDFL* ICG* DHL* DLL* *_SL}]
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc load_stage {stage {corners {ss ff}}} {
    global out
    read_timing_views $corners
    read_db $out/$stage.odb
    read_flow_constraints
    set_flow_cells
}

proc save_stage {stage} {
    global out
    write_db $out/$stage.odb
}
