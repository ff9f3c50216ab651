source flow/spares/load.tcl
file delete $::env(SPARES_NOTES)

set ties [lmap net [$block getNets] {
  expr {[string match spare_* [$net getName]] ? $net : [continue]}
}]
spares_note "tie nets" [llength $ties]

source flow/common/fastroute.tcl
global_route -start_incremental
foreach net $ties {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/spares_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set in [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $in]]
close $in
spares_note "router violations" $violations
if {$violations} {
  error "spares: the router left $violations violations"
}
if {![design_is_routed -verbose]} {
  error "spares: nets are left unrouted"
}

# wire length of the tie nets
set length 0
foreach net $ties {
  set length [expr {$length + [[$net getWire] getLength]}]
}
spares_note "tie wire length um" [um $length]

check_antennas -report_file $::env(REPORTS_DIR)/spares_antennas.log
spares_save
