proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# A new instance of the scan master takes the name and every connection of the old one, since
# swapMaster refuses masters with other pins.
proc swap_scan_flops {pairs enable_port} {
    set enable [port_net $enable_port]
    set swapped 0
    foreach inst [[block] getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![dict exists $pairs $old_master]} {
            continue
        }
        set new_master [[ord::get_db] findMaster [dict get $pairs $old_master]]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create [block] $new_master $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $enable
        incr swapped
    }
    return $swapped
}

# Walk a clock pin back through buffers, inverters and clock gates to its port, or with gates set,
# to the nearest clock gate where one lies between.
proc clock_root {iterm {gates 0}} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$gates && $clock_pin ne "NULL"} {
            return [$inst getName]
        }
        if {$clock_pin eq "NULL"} {
            set inputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set clock_pin [lindex $inputs 0]
        }
        set net [$clock_pin getNet]
    }
    return ""
}

# the clock gate nearest a register's clock pin, or its clock port where none lies between
proc clock_branch {inst} {
    return [clock_root [$inst findITerm CLK] 1]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flops_by_clock {} {
    set groups {}
    foreach inst [[block] getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set clock [clock_root [$inst findITerm CLK]]
        if {$clock eq ""} {
            error "scan flop [$inst getName] has no clock port behind it"
        }
        dict lappend groups $clock $inst
    }
    return $groups
}

proc snake_order {flops} {
    set points {}
    foreach inst $flops {
        lappend points [concat [center $inst] [list $inst]]
    }
    return [snake_points $points]
}

# Order points {x y item} along horizontal bands, alternating direction, with the band height that
# balances the band passes against the steps inside a band.
proc snake_points {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]))
                    * max(1.0, double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
    set band [expr {max(1.0, sqrt(3.0 * $area / [llength $points]))}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach point $points {
        lassign $point x y item
        set row [expr {int(($y - $bottom) / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Flops under one clock gate follow each other, because a shift between two gates' branches shares
# only the tree above the gates, and the hold check takes the rest early at launch and late at
# capture. With a tile size, a gate's flops are kept together only within squares of that size, so
# that a group spread over the block is taken in parts. Groups follow a snake over their centres,
# and each is snaked in itself and turned round where its far end lies nearer the flop before it.
proc branch_order {flops tile} {
    set groups {}
    foreach inst $flops {
        set key [list [clock_branch $inst]]
        if {$tile > 0} {
            lassign [center $inst] x y
            lappend key [expr {$x / $tile}] [expr {$y / $tile}]
        }
        dict lappend groups $key $inst
    }
    set centres {}
    dict for {key members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [center $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $key]
    }
    set ordered {}
    foreach key [snake_points $centres] {
        set group [snake_order [dict get $groups $key]]
        if {[llength $ordered]} {
            set previous [lindex $ordered end]
            if {[distance $previous [lindex $group end]] < [distance $previous [lindex $group 0]]} {
                set group [lreverse $group]
            }
        }
        lappend ordered {*}$group
    }
    return $ordered
}

proc matches_any {inst patterns} {
    set q_net [[$inst findITerm Q] getNet]
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
        if {$q_net ne "NULL" && [string match $pattern [$q_net getName]]} {
            return 1
        }
    }
    return 0
}

# the flop whose data input a synchronizer's first stage drives, through any placement buffers and
# the inverter pairs that timing repair strings on long nets
proc second_stage {inst} {
    set pending [list [[$inst findITerm Q] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop $load]} {
                return $load
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$load getMaster] getName]
            if {[string match *_buf_* $master]} {
                lappend pending [[$load findITerm X] getNet]
            } elseif {[string match *_inv_* $master]} {
                lappend pending [[$load findITerm Y] getNet]
            }
        }
    }
    return ""
}

# Each clock's flops are split into its chains by x, so that every chain covers one slice of the
# block, and each slice is ordered by clock branch within squares of branch_tile microns. A
# synchronizer's first stage is chained straight into its second stage, which its output feeds
# anyway, so that it drives no other flop and never ends a chain.
proc plan_scan_chains {chains first_stages {branch_tile 0}} {
    set groups [flops_by_clock]
    foreach clock [dict keys $groups] {
        if {![dict exists $chains $clock]} {
            error "scan flops on $clock, which has no chains"
        }
    }
    set plan {}
    foreach {clock count} $chains {
        if {![dict exists $groups $clock]} {
            error "no scan flops on $clock"
        }
        set flops [dict get $groups $clock]
        array unset follower
        array unset following
        foreach inst $flops {
            if {[matches_any $inst $first_stages]} {
                set next [second_stage $inst]
                if {$next ne "" && $next in $flops && ![info exists following($next)]} {
                    set follower($inst) $next
                    set following($next) $inst
                }
            }
        }
        set keyed {}
        foreach inst $flops {
            if {![info exists following($inst)]} {
                lappend keyed [list [lindex [center $inst] 0] $inst]
            }
        }
        set total [llength $flops]
        set slices {}
        set slice {}
        set taken 0
        foreach entry [lsort -real -index 0 $keyed] {
            set lead [lindex $entry 1]
            lappend slice $lead
            incr taken [expr {[info exists follower($lead)] ? 2 : 1}]
            if {[llength $slices] < $count - 1 && $taken >= ([llength $slices] + 1) * $total / $count} {
                lappend slices $slice
                set slice {}
            }
        }
        lappend slices $slice
        foreach slice $slices {
            set units {}
            foreach lead [branch_order $slice [dbu $branch_tile]] {
                set unit [list $lead]
                if {[info exists follower($lead)]} {
                    lappend unit $follower($lead)
                }
                lappend units $unit
            }
            for {set end [expr {[llength $units] - 1}]} {$end >= 0} {incr end -1} {
                if {![matches_any [lindex $units $end end] $first_stages]} {
                    break
                }
            }
            if {$end < 0} {
                error "every flop of a $clock chain is a synchronizer's first stage"
            }
            set units [concat [lreplace $units $end $end] [list [lindex $units $end]]]
            lappend plan [list $clock [concat {*}$units]]
        }
    }
    return $plan
}

proc connect_scan_chain {index flops} {
    set previous [port_net scan_in\[$index\]]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }
    set port [[block] findBTerm scan_out\[$index\]]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        remove_undriven_tie $old
    }
    $port connect $previous
}

# the RTL ties the scan outputs low until the chains are stitched
proc remove_undriven_tie {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach inst $ties {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

proc write_scan_chains {path plan} {
    set channel [open $path w]
    set index 0
    foreach chain $plan {
        lassign $chain clock flops
        puts $channel "scan_in\[$index\] $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
        incr index
    }
    close $channel
}

# Buffer a high-fanout net as a balanced tree: loads are grouped by place, a buffer drives each
# group from its centre, and the buffers are grouped again until the root drives few enough.
# The leaf level drives short local wires and takes a smaller buffer than the levels above it,
# except where it drives a clock gate: the tree builder moves gates towards their registers, up to
# 2 mm away, and a small leaf buffer left 5.8 ns of slew on such a gate's test enable.
proc build_fanout_tree {net leaf_buffer_name buffer_name max_fanout prefix} {
    set master [[ord::get_db] findMaster $leaf_buffer_name]
    set created 0
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $max_fanout} {
            return $created
        }
        set keyed {}
        foreach iterm $loads {
            lassign [center [$iterm getInst]] x y
            lappend keyed [list $x $y $iterm]
        }
        foreach group [group_by_place $keyed $max_fanout] {
            set name ${prefix}_$created
            set group_master $master
            foreach entry $group {
                if {[is_clock_gate [[lindex $entry 2] getInst]]} {
                    set group_master [[ord::get_db] findMaster $buffer_name]
                }
            }
            set buffer [odb::dbInst_create [block] $group_master $name]
            set output [odb::dbNet_create [block] ${name}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            foreach entry $group {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation {*}[group_center $group]
            $buffer setPlacementStatus PLACED
            incr created
        }
        set master [[ord::get_db] findMaster $buffer_name]
    }
}

