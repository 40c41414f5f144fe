# ==========================================================================
# late.tcl  shared steps of the stages after the clock tree
# ==========================================================================

# From the clock tree on, the constraints read the built tree's latency.
proc load_routed_stage {stage {corners {ss ff}}} {
    global out
    read_timing_views $corners
    read_db $out/$stage.odb
    set ::clock_tree_built 1
    read_flow_constraints
    set_flow_cells
    set_propagated_clock [all_clocks]
}

# The top's clock nets stay on M5 to M7. Routed from M2, the branch net
# that feeds the tiles' clock pins made them 191 ps later at FF than the
# placement estimate, which assumes M5 for clock wires; on M5 to M7 it
# was 18 ps later (runs/bressay_ste_rebuild.rst). The tile's clock nets
# stay on M4 to M6: routed from M2, the nets from its root buffer to the
# first level reached 120.9 ps of slew at SS against the constraints'
# 75 ps (runs/clock_pin_slew.rst).
proc set_flow_routing_layers {} {
    global level
    set top [dict get {ste_tile M6 ste_xbar M6 bressay_ste M7} $level]
    set clock [dict get {ste_tile M4 ste_xbar M2 bressay_ste M5} $level]
    set_routing_layers -signal M2-$top -clock $clock-$top
    set_global_routing_layer_adjustment M2-M4 0.10
    set_global_routing_layer_adjustment M5-$top 0.0
}

# The kit's delay cells are kept for hold repair.
proc allow_delay_cells {} {
    unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
}

proc forbid_delay_cells {} {
    set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
}

# Worst paths and figures of a stage, for the run table
proc report_stage_figures {stage} {
    global out
    set reports $out/reports
    report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
    report_checks -scenes ff -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.txt
    report_cell_usage -file $reports/${stage}_cells.txt
    set figures [open $reports/${stage}_figures.txt w]
    puts $figures [format "setup_worst_slack_ps %.1f" [sta::worst_slack -scene ss -max]]
    puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -scene ss -max]]
    puts $figures [format "hold_worst_slack_ps %.1f" [sta::worst_slack -scene ff -min]]
    puts $figures [format "hold_tns_ps %.1f" [sta::total_negative_slack -scene ff -min]]
    close $figures
}
