source flow/lib/session.tcl
source $::env(FLOW_DIR)/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef [read_list $setup_dir/sram_lef.list] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The die, and a list of the cells that the ECO added with their places in pixels of the picture,
# for the marks drawn over it.
set width 3000
set die [[block] getDieArea]
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set height [expr {round($width * $die_height / $die_width)}]
set channel [open $::env(PICTURE_OUT)_cells.txt w]
foreach line [read_list $::env(ADDED_CELLS)] {
    set inst [[block] findInst [lindex $line 0]]
    set box [$inst getBBox]
    set x [expr {round([microns [expr {([$box xMin] + [$box xMax]) / 2}]] * $width / $die_width)}]
    set y [expr {round($height - [microns [expr {([$box yMin] + [$box yMax]) / 2}]] * $height / $die_height)}]
    puts $channel "[lindex $line 0] $x $y"
}
close $channel

set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width $width -area [list 0 0 $die_width $die_height] {*}$hidden [file normalize $::env(PICTURE_OUT).png]
