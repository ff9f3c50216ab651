source flow/eco/load.tcl
file delete $::env(ECO_NOTES)

# nets whose pins changed since the start: new, rewired, or on a new or resized cell
set start {}
set in [open $::env(ECO_START_NETS)]
while {[gets $in line] >= 0} {
  dict set start {*}$line
}
close $in
set changed {}
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  set name [$net getName]
  if {![dict exists $start $name]} {
    lappend changed $net
    incr added
  } elseif {[dict get $start $name] ne [lsort $pins]} {
    lappend changed $net
  }
}

source flow/common/fastroute.tcl
global_route -start_incremental
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $changed] nets routed again, $added of them new"
eco_note "nets routed again" "[llength $changed], $added of them new"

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
