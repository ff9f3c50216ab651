read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# functional mode as sign-off reads it: scan held off, ideal clocks
set ::env(SIGNOFF_MODE) func
read_sdc constraints/edh_slice_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# worst and total negative setup slack of the paths that a clock captures
foreach clock {clk_core clk_half} {
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1]
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + min(0.0, [get_property $path slack])}]
  }
  puts "placed: $clock setup WNS [format %.3f $worst] TNS [format %.3f $total] over [llength $paths] endpoints"
}
puts "placed: worst hold slack [format %.3f [sta::worst_slack_cmd min]]"

puts "\nsame-pixel loop"
report_checks -path_delay max -from [get_cells u_pipeline.s5_word*] -to [get_cells u_pipeline.s5_word*] -fields {fanout cap slew}

puts "\nSRAM read"
set macros [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
report_checks -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] -fields {fanout cap slew}

puts "\nworst paths"
report_checks -path_delay max -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
