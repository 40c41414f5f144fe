# ==========================================================================
# gpl.tcl  global placement and scan stitching
# ==========================================================================

source flow/setup.tcl
source flow/scan.tcl
load_stage 3_pdn

set density [dict get {ste_tile 0.62 ste_xbar 0.60 bressay_ste 0.60} $level]
global_placement -density $density -skip_io -timing_driven

# ==========================================================================
# Scan chains
# ==========================================================================

if {$level eq "bressay_ste"} {
    stitch_scan_chains {10 clk 11 ctl_clk}
} else {
    stitch_scan_chains {0 clk 1 clk}
}

# ==========================================================================
# Checks
# ==========================================================================

estimate_parasitics -placement
report_worst_slack -max > $out/reports/gpl_slack.txt
report_tns >> $out/reports/gpl_slack.txt

save_stage 4_gpl
