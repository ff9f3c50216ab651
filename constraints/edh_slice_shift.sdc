source /opt/signoff/sdc.tcl

# scan_clk, driven by the tester into both clock ports
create_clock -name scan_clk -period 40.0 [get_ports {clk_core clk_half}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds every scan flop on its scan input, every clock gate open and the
# reset synchronizers bypassed by the pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# chains
# The chains run through the top's south channel from its scan pins at the
# 25 MHz tester rate, so a quarter of the period is left to each end.
set_input_delay {*}[at_mean_arrival scan_clk] -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.2 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 [get_ports {scan_out[*]}]

# functional ports, held by the tester while it shifts
set functional_inputs [get_ports {ev_valid ev_data[*] res_ready}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 10.0 $functional_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.2 $functional_inputs
set functional_outputs [get_ports {ev_ready res_valid res_data[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 10.0 $functional_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $functional_outputs

# reset
# rst_n reaches every register through the bypass while test_mode is high, and
# it is not toggled during a shift, so its pin is bounded to a quarter period
# and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
