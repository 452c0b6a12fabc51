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
