source flow/eco/load.tcl
file delete $::env(ECO_NOTES)

lassign [eco_changed_nets] changed added
puts "guard: nets routed again: [llength $changed], [llength $added] of them new"
eco_note "nets routed again" "[llength $changed], [llength $added] of them new"

source flow/common/fastroute.tcl
global_route -start_incremental
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

proc route_and_count {round} {
  set report $::env(REPORTS_DIR)/guard_route_drc_$round.rpt
  detailed_route -output_drc $report -verbose 1
  set in [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  puts "guard: round $round, $violations router violations"
  eco_note "router violations, round $round" $violations
  if {![design_is_routed -verbose]} {
    error "guard: nets are left unrouted"
  }
  return $violations
}
route_and_count 1

# An antenna on a changed net takes the diode of the nearest cluster, since
# no cell can be added.
set block [ord::get_db_block]
set antenna_report $::env(REPORTS_DIR)/guard_antennas.log
set violations [check_antennas -report_file $antenna_report]
puts "guard: antenna violations: $violations"
eco_note "antenna violations" $violations
if {$violations > 0} {
  set in [open $antenna_report]
  set text [read $in]
  close $in
  set mended {}
  global_route -start_incremental
  foreach {line name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [lsearch -exact $changed $net] < 0} {
      error "guard: antenna violation on $name, which the change did not touch"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set driver $iterm
        break
      }
    }
    set box [[$driver getInst] getBBox]
    set best {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || ![string match spare_* [$inst getName]]} {
        continue
      }
      if {[[$inst findITerm A] getNet] ne "NULL"} {
        continue
      }
      set diode_box [$inst getBBox]
      set cost [expr {abs([$diode_box xMin] - [$box xMin]) + abs([$diode_box yMin] - [$box yMin])}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $inst]
      }
    }
    if {$best eq {}} {
      error "guard: no spare diode left for $name"
    }
    set diode [lindex $best 1]
    $diode setDoNotTouch 0
    [$diode findITerm A] connect $net
    odb::dbWire_destroy [$net getWire]
    lappend mended $name
    puts "guard: $name takes the diode [$diode getName], [expr {[lindex $best 0] / 1000.0}] um away"
  }
  eco_note "antennas mended with spare diodes" [llength $mended]
  global_route -end_incremental
  route_and_count 2
  set violations [check_antennas -report_file $antenna_report]
  puts "guard: antenna violations after the diodes: $violations"
  eco_note "antenna violations after the diodes" $violations
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [glob $::env(ECO_SPEF_DIR)/${corner}_*.spef]
}
eco_timing routed
eco_save
