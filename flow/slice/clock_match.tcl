# The top balances its trees to the registers inside the slices, from the
# insertion delays that the slice's timing views give. Unless the slice's own
# clk_half and clk_core trees end at the same latency, the top must then feed
# the two clock pins apart, beyond the 0.15 ns that the slice's constraints
# allow. clk_half, the shorter tree, is delayed at its root to match.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement

set corner [lindex [lsearch -all -inline [lmap scene [sta::scenes] { $scene name }] *slow*] 0]
set root [get_nets -of_objects [get_ports clk_half]]
for {set added 0} {$added < 12} {incr added} {
  set core [mean_clock_arrival clk_core $corner]
  set half [mean_clock_arrival clk_half $corner]
  puts [format "clock: clk_core %.3f ns, clk_half %.3f ns at %s" $core $half $corner]
  if {$half >= $core - 0.05} {
    break
  }
  insert_buffer -net $root -buffer_cell sg13g2_buf_8 -buffer_name clk_half_delay -net_name clk_half_delay
  estimate_parasitics -placement
}
puts "clock: $added buffers at the root of clk_half"
