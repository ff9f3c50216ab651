source flow/eco/load.tcl
file delete $::env(ECO_NOTES)
eco_timing placed

# Start cells keep their masters and places, locked, since hold repair moves
# even untouchable cells to make room. Repair sizes and buffers the new logic,
# and buffers nets of start cells where it must.
set start {}
set in [open $::env(ECO_START_CELLS)]
while {[gets $in line] >= 0} {
  lassign $line name master x y
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set start $inst [list $master $x $y [$inst getPlacementStatus]]
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
close $in
set before [llength [$block getInsts]]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# Sign-off read the event input paths through the mask comparators 0.23 ns
# worse than this estimate, so setup repair keeps 0.3 ns in hand.
repair_timing -setup -setup_margin 0.3
repair_timing -hold -skip_cell_moves -hold_margin $::env(HOLD_SLACK_MARGIN)

# Cells that repair added, resized or moved take the free sites nearest to
# where repair put them, the resized and moved ones first.
set moving {}
set order {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict set moving $name 1
    lappend order $name
  } elseif {[dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set moving $name 1
    set order [linsert $order 0 $name]
  }
}
source flow/eco/place.tcl
free_sites $moving
foreach name $order {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  place_near $inst [expr {$x + [[$inst getMaster] getWidth] / 2}] $y
}
check_placement -verbose

set moved 0
set resized 0
dict for {inst record} $start {
  lassign $record master x y status
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne [list $x $y]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
if {$moved} {
  error "eco: $moved start cells moved in repair or legalization"
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells, resized $resized start cells"
eco_note "repair cells added" [expr {[llength [$block getInsts]] - $before}]
eco_note "cells resized" $resized
eco_parasitics
eco_timing repaired
eco_save
