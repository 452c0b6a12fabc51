proc read_list {path} {
    set channel [open $path]
    set entries [split [string trim [read $channel]] \n]
    close $channel
    return $entries
}

proc read_corners {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file $::liberty($corner) {
            read_liberty -corner $corner $file
        }
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::rc_settings
    set_routing_layers -signal $::signal_layers
}

proc open_stage {stage} {
    read_corners
    read_db $::place_dir/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    write_db $::place_dir/$stage.odb
    write_def $::place_dir/$stage.def
    file copy -force $::place_dir/$stage.odb $::place_dir/$::design.odb
    file copy -force $::place_dir/$stage.def $::place_dir/$::design.def
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}
