{
  "top": "tsr",
  "files": [
    "rtl/tsr_pkg.sv",
    "rtl/tsr.sv",
    "rtl/tsr_aes_key_step.sv",
    "rtl/tsr_aes_round.sv",
    "rtl/tsr_aes_sbox.sv",
    "rtl/tsr_clock_gate.sv",
    "rtl/tsr_cmac.sv",
    "rtl/tsr_dispatch.sv",
    "rtl/tsr_host.sv",
    "rtl/tsr_host_reg.sv",
    "rtl/tsr_key_bank.sv",
    "rtl/tsr_limiter.sv",
    "rtl/tsr_limiter_hash.sv",
    "rtl/tsr_reset_sync.sv",
    "rtl/tsr_rx_parser.sv",
    "rtl/tsr_scheduler.sv",
    "rtl/tsr_sram_1p_256x32.sv",
    "rtl/tsr_sram_1p_256x64.sv",
    "rtl/tsr_sram_2p_256x32.sv",
    "rtl/tsr_sync.sv",
    "rtl/tsr_test_ctrl.sv",
    "rtl/tsr_time.sv",
    "rtl/tsr_time_predict.sv",
    "rtl/tsr_tx_builder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsr_tb",
    "files": [
      "model/tsr_model_pkg.sv",
      "tb/tsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=frames",
      "+test=limiter",
      "+test=time",
      "+test=launch",
      "+test=keys",
      "+test=resets",
      "+test=header",
      "+test=key_drop",
      "+test=pending_writes",
      "+test=late_reading"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tsr/setup.tcl",
    "sdc": [
      "constraints/tsr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
