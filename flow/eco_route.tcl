# ==========================================================================
# eco_route.tcl  route of the ECO tile and its filler cells
# ==========================================================================

source flow/setup.tcl
source flow/late.tcl
source flow/eco_steps.tcl
load_routed_stage 8_repair
set_flow_routing_layers

set block [ord::get_db_block]
set frozen_cells [read_frozen_cells]

# Every signal net is routed again, from a new global route. Started on
# the repair step's database, the detailed router began at 716,818
# violations, and at 289,846 with the routed nets' guides cleared, since
# the repair step's extraction had run on that database (runs/eco.rst, Run
# eco_route_repair). Outline, pins, placement and the power grid stay as
# they are.
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    if {![$net isSpecial]} {
        $net clearGuides
    }
}
utl::info FLW 102 "Wires of $rerouted nets removed for the new route."

pin_access
global_route -congestion_report_file $out/reports/eco_route_congestion.rpt -verbose

proc destroy_wires {names} {
    global block
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
        detailed_route \
            -output_drc $out/reports/eco_route_drc.rpt \
            -droute_end_iter 64 \
            -verbose 1
    } message]
    if {!$failed} {
        break
    }
    set nets {}
    foreach {match inst pin} [regexp -all -inline {([^\s/()]+)/([^\s/()]+)} $message] {
        set found [$block findInst $inst]
        if {$found ne "NULL" && [$found findITerm $pin] ne "NULL" && [[$found findITerm $pin] getNet] ne "NULL"} {
            lappend nets [[[$found findITerm $pin] getNet] getName]
        }
    }
    foreach {match name} [regexp -all -inline {net (\S+)} $message] {
        lappend nets [string trimright $name .]
    }
    if {$attempt == 3 || [llength $nets] == 0} {
        utl::error FLW 93 "Detailed route failed: $message"
    }
    utl::warn FLW 94 "Detailed route attempt $attempt stopped, [destroy_wires [lsort -unique $nets]] nets unrouted: $message"
}

# ==========================================================================
# Filler cells
# ==========================================================================

# The repair's threshold swaps can leave SLVT cells, whose implant needs
# fillers of its own.
set fillers [concat $fillers [lmap name $fillers {regsub {_R$} $name _SL}]]
filler_placement [lsort -unique $fillers]
global_connect
check_placement

# ==========================================================================
# Cells added
# ==========================================================================

set units [$block getDbUnitsPerMicron]
set report [open $out/reports/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $frozen_cells [$inst getName]] && [[$inst getMaster] getName] ni $fillers} {
        lassign [$inst getLocation] x y
        puts $report [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
}
dict for {name master} $frozen_cells {
    if {$master ni $fillers && [$block findInst $name] eq "NULL"} {
        puts $report "removed $name"
    }
}
close $report

save_stage 8_route
