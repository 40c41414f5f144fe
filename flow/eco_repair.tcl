# ==========================================================================
# eco_repair.tcl  repair of the merged cells at global route
# ==========================================================================

source flow/setup.tcl
source flow/late.tcl
source flow/eco_steps.tcl
load_routed_stage 8_merge
set_flow_routing_layers

set block [ord::get_db_block]
set frozen_cells [read_frozen_cells]

eco_parasitics
report_stage_figures eco_merge

# ==========================================================================
# Repair
# ==========================================================================

# The resizer may buffer the nets without wires and size their cells, but
# the routed nets keep their cells and wires, and so does every frozen
# cell whose nets are all routed. Frozen cells on changed nets are not
# marked dont_touch, because the resizer then refused to buffer a new net
# that ends on a frozen flop (RSZ-3006). Such a cell may change only its
# threshold, because it cannot move, and a frozen delay cell swapped for a
# buffer of the same width broke hold on its path (command_bank's scan
# input at -48.6 ps). Every other change of a frozen cell is undone after
# each repair. Buffers are never removed, and no gate is cloned or has
# its pins swapped.
proc restore_masters {} {
    global block frozen_cells
    set restored 0
    dict for {name master} $frozen_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set now [[$inst getMaster] getName]
        if {$now ne $master && [regsub {_ASAP7_75t_(R|L|SL)$} $now {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr restored
        }
    }
    return $restored
}

# One round. A second round, as in grt.tcl, found its new buffers no free
# site near the slots, and setup at global route went from -292.6 to
# -562.3 ps.
set start [signatures]
set options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}

# Routed nets and wholly routed frozen cells held
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $frozen_cells [$inst getName]]} {
        continue
    }
    set routed 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
            set routed 0
        }
    }
    if {$routed} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}

# The resizer removes the wires of the nets around a cell that it swaps
# or sizes, routed and held nets included: on the trial databases of Run
# eco_kept_nets (runs/eco.rst) the setup repair left 116 frozen nets
# without wires, among them the reset input's 174 um net, which the first
# route then laid at 261 um. The wires are therefore detached from their
# nets during the repair and attached again afterwards to every net whose
# connections are unchanged; a threshold swap counts as no change, and the
# frozen masters are given back before that.
set detached {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set wire [$net getWire]
        $wire detach
        dict set detached [$net getName] $wire
    }
}
utl::info FLW 104 "Wires of [dict size $detached] nets detached for the repair."

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 {*}$options
utl::info FLW 100 "[restore_masters] frozen cells given back their master after the setup repair."

# The port budgets count from the mean clock arrival of all registers,
# which the new flops move, so some frozen input paths lose hold slack
# (bus_data[14] from wbus_data_i[14] at -16.8 ps). The nets into every
# endpoint below the hold margin are released for the repair. Where a
# delay cell is too slow for the setup slack of the path, a second
# pass uses buffers only, as in grt.tcl. The hold repair keeps 40 ps of
# setup slack, because short paths into the new logic share gates with
# its long paths. With none kept, two delay cells of 127 and 194 ps sat
# on one long path, which the global route then read at -151 ps.
foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 -endpoint_path_count 1 -slack_max 8] {
    set pin [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        [$pin getNet] setDoNotTouch 0
        foreach iterm [[$pin getNet] getITerms] {
            [$iterm getInst] setDoNotTouch 0
        }
    }
}
allow_delay_cells
repair_timing -hold -hold_margin 8 -setup_margin 40 -max_buffer_percent 10 {*}$options
forbid_delay_cells
if {[sta::worst_slack -scene ff -min] < 0} {
    repair_timing -hold -hold_margin 8 -setup_margin 40 -max_buffer_percent 10 {*}$options
}
utl::info FLW 100 "[restore_masters] frozen cells given back their master after the hold repair."
if {[sta::worst_slack -scene ss -max] < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap,sizeup,buffer,split {*}$options
    utl::info FLW 100 "[restore_masters] frozen cells given back their master after the buffering."
}
foreach object $held {
    $object setDoNotTouch 0
}

set attached 0
set dropped 0
dict for {name wire} $detached {
    set net [$block findNet $name]
    set same 0
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [dict exists $start $name]} {
        set same [expr {[regsub -all {_ASAP7_75t_(R|L|SL)\M} [net_signature $net] {}] eq [regsub -all {_ASAP7_75t_(R|L|SL)\M} [dict get $start $name] {}]}]
    }
    if {$same} {
        $wire attach $net
        incr attached
    } else {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
utl::info FLW 105 "Wires of $attached unchanged nets attached again, $dropped dropped with their changed nets."

legalize $frozen_cells
utl::info FLW 92 "Wires of [destroy_changed_wires $start] nets changed by the repair removed."
eco_parasitics
report_stage_figures eco_repair

save_stage 8_repair
