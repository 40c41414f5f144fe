# ==========================================================================
# final.tcl  routed checks, parasitics and hand-off views
# ==========================================================================

set ::constraints_alone 1
source flow/setup.tcl
source flow/late.tcl
load_routed_stage 8_route

# ==========================================================================
# Threshold swaps of the ECO stage
# ==========================================================================

set block [ord::get_db_block]
set swaps [open $out/8_eco.swaps]
while {[gets $swaps line] >= 0} {
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
close $swaps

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
# Views
# ==========================================================================

write_def $out/9_final.def

# Wire segments as the database draws them, each with its own end
# extensions. KLayout joins a DEF path with a short end segment and then
# drops the extension of the segment before it, so the stream-out adds
# these rectangles to the routing it reads from the DEF.
set segments [open $out/9_final.segments w]
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {![$shape isVia]} {
                puts $segments "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
    }
}
close $segments

save_stage 9_final

# ==========================================================================
# Parasitics
# ==========================================================================

# Extraction drops the router's patches, so it follows the saved database.

extract_flow_parasitics $out/views/$level.spef

# The budgets' reference register is chosen again with the parasitics.
read_flow_constraints
set_propagated_clock [all_clocks]
report_stage_figures final
write_verilog -remove_cells [get_lib_cells {*/TAPCELL* */FILLER* */DECAP*}] $out/views/$level.v
write_verilog -include_pwr_gnd -remove_cells [get_lib_cells */FILLER*] $out/views/${level}_power.v

