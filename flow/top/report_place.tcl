# slow corner timing of a placed database, with the estimate of placed wires
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min

# worst and total negative slack by clock
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    set worst {}
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    puts [format "%-10s %-6s worst %8s  total %9.3f  endpoints %d" $clock $kind $worst $total [llength $paths]]
  }
}

report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
