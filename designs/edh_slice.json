{
  "top": "edh_slice",
  "files": [
    "rtl/edh_pkg.sv",
    "rtl/lib/edh_reset_sync.sv",
    "rtl/lib/edh_sram_2p512x32.sv",
    "rtl/slice/edh_divider.sv",
    "rtl/slice/edh_pixel_update.sv",
    "rtl/slice/edh_event_pipeline.sv",
    "rtl/slice/edh_initializer.sv",
    "rtl/slice/edh_peak_extractor.sv",
    "rtl/slice/edh_result_port.sv",
    "rtl/slice/edh_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "clk_half",
      "period_ns": 16,
      "target_ns": 16
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "edh_tb",
    "files": [
      "rtl/lib/edh_clock_gate.sv",
      "rtl/lib/edh_sram_1p1024x64.sv",
      "rtl/top/edh_clock_divider.sv",
      "rtl/top/edh_config.sv",
      "rtl/top/edh_lane_input.sv",
      "rtl/top/edh_crossbar.sv",
      "rtl/top/edh_event_fifo.sv",
      "rtl/top/edh_shot_sequencer.sv",
      "rtl/top/edh_result_collector.sv",
      "rtl/top/edh_result_buffer.sv",
      "rtl/top/edh_pass_through.sv",
      "rtl/top/edh_top.sv",
      "model/edh_model_pkg.sv",
      "tb/edh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=same_pixel",
      "+test=timestamps",
      "+test=backpressure",
      "+test=slow_host",
      "+test=config",
      "+test=reset_core",
      "+test=reset_random +seed=3 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_sweep",
      "+test=reset_stale",
      "+test=config_first",
      "+test=lane_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/edh_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
