# ==========================================================================
# eco_netlist.tcl  connections of a synthesized netlist as a table
# ==========================================================================

source flow/setup.tcl
read_physical_views
read_verilog $::env(NETLIST)
link_design $level

# One line per port, instance and connected pin, with names as the
# database spells them, so that the merge compares like with like.
set block [ord::get_db_block]
set table [open $::env(TABLE) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        puts $table [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
    }
}
foreach inst [$block getInsts] {
    puts $table [join [list inst [$inst getName] [[$inst getMaster] getName]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        puts $table [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
    }
}
close $table
utl::info FLW 80 "[llength [$block getInsts]] instances of $::env(NETLIST) written to $::env(TABLE)."
