source flow/lib/session.tcl
source flow/lib/macros.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source $::env(FLOW_DIR)/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef [read_list $setup_dir/sram_lef.list] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
if {[info exists ::env(DAMAGE)]} {
    source $::env(DAMAGE)
}

# misses listed in the pending file, by key floorplan.NAME
set listed {}
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^floorplan\.(\S+)} $line -> item]} {
            lappend listed $item
        }
    }
    close $pending
}

set failures 0
proc result {ok name detail} {
    set is_listed [expr {[lsearch -exact $::listed $name] >= 0}]
    if {$ok && $is_listed} {
        puts "FAIL $name: $detail (listed in signoff/pending but met: remove the row)"
        incr ::failures
    } elseif {$ok} {
        puts "PASS $name: $detail"
    } elseif {$is_listed} {
        puts "OPEN $name: $detail (listed in signoff/pending)"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# targets of the plan
set target(die) {0 0 5290 1322}
set target(core_margin) 5.0
set target(utilization) 62.0
set target(halo) 20.0
set target(macro_gap) 40.0
set target(top_signal_layer) Metal5
set target(chip_layer) TopMetal2
set target(chains) {core_clk 8 net_clk 1 host_clk 1}
set target(first_stages) {*_sync?stage1*}
set target(rows) {
    *u_rx_a*u_fifo_ram*        north
    *u_redundancy*u_ctx_ram*   north
    *u_reassembly*u_frag_ram*  {north north south south}
    *u_ports*u_msg_ram*        {north south}
    *u_ports*u_port_ram*       north
    *u_rx_b*u_fifo_ram*        south
}
set target(pin_edges) {
    rxa_*        left
    rxb_*        left
    net_clk      left
    net_rst_n    left
    rd_*         right
    time_us*     top
    reg_*        bottom
    scan_*       bottom
    host_clk     bottom
    host_rst_n   bottom
    core_clk     bottom
    core_rst_n   bottom
}

# settings
result [expr {$die_area eq $target(die) && $core_margin == $target(core_margin)}] settings.outline \
    "die $die_area, core $core_margin um inside"
result [expr {$utilization_limit <= $target(utilization)}] settings.utilization "limit $utilization_limit%"
result [expr {$macro_halo >= $target(halo)}] settings.halo "halo $macro_halo um"
result [expr {[lindex [split $signal_layers -] end] eq $target(top_signal_layer)}] settings.layers \
    "signal layers $signal_layers"
result [expr {[list {*}$scan_chains] eq $target(chains)}] settings.chains "chains [list {*}$scan_chains]"

# outline and utilization
set die [[block] getDieArea]
set die_microns [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set same 1
foreach have $die_microns want $target(die) {
    set same [expr {$same && abs($have - $want) < 0.001}]
}
result $same outline "die $die_microns"
lassign [area_summary] cells cell_area macro_area core_area utilization
result [expr {$utilization <= $target(utilization)}] utilization \
    [format "%.2f%% of %.0f um2 (cells %.0f um2, macros %.0f um2)" $utilization $core_area $cell_area $macro_area]

# macros
set core [[block] getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set rows_seen {}
foreach {pattern rows} $target(rows) {
    set found [matching_macros $pattern]
    result [expr {[llength $found] == [llength $rows]}] macros.count "$pattern: [llength $found] of [llength $rows]"
    foreach inst $found row $rows {
        if {$inst eq "" || $row eq ""} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set want_orient [facing_orientation [$inst getMaster] $row]
        set want_edge [expr {$row eq "north" ? "bottom" : "top"}]
        set flush [expr {$row eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
        result [expr {[$inst getOrient] eq $want_orient}] macros.orientation "$name [$inst getOrient] in the $row row"
        result [expr {[placed_pin_edge $inst] eq $want_edge}] macros.pins "$name pins on its [placed_pin_edge $inst] edge"
        result $flush macros.flush "$name at y [microns [$box yMin]] to [microns [$box yMax]]"
        result [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] macros.grid "$name at [microns [$box xMin]] [microns [$box yMin]]"
        result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macros.fixed "$name [$inst getPlacementStatus]"
        dict lappend rows_seen $row $inst
    }
}
foreach {pattern index row column} $macro_plan {
    set inst [lindex [matching_macros $pattern] $index]
    if {$inst eq ""} {
        continue
    }
    set x [expr {[microns [[$inst getBBox] xMin]] - [microns [$core xMin]]}]
    result [expr {abs($x - $column) < 0.5}] macros.column "[$inst getName] at x $x in the core, planned $column"
}
foreach row [dict keys $rows_seen] {
    set keyed {}
    foreach inst [dict get $rows_seen $row] {
        lappend keyed [list [[$inst getBBox] xMin] $inst]
    }
    set previous ""
    foreach entry [lsort -integer -index 0 $keyed] {
        set inst [lindex $entry 1]
        if {$previous ne ""} {
            set gap [microns [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
            result [expr {$gap >= $target(macro_gap) - 0.5}] macros.gap \
                "[$previous getName] to [$inst getName]: $gap um"
        }
        set previous $inst
    }
}

# keep-outs: no standard cell within the halo of a macro
set halo [dbu $target(halo)]
set intruders {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro [macros] {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders "[$inst getName] near [$macro getName]"
            break
        }
    }
}
result [expr {[llength $intruders] == 0}] halos "[llength $intruders] cells in a halo [lrange $intruders 0 4]"

# pins
set edge_of_layer {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    dict set edge_of_layer [$layer getName] [$layer getDirection]
}
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die [[block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box yMax] == [$die yMax]} { return top }
    return inside
}
set wrong {}
set unplanned {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set planned ""
    foreach {pattern want} $target(pin_edges) {
        if {[string match $pattern $name]} {
            set planned $want
            break
        }
    }
    if {$planned eq ""} {
        lappend unplanned $name
        continue
    }
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set direction [dict get $edge_of_layer $layer]
    set across [expr {$edge in {left right} ? "HORIZONTAL" : "VERTICAL"}]
    set position [expr {$edge in {left right} ? [microns [$box yMin]] : [microns [$box xMin]]}]
    set stretch ""
    foreach {patterns plan_edge from to} $pin_plan {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set stretch [list $from $to]
            }
        }
    }
    set over_macro 0
    set reach [dbu [expr {$core_margin + 1.0}]]
    foreach macro [macros] {
        set keep [$macro getBBox]
        switch -- $edge {
            left   { set near [expr {[$keep xMin] - [$die xMin] <= $reach}] }
            right  { set near [expr {[$die xMax] - [$keep xMax] <= $reach}] }
            bottom { set near [expr {[$keep yMin] - [$die yMin] <= $reach}] }
            top    { set near [expr {[$die yMax] - [$keep yMax] <= $reach}] }
            default { set near 0 }
        }
        if {!$near} {
            continue
        }
        if {$edge in {top bottom} && [$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax]} {
            set over_macro 1
        }
        if {$edge in {left right} && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
            set over_macro 1
        }
    }
    if {$edge ne $planned} {
        lappend wrong "$name on $edge, planned $planned"
    } elseif {$direction ne $across} {
        lappend wrong "$name on $layer"
    } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend wrong "$name on $layer"
    } elseif {$stretch eq "" || $position < [lindex $stretch 0] || $position > [lindex $stretch 1]} {
        lappend wrong "$name at $position, outside $stretch"
    } elseif {$over_macro} {
        lappend wrong "$name faces a macro"
    }
}
result [expr {[llength $unplanned] == 0}] pins.planned "[llength $unplanned] ports without an edge [lrange $unplanned 0 4]"
result [expr {[llength $wrong] == 0}] pins.edges "[llength $wrong] misplaced [lrange $wrong 0 4]"

# layers
set top_routing [[[[ord::get_db] getTech] findLayer $target(top_signal_layer)] getRoutingLevel]
set high_signals {}
set chip_shapes 0
foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $target(chip_layer)} {
                incr chip_shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} {
            lappend high_signals [$net getName]
            break
        }
    }
}
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_routing} {
                lappend high_signals [$bterm getName]
            }
            if {[$layer getName] in $target(chip_layer)} {
                incr chip_shapes
            }
        }
    }
}
foreach blockage [[block] getObstructions] {
    if {[[[$blockage getBBox] getTechLayer] getName] in $target(chip_layer)} {
        incr chip_shapes
    }
}
result [expr {[llength $high_signals] == 0}] layers.signal \
    "[llength $high_signals] signal nets above $target(top_signal_layer) [lrange $high_signals 0 4]"
result [expr {$chip_shapes == 0}] layers.chip "$chip_shapes shapes on $target(chip_layer)"

# scan chains
# output ports and scan inputs that a net reaches through buffers
proc reached_loads {net} {
    set ports {}
    set scan_inputs {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [string map {\\ {}} [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match *_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend scan_inputs $iterm
            }
        }
    }
    return [list $ports $scan_inputs]
}
set plain_flops 0
set scan_flop_count 0
foreach inst [[block] getInsts] {
    if {[dict exists $scan_flops [[$inst getMaster] getName]]} {
        incr plain_flops
    }
    if {[is_scan_flop $inst]} {
        incr scan_flop_count
    }
}
result [expr {$plain_flops == 0}] scan.swapped "$plain_flops flops without scan, $scan_flop_count with"

set on_chain 0
set lengths {}
set chain_count 0
foreach {clock count} $target(chains) {
    for {set chain 0} {$chain < $count} {incr chain} {
        set index $chain_count
        incr chain_count
        set port [[block] findBTerm scan_in\[$index\]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            result 0 scan.chain$index "scan_in\[$index\] drives nothing"
            continue
        }
        set net [$port getNet]
        set clocks {}
        set length 0
        set last ""
        set problem ""
        while 1 {
            lassign [reached_loads $net] ports scan_inputs
            set out [lsearch -all -inline -glob $ports scan_out*]
            if {[llength $out] > 0} {
                if {[llength $out] != 1 || [lindex $out 0] ne "scan_out\[$index\]"} {
                    set problem "ends on $out"
                }
                break
            }
            if {[llength $scan_inputs] != 1} {
                set problem "[llength $scan_inputs] scan inputs after [expr {$last eq {} ? {the port} : [$last getName]}]"
                break
            }
            set previous $last
            set last [[lindex $scan_inputs 0] getInst]
            if {$previous ne "" && [matches_any $previous $target(first_stages)]
                && [second_stage $previous] ne $last} {
                set problem "[$previous getName], a synchronizer's first stage, shifts into [$last getName]"
                break
            }
            lappend clocks [clock_root [$last findITerm CLK]]
            incr length
            set net [[$last findITerm Q] getNet]
            if {$net eq "NULL" || $length > 1000000} {
                set problem "[$last getName] drives no chain"
                break
            }
        }
        set clocks [lsort -unique $clocks]
        if {$problem eq "" && $clocks ne [list $clock]} {
            set problem "clocks $clocks"
        }
        if {$problem eq "" && $last ne "" && [matches_any $last $target(first_stages)]} {
            set problem "ends on [$last getName], a synchronizer's first stage"
        }
        result [expr {$problem eq ""}] scan.chain$index "$clock, $length flops $problem"
        incr on_chain $length
        dict lappend lengths $clock $length
    }
}
result [expr {$on_chain == $scan_flop_count}] scan.coverage "$on_chain of $scan_flop_count scan flops on a chain"
foreach clock [dict keys $lengths] {
    set shortest [tcl::mathfunc::min {*}[dict get $lengths $clock]]
    set longest [tcl::mathfunc::max {*}[dict get $lengths $clock]]
    result [expr {$longest - $shortest <= max(2, $longest / 100)}] scan.balance "$clock chains of $shortest to $longest flops"
}

puts "utilization_pct [format %.2f $utilization]"
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: passed"
