proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

proc is_clock_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc is_buffer {inst} {
    return [string match *_buf_* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *_buf_* $master] || [string match *_inv_* $master]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Groups of at most max_fanout entries {x y item}, close together: the entries are cut into
# vertical strips by x, each strip is sorted by y and cut into runs.
proc group_by_place {keyed max_fanout} {
    set count [expr {([llength $keyed] + $max_fanout - 1) / $max_fanout}]
    set strips [expr {int(ceil(sqrt($count)))}]
    set per_strip [expr {int(ceil(double([llength $keyed]) / $strips))}]
    set per_strip [expr {(($per_strip + $max_fanout - 1) / $max_fanout) * $max_fanout}]
    set by_x [lsort -real -index 0 $keyed]
    set groups {}
    for {set start 0} {$start < [llength $by_x]} {incr start $per_strip} {
        set strip [lsort -real -index 1 [lrange $by_x $start [expr {$start + $per_strip - 1}]]]
        for {set first 0} {$first < [llength $strip]} {incr first $max_fanout} {
            lappend groups [lrange $strip $first [expr {$first + $max_fanout - 1}]]
        }
    }
    return $groups
}

proc group_center {group} {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
        lassign $entry x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
