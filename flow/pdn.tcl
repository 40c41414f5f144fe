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

# ==========================================================================
# Top
# ==========================================================================

# The top's own rows get rails on M1 and M2 and straps on M5 and M6 like a
# partition, and straps on M7 and M8 over the whole die. The partitions'
# M6 pins and the queue macros' M4 pins join the M7 straps.
if {$level eq "bressay_ste"} {
    # One M7 pair runs over the gap between the tiles, where the clock
    # trunk rises.
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set west [[$block findInst u_tile0] getBBox]
    set east [[$block findInst u_tile1] getBBox]
    set centre [expr {([$west xMax] + [$east xMin]) / 2.0 / $units}]
    set strap_offset [expr {fmod($centre - 0.592, 10.8)}]

    # One M5 pair runs up the gap between the tiles, so that the clock
    # trunk's buffers there reach the supply.
    set m5_offset [expr {fmod($centre - 0.156, 5.4)}]

    define_pdn_grid -name core -voltage_domains CORE -pins M8
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset $m5_offset
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset $strap_offset
    # M8 carries no signals, so its straps are doubled. At a pitch of 21.6
    # the drop over the north-west tile was 2.11% against 2%
    # (runs/bressay_ste_signoff.rst).
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M7 M8}

    # pdngen's default vias between M6 and M7 break the cut spacing rule.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

    # The M7 straps cross the partitions and join their M6 supply pins.
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ste_tile ste_xbar} -halo {0 0 0 0} -grid_over_boundary
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

    define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} -halo {2 2 2 2}
    add_pdn_connect -grid sram -layers {M4 M7}
}

pdngen

# ==========================================================================
# Checks
# ==========================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_pdn
