set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# the four SRAMs, in name order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "the slice floorplan holds four SRAMs, the netlist has [llength $srams]"
}

set master [[$block findInst [lindex $srams 0]] getMaster]
set length [expr {double([$master getWidth]) / $dbu}]
set depth [expr {double([$master getHeight]) / $dbu}]

# The end of a turned SRAM's pin edge faces the end of an unturned one, so a
# channel between them carries those pins out to the center.
set channel 40.0

proc on_grid {value} {
  return [expr {round($value / 0.005) * 0.005}]
}

# pinwheel, pin edges toward the center
set sites [list \
  [list [lindex $srams 0] MX   [expr {$depth + $channel}]        0.0] \
  [list [lindex $srams 1] R270 [expr {$die_width - $depth}]      [expr {$die_height - $length}]] \
  [list [lindex $srams 2] R0   [expr {$die_width - $depth - $channel - $length}] [expr {$die_height - $depth}]] \
  [list [lindex $srams 3] R90  0.0                               0.0]]

foreach site $sites {
  lassign $site name orient x y
  place_macro -macro_name $name -location [list [on_grid $x] [on_grid $y]] -orientation $orient
  [$block findInst $name] setPlacementStatus LOCKED
}

# keep-outs: a wider halo on the pin edge for pin access and the S2 registers'
# hold buffers
set pin_halo 12.0
set halo 4.0
foreach site $sites {
  lassign $site name orient
  set box [[$block findInst $name] getBBox]
  set left [expr {double([$box xMin]) / $dbu - $halo}]
  set bottom [expr {double([$box yMin]) / $dbu - $halo}]
  set right [expr {double([$box xMax]) / $dbu + $halo}]
  set top [expr {double([$box yMax]) / $dbu + $halo}]
  switch $orient {
    R0   { set bottom [expr {$bottom - $pin_halo + $halo}] }
    MX   { set top [expr {$top + $pin_halo - $halo}] }
    R90  { set right [expr {$right + $pin_halo - $halo}] }
    R270 { set left [expr {$left - $pin_halo + $halo}] }
  }
  set left [expr {max($left, 0.0)}]
  set bottom [expr {max($bottom, 0.0)}]
  set right [expr {min($right, $die_width)}]
  set top [expr {min($top, $die_height)}]
  odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}
