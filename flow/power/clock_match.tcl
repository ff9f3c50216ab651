# As in release 1.2, clk_half, the shorter tree, is delayed at its root to
# meet clk_core. Behind the clock gates clk_core arrives about 0.6 ns later
# than before, more than buffers at the root add, so delay cells take the
# bulk and buffers the rest.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement

set corner [lindex [lsearch -all -inline [lmap scene [sta::scenes] { $scene name }] *slow*] 0]
set root [get_nets -of_objects [get_ports clk_half]]

# The tree builder hangs all of clk_half's leaves on the port, more of them
# than the fanout limit, so they are split over two buffers first.
set leaves [get_pins -of_objects $root -filter "direction == input"]
set count [llength $leaves]
if {$count > $::env(CTS_CLUSTER_SIZE)} {
  set half [expr {($count + 1) / 2}]
  insert_buffer -load_pins [lrange $leaves 0 [expr {$half - 1}]] -buffer_cell sg13g2_buf_8 \
    -buffer_name clk_half_split -net_name clk_half_split
  insert_buffer -load_pins [lrange $leaves $half end] -buffer_cell sg13g2_buf_8 \
    -buffer_name clk_half_split -net_name clk_half_split
  estimate_parasitics -placement
  puts "clock: $count leaves of clk_half split over two buffers"
}

set delays 0
set buffers 0
for {set step 0} {$step < 24} {incr step} {
  set core [mean_clock_arrival clk_core $corner]
  set half [mean_clock_arrival clk_half $corner]
  puts [format "clock: clk_core %.3f ns, clk_half %.3f ns at %s" $core $half $corner]
  if {$half >= $core - 0.05} {
    break
  }
  if {$half < $core - 0.3} {
    insert_buffer -net $root -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name clk_half_delay -net_name clk_half_delay
    incr delays
  } else {
    insert_buffer -net $root -buffer_cell sg13g2_buf_8 -buffer_name clk_half_delay -net_name clk_half_delay
    incr buffers
  }
  estimate_parasitics -placement
}
puts "clock: $delays delay cells and $buffers buffers at the root of clk_half"
