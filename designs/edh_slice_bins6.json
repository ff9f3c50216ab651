{
  "top": "edh_slice",
  "files": [
    "build/bins6/src/rtl/edh_pkg.sv",
    "build/bins6/src/rtl/lib/edh_clock_gate.sv",
    "build/bins6/src/rtl/lib/edh_reset_sync.sv",
    "build/bins6/src/rtl/lib/edh_sram_2p512x32.sv",
    "build/bins6/src/rtl/slice/edh_divider.sv",
    "build/bins6/src/rtl/slice/edh_pixel_update.sv",
    "build/bins6/src/rtl/slice/edh_event_pipeline.sv",
    "build/bins6/src/rtl/slice/edh_initializer.sv",
    "build/bins6/src/rtl/slice/edh_peak_extractor.sv",
    "build/bins6/src/rtl/slice/edh_result_port.sv",
    "build/bins6/src/rtl/slice/edh_slice.sv"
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
    "top": "edh_slice_tb",
    "files": [
      "build/bins6/src/model/edh_model_pkg.sv",
      "build/bins6/src/tb/edh_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/edh_slice_workload_bins6.txt"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=sram_part",
      "+test=test_reset",
      "+test=same_pixel",
      "+test=long_pixel",
      "+test=timestamps",
      "+test=step_halving",
      "+test=backpressure",
      "+test=reset_frame",
      "+test=reset_extract",
      "+test=reset_transfer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bins6/src/model/edh_model_pkg.sv",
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
