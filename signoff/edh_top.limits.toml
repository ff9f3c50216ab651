# Histogrammer top level: event crossbar, shot sequencer, result buffer, pass-through, four edh_slice instances.

kind = "block"
kit = "ihp-sg13g2"
# twice the planned size of 12,300 synthesized cells, slices as black boxes
cells = 25000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 32.0
uncertainty_ns = [0.05, 0.96]

[[timing.clock]]
name = "clk_pt"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 6.9]
output_ns = [0.0, 6.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "shot_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "phase_*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained event rate, lowest slice, events per 1,000 clk_core cycles
[[goal]]
figure = "bench_events_per_kcycle"
min = 1000

# clk_half cycles in which one frame's 2,048 result words leave
[[goal]]
figure = "bench_drain_cycles"
max = 2048

# outline from the 62% starting utilization: 2,569.44 x 2,096.76 um, with 0.5%
# left for keeping every shape of the slices inside their boundaries
[[goal]]
figure = "die_area_um2"
max = 5414400
