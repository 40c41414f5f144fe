# ==========================================================================
# boundary_slack.tcl  partition pin slack, timing views against flat
# ==========================================================================

source scripts/flat_design.tcl

# Setup and hold are read at both corners.
set side_name {max setup min hold}

# ==========================================================================
# Verdicts over the sessions
# ==========================================================================

proc signed {value} {
    format %+.1f $value
}

# Rows of a reStructuredText simple table, the first one its heading.
proc rst_table {stream caption rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach cell $row {
            set width [string length $cell]
            if {[llength $widths] <= $column} {
                lappend widths $width
            } elseif {$width > [lindex $widths $column]} {
                lset widths $column $width
            }
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $stream ".. table:: $caption\n"
    puts $stream "   $rule"
    set first 1
    foreach row $rows {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format %-${width}s $cell]
        }
        puts $stream "   [string trimright [join $cells {  }]]"
        if {$first} {
            puts $stream "   $rule"
            set first 0
        }
    }
    puts $stream "   $rule\n"
}

proc summarize {} {
    set folder [lindex $::env(TIMING_SUMMARY) 0]
    set bound $::env(BOUNDARY_SLACK_BOUND)
    file delete $folder/table.rst $folder/table.tsv
    set sessions [read_sessions]
    if {[stopped_sessions boundary_slack $sessions]} {
        return 1
    }

    # Session lines
    # A pin's entry for one mode and check holds, for each kind of
    # session, either {slack start end} or the reason it has no slack.
    set entries {}
    set directions {}
    set level_of_instance {}
    set left_out {}
    set unannotated {}
    set checks {}
    dict for {session lines} $sessions {
        lassign [split $session _] kind mode corner
        set shown 0
        foreach line $lines {
            set values [lrange $line 1 end]
            switch [lindex $line 0] {
                unannotated {
                    lassign $values level count
                    if {![dict exists $unannotated $level] || $count > [dict get $unannotated $level]} {
                        dict set unannotated $level $count
                    }
                    if {$count > 0} {
                        puts [format "  %-14s %d loaded nets of %s without parasitics" $session $count $level]
                    }
                }
                unannotated_driver {
                    lassign $values kind_of_gap driver
                    if {[incr shown] <= 5} {
                        puts "    [expr {$kind_of_gap eq "partial" ? "partly without" : "without"}] parasitics: $driver"
                    }
                }
                partition {
                    lassign $values instance level
                    dict set level_of_instance $instance $level
                }
                clock - supply {
                    lassign $values instance pin
                    dict set left_out $instance [lindex $line 0] [string range $pin [string length $instance/] end] 1
                }
                pin {
                    lassign $values instance pin direction side slack start end
                    set check "$side $corner"
                    if {[list $mode $check] ni $checks} {
                        lappend checks [list $mode $check]
                    }
                    dict set directions $instance $pin $direction
                    dict set entries $instance $pin [list $mode $check] $kind [list $slack $start $end]
                }
                untimed {
                    lassign $values instance pin direction side reason
                    set check "$side $corner"
                    if {[list $mode $check] ni $checks} {
                        lappend checks [list $mode $check]
                    }
                    dict set directions $instance $pin $direction
                    dict set entries $instance $pin [list $mode $check] $kind [list $reason]
                }
            }
        }
    }

    # Comparison
    # A pin is compared where both sessions read a slack. Where neither
    # does because the pin is held constant or left unconnected, it is
    # counted. Every other case is a slack that could not be read.
    set rows {}
    set largest {}
    set optimistic {}
    set over {}
    set unreadable {}
    set untimed_count {}
    dict for {instance pins} $entries {
        dict for {pin by_check} $pins {
            foreach key $checks {
                lassign $key mode check
                set found {}
                foreach kind {view flat} {
                    if {[dict exists $by_check $key $kind]} {
                        dict set found $kind [dict get $by_check $key $kind]
                    } else {
                        dict set found $kind missing
                    }
                }
                set view [dict get $found view]
                set flat [dict get $found flat]
                if {[string is double -strict [lindex $view 0]] && [string is double -strict [lindex $flat 0]]} {
                    set difference [expr {[lindex $view 0] - [lindex $flat 0]}]
                    lappend rows [list $instance $pin $mode $check timed [lindex $view 0] [lindex $flat 0] \
                        $difference [lindex $flat 1] [lindex $flat 2]]
                    if {![dict exists $largest $instance] || abs($difference) > abs([lindex [dict get $largest $instance] 0])} {
                        dict set largest $instance [list $difference $pin $mode $check [lindex $view 0] [lindex $flat 0]]
                    }
                    if {![dict exists $optimistic $instance] || $difference > [lindex [dict get $optimistic $instance] 0]} {
                        dict set optimistic $instance [list $difference $pin $mode $check]
                    }
                    if {$difference > $bound} {
                        dict lappend over $instance [list $difference $pin $mode $check [lindex $view 0] [lindex $flat 0]]
                    }
                } elseif {$view eq $flat && $view in {constant unconnected}} {
                    lappend rows [list $instance $pin $mode $check $view "" "" "" "" ""]
                    dict incr untimed_count $instance,$view
                } else {
                    lappend rows [list $instance $pin $mode $check unreadable "" "" "" "" ""]
                    dict lappend unreadable $instance "$pin ($mode $check, view [lindex $view 0], flat [lindex $flat 0])"
                }
            }
        }
    }

    # Ranks by flat slack
    set ranked {}
    set rank {}
    foreach row [lsort -real -index 6 [lsearch -all -inline -index 4 -exact $rows timed]] {
        lassign $row instance pin mode check
        dict incr rank "$instance $mode $check"
        dict set ranked "$instance $pin $mode $check" [dict get $rank "$instance $mode $check"]
    }

    # Table files
    set stream [open $folder/table.tsv w]
    puts $stream [join {instance pin direction mode check rank view_ps flat_ps difference_ps flat_start flat_end status} \t]
    foreach row [lsort -index 1 -dictionary $rows] {
        lassign $row instance pin mode check status view flat difference start end
        set direction [dict get $directions $instance $pin]
        set position ""
        if {$status eq "timed"} {
            set position [dict get $ranked "$instance $pin $mode $check"]
            set view [ps $view]
            set flat [ps $flat]
            set difference [ps $difference]
        }
        puts $stream [join [list $instance $pin $direction $mode $check $position $view $flat $difference $start $end $status] \t]
    }
    close $stream

    set stream [open $folder/table.rst w]
    puts $stream "Slack at each partition pin, with the top timed on the partitions' Liberty"
    puts $stream "views (view) and with every level's netlist and parasitics (flat), and the"
    puts $stream "difference view minus flat, so that a positive difference is a view more"
    puts $stream "optimistic than flat. Setup and hold are read at SS and at FF. Each table"
    puts $stream "lists the ten pins with the least flat slack.\n"
    foreach instance [lsort [dict keys $entries]] {
        foreach key $checks {
            lassign $key mode check
            set table {}
            foreach row $rows {
                lassign $row row_instance pin row_mode row_check status view flat difference
                if {$row_instance ne $instance || $row_mode ne $mode || $row_check ne $check || $status ne "timed"} {
                    continue
                }
                set position [dict get $ranked "$instance $pin $mode $check"]
                if {$position <= 10} {
                    lappend table [list $position [string range $pin [string length $instance/] end] \
                        [signed $view] [signed $flat] [signed $difference]]
                }
            }
            set table [lsort -integer -index 0 $table]
            lassign $check side corner
            rst_table $stream "$instance, $mode mode, $side at $corner (ps)" \
                [concat [list {Pin View Flat Difference}] [lmap row $table {lrange $row 1 end}]]
        }
    }
    puts $stream "The largest difference of each partition, over both modes, both checks and"
    puts $stream "both corners, is listed below.\n"
    set table [list {Partition Pin Mode Check View Flat Difference}]
    foreach instance [lsort [dict keys $largest]] {
        lassign [dict get $largest $instance] difference pin mode check view flat
        lappend table [list $instance [string range $pin [string length $instance/] end] $mode $check \
            [signed $view] [signed $flat] [signed $difference]]
    }
    rst_table $stream "Largest difference per partition (ps)" $table
    close $stream

    # Verdicts
    set failed 0
    set instances_of {}
    dict for {instance level} $level_of_instance {
        dict lappend instances_of $level $instance
    }
    foreach instance [lsort [dict keys $entries]] {
        set text {}
        if {[dict exists $largest $instance]} {
            lassign [dict get $largest $instance] difference pin mode check view flat
            lappend text "largest difference [signed $difference] ps at $pin ($mode $check, view [signed $view], flat [signed $flat])"
        }
        foreach reason {constant unconnected} {
            if {[dict exists $untimed_count $instance,$reason]} {
                lappend text "[dict get $untimed_count $instance,$reason] pin checks $reason"
            }
        }
        foreach role {clock supply} {
            if {[dict exists $left_out $instance $role]} {
                lappend text "$role pins [join [lsort [dict keys [dict get $left_out $instance $role]]] { }] left out"
            }
        }
        puts "  $instance [join $text {, }]"
        if {[dict exists $over $instance]} {
            foreach entry [lrange [lsort -real -decreasing -index 0 [dict get $over $instance]] 0 4] {
                lassign $entry difference pin mode check view flat
                puts "    view optimistic by [ps $difference] ps: $pin ($mode $check, view [signed $view], flat [signed $flat])"
            }
        }
        if {[dict exists $unreadable $instance]} {
            foreach entry [lrange [dict get $unreadable $instance] 0 4] {
                puts "    slack not read: $entry"
            }
        }
    }
    foreach level $::levels {
        set text {}
        set verdict PASS
        if {$level ne $::top} {
            if {![dict exists $instances_of $level]} {
                puts "boundary_slack$::suffix $level: FAIL no instance found"
                set failed 1
                continue
            }
            set worst ""
            set over_count 0
            set unreadable_count 0
            foreach instance [dict get $instances_of $level] {
                if {[dict exists $optimistic $instance]} {
                    lassign [dict get $optimistic $instance] difference pin mode check
                    if {$worst eq "" || $difference > [lindex $worst 0]} {
                        set worst [list $difference "$pin ($mode $check)"]
                    }
                }
                if {[dict exists $over $instance]} {
                    incr over_count [llength [dict get $over $instance]]
                }
                if {[dict exists $unreadable $instance]} {
                    incr unreadable_count [llength [dict get $unreadable $instance]]
                }
            }
            if {$worst eq ""} {
                set verdict FAIL
                lappend text "no pin compared"
            } else {
                lappend text "view slack above flat by at most [signed [lindex $worst 0]] ps at [lindex $worst 1]"
            }
            if {$over_count || $unreadable_count} {
                set verdict FAIL
            }
            lappend text "$over_count pin checks over $bound ps" "$unreadable_count slacks not read"
        }
        set count [expr {[dict exists $unannotated $level] ? [dict get $unannotated $level] : 0}]
        if {$count} {
            set verdict FAIL
        }
        lappend text "$count loaded nets unannotated in the worst session"
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        puts "boundary_slack$::suffix $level: $verdict [join $text {, }]"
    }
    puts "  tables in $folder/table.rst and $folder/table.tsv"
    return $failed
}

if {[info exists ::env(TIMING_SUMMARY)]} {
    exit [summarize]
}

# ==========================================================================
# Session
# ==========================================================================

# SESSION_KIND is view for the top on its partitions' Liberty views, as
# sign-off times it (in openroad), or flat for every level's netlist and
# parasitics (in sta).
set kind $::env(SESSION_KIND)
if {$kind eq "flat"} {
    load_flat_design
} else {
    set data   $::env(TIMING_DATA)
    set views  $::env(TIMING_VIEWS)
    set corner $::env(CORNER)
    set mode   $::env(MODE)
    set sdc    $::env(SDC)
    set report $::env(REPORT)
    set kit    build/kit

    file mkdir [file dirname $report]
    set results [open $report w]

    # Views
    suppress_msg 1212
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        foreach vt {RVT LVT SLVT} {
            require_file $kit/asap7sc7p5t_${family}_${vt}_${corner}.lib
            read_liberty $kit/asap7sc7p5t_${family}_${vt}_${corner}.lib
        }
    }
    read_liberty $kit/fakeram_256x128.lib
    read_liberty $kit/fakeram7_256x32.lib
    foreach level [lsearch -all -inline -not -exact $levels $top] {
        set model $views/$level/views/${level}_[string tolower $corner].lib
        require_file $model
        read_liberty $model
    }

    # Database
    # The top's layout is read as sign-off reads it, so that the SDC's
    # arrival helper finds the partitions and SRAMs as blocks and leaves
    # them out of the mean clock arrival, as in the sign-off run.
    require_file $data/$top/layout/final.odb
    read_db $data/$top/layout/final.odb

    set partitions {}
    foreach cell [get_cells *] {
        set level [get_property $cell ref_name]
        if {$level ni $levels} {
            continue
        }
        if {![llength [get_lib_cells -quiet -of_objects $cell]]} {
            session_error "[get_full_name $cell] has no timing model"
        }
        dict set partitions [get_full_name $cell] $level
    }
    if {![dict size $partitions]} {
        session_error "$top has no partition instance"
    }

    read_parasitics $data/$top/parasitics/$corner.spef

    set ::clock_tree_built 1
    require_file $sdc
    read_sdc $sdc
}

# The SDC's arrival helper times the design before set_load, and the
# timer keeps the net models that it reduced then. The parasitics are
# read again, as sign-off does, so that the output ports' load counts.
# Reading the top's alone again would strip the partitions' side of every
# net that crosses a boundary in a flat session.
read_parasitics $data/$top/parasitics/$corner.spef
if {$kind eq "flat"} {
    dict for {instance level} $partitions {
        read_parasitics $data/$level/parasitics/$corner.spef $instance
    }
}

dict for {instance level} $partitions {
    result partition $instance $level
}

# Annotation
# A driver without parasitics counts only where its net has a load. The
# fanout one pin level down lists the driver itself and its loads.
set text [capture {report_parasitic_annotation -report_unannotated}]
set counts {}
foreach level $levels {
    dict set counts $level 0
}
set gaps {}
set kind_of_gap ""
foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        set kind_of_gap [expr {$section eq "unannotated" ? "none" : "partial"}]
        continue
    }
    if {$kind_of_gap eq "" || ![regexp {^\s+(\S+)$} $line -> driver]} {
        continue
    }
    set object [get_ports -quiet $driver]
    if {![llength $object]} {
        set object [get_pins $driver]
    }
    if {[llength [get_fanout -from $object -flat -pin_levels 1]] > 1} {
        dict incr counts [level_of $driver]
        lappend gaps [list $kind_of_gap $driver]
    }
}
dict for {level count} $counts {
    result unannotated $level $count
}
foreach entry [lrange $gaps 0 19] {
    result unannotated_driver {*}$entry
}

# Boundary pins
# In a view session a path through an input pin ends at the model's check
# on that pin and one through an output pin starts at the model's arc. In
# a flat session both go on to the partition's registers.
dict for {instance level} $partitions {
    # The models list the supply pins as inputs. The database knows them,
    # and openroad crashes when the timer is asked about their nets.
    set supplies {}
    if {$kind eq "view"} {
        foreach terminal [[[[ord::get_db_block] findInst $instance] getMaster] getMTerms] {
            if {[$terminal getSigType] in {POWER GROUND}} {
                lappend supplies $instance/[$terminal getName]
            }
        }
    }

    foreach pin [get_pins $instance/*] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {$name in $supplies} {
            result supply $instance $name
            continue
        }
        if {![llength [get_nets -quiet -of_objects $pin]]} {
            foreach check {setup hold} {
                result untimed $instance $name $direction $check unconnected
            }
            continue
        }
        if {[carries_clock $pin]} {
            result clock $instance $name
            continue
        }

        dict for {side check} $side_name {
            set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 \
                -endpoint_path_count 1 -sort_by_slack]
            if {[llength $ends]} {
                set end [lindex $ends 0]
                set start [get_full_name [get_property $end startpoint]]
                set finish [get_full_name [get_property $end endpoint]]
                set inside [expr {$direction eq "input" ? $finish : $start}]
                if {[instance_of $inside] ne $instance} {
                    result untimed $instance $name $direction $check outside
                    continue
                }
                result pin $instance $name $direction $check [ps [get_property $end slack]] $start $finish
                continue
            }

            # No path
            set reason none
            set leaves [concat [get_fanin -to $pin -flat -pin_levels 1] [get_fanout -from $pin -flat -pin_levels 1]]
            if {![get_property $pin is_hierarchical]} {
                lappend leaves $pin
            }
            foreach leaf $leaves {
                if {[get_property $leaf is_port] || [get_property $leaf is_hierarchical]} {
                    continue
                }
                if {[sta::pin_sim_logic_value $leaf] in {0 1}} {
                    set reason constant
                }
            }
            result untimed $instance $name $direction $check $reason
        }
    }
}

close $results
exit 0
