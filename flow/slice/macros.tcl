set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows
# The floorplan puts the rows on the row grid counted from the die's corner,
# which drops the core's lowest row. They are made again from the core's own
# corner, so every row and its edge cells stay 0.84 um inside the die.
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set row_x [expr {round($core_left * $dbu)}]
set row_y [expr {round($core_bottom * $dbu)}]
set row_sites [expr {(round($core_right * $dbu) - $row_x) / $site_width}]
set row_count [expr {(round($core_top * $dbu) - $row_y) / $row_height}]
for {set index 0} {$index < $row_count} {incr index} {
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$index $site $row_x [expr {$row_y + $index * $row_height}] \
    $orient HORIZONTAL $row_sites $site_width
}
$block setCoreArea [odb::new_Rect $row_x $row_y [expr {$row_x + $row_sites * $site_width}] \
  [expr {$row_y + $row_count * $row_height}]]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# SRAMs in name order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] ni {3 4}} {
  error "the slice floorplan holds three or four SRAMs, the netlist has [llength $srams]"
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

# Pinwheel with pin edges toward the center, taken in name order from the
# spine edge round the right, top and left. Three SRAMs leave out the right
# column, and the top one then moves flush into the top right corner.
set right_column [expr {[llength $srams] == 4}]
set top_x [expr {$core_right - $length - ($right_column ? $depth + $channel : 0.0)}]
set places [list \
  spine [list MX   [expr {$core_left + $depth + $channel}] $core_bottom] \
  right [list R270 [expr {$core_right - $depth}]           [expr {$core_top - $length}]] \
  top   [list R0   $top_x                                  [expr {$core_top - $depth}]] \
  left  [list R90  $core_left                              $core_bottom]]
if {!$right_column} {
  dict unset places right
}
set sites {}
foreach name $srams {place_site} [dict values $places] {
  lappend sites [list $name {*}$place_site]
}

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
  set left [expr {max($left, $core_left)}]
  set bottom [expr {max($bottom, $core_bottom)}]
  set right [expr {min($right, $core_right)}]
  set top [expr {min($top, $core_top)}]
  odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}
