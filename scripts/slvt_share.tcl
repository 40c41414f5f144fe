# ==========================================================================
# slvt_share.tcl  share of SLVT standard cells in a layout
# ==========================================================================

set level    $::env(LEVEL)
set database $::env(DATABASE)
set results  $::env(RESULTS)
set suffix   [expr {[info exists ::env(OWN_SUFFIX)] ? $::env(OWN_SUFFIX) : ""}]
set limit    25.0

if {![file exists $database]} {
    puts "slvt_share$suffix $level: FAIL no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# ==========================================================================
# Cell counts by threshold voltage
# ==========================================================================

# Macros, partitions, taps, fill and decap are not logic cells. The kit's
# decap and fill cells are CORE SPACER and its taps CORE WELLTAP.
set counts [dict create R 0 L 0 SL 0]
set blocks [dict create]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr blocks $name
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [string match {TAPCELL*} $name] || [string match {FILLER*} $name] || [string match {DECAP*} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> threshold]} {
        lappend unknown $name
        continue
    }
    dict incr counts $threshold
}

set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set file [open $results/$level.counts w]
puts $file "cells $cells"
puts $file "slvt [dict get $counts SL]"
dict for {name count} $blocks {
    puts $file "block $name $count"
}
close $file

# ==========================================================================
# Verdict
# ==========================================================================

proc share {slvt cells} {
    return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

proc judge {percent} {
    global limit
    return [expr {$percent <= $limit ? "PASS" : "FAIL"}]
}

set stage [file rootname [file tail $database]]
if {[llength $unknown]} {
    puts "slvt_share$suffix $level: FAIL [llength $unknown] cells of no known threshold voltage, first [lrange [lsort -unique $unknown] 0 2]"
    exit 1
}
if {$cells == 0} {
    puts "slvt_share$suffix $level: FAIL no standard cells in $database"
    exit 1
}
set percent [share [dict get $counts SL] $cells]
set verdict [judge $percent]
set figure [format "%.2f%% SLVT, at most %.0f%% (%d of %d cells, RVT %d, LVT %d, %s)" \
    $percent $limit [dict get $counts SL] $cells [dict get $counts R] [dict get $counts L] $stage]

# The top also counts every partition copy, from the counts that the
# partitions' runs left beside this one.
set all_cells $cells
set all_slvt [dict get $counts SL]
set copies {}
dict for {name count} $blocks {
    if {[string match fakeram* $name]} {
        continue
    }
    if {![file exists $results/$name.counts]} {
        set verdict FAIL
        append figure "; no counts of $name in $results"
        continue
    }
    set partition [dict create]
    set counts_file [open $results/$name.counts]
    foreach line [split [read $counts_file] \n] {
        if {[llength $line] == 2} {
            dict set partition {*}$line
        }
    }
    close $counts_file
    set all_cells [expr {$all_cells + $count * [dict get $partition cells]}]
    set all_slvt [expr {$all_slvt + $count * [dict get $partition slvt]}]
    lappend copies "$count x $name"
}
if {[llength $copies]} {
    set percent [share $all_slvt $all_cells]
    if {[judge $percent] eq "FAIL"} {
        set verdict FAIL
    }
    append figure [format "; with %s %.2f%% (%d of %d cells)" [join $copies " and "] $percent $all_slvt $all_cells]
}

puts "slvt_share$suffix $level: $verdict $figure"
exit [expr {$verdict ne "PASS"}]
