set mode $::env(VIEW_MODE)
set out $::env(VIEW_SDC)

# every corner in one session
# The memories have no fast view at -40 C, so the fast corner takes the -55 C one.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}[dict keys $corners]
dict for {corner names} $corners {
  lassign $names cells memories
  read_liberty -corner $corner $::env(CELL_LIB_DIR)/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$memories.lib
  read_liberty -corner $corner $::env(SLICE_VIEWS)/edh_slice_$corner.lib
}

# the routed top as sign-off read it, with its parasitics at each corner
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(TOP_DEF)
dict for {corner names} $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/[lindex $names 0].spef
}

# constraints of the mode, as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 6 $out

# The writer names the first corner's library in each set_driving_cell, which a session at another corner
# lacks. The library is taken off, so that the cell is found in whichever library is read, as in sign-off.
# The values are in the cells' units, which are stated, since an SDC carries none of its own.
set file [open $out]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
regsub -line {^current_design } $text "set_units -time ns -capacitance pF\n&" text
set file [open $out w]
puts -nonewline $file $text
close $file

# reference registers of the port budgets
# With all corners loaded, the helper takes for each clock the register whose arrival lies nearest the mean
# at every corner, where sign-off, one corner a session, may take another at each. The gap to each corner's
# mean is logged.
set references {}
foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
dict for {clock pin} $references {
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  foreach corner [dict keys $corners] {
    with_output_to_variable report {report_arrival -scene $corner -digits 6 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      error "no arrival of $clock at $pin at $corner"
    }
    set mean [mean_clock_arrival $clock $corner]
    puts [format "reference %s %s %s arrival %.4f mean %.4f gap %+.4f ns" $clock $corner $pin \
      [expr {($early + $late) / 2 - $edge}] $mean [expr {($early + $late) / 2 - $edge - $mean}]]
  }
}
