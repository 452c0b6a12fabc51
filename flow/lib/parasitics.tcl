# copy of a SPEF with its capacitance unit scaled
proc scale_spef {from to scale} {
    set in [open $from]
    set out [open $to.new w]
    fconfigure $in -translation binary
    fconfigure $out -translation binary
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            break
        }
        puts $out $line
    }
    if {[eof $in]} {
        error "$from has no *C_UNIT line"
    }
    fcopy $in $out
    close $in
    close $out
    file rename -force $to.new $to
}

# The cut layers get the kit's resistances back before extraction, since the platform's RC settings
# have written a tenth of them into the database. One nominal extraction then gives every corner,
# each with its capacitance scaled: BASE.spef and BASE_CORNER.spef.
proc extract_corner_parasitics {base} {
    foreach {layer ohms} $::cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $base.spef
    foreach {corner scale} $::rc_scale {
        scale_spef $base.spef ${base}_$corner.spef $scale
    }
}

# each timing corner with its own parasitics; a session with one corner gives it alone
proc read_corner_parasitics {base {corners {slow fast}}} {
    if {[llength $corners] == 1} {
        read_spef ${base}_$corners.spef
        return
    }
    foreach corner $corners {
        read_spef -corner $corner ${base}_$corner.spef
    }
}
