# worst setup and hold at the enables of the clock gates, one mode and corner a session
set corner $::env(GATE_CORNER)
set mode $::env(GATE_MODE)
set views [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
lassign $views cells memories

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_$cells.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$memories.lib
}
foreach view $::env(GATE_VIEWS) {
  read_liberty $view/edh_slice_$corner.lib
}
read_verilog $::env(GATE_NETLIST)
link_design $::env(GATE_TOP)
read_spef $::env(GATE_SPEF_DIR)/$cells.spef

# the constraints as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $cells
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]

set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"]
foreach side {max min} check {setup hold} {
  set worst {}
  set missed 0
  foreach path [find_timing_paths -to $enables -path_delay $side -group_path_count [llength $enables] -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr missed
    }
    if {$worst eq {} || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq {}} {
    puts "gates: $mode $corner $check none of [llength $enables] enables timed"
    continue
  }
  puts [format "gates: %s %s %s %.4f ns at %s from %s, %d of %d enables below 0" $mode $corner $check \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]] \
    [get_full_name [get_property $worst startpoint]] $missed [llength $enables]]
}

# the event inputs, whose setup bound the top of releases 1.1 and 1.2
set events [get_ports -quiet {ev_valid* ev_data*}]
foreach side {max min} check {setup hold} {
  set worst {}
  foreach path [find_timing_paths -from $events -path_delay $side -group_path_count 1] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq {}} {
    puts "events: $mode $corner $check none timed"
    continue
  }
  puts [format "events: %s %s %s %.4f ns from %s to %s" $mode $corner $check [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
