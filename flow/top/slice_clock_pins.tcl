# The slice's constraints allow its clk_half pin 0.15 ns either side of its
# clk_core pin. The tree builder balances the slices' inner registers instead,
# which left clk_half 0.19 ns late at every slice. Buffers go in front of the
# earlier pin until the two are within 0.05 ns at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement
set corner [lindex [lsearch -all -inline [lmap scene [sta::scenes] { $scene name }] *slow*] 0]

proc slice_pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "clock: no arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

foreach slice [get_cells -filter "ref_name == edh_slice" *] {
  set name [get_full_name $slice]
  for {set added 0} {$added < 8} {incr added} {
    set core [slice_pin_arrival [get_pins $name/clk_core] clk_core $corner]
    set half [slice_pin_arrival [get_pins $name/clk_half] clk_half $corner]
    puts [format "clock: %s clk_core pin %.3f ns, clk_half pin %.3f ns" $name $core $half]
    if {abs($half - $core) <= 0.05} {
      break
    }
    set early_pin [expr {$half > $core ? "clk_core" : "clk_half"}]
    insert_buffer -load_pins [get_pins $name/$early_pin] -buffer_cell sg13g2_buf_8 \
      -buffer_name ${name}_${early_pin}_delay -net_name ${name}_${early_pin}_delay
    estimate_parasitics -placement
  }
}
