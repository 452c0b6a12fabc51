set design modena_rm
set place_dir $::env(PLACE_DIR)
set setup_dir $::env(SETUP_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set liberty(slow) [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    [read_list $setup_dir/sram_lib_slow.list]]
set liberty(typ) [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    [read_list $setup_dir/sram_lib_typ.list]]
set liberty(fast) [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    [read_list $setup_dir/sram_lib_fast.list]]
set rc_settings $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# extraction
# The kit's nominal rules and the cut resistances of its technology LEF, in ohms. Sign-off extracts
# with both and takes the capacitance 1.12 times at the slow corner (max RC) and 0.88 times at the
# fast one (min RC).
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

# floorplan
set die_area {0 0 5290 1322}
set core_margin 5.0
set site CoreSite
set macro_halo 20.0
set utilization_limit 62.0

# Macros by instance name, in name order where a pattern matches several, with the x of their
# west edge measured from the core's west edge. North macros have their pins facing south and
# south macros facing north, so that every pin edge faces the logic band.
set macro_plan {
    *u_rx_a*u_fifo_ram*        0 north    0
    *u_redundancy*u_ctx_ram*   0 north  740
    *u_reassembly*u_frag_ram*  0 north 1585
    *u_reassembly*u_frag_ram*  1 north 2410
    *u_ports*u_msg_ram*        0 north 3235
    *u_ports*u_port_ram*       0 north 4060
    *u_rx_b*u_fifo_ram*        0 south    0
    *u_reassembly*u_frag_ram*  2 south 1585
    *u_reassembly*u_frag_ram*  3 south 2410
    *u_ports*u_msg_ram*        1 south 3235
}

# routing
set signal_layers Metal2-Metal5

# Pins by port pattern, with the edge and the stretch of it in die microns. The west stretches lie
# between the two frame FIFOs, time_us in the channel between the link context and fragment bank 0,
# and the south stretches clear of the south macros.
set pin_plan {
    {rxa_*}                               left   680 1080
    {net_clk net_rst_n}                   left   650  670
    {rxb_*}                               left   240  640
    {rd_*}                                right   20 1300
    {time_us*}                            top   1536 1584
    {reg_*}                               bottom 750 1525
    {host_clk host_rst_n scan_*}          bottom 1532 1584
    {core_clk core_rst_n}                 bottom 2382 2408
}
set pin_layer(horizontal) Metal3
set pin_layer(vertical) Metal4

# scan
set scan_flops {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_chains {
    core_clk 8
    net_clk  1
    host_clk 1
}
set synchronizer_first_stages {*_sync?stage1*}
# A gate's flops are chained together over each chain's whole slice. A tile of 100 um costs less
# chain wire but keeps more than twice the hold buffers.
set scan_branch_tile 0

# placement
set place_density 0.70
