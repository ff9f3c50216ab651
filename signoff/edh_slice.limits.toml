# Histogram slice, hardened partition placed four times under edh_top.
# Port budgets of the partition are derived by the project from the top's.

kind = "block"
kit = "ihp-sg13g2"
# twice the planned size of 10,400 synthesized cells at NUM_BINS = 8
cells = 21000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline from the 62% starting utilization: 1,254.72 x 835.38 um, with 0.5%
# left for keeping every shape inside the boundary
[[goal]]
figure = "die_area_um2"
max = 1053400
