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

# The timed repairs of placement buffer a tie cell's net like any other, and one tree of inverters
# behind a tiehi carried the reset pins of capture registers 3 mm along the strip. The layout tools
# leave constant nets untimed, but sign-off times their slew (4.2 ns against 2.5). Each tree is cut
# back to bare ties: its buffers and inverters are removed and every load goes onto a tie of the
# value that it saw. The caller then gives each load a tie of its own.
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
