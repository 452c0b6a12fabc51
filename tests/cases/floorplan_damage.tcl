# fragment bank 2 turned with its pins to the south edge
set bank [lindex [matching_macros *u_reassembly*u_frag_ram*] 2]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation [$box xMin] [$box yMin]
$bank setPlacementStatus FIRM

# one cell in the halo of the link-context RAM
set context [lindex [matching_macros *u_redundancy*u_ctx_ram*] 0]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setLocation [[$context getBBox] xMin] [expr {[[$context getBBox] yMin] - [dbu 5]}]
        break
    }
}

# a host read pin on the west edge
set pin [lindex [[[block] findBTerm rd_req_valid] getBPins] 0]
set layer [[[ord::get_db] getTech] findLayer Metal3]
foreach shape [$pin getBoxes] {
    odb::dbBox_destroy $shape
}
odb::dbBox_create $pin $layer 0 [dbu 400] [dbu 0.5] [dbu 400.2]

# a shape on the chip's layer
odb::dbObstruction_create [block] [[[ord::get_db] getTech] findLayer TopMetal2] [dbu 100] [dbu 100] [dbu 110] [dbu 110]

# the host chain joined to the first core chain
set host_first [lindex [[[[block] findBTerm scan_in\[9\]] getNet] getITerms] 0]
$host_first disconnect
$host_first connect [[[block] findBTerm scan_in\[0\]] getNet]
