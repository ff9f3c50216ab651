include = "signoff/edh_slice.limits.toml"
name = "edh_slice_bins6"
design = "designs/edh_slice_bins6.json"

[files]
synth = "build/bins6_slice/synth/edh_slice.v"
def = "build/bins6_slice/results/ihp-sg13g2/edh_slice/base/6_final.def"
gds = "build/bins6_slice/results/ihp-sg13g2/edh_slice/base/6_final.gds"

# a new layout on an outline of its own, with the ports of the release 1.3 slice
[frozen]
start = "build/power_slice/results/ihp-sg13g2/edh_slice/base/6_final.def"
keep = ["ports"]

# at most the slice die that the outline script derives (specification,
# Six-bin derivative, Outline): 1,137.12 x 731.22 um, flow/bins6/outline.mk
[[goal]]
figure = "die_area_um2"
max = 831485

# no higher than the release 1.3 slice on its own bench's workload run (19.08 mW)
[[goal]]
figure = "power_mw"
max = 19.08

[[mode]]
name = "func"
sdc = ["constraints/edh_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edh_slice_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# port budgets of the slice, a share of the top's paths through its spine
[[timing.port]]
name = "*"
input_ns = [0.2, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "ev_valid"
modes = ["func"]
input_ns = [0.2, 4.0]

[[timing.port]]
name = "ev_data"
modes = ["func"]
input_ns = [0.2, 4.0]

[[timing.port]]
name = "ev_ready"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "res_valid"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "res_data"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.2, 8.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the layout scripts after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a chain passes from the clk_half tree to the clk_core tree"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through a two-stage synchronizer on each clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed and the tester holds rst_n released while it shifts"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The top bench tests the slice where it stands, through the top's ports.
# Sign-off counts its runs for coverage and mutants outside a release.
[[extra_bench]]
top = "edh_tb"
files = ["build/bins6/src/rtl/lib/edh_sram_1p1024x64.sv", "build/bins6/src/rtl/top/edh_clock_divider.sv",
         "build/bins6/src/rtl/top/edh_config.sv", "build/bins6/src/rtl/top/edh_lane_input.sv",
         "build/bins6/src/rtl/top/edh_crossbar.sv", "build/bins6/src/rtl/top/edh_event_fifo.sv",
         "build/bins6/src/rtl/top/edh_shot_sequencer.sv", "build/bins6/src/rtl/top/edh_result_collector.sv",
         "build/bins6/src/rtl/top/edh_result_buffer.sv", "build/bins6/src/rtl/top/edh_pass_through.sv",
         "build/bins6/src/rtl/top/edh_top.sv", "build/bins6/src/model/edh_model_pkg.sv",
         "build/bins6/src/tb/edh_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=same_pixel", "+test=timestamps", "+test=backpressure", "+test=slow_host",
            "+test=config +then=mask,guard", "+test=reset_core",
            "+test=reset_random +seed=3 +verilator+rand+reset+2 +verilator+seed+5", "+test=reset_sweep",
            "+test=reset_stale", "+test=config_first", "+test=lane_order", "+test=sram_part"]
