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
}

# ==========================================================================
# Cells and wires
# ==========================================================================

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
