include = "signoff/edh_top.limits.toml"
name = "edh_top_mask"
design = "designs/edh_top_mask.json"

[vars]
slice_views = "build/slice/views"

[files]
synth = "build/eco/synth/edh_top.v"
def = "build/eco/results/ihp-sg13g2/edh_top/base/6_final.def"
gds = "build/eco/results/ihp-sg13g2/edh_top/base/6_final.gds"

# release 1.0 as the layout flow rebuilds it
[frozen]
start = "build/top/results/ihp-sg13g2/edh_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # next state of the route bits of each lane head (head_kind), which a masked photon leaves clear
  "_19051_", "_19052_", "_19053_", "_19054_", "_19055_", "_19056_", "hold5883",
  "_19839_", "_19840_", "_19841_", "_19842_", "_19843_", "_19844_",
  "_19862_", "_19863_", "_19864_", "_19865_", "_19866_", "_19867_", "_19868_", "hold5691",
  "_19850_", "_19851_", "_19852_", "_19853_", "_19854_", "_19855_", "_19856_",
  # next state of the crossbar's quiet_count, whose gates the patched synthesis builds differently
  "_20215_", "_20216_", "_20217_", "_20218_", "_20219_", "_20220_", "_20221_", "_20222_",
  "_20223_", "_20224_", "_20225_", "_20226_", "_20227_", "_20228_", "_20229_", "_20230_",
  "_20231_", "_20232_", "_20233_", "_20234_", "_20235_", "_20236_", "rebuffer5088",
  # mask entries and their working copy, new sinks of the clk_core tree
  "u_config.mask*",
  # leaf buffers of the new registers, on input nets of present leaves with room
  "eco_clock_leaf_*",
]
reason = "the hot-pixel mask replaces the old cones of the lane heads' route bits and of the quiet count, and adds 96 registers on the existing clk_core gate, clocked through 12 leaf buffers of their own because the present leaves have no room within the fanout and slew limits"

[[goal]]
figure = "cells_moved"
max = 0

# Cells of release 1.0 keep their sizes, so that its timing holds outside the
# new cones.
[[goal]]
figure = "cells_resized"
max = 0

# Placed cells may come to 1.5 times what synthesis adds to release 1.0's
# 12,274 cells (runs/signoff.csv), for the buffers and the ties of the new
# cells. Written as a difference, so that an unchanged netlist gives 0.
[[goal]]
figure = "cells_added_over_budget"
value = "cells_added - 1.5 * (synth_cells - 12274)"
max = 0

# The kit's extra rules took 699 s on the release 1.0 top with four cores, so
# they run here. A release run of over 10,000 cells still leaves them out.
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/edh_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edh_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "edh_slice"
lef = "$slice_views/edh_slice.lef"
gds = "build/slice/results/ihp-sg13g2/edh_slice/base/6_final.gds"
lib = { slow = "$slice_views/edh_slice_slow.lib", typical = "$slice_views/edh_slice_typ.lib", fast = "$slice_views/edh_slice_fast.lib" }

# The shift clock reaches the clk_pt pin as a clock of its own, held to the limits of scan_clk.
[[timing.clock]]
name = "scan_pt_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# the project's own budgets for the ports that the specification leaves open
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the top's chains are stitched after placement"

[[allow]]
what = "latch"
names = ["top_scan_lockup_*"]
reason = "lockup latch where a top chain passes from the clk_half or clk_qtr tree to the next tree"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
modes = ["func"]
reason = "each slice releases rst_n through its own two-stage synchronizer on each of its clocks, which the slice's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_pt_n"]
modes = ["func"]
reason = "both resets assert at once and are released through a two-stage synchronizer on each clock, the slices' inside the slices"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_pt_n"]
modes = ["shift"]
reason = "test_mode takes the reset pins past the synchronizers, and the tester holds them high during shift"
