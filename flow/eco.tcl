# ==========================================================================
# eco.tcl  timing repair on the routed database
# ==========================================================================

source flow/setup.tcl
source flow/late.tcl
load_routed_stage 8_route
set_flow_routing_layers

# The extracted nets of a congested channel came out up to 45% above the
# global-route estimate, so the last setup misses are mended here with the
# extracted parasitics. Only sizing and threshold swaps are used, which
# keep every wire's parasitics valid.
# The timer takes extracted parasitics only from a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_route.spef
read_spef $out/8_route.spef

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ==========================================================================
# Repair
# ==========================================================================

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
detailed_placement

# Nets of every resized or moved cell are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 50 "Routing [dict size $touched] nets again."
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
detailed_route \
    -output_drc $out/reports/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# ==========================================================================
# Filler cells
# ==========================================================================

set fillers {}
foreach vt {R L} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_eco.spef
read_spef $out/8_eco.spef
report_stage_figures eco
save_stage 8_eco
