# ==========================================================================
# grt.tcl  global route and timing repair on routed parasitics
# ==========================================================================

source flow/setup.tcl
source flow/late.tcl
load_routed_stage 6_cts
set_flow_routing_layers

# ==========================================================================
# Global route
# ==========================================================================

pin_access
global_route -congestion_report_file $out/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# ==========================================================================
# Repair on global-route parasitics
# ==========================================================================

# Two rounds, since legalizing the first round's buffers and rerouting
# their nets left the crossbar's output paths 50 ps short again.
# With a hold margin of 8 ps the top's first sign-off missed hold at FF
# by 6.3 ps (runs/bressay_ste_signoff.rst), and with 14 ps the rebuilt
# top's by 5.2 ps at SS (runs/bressay_ste_rebuild.rst).
#
# The top's routed nets came out slower than their global-route estimate:
# with 10% of slew margin a trial's routed top had 12 pins over the 150 ps
# data-slew limit at SS (runs/bressay_ste_closure.rst), so the top repairs
# with 25%. The tile's own trial with 25% and a hold margin of 12 ps
# crowded the top end of its middle channel, and its router then stalled
# at one violation (runs/ste_tile_closure.rst), so the tile keeps 10%.
#
# The tile's routed hold came out 1.7 ps in the run of record, below the
# 2.3 ps asked, so its margin is 10 ps.
set hold_margin [dict get {ste_tile 10 ste_xbar 8 bressay_ste 24} $level]
set slew_margin [dict get {ste_tile 10 ste_xbar 10 bressay_ste 25} $level]
foreach round {1 2} {
    repair_design -slew_margin $slew_margin -cap_margin 10 {*}[long_wire_limit]
    repair_timing -setup -setup_margin 5 -repair_tns 100
    allow_delay_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
    forbid_delay_cells
    # Where the setup slack at SS is smaller than a delay cell, the repair
    # above leaves the endpoint failing; a second pass then uses buffers
    # only. With delay cells alone the tile's bus_data and bus_header
    # registers behind the write bus's inputs stayed at -6.7 ps
    # (runs/ste_tile_clock_leaves.rst).
    if {[sta::worst_slack -scene ff -min] < 0} {
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_$round.rpt
    estimate_parasitics -global_routing
}

# At the top the second round's rerouted nets left six pins over the
# 150 ps data-slew limit at SS, up to 197 ps at a clock gate's enable, in a
# trial on the partitions' earlier views. With 10% of margin, that trial's
# routed top still had 12 pins over it, up to 164.5 ps, so the top repairs
# with 25% of margin in every round.
if {$level eq "bressay_ste"} {
    repair_design -slew_margin $slew_margin -cap_margin 10 {*}[long_wire_limit]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_3.rpt
    estimate_parasitics -global_routing
}
check_placement -verbose

# ==========================================================================
# Reports
# ==========================================================================

report_stage_figures grt
save_stage 7_grt
