proc tie_value {inst} {
    set master [[$inst getMaster] getName]
    if {[string match *tiehi* $master]} {
        return 1
    }
    if {[string match *tielo* $master]} {
        return 0
    }
    return ""
}

proc tie_nets {} {
    set nets {}
    foreach inst [[block] getInsts] {
        if {[tie_value $inst] ne ""} {
            set net [[repeater_output $inst] getNet]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# The timed repairs of placement buffer a tie cell's net like any other, and one tree of inverters
# behind a tiehi carried the reset pins of capture registers 3 mm along the strip. The layout tools
# leave constant nets untimed, but sign-off times their slew (4.2 ns against 2.5). Each tree is cut
# back to bare ties: its buffers and inverters are removed and every load goes onto a tie of the
# value that it saw. The caller then splits the tie nets again.
proc collapse_constant_trees {} {
    set ties {}
    set repeaters {}
    set leaves {}
    foreach inst [[block] getInsts] {
        set value [tie_value $inst]
        if {$value eq ""} {
            continue
        }
        dict set ties $value $inst
        set pending [list [[repeater_output $inst] getNet] $value]
        while {[llength $pending]} {
            set pending [lassign $pending net value]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [net_loads $net] {
                set load [$iterm getInst]
                if {[is_repeater $load]} {
                    set inverted [string match *_inv_* [[$load getMaster] getName]]
                    lappend repeaters $load
                    lappend pending [[repeater_output $load] getNet] [expr {$inverted ? !$value : $value}]
                } elseif {$net ne [[repeater_output $inst] getNet]} {
                    lappend leaves $iterm $value
                }
            }
        }
    }
    if {![llength $repeaters]} {
        return 0
    }
    foreach {iterm value} $leaves {
        if {![dict exists $ties $value]} {
            error "no tie cell gives $value for [[$iterm getInst] getName]"
        }
        $iterm disconnect
    }
    set repeaters [lsort -unique $repeaters]
    set outputs {}
    foreach inst $repeaters {
        lappend outputs [[repeater_output $inst] getNet]
        odb::dbInst_destroy $inst
    }
    foreach net $outputs {
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    foreach {iterm value} $leaves {
        $iterm connect [[repeater_output [dict get $ties $value]] getNet]
    }
    return [llength $repeaters]
}

# A tie cell drives at most max_fanout loads. The loads of a larger tie net are grouped by place,
# and each further group gets a tie of the same value at its centre.
proc split_tie_nets {max_fanout} {
    set ties {}
    foreach inst [[block] getInsts] {
        if {[tie_value $inst] ne ""} {
            lappend ties $inst
        }
    }
    set created 0
    foreach inst $ties {
        set output [repeater_output $inst]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set keyed {}
        foreach iterm [net_loads $net] {
            lappend keyed [concat [pin_center $iterm] [list $iterm]]
        }
        if {[llength $keyed] <= $max_fanout} {
            continue
        }
        set groups [group_by_place $keyed $max_fanout]
        $inst setLocation {*}[group_center [lindex $groups 0]]
        foreach group [lrange $groups 1 end] {
            set name [$inst getName]_$created
            set tie [odb::dbInst_create [block] [$inst getMaster] $name]
            set tie_net [odb::dbNet_create [block] ${name}_net]
            [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
            foreach entry $group {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $tie_net
            }
            $tie setLocation {*}[group_center $group]
            $tie setPlacementStatus PLACED
            incr created
        }
    }
    return $created
}
