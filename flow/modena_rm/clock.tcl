source flow/lib/session.tcl
source flow/lib/macros.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/netlist.tcl
source flow/lib/clock.tcl
source flow/lib/constants.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

set cts_dir $::env(CTS_DIR)
open_stage 5_detail

# Each cell takes the free site nearest its pin, the cell whose best site lies farthest first, so
# that the pins of a crowded stretch share its rows. FIRM cells are kept clear, and the cells
# placed here become FIRM, so that every later legalization moves the logic round them.
proc place_at_pins {pairs} {
    set rows {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [lindex [$row getOrigin] 0] [$row getSpacing] [$row getOrient] \
            [list [list [$box xMin] [$box xMax]]]]
    }
    set placing {}
    foreach pair $pairs {
        dict set placing [[lindex $pair 0] getName] 1
    }
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [dict exists $placing [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        for {set i 0} {$i < [llength $rows]} {incr i} {
            lassign [lindex $rows $i] bottom top
            if {[$box yMin] < $top && [$box yMax] > $bottom} {
                lset rows $i 5 [take_gap [lindex $rows $i 5] [$box xMin] [$box xMax]]
            }
        }
    }

    set pending {}
    foreach pair $pairs {
        lassign $pair inst port
        set box [$port getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set pending [$inst getName] [list $inst [[$inst getMaster] getWidth] $x $y]
    }
    set best {}
    dict for {name entry} $pending {
        dict set best $name [nearest_site $rows {*}[lrange $entry 1 3]]
    }
    set farthest 0
    set farthest_name ""
    while {[dict size $pending]} {
        set name ""
        dict for {candidate site} $best {
            if {$name eq "" || [lindex $site 0] > [lindex [dict get $best $name] 0]} {
                set name $candidate
            }
        }
        lassign [dict get $best $name] distance index x
        lassign [dict get $pending $name] inst width
        if {$index < 0} {
            error "no free site for [$inst getName]"
        }
        lset rows $index 5 [take_gap [lindex $rows $index 5] $x [expr {$x + $width}]]
        $inst setOrient [lindex $rows $index 4]
        $inst setLocation $x [lindex $rows $index 0]
        $inst setPlacementStatus FIRM
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_name [$inst getName]
        }
        dict unset pending $name
        dict unset best $name

        # only the cells whose best site the new one covers look again
        dict for {other site} $best {
            lassign $site other_distance other_index other_x
            set other_width [lindex [dict get $pending $other] 1]
            if {$other_index == $index && $other_x < $x + $width && $other_x + $other_width > $x} {
                dict set best $other [nearest_site $rows {*}[lrange [dict get $pending $other] 1 3]]
            }
        }
    }
    return [format "%d cells, the farthest %.1f um from its pin (%s)" [llength $pairs] [microns $farthest] \
        $farthest_name]
}

# free stretches of a row less one taken span
proc take_gap {gaps from to} {
    set left {}
    foreach gap $gaps {
        lassign $gap start end
        if {$to <= $start || $from >= $end} {
            lappend left $gap
            continue
        }
        if {$from > $start} {
            lappend left [list $start $from]
        }
        if {$to < $end} {
            lappend left [list $to $end]
        }
    }
    return $left
}

# distance from the cell's centre to the point, the row and the left edge of the nearest free site
proc nearest_site {rows width x y} {
    set best [list inf -1 0]
    for {set i 0} {$i < [llength $rows]} {incr i} {
        lassign [lindex $rows $i] bottom top origin pitch orient gaps
        set dy [expr {abs(($bottom + $top) / 2 - $y)}]
        if {$dy >= [lindex $best 0]} {
            continue
        }
        foreach gap $gaps {
            lassign $gap start end
            set low [expr {int(ceil(double($start - $origin) / $pitch))}]
            set high [expr {int(floor(double($end - $width - $origin) / $pitch))}]
            if {$low > $high} {
                continue
            }
            set site [expr {min(max(round(double($x - $width / 2 - $origin) / $pitch), $low), $high)}]
            set left [expr {$origin + $site * $pitch}]
            set distance [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$distance < [lindex $best 0]} {
                set best [list $distance $i $left]
            }
        }
    }
    return $best
}

# port buffers
# Every port that switches gets a buffer of its own. buffer_ports leaves out inputs under case
# analysis, so scan_mode and scan_en get theirs by hand. Without one, the port's own net ran to the
# roots of the scan_en tree and to a slew buffer across the block, 0.34 pF at the pin in release 1.2.
# The sg13g2_buf_8 is the cell that release 1.3 put at that pin.
set port_buffer_cell sg13g2_buf_1
set placed_buffers {}
foreach inst [[block] getInsts] {
    if {[is_buffer $inst]} {
        dict set placed_buffers [$inst getName] 1
    }
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
insert_buffer -net scan_mode -buffer_cell sg13g2_buf_2 -buffer_name scan_mode_buffer -net_name scan_mode_buffered
insert_buffer -net $scan_enable_port -buffer_cell sg13g2_buf_8 -buffer_name scan_en_buffer -net_name scan_en_buffered

# An input that already drove one buffer from placement's repairs gets none from buffer_ports, and
# that buffer sat up to 1.7 mm from the pin, so the neighbour's driver saw up to 0.3 pF of wire.
# Such a buffer is moved to its pin, and the repairs below buffer the wire behind it. It also takes
# the port buffers' cell, since placement had sized net_rst_n's up to sg13g2_buf_8 (11 fF at the pin).
set core [[block] getCoreArea]
set margin [ord::microns_to_dbu 2.0]
set moved 0
set resized 0
foreach port [[block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        continue
    }
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $placed_buffers [$inst getName]] && [[$inst getMaster] getName] ne $port_buffer_cell} {
        replace_cell [sta::db_inst_to_sta $inst] $port_buffer_cell
        incr resized
    }
    set pin [$port getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) + abs($inst_y - $y) > [ord::microns_to_dbu 20.0]} {
        $inst setLocation $x $y
        incr moved
    }
}
puts "port buffers moved to their pins: $moved, given $port_buffer_cell: $resized"

# Timing repair removed the buffer of reg_addr[4] as redundant, which sign-off's electrical check
# fails. The buffer on each port, from buffer_ports, by hand or from placement, is kept out of the
# repairs. The nets behind it, the scan_en tree's root net among them, can still be repaired.
# An input's own net is held as well, because hold repair had put its cells between 19 pins and
# their buffers (an sg13g2_dlygate4sd3_1 38 um from time_us[14]). Hold is then padded behind the
# buffer, and the pin keeps its load.
set held_inputs 0
foreach port [[block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[is_buffer [$iterm getInst]]} {
            [$iterm getInst] setDoNotTouch 1
            incr buffers
        }
    }
    if {[$port getIoType] eq "INPUT" && $buffers > 0 && $buffers == [llength [net_loads $net]]} {
        $net setDoNotTouch 1
        incr held_inputs
    }
}
puts "input nets held with their port buffers: $held_inputs"

# tie cells
puts "buffers and inverters removed from constant nets: [collapse_constant_trees]"
puts "tie cells added: [split_tie_nets 8]"
estimate_parasitics -placement
repair_design
detailed_placement

# macro clock pins
# Left on the ports, the macros would get a tree of their own and be clocked apart from the
# registers that read them. They are taken off for the tree and hung on the register tree after it.
set macro_clocks [macro_clock_pins]
foreach pair $macro_clocks {
    [lindex $pair 0] disconnect
}

# trees
# Leaf clusters keep to the kit's fanout limit of 8. The skew is bounded because an SRAM read keeps
# only 0.4 ns for wire and skew, and because a builder that spends skew on setup doubled the hold
# buffers (6,652 against 2,696). The bound is an option of the layout tool's own, which its hook
# adds to the options below.
set max_fanout 8
set clock_max_skew 0.15
set clock_tree_options {}
if {$::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
clock_tree_synthesis -sink_clustering_size $max_fanout {*}$clock_tree_options

# macro clocks
# Each macro is hung one level above the leaf of its nearest capture register, so that it is
# clocked with the registers that read it. Hung two levels up, the macros came 0.15 ns early and
# spread the core clock's sinks over 0.57 ns, while the read paths kept 0.65 ns at the slow corner.
set macro_clock_levels 1
foreach pair $macro_clocks {
    lassign $pair iterm root
    lassign [hang_macro_clock $iterm $root $macro_clock_levels $max_fanout sg13g2_buf_4] net register resized
    set line "macro clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $net"
    if {$resized ne ""} {
        append line ", its driver resized from $resized"
    }
    puts $line
}
puts "clocks given a root buffer: [buffer_bare_clocks sg13g2_buf_8]"

# port buffers and clock roots at their pins
# Legalized among the logic, the buffers of crowded pins came to lie up to 34 um away (time_us in
# the channel between two macros, rxa_tdata beside front end A's frame FIFO), and the tree builder
# put host_clk's root 140 um from its pin. Each now takes the free site nearest its pin and keeps
# its cell, so that the pin sees little more than that cell. They are placed once the tree stands,
# because FIRM buffers at the pins made core_clk's tree two levels deeper, and its sinks then
# spread over 0.50 ns at the slow corner.
set pin_cells {}
foreach port [[block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set cells {}
    if {[$port getIoType] eq "INPUT"} {
        foreach iterm [net_loads $net] {
            lappend cells [$iterm getInst]
        }
    } elseif {[net_driver $net] ne ""} {
        lappend cells [[net_driver $net] getInst]
    }
    set others 0
    foreach inst $cells {
        if {![is_repeater $inst]} {
            incr others
        }
    }
    if {![llength $cells] || $others} {
        continue
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
        lappend pin_cells [list $inst $port]
    }
}
puts "port buffers and clock roots placed at their pins: [place_at_pins $pin_cells]"

# propagated clocks
# The constraints are read again once the tree stands, so that the port budgets count from the
# tree's mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3

# repair at both corners
# Hold is repaired with a 0.1 ns margin, because the macros' input hold time (up to 1.0 ns at
# slow) leaves nothing to the router's detours.
repair_timing -setup
repair_timing -hold -hold_margin 0.1

# nets under case analysis
# Repairs leave alone the nets that the functional case analysis holds constant, so the fan-out of
# scan_mode kept an sg13g2_inv_1 driving 0.6 pF over 3 mm, which sign-off read at 4.4 ns of slew.
# The case analysis is lifted for one more repair of slew and load, and read again after it.
# The estimate leaves out the nets that the case analysis holds constant, so it is made again once
# that is lifted. Without it the repair saw no wire behind the scan_en port buffer, whose net
# reaches the six roots of the tree over 3.3 mm, at up to 6.0 ns of slew.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
read_constraints
detailed_placement
check_placement

estimate_parasitics -placement
write_stage_reports $cts_dir
save_stage 6_cts $cts_dir
