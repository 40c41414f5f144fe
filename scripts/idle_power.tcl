# ==========================================================================
# idle_power.tcl  flat power of one simulated window at TT
# ==========================================================================

set run $::env(RUN)
set out $::env(OUT)
set scopes {workload bressay_ste_workload_power/bench/dut idle bressay_ste_idle_power/dut}

# ==========================================================================
# Design
# ==========================================================================

foreach lib [lsort [glob build/kit/asap7sc7p5t_*_TT.lib]] {
    read_liberty $lib
}
read_liberty build/kit/fakeram_256x128.lib
read_liberty build/kit/fakeram7_256x32.lib

foreach level {ste_tile ste_xbar bressay_ste} {
    read_verilog $out/$level.v
}
link_design bressay_ste

read_sdc constraints/bressay_ste.func.sdc

# Each partition copy takes its level's parasitics under its instance name.
read_spef $out/bressay_ste.spef
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    read_spef -path $tile $out/ste_tile.spef
}
read_spef -path u_xbar $out/ste_xbar.spef
# Drivers of no net, as the tree builder's dummy loads and unused macro
# outputs are, have no parasitics to read and are not counted.
report_parasitic_annotation -report_unannotated > $out/$run.parasitics.rpt
set unannotated_drivers 0
set stream [open $out/$run.parasitics.rpt]
foreach line [lrange [split [read $stream] \n] 1 end] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated_drivers
    }
}
close $stream

# ==========================================================================
# Activity
# ==========================================================================

read_vcd -scope [dict get $scopes $run] $out/$run.window.vcd
report_activity_annotation > $out/$run.annotation.rpt
report_activity_annotation -report_unannotated > $out/$run.unannotated.rpt

set annotated 0
set pins 0
set stream [open $out/$run.annotation.rpt]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*vcd\s+(\d+)} $line -> count]} { set annotated $count }
    if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} { set unannotated $count }
}
close $stream
set pins [expr {$annotated + $unannotated}]

# ==========================================================================
# Power
# ==========================================================================

report_power -digits 6 > $out/$run.power.rpt

# Standard cells are every leaf instance but the SRAM macros. Their power
# is also summed by partition copy, the top's own cells under "top".
set scene [sta::cmd_scene]
set macros {}
set macro_power {0 0 0 0}
set parts {}
set instances 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    incr instances
    set power [sta::instance_power $cell $scene]
    if {[string match fakeram* [get_property $cell ref_name]]} {
        lappend macros $cell
        set macro_power [lmap sum $macro_power value $power {expr {$sum + $value}}]
        continue
    }
    set part [lindex [split [get_full_name $cell] /] 0]
    if {![regexp {^u_(tile\d|xbar)$} $part]} {
        set part top
    }
    dict set parts $part [expr {([dict exists $parts $part] ? [dict get $parts $part] : 0) + [lindex $power 3]}]
}
report_power -instances $macros -digits 6 > $out/$run.macros.rpt

set design [sta::design_power $scene]
lassign [lrange $design 0 3] internal switching leakage total
lassign $macro_power macro_internal macro_switching macro_leakage macro_total

set parts_total 0
foreach part [lsort [dict keys $parts]] {
    puts "PART $part [expr {[dict get $parts $part] * 1e3}]"
    set parts_total [expr {$parts_total + [dict get $parts $part]}]
}
puts "FIGURE parts_mw [expr {$parts_total * 1e3}]"
puts "FIGURE macros [llength $macros]"
puts "FIGURE internal_mw [expr {($internal - $macro_internal) * 1e3}]"
puts "FIGURE switching_mw [expr {($switching - $macro_switching) * 1e3}]"
puts "FIGURE leakage_mw [expr {($leakage - $macro_leakage) * 1e3}]"
puts "FIGURE cells_total_mw [expr {($total - $macro_total) * 1e3}]"
puts "FIGURE macro_mw [expr {$macro_total * 1e3}]"
puts "FIGURE total_mw [expr {$total * 1e3}]"
puts "FIGURE instances $instances"
puts "FIGURE unannotated_drivers $unannotated_drivers"
puts "FIGURE annotated_pins $annotated"
puts "FIGURE pins $pins"
puts "FIGURE annotated_pct [expr {100.0 * $annotated / max($pins, 1)}]"
