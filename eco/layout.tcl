source flow/lib/session.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

set eco_dir $::env(ECO_LAYOUT_DIR)
file mkdir $eco_dir/reports

# release 1.2's routed database
read_corners
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_constraints

# terminals and cell places before the patch
proc net_terminals {net} {
    set terminals {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terminals [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]
    }
    foreach bterm [$net getBTerms] {
        lappend terminals [$bterm getName]
    }
    return [lsort $terminals]
}

array set before {}
foreach net [[block] getNets] {
    if {![$net isSpecial]} {
        set before([$net getName]) [net_terminals $net]
    }
}
set start_names {}
foreach inst [[block] getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
        dict set start_names [$inst getName] [[$inst getMaster] getName]
    }
}

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# The fill goes and is placed again at the end. Fill cells are named after their row and site, so
# only those in the gaps that the new cells take change.
remove_fillers

# The patched synthesis, with release 1.2's scan flops and chains, comes in through the layout
# tool's netlist update, which keeps every cell that still serves, adds the changed cones and
# removes the gates left without loads.
if {$::env(ECO_HOOKS) eq ""} {
    error "eco: the layout tool's hooks give no netlist update"
}
source $::env(ECO_HOOKS)
take_netlist $::env(ECO_NETLIST)

set added {}
foreach inst [[block] getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
        lappend added $inst
    }
}
set channel [open $eco_dir/reports/cells_patch.txt w]
foreach inst $added {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
set channel [open $eco_dir/reports/cells_removed.txt w]
set removed 0
dict for {name master} $start_names {
    if {[[block] findInst $name] eq "NULL"} {
        puts $channel "$name $master"
        incr removed
    }
}
close $channel
puts "eco: [llength $added] cells added, $removed removed"

# Each new cell starts at the mean place of the unchanged cells that share its nets, in place of
# the update's own guess beside one of its pins, and a few passes carry places along chains of new
# cells.
foreach inst $added {
    $inst setPlacementStatus NONE
}
proc neighbour_center {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                continue
            }
            lassign [$neighbour getLocation] nx ny
            incr x $nx
            incr y $ny
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set pass 0} {$pass < 6} {incr pass} {
    set placed_now {}
    foreach inst $added {
        if {[$inst isPlaced]} {
            continue
        }
        set center [neighbour_center $inst]
        if {$center ne ""} {
            lappend placed_now [list $inst {*}$center]
        }
    }
    foreach entry $placed_now {
        lassign $entry inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] shares no net with a placed cell"
    }
}

# scan_en: a buffer beside the pin takes over every load of the port's net, the diode that guarded
# them included, and a new diode beside the buffer guards its input. The port's net then holds only
# the pin, the buffer and the diode, in place of wires to cells up to 1.1 mm away.
set scan_port [[block] findBTerm scan_en]
set scan_net [$scan_port getNet]
set scan_loads {}
foreach iterm [$scan_net getITerms] {
    lappend scan_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
if {[llength $scan_loads] == 0} {
    error "eco: scan_en drives no cell"
}
set pin_box [$scan_port getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core [[block] getCoreArea]
set pin_y [microns [$core yMin]]
puts "eco: scan_en drives [llength $scan_loads] pins: [join [lsort $scan_loads] { }]"
set scan_buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $scan_loads -location [list $pin_x $pin_y] \
    -buffer_name scan_en_pin_buffer -net_name scan_en_buffered]
set scan_diode [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_antennanp] scan_en_pin_diode]
[$scan_diode findITerm A] connect $scan_net

# The rows next to the pins hold the input buffers of the pins beside scan_en, and a wire of the
# port's net run along them adds to their pin capacitance. The buffer therefore stands in the lowest
# row above the pin that is free over its width and the diode's, with its input right above the pin,
# so that the port's net is one straight wire up the pin's own track, and the diode at its left.
proc site_x {x} {
    set core [[block] getCoreArea]
    set site [[lindex [[block] getRows] 0] getSite]
    set width [$site getWidth]
    return [expr {[$core xMin] + round(double($x - [$core xMin]) / $width) * $width}]
}
proc column_boxes {x_min x_max skip} {
    set boxes {}
    foreach inst [[block] getInsts] {
        if {[lsearch -exact $skip $inst] >= 0 || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x_max && [$box xMax] > $x_min} {
            lappend boxes [list [$box yMin] [$box yMax]]
        }
    }
    return $boxes
}
proc span_free {boxes y_min y_max} {
    foreach box $boxes {
        lassign $box box_y_min box_y_max
        if {$box_y_min < $y_max && $box_y_max > $y_min} {
            return 0
        }
    }
    return 1
}
set buffer_master [$scan_buffer getMaster]
set diode_master [$scan_diode getMaster]
set input_offset 0
foreach mpin [[$buffer_master findMTerm A] getMPins] {
    foreach box [$mpin getGeometry] {
        set input_offset [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set buffer_x [site_x [expr {[dbu $pin_x] - $input_offset}]]
set diode_x [expr {$buffer_x - [$diode_master getWidth]}]
set rows {}
foreach row [[block] getRows] {
    lassign [$row getOrigin] row_x row_y
    if {[$row getBBox] ne "" && [[$row getBBox] xMin] <= $diode_x && [[$row getBBox] xMax] >= $buffer_x + [$buffer_master getWidth]} {
        lappend rows [list $row_y [$row getOrient]]
    }
}
set boxes [column_boxes $diode_x [expr {$buffer_x + [$buffer_master getWidth]}] [list $scan_buffer $scan_diode]]
set placed_row ""
foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry row_y orient
    if {[span_free $boxes $row_y [expr {$row_y + [$buffer_master getHeight]}]]} {
        set placed_row $entry
        break
    }
}
if {$placed_row eq ""} {
    error "eco: no free row above the scan_en pin"
}
lassign $placed_row row_y orient
foreach {inst x} [list $scan_buffer $buffer_x $scan_diode $diode_x] {
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
}
puts "eco: scan_en buffer at ([microns $buffer_x], [microns $row_y]) $orient, its diode at [microns $diode_x]"
foreach inst [list $scan_buffer $scan_diode] {
    lappend added $inst
}
set loads_now {}
foreach iterm [$scan_net getITerms] {
    lappend loads_now "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
puts "eco: scan_en now drives [join [lsort $loads_now] { }]"
if {[llength $loads_now] != 2} {
    error "eco: the scan_en port's net should hold the buffer and the diode alone"
}

# nets whose terminals changed, and their wires
proc changed_nets {} {
    set changed {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![info exists ::before($name)] || $::before($name) ne [net_terminals $net]} {
            lappend changed $net
        }
    }
    return $changed
}

# Every unchanged cell is held in place and kept as it is, and so is every net that the patch left
# alone. Placement, repair and routing then work on the new cells and the changed nets only.
set held {}
foreach inst [[block] getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
}
set touchable {}
foreach net [changed_nets] {
    dict set touchable [$net getName] 1
}
set kept_nets {}
foreach net [[block] getNets] {
    if {![$net isSpecial] && ![dict exists $touchable [$net getName]]} {
        lappend kept_nets $net
        $net setDoNotTouch 1
    }
}
puts "eco: [dict size $touchable] nets changed by the patch"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_stage_reports $eco_dir/patch

# The new cells come at the smallest drive, some on wires across the reassembly region. Repair on
# the global routes sizes and buffers them; the margin covers the difference from extraction.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.02
detailed_placement
check_placement

# A net whose terminals changed or moved loses its wires, so that the router draws it again.
set rerouted_names {}
proc route_changed_nets {} {
    foreach net [changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set ::rerouted_names [$net getName] 1
    }
    global_route -end_incremental
}

proc snapshot_terminals {} {
    array unset ::before
    foreach net [[block] getNets] {
        if {![$net isSpecial]} {
            set ::before([$net getName]) [net_terminals $net]
        }
    }
}

route_changed_nets
estimate_parasitics -global_routing
write_stage_reports $eco_dir/groute

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 \
    -output_drc $eco_dir/reports/drc.rpt -verbose 1

# Repair again on the extracted routes, which read the new cells' long wires slower than the global
# routes did, and route what it changed.
extract_corner_parasitics $eco_dir/routed
read_corner_parasitics $eco_dir/routed
read_constraints
read_corner_parasitics $eco_dir/routed
write_stage_reports $eco_dir/routed
foreach file [glob $eco_dir/routed*.spef] {
    file delete $file
}
snapshot_terminals
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.02
detailed_placement
check_placement
route_changed_nets
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 \
    -output_drc $eco_dir/reports/drc_repair.rpt -verbose 1

puts "eco: [dict size $rerouted_names] nets routed again"
set channel [open $eco_dir/reports/rerouted_nets.txt w]
puts $channel [join [lsort [dict keys $rerouted_names]] \n]
close $channel

# antenna repair on the rerouted nets, and the router again where it added diodes
set violations [check_antennas -report_file $eco_dir/reports/antenna_route.txt]
puts "eco: antenna violations after routing: $violations"
for {set round 0} {$violations > 0 && $round < 3} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 \
        -output_drc $eco_dir/reports/drc_antenna_$round.rpt -verbose 1
    set violations [check_antennas -report_file $eco_dir/reports/antenna_route_$round.txt]
    puts "eco: antenna violations after repair round $round: $violations"
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# cells of the patch and of its repair
set channel [open $eco_dir/reports/cells_added.txt w]
set count 0
foreach inst [[block] getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
        puts $channel "[$inst getName] [[$inst getMaster] getName]"
        incr count
    }
}
close $channel
set channel [open $eco_dir/reports/cells_removed.txt w]
set removed 0
dict for {name master} $start_names {
    if {[[block] findInst $name] eq "NULL"} {
        puts $channel "$name $master"
        incr removed
    }
}
close $channel
puts "eco: $count cells added and $removed removed with the repair"

# the hold on unchanged cells and nets ends with the edit
foreach inst [[block] getInsts] {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}

# fill
# Fill cells only. The kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 9_final $eco_dir
write_verilog $eco_dir/$design.v

# extracted timing, each corner on its own parasitics, read before and after the constraints
extract_corner_parasitics $eco_dir/$design
read_corner_parasitics $eco_dir/$design
read_constraints
read_corner_parasitics $eco_dir/$design
write_stage_reports $eco_dir
check_antennas -report_file $eco_dir/reports/antenna.txt
