source flow/eco/load.tcl
file delete $::env(ECO_NOTES)
eco_timing placed

# Start cells keep their masters and places, locked, since hold repair moves
# even untouchable cells to make room. Repair sizes and buffers the new logic.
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

# Nets of the start layout whose pins the edit left as they were stay
# untouched too. Sign-off passed them on its own parasitics, and against the
# repair margins alone repair buffered 57 of them and padded 1.0 hold paths.
lassign [eco_changed_nets] changed added
foreach net $changed {
  set is_changed([$net getName]) 1
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![info exists is_changed([$net getName])]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "eco: [llength $changed] nets open to repair, [llength $held] held"
eco_note "nets open to repair" [llength $changed]

set before [llength [$block getInsts]]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# Sign-off read the event input paths through the mask comparators 0.23 ns
# worse than this estimate, so setup repair keeps 0.3 ns in hand.
repair_timing -setup -setup_margin 0.3

# Hold repair pads the new and rewired registers alone, those that are not in
# the start layout or have an input on a new net. The other endpoints leave
# the hold checks for this step, since padding a shared input net mended 1.0
# paths (head_data, ev_ready) that sign-off had passed.
foreach net $added {
  set is_added([$net getName]) 1
}
set targets {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set target [expr {![dict exists $start $inst]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [info exists is_added([$net getName])]} {
      set target 1
    }
  }
  if {$target} {
    dict set targets [string map {\\ {}} [$inst getName]] 1
  }
}
set others [all_outputs]
foreach pin [all_registers -data_pins] {
  set inst [string map {\\ {}} [file dirname [get_full_name $pin]]]
  if {![dict exists $targets $inst]} {
    lappend others $pin
  }
}
set_false_path -hold -to $others
puts "eco: hold repair on [dict size $targets] registers, [llength $others] other endpoints left out"
eco_note "registers open to hold repair" [dict size $targets]
repair_timing -hold -skip_cell_moves -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_path_exceptions -hold -to $others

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

foreach net $held {
  $net setDoNotTouch 0
}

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
