source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 8.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_half, a pulse of clk_core every second cycle from the top's divider gate
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} [get_ports clk_half]
set_clock_uncertainty -setup 0.48 [get_clocks clk_half]
set_clock_uncertainty -hold 0.05 [get_clocks clk_half]

# core and half crossings
# The two clock ports are fed by separate trees in the top, which delivers them
# to every slice within 0.15 ns of each other, its own OCV included. The result
# port's crossings carry that difference on top of their own uncertainty, in
# both directions, so no slice layout depends on how the top is clocked.
set_clock_uncertainty -from clk_core -to clk_half -setup 0.63
set_clock_uncertainty -from clk_core -to clk_half -hold 0.20
set_clock_uncertainty -from clk_half -to clk_core -setup 0.63
set_clock_uncertainty -from clk_half -to clk_core -hold 0.20

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Sign-off holds the test controls in functional mode. The flow leaves them free,
# so that the shift paths get hold repair along with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# event port, clk_core
# The top's FIFO head passes a 16:1 read mux and about 300 um of spine wire
# (clock to output 0.5 ns, four mux levels 1.2 ns, two repeaters 0.5 ns, so
# about 2.2 ns), and the slice takes the word straight into its S0 register.
# The top gets 4.0 ns of the 8 ns.
set event_inputs [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 4.0 $event_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.2 $event_inputs

# ev_ready leaves a register and steers the FIFO's pop, count and the
# crossbar's room test in the top, so the top gets 5.0 ns.
set_output_delay {*}[at_mean_arrival clk_core] -max 5.0 [get_ports ev_ready]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports ev_ready]

# result port, clk_half
# res_valid and res_data leave registers, and the collector selects between
# two slices, adds the slice bits and registers the buffer write, so the top
# gets 10.0 ns of the 16 ns.
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}[at_mean_arrival clk_half] -max 10.0 $result_outputs
set_output_delay {*}[at_mean_arrival clk_half] -min 0.0 $result_outputs

# res_ready comes from the collector's turn register and fans out to the
# slice's 63 output register enables, so each side gets half the period.
set_input_delay {*}[at_mean_arrival clk_half] -max 8.0 [get_ports res_ready]
set_input_delay {*}[at_mean_arrival clk_half] -min 0.2 [get_ports res_ready]

# test ports in functional mode
# The chains run through the top's south channel from its scan pins, so a
# quarter of clk_core is left to each end.
set_input_delay {*}[at_mean_arrival clk_core] -max 2.0 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.2 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}[at_mean_arrival clk_core] -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_n is asserted asynchronously and released through a two-stage
# synchronizer on each clock, so its pin is bounded to one clk_core period and
# has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
