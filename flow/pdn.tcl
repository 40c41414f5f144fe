# ==========================================================================
# pdn.tcl  power grid of a partition or the top
# ==========================================================================

source flow/setup.tcl
load_stage 2_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Partitions
# ==========================================================================

# Rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps.
if {$level ne "bressay_ste"} {
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # The SRAMs' supply pins run along M4 and join the M5 straps above.
    if {[llength [get_cells -quiet -filter "ref_name =~ fakeram*" *]]} {
        define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128} -halo {2 2 2 2}
        add_pdn_connect -grid sram -layers {M4 M5}
    }
}

pdngen

# ==========================================================================
# Checks
# ==========================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_pdn
