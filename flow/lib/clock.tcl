# clock pins of the macros that a port drives straight, before the tree
proc macro_clock_pins {} {
    set found {}
    foreach inst [macros] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[string match {?_CLK} [[$iterm getMTerm] getName]] && $net ne "NULL" && [llength [$net getBTerms]]} {
                lappend found [list $iterm $net]
            }
        }
    }
    return $found
}

# registers that a macro port reads into, or failing those the registers that write it, through
# buffers and inverters only
proc port_registers {inst prefix} {
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match ${prefix}_* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $net
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    set found {}
    set pending $outputs
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [net_loads $net] {
            set load [$iterm getInst]
            if {[is_register $load] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $load
            } elseif {[is_repeater $load]} {
                lappend pending [[repeater_output $load] getNet]
            }
        }
    }
    if {[llength $found]} {
        return [lsort -unique $found]
    }
    set pending $inputs
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            lappend pending [[repeater_input $inst] getNet]
        }
    }
    return [lsort -unique $found]
}

# Nets from a register's clock pin up to the clock port that carry the free-running clock in the
# port's own polarity, nearest first. Nets behind a clock gate are left out.
proc free_clock_nets {register} {
    set net [[$register findITerm CLK] getNet]
    set path {}
    set inverters 0
    while {$net ne "NULL"} {
        lappend path $net $inverters
        if {[llength [$net getBTerms]]} {
            set found {}
            foreach {net below} $path {
                if {($inverters - $below) % 2 == 0} {
                    lappend found $net
                }
            }
            return $found
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            set path {}
            set inverters 0
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![is_repeater $inst]} {
            error "clock of [$register getName] passes [$inst getName] ([[$inst getMaster] getName])"
        }
        if {![is_buffer $inst]} {
            incr inverters
        }
        set net [[repeater_input $inst] getNet]
    }
    error "clock of [$register getName] reaches no port"
}

# nearest of the registers that the root clocks without a gate between, or ""
proc nearest_free_register {registers root x y} {
    set ranked {}
    foreach register $registers {
        lassign [center $register] register_x register_y
        lappend ranked [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $register]
    }
    foreach pair [lsort -integer -index 0 $ranked] {
        set register [lindex $pair 1]
        set nets [free_clock_nets $register]
        if {[lindex $nets 0] eq [[$register findITerm CLK] getNet] && [lindex $nets end] eq $root} {
            return $register
        }
    }
    return ""
}

# A macro clock pin gets a buffer of its own beside it, driven from the free-running net a given
# number of levels above the leaf of the nearest port register, so that the macro shares the tree
# of the registers that read it down to that point. Hung on such a net without a buffer, the pin saw
# 0.20 ns of slew from the wire. A net that is full goes on up the tree. The buffer and its net
# take different names, since a netlist reader refuses a cell and a wire of one name.
proc hang_macro_clock {iterm root levels max_fanout buffer_name} {
    set inst [$iterm getInst]
    set prefix [lindex [split [[$iterm getMTerm] getName] _] 0]
    lassign [pin_center $iterm] pin_x pin_y
    set nearest [nearest_free_register [port_registers $inst $prefix] $root $pin_x $pin_y]

    # Where every port register sits behind a clock gate, the gate's own input arrives far ahead of
    # the registers, so the macro takes the tree of the nearest free-running register instead.
    if {$nearest eq ""} {
        set registers {}
        foreach candidate [[block] getInsts] {
            if {[is_register $candidate]} {
                lappend registers $candidate
            }
        }
        set nearest [nearest_free_register $registers $root $pin_x $pin_y]
    }
    set candidates [list $root]
    if {$nearest ne ""} {
        set candidates [free_clock_nets $nearest]
        if {[lindex $candidates 0] eq [[$nearest findITerm CLK] getNet]} {
            set candidates [lrange $candidates $levels end]
        }
    }
    if {![llength $candidates]} {
        set candidates [list $root]
    }
    foreach net $candidates {
        if {[llength [net_loads $net]] < $max_fanout || [llength [$net getBTerms]]} {
            break
        }
    }
    set name [string map {. _} [$inst getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $buffer_name] $name]
    set output [odb::dbNet_create [block] ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $iterm connect $output
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED

    # The tree builder sized the net's driver for the loads that it had. The buffer of message
    # bank 1 was hung 370 um from an sg13g2_buf_1 with one load beside it, which took 0.50 ns and
    # clocked that macro 0.3 ns after any other. A driver narrower than the macro's buffer, and so
    # weaker within the kit's buffer family, takes the macro buffer's cell.
    set resized ""
    set driver [net_driver $net]
    if {$driver ne "" && [is_buffer [$driver getInst]]
        && [[[$driver getInst] getMaster] getWidth] < [[$buffer getMaster] getWidth]} {
        set resized [[[$driver getInst] getMaster] getName]
        replace_cell [sta::db_inst_to_sta [$driver getInst]] $buffer_name
    }
    return [list [$net getName] $nearest $resized]
}

# The tree builder can leave a clock of a few registers with none, which sign-off takes for a
# missing tree. One buffer at the port gives it a root.
proc buffer_bare_clocks {buffer_name} {
    set added {}
    foreach clock [get_clocks *] {
        foreach source [get_property $clock sources] {
            set bterm [[block] findBTerm [get_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                continue
            }
            set net [$bterm getNet]
            set bare 0
            foreach iterm [net_loads $net] {
                set load [$iterm getInst]
                if {[is_register $load] || [is_clock_gate $load] || [[$load getMaster] isBlock]} {
                    set bare 1
                }
            }
            if {$bare} {
                set name [get_name $clock]_root
                insert_buffer -net [$net getName] -buffer_cell $buffer_name -buffer_name $name -net_name ${name}_net
                lappend added [get_name $clock]
            }
        }
    }
    return $added
}
