include = "signoff/edh_top.limits.toml"
name = "edh_top_bins6"
design = "designs/edh_top_bins6.json"

[vars]
slice_views = "build/bins6_slice/views"

[files]
synth = "build/bins6_top/synth/edh_top.v"
def = "build/bins6_top/results/ihp-sg13g2/edh_top/base/6_final.def"
gds = "build/bins6_top/results/ihp-sg13g2/edh_top/base/6_final.gds"

# a new layout on an outline of its own, with the ports of the release 1.3 top
[frozen]
start = "build/power_top/results/ihp-sg13g2/edh_top/base/6_final.def"
keep = ["ports"]

# at most the top die that the outline script derives (specification,
# Six-bin derivative, Outline): 2,334.24 x 1,943.60 um, flow/bins6/outline.mk
[[goal]]
figure = "die_area_um2"
max = 4536829

# no higher than the release 1.3 top on its workload run, four slices included (92.25 mW)
[[goal]]
figure = "power_mw"
max = 92.25

# The kit's extra rules were still running on this top after an hour, against
# 15 minutes on the guard top, so they run apart (make LEVEL=power_top
# drc_extra), as on the release 1.0 top. A release run of over 10,000 cells
# leaves them out in any case.
[decks]
extra_rules = false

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
gds = "build/bins6_slice/results/ihp-sg13g2/edh_slice/base/6_final.gds"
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

# The top bench ties test_mode low in its instance, so the reset in test_mode
# has a bench of its own. Sign-off counts extra benches for coverage and
# mutants outside a release.
[[extra_bench]]
top = "edh_top_reset_tb"
files = ["build/bins6/src/model/edh_model_pkg.sv", "build/bins6/src/tb/edh_top_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=test_reset"]

# the top bench's run of a halving that must rewrite SRAM part 2, beyond its twelve runs
[[extra_bench]]
top = "edh_tb"
files = ["build/bins6/src/model/edh_model_pkg.sv", "build/bins6/src/tb/edh_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=sram_part"]
