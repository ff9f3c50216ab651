{
  "top": "edh_top",
  "files": [
    "build/bins6/src/rtl/edh_pkg.sv",
    "build/bins6/src/rtl/lib/edh_clock_gate.sv",
    "build/bins6/src/rtl/lib/edh_reset_sync.sv",
    "build/bins6/src/rtl/lib/edh_sram_2p512x32.sv",
    "build/bins6/src/rtl/lib/edh_sram_1p1024x64.sv",
    "build/bins6/src/rtl/slice/edh_divider.sv",
    "build/bins6/src/rtl/slice/edh_pixel_update.sv",
    "build/bins6/src/rtl/slice/edh_event_pipeline.sv",
    "build/bins6/src/rtl/slice/edh_initializer.sv",
    "build/bins6/src/rtl/slice/edh_peak_extractor.sv",
    "build/bins6/src/rtl/slice/edh_result_port.sv",
    "build/bins6/src/rtl/slice/edh_slice.sv",
    "build/bins6/src/rtl/top/edh_clock_divider.sv",
    "build/bins6/src/rtl/top/edh_config.sv",
    "build/bins6/src/rtl/top/edh_lane_input.sv",
    "build/bins6/src/rtl/top/edh_crossbar.sv",
    "build/bins6/src/rtl/top/edh_event_fifo.sv",
    "build/bins6/src/rtl/top/edh_shot_sequencer.sv",
    "build/bins6/src/rtl/top/edh_result_collector.sv",
    "build/bins6/src/rtl/top/edh_result_buffer.sv",
    "build/bins6/src/rtl/top/edh_pass_through.sv",
    "build/bins6/src/rtl/top/edh_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "clk_pt",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edh_tb",
    "files": [
      "build/bins6/src/model/edh_model_pkg.sv",
      "build/bins6/src/tb/edh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=same_pixel",
      "+test=timestamps",
      "+test=backpressure",
      "+test=slow_host",
      "+test=config +then=mask,guard",
      "+test=reset_core",
      "+test=reset_random +seed=3 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_sweep",
      "+test=reset_stale",
      "+test=config_first",
      "+test=lane_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bins6/src/model/edh_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "edh_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
