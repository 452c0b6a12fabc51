proc macros {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc signal_pin_box {master} {
    set xs {}
    set ys {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
            }
        }
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# edge of the master, before any turn, that holds every signal pin
proc signal_pin_edge {master} {
    lassign [signal_pin_box $master] x1 y1 x2 y2
    set width [$master getWidth]
    set height [$master getHeight]
    set reach [expr {min($width, $height) / 10}]
    if {$y2 <= $reach} {
        return bottom
    } elseif {$y1 >= $height - $reach} {
        return top
    } elseif {$x2 <= $reach} {
        return left
    } elseif {$x1 >= $width - $reach} {
        return right
    }
    error "[$master getName] has signal pins on more than one edge"
}

# orientation that turns the pin edge of a macro towards the logic band
proc facing_orientation {master row} {
    set edge [signal_pin_edge $master]
    switch -- $row,$edge {
        north,bottom { return R0 }
        north,top    { return MX }
        south,bottom { return MX }
        south,top    { return R0 }
    }
    error "[$master getName] has its pins on the $edge edge, which no flip turns towards the band from the $row row"
}

# edge of a placed macro that holds its pins
proc placed_pin_edge {inst} {
    set edge [signal_pin_edge [$inst getMaster]]
    set orient [$inst getOrient]
    if {$orient in {MX R180}} {
        set edge [dict get {bottom top top bottom left left right right} $edge]
    }
    if {$orient in {MY R180}} {
        set edge [dict get {bottom bottom top top left right right left} $edge]
    }
    if {$orient ni {R0 MX MY R180}} {
        error "[$inst getName] is turned $orient"
    }
    return $edge
}

proc matching_macros {pattern} {
    set by_name {}
    foreach inst [macros] {
        if {[string match $pattern [$inst getName]]} {
            dict set by_name [$inst getName] $inst
        }
    }
    set found {}
    foreach name [lsort -dictionary [dict keys $by_name]] {
        lappend found [dict get $by_name $name]
    }
    return $found
}
