# scan clocks
# The tester drives one shift clock into both clock pins. Each pin keeps its own clock here, because the clk_pt
# tree is about 1.4 ns shorter than the clk_core tree, which waits for the slices' own insertion delay, and the
# pass-through ports must count from their own registers. No chain and no path joins the two trees.
create_clock -name scan_clk -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
create_clock -name scan_pt_clk -period 40.0 [get_ports clk_pt]
set_clock_uncertainty -setup 1.2 [get_clocks scan_pt_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_pt_clk]

# test pins
# every scan flop takes its scan input during shift
set_case_analysis 1 [get_ports scan_en]
# test_mode opens the divider gates and bypasses the reset synchronisers
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets
# The tester changes its inputs up to 12 ns after a scan_clk edge and strobes the outputs 12 ns ahead of the
# next, 30% of the period each. That leaves 16 ns for a port path and its first or last register of a chain.
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]
set pt_reference [at_mean_arrival scan_pt_clk]

# scan chains
# Chain 19 holds the clk_pt registers alone.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$scan_reference -max 12.0 $core_scan_inputs
set_input_delay {*}$scan_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$scan_reference -max 12.0 $core_scan_outputs
set_output_delay {*}$scan_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$pt_reference -max 12.0 [get_ports {scan_in[19]}]
set_input_delay {*}$pt_reference -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$pt_reference -max 12.0 [get_ports {scan_out[19]}]
set_output_delay {*}$pt_reference -min 0.0 [get_ports {scan_out[19]}]

# functional ports
# The tester holds them during shift and they reach no capturing register, but they keep the same budget so that
# no port is left unconstrained.
set functional_inputs [get_ports {ev_valid[*] ev_data[*] host_ready shot_sync}]
set functional_outputs [get_ports {ev_ready[*] host_valid host_data[*] shot_fire shot_gate shot_group shot_frame phase_half phase_qtr}]
set_input_delay {*}$scan_reference -max 12.0 $functional_inputs
set_input_delay {*}$scan_reference -min 0.0 $functional_inputs
set_output_delay {*}$scan_reference -max 12.0 $functional_outputs
set_output_delay {*}$scan_reference -min 0.0 $functional_outputs
set_input_delay {*}$pt_reference -max 12.0 [get_ports {pt_in[*]}]
set_input_delay {*}$pt_reference -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$pt_reference -max 12.0 [get_ports {pt_out[*]}]
set_output_delay {*}$pt_reference -min 0.0 [get_ports {pt_out[*]}]

# resets
# test_mode takes rst_n and rst_pt_n past the synchronisers to every register. The tester holds them high during
# shift, so each is bounded to half the scan period and has no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n rst_pt_n}]
set_false_path -hold -from [get_ports {rst_n rst_pt_n}]
