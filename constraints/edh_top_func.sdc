# clk_core
create_clock -name clk_core -period 8.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_half and clk_qtr
# Both are pulses of clk_core that the divider's integrated clock gates let through, so each is created on its
# gate's output pin. The gates are found by cell and instance name because the layout is read flat.
set divider_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_clock_divider*]
set half_gate_out [get_pins -of_objects [get_cells $divider_gates -filter "full_name =~ *u_half_gate*"] -filter "direction == output"]
set qtr_gate_out [get_pins -of_objects [get_cells $divider_gates -filter "full_name =~ *u_qtr_gate*"] -filter "direction == output"]

create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} $half_gate_out
set_clock_uncertainty -setup 0.48 [get_clocks clk_half]
set_clock_uncertainty -hold 0.05 [get_clocks clk_half]

create_generated_clock -name clk_qtr -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} $qtr_gate_out
set_clock_uncertainty -setup 0.96 [get_clocks clk_qtr]
set_clock_uncertainty -hold 0.05 [get_clocks clk_qtr]

# clk_pt
# clk_pt is asynchronous to the other clocks, but only the pass-through and its reset synchroniser run on it and
# no path joins it to them. No clock group is set, so a crossing that appears later is reported, not hidden.
create_clock -name clk_pt -period 10.0 [get_ports clk_pt]
set_clock_uncertainty -setup 0.30 [get_clocks clk_pt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pt]

# test pins
# Scan shift and the reset bypass are timed in the shift mode, so sign-off holds both test pins low here. The
# layout flow leaves them free, so that the shift paths get hold repair along with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # every scan flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]
  # the divider gates run and the resets pass their synchronisers
  set_case_analysis 0 [get_ports test_mode]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets
source /opt/signoff/sdc.tcl

# event lanes
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -max 3.5 [get_ports {ev_valid[*] ev_data[*]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {ev_valid[*] ev_data[*]}]
set_output_delay {*}$core_reference -max 3.5 [get_ports {ev_ready[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {ev_ready[*]}]

# clock phase
set_output_delay {*}$core_reference -max 3.5 [get_ports {phase_half phase_qtr}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {phase_half phase_qtr}]

# host stream
set half_reference [at_mean_arrival clk_half]
set_input_delay {*}$half_reference -max 6.9 [get_ports host_ready]
set_input_delay {*}$half_reference -min 0.0 [get_ports host_ready]
set_output_delay {*}$half_reference -max 6.9 [get_ports {host_valid host_data[*]}]
set_output_delay {*}$half_reference -min 0.0 [get_ports {host_valid host_data[*]}]

# shot timing
set qtr_reference [at_mean_arrival clk_qtr]
set_input_delay {*}$qtr_reference -max 12.0 [get_ports shot_sync]
set_input_delay {*}$qtr_reference -min 0.0 [get_ports shot_sync]
set_output_delay {*}$qtr_reference -max 12.0 [get_ports {shot_fire shot_gate shot_group shot_frame}]
set_output_delay {*}$qtr_reference -min 0.0 [get_ports {shot_fire shot_gate shot_group shot_frame}]

# pass-through
set pt_reference [at_mean_arrival clk_pt]
set_input_delay {*}$pt_reference -max 5.0 [get_ports {pt_in[*]}]
set_input_delay {*}$pt_reference -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$pt_reference -max 4.5 [get_ports {pt_out[*]}]
set_output_delay {*}$pt_reference -min 0.0 [get_ports {pt_out[*]}]

# resets
# rst_n and rst_pt_n assert asynchronously and are released through a two-stage synchroniser in each domain
# (the slices hold their own), so they get no input delay. Each is bounded instead to one period of its fastest
# clock, so that every synchroniser enters reset within the same cycle, and has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_pt_n]
set_false_path -hold -from [get_ports rst_pt_n]

# scan ports
# The chains only shift in the shift mode, so here the scan ports carry no data, and short budgets keep them
# constrained. Each port counts from the clock of the register at its end of the chain: the slices' chains 3, 7,
# 11 and 15 and the top's chain 18 begin on clk_half, and chain 19 holds the clk_pt registers.
set half_chain_inputs [get_ports {scan_in[3] scan_in[7] scan_in[11] scan_in[15] scan_in[18]}]
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[8]
  scan_in[9] scan_in[10] scan_in[12] scan_in[13] scan_in[14] scan_in[16] scan_in[17]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
  scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_reference -max 2.0 $core_chain_inputs
set_input_delay {*}$core_reference -min 0.0 $core_chain_inputs
set_output_delay {*}$core_reference -max 2.0 $core_chain_outputs
set_output_delay {*}$core_reference -min 0.0 $core_chain_outputs
set_input_delay {*}$half_reference -max 2.0 $half_chain_inputs
set_input_delay {*}$half_reference -min 0.0 $half_chain_inputs
set_input_delay {*}$pt_reference -max 2.0 [get_ports {scan_in[19]}]
set_input_delay {*}$pt_reference -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$pt_reference -max 2.0 [get_ports {scan_out[19]}]
set_output_delay {*}$pt_reference -min 0.0 [get_ports {scan_out[19]}]
