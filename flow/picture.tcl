source flow/lib/session.tcl
source $::env(FLOW_DIR)/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef [read_list $setup_dir/sram_lef.list] {
    read_lef $lef
}
# PICTURE_DEF and PICTURE_OUT choose the layout and the file; by default the placed design
if {[info exists ::env(PICTURE_DEF)] && $::env(PICTURE_DEF) ne ""} {
    set picture_def $::env(PICTURE_DEF)
    set picture_out $::env(PICTURE_OUT)
} else {
    set picture_def $place_dir/$design.def
    set picture_out $place_dir/$design
}
read_def $picture_def

# The grid's rails would hide the cells, and below about 1,500 pixels across the cells are not drawn.
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 3000 {*}$hidden [file normalize $picture_out.png]
save_image -width 1600 {*}$hidden [file normalize ${picture_out}_small.png]
