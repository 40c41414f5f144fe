# ==========================================================================
# final.tcl  routed checks, parasitics and hand-off views
# ==========================================================================

source flow/setup.tcl
source flow/late.tcl
load_routed_stage 8_route

# ==========================================================================
# Checks
# ==========================================================================

if {![design_is_routed]} {
    utl::error FLW 41 "[ord::get_db_block] has unrouted nets"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ==========================================================================
# Parasitics
# ==========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/views/$level.spef
read_spef $out/views/$level.spef
report_stage_figures final

# ==========================================================================
# Views
# ==========================================================================

write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $out/views/$level.v
write_verilog -include_pwr_gnd -remove_cells [get_lib_cells {FILLER*}] $out/views/${level}_power.v
write_def $out/9_final.def
save_stage 9_final
