{
  "top": "deutzia_pcc",
  "files": [
    "rtl/pcc_pkg.sv",
    "rtl/pcc_sine_table.sv",
    "rtl/pcc_sync.sv",
    "rtl/pcc_reset_sync.sv",
    "rtl/pcc_clock_gate.sv",
    "rtl/pcc_clock_latch.sv",
    "rtl/pcc_clock_nand.sv",
    "rtl/pcc_clock_select.sv",
    "rtl/pcc_clock_buffer.sv",
    "rtl/pcc_clock_mux.sv",
    "rtl/pcc_ahb_slave.sv",
    "rtl/pcc_config_cdc.sv",
    "rtl/pcc_sram_queue.sv",
    "rtl/pcc_queue.sv",
    "rtl/pcc_writer.sv",
    "rtl/pcc_frame_table.sv",
    "rtl/pcc_mapper.sv",
    "rtl/pcc_reader.sv",
    "rtl/pcc_tracker.sv",
    "rtl/pcc_mac_lane.sv",
    "rtl/pcc_estimator.sv",
    "rtl/pcc_canceller.sv",
    "rtl/pcc_sram_tap.sv",
    "rtl/pcc_tap_memory.sv",
    "rtl/pcc_memory_test.sv",
    "rtl/pcc_updater.sv",
    "rtl/deutzia_pcc.sv"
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
      "model/pcc_model_pkg.sv",
      "tb/pcc_tb_pkg.sv",
      "tb/deutzia_pcc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=mode_b,sat_hold,memory_mode_b",
      "+test=core_reset,memory_fault +memory_fault=tf_up,4,1,33",
      "+test=ahb_reset,sat_hold_resets,memory_bus_reset",
      "+test=mapping,memory_fault +memory_fault=alias,3,5,0,9,0",
      "+test=delay,delay_clamp,memory_fault +memory_fault=sa1,8,300,17",
      "+test=overflow,memory_fault +memory_fault=cfin_up,9,290,30,401,3",
      "+test=host_taps,tap_full_rate,memory_full",
      "+test=registers,sat_hold_registers,loop_floor,memory_fault +memory_fault=tf_down,6,3,63",
      "+test=overrun,sat_hold_overrun,memory_fault +memory_fault=cfid_down,2,7,0,4,1",
      "+test=queue_wrap",
      "+test=handshakes,sat_hold_bank,memory_fault +memory_fault=sa0,5,12,45"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pcc_model_pkg.sv",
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
