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
# spread between corners stay small.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -balance_levels \
    -repair_clock_nets

# The tree's roots are placed next to the clock port. Left at the sinks'
# centre, they made the port's weak driver charge the whole trunk (235 ps
# of slew at SS).
set block [ord::get_db_block]
foreach port [get_ports -quiet {clk ctl_clk}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    foreach iterm [[$bterm getNet] getITerms] {
        set root [$iterm getInst]
        $root setLocation $x $y
        $root setPlacementStatus PLACED
    }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
