+define+FUNCTIONAL
rtl/modena_rm.v
rtl/rm_rx_front.v
rtl/rm_rx_net_side.v
rtl/rm_rx_reader.v
rtl/rm_rx_staging.v
rtl/rm_redundancy.v
rtl/rm_reassembly.v
rtl/rm_reassembly_context.v
rtl/rm_reassembly_copy.v
rtl/rm_reassembly_extents.v
rtl/rm_reassembly_group.v
rtl/rm_reassembly_match.v
rtl/rm_reassembly_stream.v
rtl/rm_port_manager.v
rtl/rm_port_stream.v
rtl/rm_host_read.v
rtl/rm_reg_port.v
rtl/rm_reg_counters.v
rtl/rm_sram_1p_1024x64.v
rtl/rm_sram_1p_512x64.v
rtl/rm_sram_2p_512x32.v
rtl/rm_clock_gate.v
rtl/rm_sync.v
rtl/rm_reset_sync.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/cells/sg13g2_slgcp_1.v
tb/rm_reference_model.sv
tb/rm_frames.sv
tb/modena_rm_tb.sv
