set assigned {}
foreach {patterns edge from to} $pin_plan {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    set names [lsort -dictionary $names]
    foreach name $names {
        if {$name in $assigned} {
            error "port $name is in two groups of the pin plan"
        }
    }
    lappend assigned {*}$names
    set_io_pin_constraint -pin_names $names -region $edge:$from-$to -group -order
}
foreach port [get_ports *] {
    if {[get_name $port] ni $assigned} {
        error "port [get_name $port] has no place in the pin plan"
    }
}

place_pins -hor_layers $pin_layer(horizontal) -ver_layers $pin_layer(vertical)
