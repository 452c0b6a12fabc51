# instances whose name or output net matches, as timing objects
proc cells_matching {patterns} {
    set found {}
    foreach inst [[block] getInsts] {
        set names [list [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend names [[$iterm getNet] getName]
            }
        }
        foreach pattern $patterns {
            if {[lsearch -glob $names $pattern] >= 0} {
                lappend found [sta::db_inst_to_sta $inst]
                break
            }
        }
    }
    return $found
}

proc slack_summary {pins corner_side} {
    set worst ""
    set total 0.0
    set failing 0
    foreach pin $pins {
        set slack [get_property $pin slack_$corner_side]
        if {$slack eq "" || abs($slack) > 1e20} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        return [list - - 0]
    }
    return [list [format %.3f $worst] [format %.3f $total] $failing]
}

proc area_summary {} {
    set core [[block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    return [list $cells $cell_area $macro_area $core_area $utilization]
}

# buffers and inverters behind a port, their depth and the largest fanout of any net in the tree
proc buffer_tree {port} {
    set nets [list [[[block] findBTerm $port] getNet]]
    set buffers 0
    set depth 0
    set widest 0
    set leaves 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match *_buf_* $master] || [string match *_inv_* $master]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    incr leaves
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set nets $next
        incr depth
    }
    return [list $buffers $depth $widest $leaves]
}

# worst slack, total of the misses and their count, for one path group at one corner
proc group_slack {group corner delay} {
    set worst [find_timing_paths -path_group $group -corner $corner -path_delay $delay -group_path_count 1]
    if {![llength $worst]} {
        return [list - - 0]
    }
    set failing [find_timing_paths -path_group $group -corner $corner -path_delay $delay \
                     -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [list [format %.3f [get_property [lindex $worst 0] slack]] [format %.3f $total] [llength $failing]]
}

proc write_stage_reports {folder} {
    set reports $folder/reports
    file mkdir $reports
    set summary [open $reports/summary.txt w]

    lassign [area_summary] cells cell_area macro_area core_area utilization
    puts $summary [format "cells %d" $cells]
    puts $summary [format "cell_area_um2 %.0f" $cell_area]
    puts $summary [format "utilization_pct %.2f" $utilization]

    foreach group [concat [lmap clock [get_clocks *] {get_name $clock}] asynchronous] {
        foreach corner {slow fast} {
            lassign [group_slack $group $corner max] wns tns failing
            puts $summary "setup $group $corner wns $wns tns $tns failing $failing"
        }
        foreach corner {slow fast} {
            lassign [group_slack $group $corner min] wns tns failing
            puts $summary "hold $group $corner wns $wns tns $tns failing $failing"
        }
    }
    close $summary

    report_clock_skew -digits 3 > $reports/clock_skew.txt
    report_clock_skew -hold -digits 3 >> $reports/clock_skew.txt
    report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $reports/setup_slow.txt
    report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/hold_fast.txt
    report_checks -corner slow -path_delay min -group_path_count 5 -digits 3 > $reports/hold_slow.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
}
