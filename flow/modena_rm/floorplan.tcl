source flow/lib/session.tcl
source flow/lib/macros.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

read_corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef [read_list $setup_dir/sram_lef.list] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

# outline
lassign $die_area die_x1 die_y1 die_x2 die_y2
set core_area [list [expr {$die_x1 + $core_margin}] [expr {$die_y1 + $core_margin}] \
                   [expr {$die_x2 - $core_margin}] [expr {$die_y2 - $core_margin}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# The rows are laid again from the core corner itself. initialize_floorplan counts the site grid
# from the die origin, which moves the core to 5.28 by 7.56 um and loses one row (0.3% of the core).
set site_master [[lindex [[block] getRows] 0] getSite]
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]
foreach row [[block] getRows] {
    odb::dbRow_destroy $row
}
set row_x [dbu [lindex $core_area 0]]
set row_y [dbu [lindex $core_area 1]]
set row_count [expr {([dbu [lindex $core_area 3]] - $row_y) / $row_height}]
set site_count [expr {([dbu [lindex $core_area 2]] - $row_x) / $site_width}]
for {set row 0} {$row < $row_count} {incr row} {
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    odb::dbRow_create [block] ROW_$row $site_master $row_x [expr {$row_y + $row * $row_height}] \
        $orient HORIZONTAL $site_count $site_width
}
set core_box [odb::Rect]
$core_box init $row_x $row_y [expr {$row_x + $site_count * $site_width}] [expr {$row_y + $row_count * $row_height}]
[block] setCoreArea $core_box

# tracks on the row grid
set track_x [expr {fmod([lindex $core_area 0], 0.48)}]
set track_y [expr {fmod([lindex $core_area 1], 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $track_x -x_pitch 0.48 -y_offset $track_y -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

read_constraints

# macros
set core [[block] getCoreArea]
set placed {}
foreach {pattern index row column} $macro_plan {
    set inst [lindex [matching_macros $pattern] $index]
    if {$inst eq ""} {
        error "no macro $index of $pattern"
    }
    set master [$inst getMaster]
    set x [expr {[$core xMin] + round([dbu $column] / double($site_width)) * $site_width}]
    if {$row eq "north"} {
        set y [expr {[$core yMax] - [$master getHeight]}]
    } else {
        set y [$core yMin]
    }
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
        -orientation [facing_orientation $master $row] -exact
    $inst setPlacementStatus FIRM
    lappend placed [$inst getName]
}
foreach inst [macros] {
    if {[$inst getName] ni $placed} {
        error "[$inst getName] has no place in the macro plan"
    }
}
if {[llength [lsort -unique $placed]] != [llength $placed]} {
    error "the macro plan places one macro twice"
}

# halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [macros] {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create [block] \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

source $::env(FLOW_DIR)/pins.tcl

# pins held where the released block has them
# The pin placer chooses each group's place within its stretch from the netlist, and release 1.2's
# netlist moved 181 pins by 8 to 68 um. Every signal pin goes back to the place that
# constraints/pin_positions.txt gives, so that the chip's wiring to the block stays as it is.
set positions [open constraints/pin_positions.txt]
set held 0
foreach line [split [read $positions] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr held
}
close $positions
set signal_pins 0
foreach port [[block] getBTerms] {
    if {[[$port getNet] getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {$held != $signal_pins} {
    error "constraints/pin_positions.txt places $held of $signal_pins signal pins"
}
puts "pins held at their released places: $held"

source $::env(FLOW_DIR)/pdn.tcl

report_design_area
save_stage 1_floorplan
