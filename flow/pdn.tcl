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
# M6 pins join the M7 straps, and the SRAMs' M4 pins the M5 straps.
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
    # The crossbar's lane pins on its west and east edges take every free
    # M6 track, and the top's M6 straps ended on 44 of them as shorts in
    # detailed routing (runs/bressay_ste_rebuild.rst), so the top's
    # straps keep 1 um from those edges.
    define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {ste_tile} -halo {0 0 0 0} -grid_over_boundary
    add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
    define_pdn_grid -name crossbar -voltage_domains CORE -macro -cells {ste_xbar} -halo {1.0 0 1.0 0} -grid_over_boundary
    add_pdn_connect -grid crossbar -layers {M6 M7} -cut_pitch {0.078 0.078}

    # The SRAMs' M4 pins join the core grid's M5 straps above them, as in
    # the partitions, and reach M7 through the core grid's M5 to M6 and
    # M6 to M7 vias. Joined straight to the M7 straps, the stacks' V6
    # cuts broke V6.S.1-2-3 755 times over the data SRAM in the top's
    # sign-off, and with a cut pitch of 0.078 um their M5 landing shapes,
    # clipped to 0.336 um at the pins' ends, broke M5.W.3 63 times
    # (runs/bressay_ste_rebuild.rst).
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} -halo {2 2 2 2}
    add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen

# ==========================================================================
# Checks
# ==========================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# No signal pin may sit on a track that a supply strap of its own layer
# crosses within 0.25 um of it, so that every pin can leave along its
# layer. The crossbar's lane pins on the M6 straps' tracks, 0.07 um from
# the straps' ends, left 93 router violations and 4 shorts
# (runs/ste_xbar_route.rst).
proc check_pin_straps {reach clearance} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set along [expr {round($reach * $units)}]
    set across [expr {round($clearance * $units)}]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    # Pins of the partitions placed in the block count as well.
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
                continue
            }
            set mpins [[$iterm getMTerm] getMPins]
            set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
            lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] $layer [$iterm getBBox]]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [$bterm getName] [$box getTechLayer] $box]
            }
        }
    }
    set bad 0
    foreach pin $pins {
        lassign $pin name layer box
        if {[$layer getDirection] eq "HORIZONTAL"} {
            lassign [list $along $across] gap_x gap_y
        } else {
            lassign [list $across $along] gap_x gap_y
        }
        foreach strap $straps {
            lassign $strap strap_layer x0 y0 x1 y1
            if {$strap_layer eq [$layer getName]
                && [$box xMin] < $x1 + $gap_x && [$box xMax] > $x0 - $gap_x
                && [$box yMin] < $y1 + $gap_y && [$box yMax] > $y0 - $gap_y} {
                if {$bad < 10} {
                    utl::warn FLW 60 "Pin $name on [$layer getName] is on a supply strap's track within $reach um."
                }
                incr bad
                break
            }
        }
    }
    if {$bad} {
        utl::error FLW 61 "$bad pins on supply straps' tracks."
    }
    utl::info FLW 62 "No signal pin on a supply strap's track within $reach um."
}
check_pin_straps 0.25 0.032

save_stage 3_pdn
