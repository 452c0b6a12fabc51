# one net's wires removed
foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
        odb::dbWire_destroy [$net getWire]
        break
    }
}

# the port table moved half out of the core and unfixed
set table [[block] findInst u_ports.u_port_ram.u_macro]
$table setPlacementStatus PLACED
$table setLocation [expr {[[[block] getDieArea] xMax] - [dbu 100]}] [[$table getBBox] yMin]

# one cell's supply pin taken off the grid
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_2"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "POWER"} {
                $iterm disconnect
            }
        }
        break
    }
}

# one register's clock removed, so that its data input is unconstrained
foreach inst [[block] getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
    }
}

# a route log with violations left
set route_log [file normalize $::env(CHECK_DIR)/droute_damaged.log]
set log [open $route_log w]
puts $log "Number of violations = 3."
close $log

# constraints with one that matches nothing and a setup margin no path meets
set sdc_file [file normalize $::env(CHECK_DIR)/damaged.sdc]
file copy -force $::env(SDC_FILE) $sdc_file
set sdc [open $sdc_file a]
puts $sdc "set_false_path -from \[get_ports no_such_port\]"
puts $sdc "set_clock_uncertainty -setup 9.0 \[get_clocks core_clk\]"
close $sdc
