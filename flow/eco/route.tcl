source flow/eco/load.tcl
file delete $::env(ECO_NOTES)

lassign [eco_changed_nets] changed added

source flow/common/fastroute.tcl
global_route -start_incremental
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $changed] nets routed again, [llength $added] of them new"
eco_note "nets routed again" "[llength $changed], [llength $added] of them new"

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set in [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $in]]
close $in
puts "eco: $violations router violations"
eco_note "router violations" $violations
if {![design_is_routed -verbose]} {
  error "eco: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
eco_save
