source flow/lib/session.tcl
source $::env(FLOW_DIR)/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef [read_list $setup_dir/sram_lef.list] {
    read_lef $lef
}
read_def $place_dir/$design.def

# The grid's rails would hide the cells, and below about 1,500 pixels across the cells are not drawn.
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 3000 {*}$hidden [file normalize $place_dir/$design.png]
save_image -width 1600 {*}$hidden [file normalize $place_dir/${design}_small.png]
