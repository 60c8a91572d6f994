{
  "top": "deutzia_pcc",
  "files": [
    "build/eco/src/rtl/pcc_pkg.sv",
    "build/eco/src/rtl/pcc_sine_table.sv",
    "build/eco/src/rtl/pcc_sync.sv",
    "build/eco/src/rtl/pcc_reset_sync.sv",
    "build/eco/src/rtl/pcc_clock_gate.sv",
    "build/eco/src/rtl/pcc_clock_latch.sv",
    "build/eco/src/rtl/pcc_clock_nand.sv",
    "build/eco/src/rtl/pcc_clock_select.sv",
    "build/eco/src/rtl/pcc_clock_buffer.sv",
    "build/eco/src/rtl/pcc_clock_mux.sv",
    "build/eco/src/rtl/pcc_ahb_slave.sv",
    "build/eco/src/rtl/pcc_config_cdc.sv",
    "build/eco/src/rtl/pcc_sram_queue.sv",
    "build/eco/src/rtl/pcc_queue.sv",
    "build/eco/src/rtl/pcc_writer.sv",
    "build/eco/src/rtl/pcc_frame_table.sv",
    "build/eco/src/rtl/pcc_mapper.sv",
    "build/eco/src/rtl/pcc_reader.sv",
    "build/eco/src/rtl/pcc_tracker.sv",
    "build/eco/src/rtl/pcc_mac_lane.sv",
    "build/eco/src/rtl/pcc_estimator.sv",
    "build/eco/src/rtl/pcc_canceller.sv",
    "build/eco/src/rtl/pcc_sram_tap.sv",
    "build/eco/src/rtl/pcc_tap_memory.sv",
    "build/eco/src/rtl/pcc_updater.sv",
    "build/eco/src/rtl/deutzia_pcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "clk_b",
      "period_ns": 26.041,
      "target_ns": 26.041
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "deutzia_pcc_tb",
    "files": [
      "build/eco/src/model/pcc_model_pkg.sv",
      "build/eco/src/tb/pcc_tb_pkg.sv",
      "build/eco/src/tb/deutzia_pcc_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=mode_b",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=mapping",
      "+test=delay",
      "+test=overflow",
      "+test=host_taps",
      "+test=registers",
      "+test=overrun",
      "+test=queue_wrap",
      "+test=handshakes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/pcc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_A.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 34
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
