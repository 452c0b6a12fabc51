{
  "top": "modena_rm",
  "files": [
    "rtl/rm_sync.v",
    "rtl/rm_reset_sync.v",
    "rtl/rm_dual_reset_sync.v",
    "rtl/rm_clock_gate.v",
    "rtl/rm_sram_1p_1024x64.v",
    "rtl/rm_sram_1p_512x64.v",
    "rtl/rm_sram_2p_512x32.v",
    "rtl/rm_rx_net_side.v",
    "rtl/rm_rx_reader.v",
    "rtl/rm_rx_staging.v",
    "rtl/rm_rx_front.v",
    "rtl/rm_redundancy.v",
    "rtl/rm_reassembly_context.v",
    "rtl/rm_reassembly_group.v",
    "rtl/rm_reassembly_match.v",
    "rtl/rm_reassembly_extents.v",
    "rtl/rm_reassembly_stream.v",
    "rtl/rm_reassembly_copy.v",
    "rtl/rm_reassembly.v",
    "rtl/rm_port_stream.v",
    "rtl/rm_port_manager.v",
    "rtl/rm_host_read.v",
    "rtl/rm_reg_counters.v",
    "rtl/rm_reg_port.v",
    "rtl/modena_rm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.928,
      "target_ns": 8.928
    },
    {
      "port": "net_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "net_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "modena_rm_tb",
    "files": [
      "tb/rm_reference_model.sv",
      "tb/rm_frames.sv",
      "tb/modena_rm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=fragments",
      "+test=ports",
      "+test=registers",
      "+test=reset_net",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_min",
      "+test=timewrap",
      "+test=review",
      "+test=ageout"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rm_reference_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
