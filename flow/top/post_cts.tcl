source flow/common/sram_clock_attach.tcl
source flow/top/slice_clock_pins.tcl

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

# event port hold
# The chip balances its tree to the insertion delay of the whole block, and most
# of the block's registers lie in the slices. With the slices as timing views the
# port budgets count from the top's own registers, which sit later, and flat
# timing of the release layout put the whole block's reference 0.075 ns earlier
# at the fast corner. The event ports also reach their lanes over about 900 um,
# where the placement estimate gave 0.05 to 0.16 ns more delay than sign-off's
# extraction at the fast corner, which hold repair would count as slack. Hold
# repair therefore counts the event inputs 0.24 ns early, the sum of both
# rounded up, while sign-off's constraints stay as they are.
set event_hold_margin 0.24
set_input_delay -min [expr {-$event_hold_margin}] {*}[at_mean_arrival clk_core] \
  [get_ports {ev_valid[*] ev_data[*]}]

# scan input hold
# The top's own chains start from the south edge over wires just as long, and
# scan_in[18] kept only 0.03 ns of hold at the fast corner in mode shift.
# Their inputs get the same allowance, each against its chain's clock.
set_input_delay -min [expr {-$event_hold_margin}] {*}[at_mean_arrival clk_core] \
  [get_ports {scan_in[16] scan_in[17]}]
set_input_delay -min [expr {-$event_hold_margin}] {*}[at_mean_arrival clk_half] [get_ports {scan_in[18]}]
set_input_delay -min [expr {-$event_hold_margin}] {*}[at_mean_arrival clk_pt] [get_ports {scan_in[19]}]

repair_timing_helper
detailed_placement
