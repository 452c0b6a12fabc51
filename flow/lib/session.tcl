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

# stages after placement keep their databases in folders of their own
proc open_stage {stage {folder ""}} {
    if {$folder eq ""} {
        set folder $::place_dir
    }
    read_corners
    read_db $folder/$stage.odb
    read_constraints
}

proc save_stage {stage {folder ""}} {
    if {$folder eq ""} {
        set folder $::place_dir
    }
    file mkdir $folder
    write_db $folder/$stage.odb
    write_def $folder/$stage.def
    file copy -force $folder/$stage.odb $folder/$::design.odb
    file copy -force $folder/$stage.def $folder/$::design.def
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
