set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# The port pocket lies beside the spine-edge SRAM, the one turned to face up.
set spine_sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    set spine_sram $inst
  }
}
if {$spine_sram eq {}} {
  error "no SRAM on the spine edge"
}
set pocket_left [expr {double([[$spine_sram getBBox] xMax]) / $dbu + 20.0}]
set pocket_right [expr {$die_width - 20.0}]

# every port on the spine edge at the pocket
set ports {}
foreach pattern {scan_in* scan_en test_mode scan_out* res_data* res_valid res_ready
                 clk_half rst_n clk_core ev_ready ev_valid ev_data*} {
  foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {
      expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]}}]] {
    if {$bterm ni $ports} {
      lappend ports $bterm
    }
  }
}
set signals [lmap term [$block getBTerms] {
  expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
}]
if {[llength $ports] != [llength $signals]} {
  error "[expr {[llength $signals] - [llength $ports]}] ports have no place on the spine edge"
}

set_io_pin_constraint -region bottom:$pocket_left-$pocket_right -pin_names $ports
