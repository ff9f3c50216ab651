set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
# The slices sit in the die's corners, 10 um in from its edges, so the die sets the spine's height.
set edge_margin 10.0
set channel 40.0
set slice_master [[ord::get_db] findMaster edh_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set west_x $edge_margin
set east_x [expr {$die_width - $edge_margin - $slice_width}]
set south_y $edge_margin
set north_y [expr {$die_height - $edge_margin - $slice_height}]
set spine_bottom [expr {$south_y + $slice_height}]
set spine [expr {$north_y - $spine_bottom}]
if {abs($east_x - $west_x - $slice_width - $channel) > 0.01} {
  utl::error FLW 1 "die width $die_width um leaves no $channel um channel between slices of $slice_width um"
}

# slices
# Each slice's port pocket lies at its own lower right, so these turns bring all four to the spine's center.
set slice_places {
  0 {west north R0}
  1 {east north MY}
  2 {west south MX}
  3 {east south R180}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "edh_slice"} continue
  if {![regexp {u_slice(\d)} [$inst getName] -> index]} {
    utl::error FLW 2 "slice [$inst getName] has no index"
  }
  lassign [dict get $slice_places $index] side half orient
  set x [expr {$side eq "west" ? $west_x : $east_x}]
  set y [expr {$half eq "north" ? $north_y : $south_y}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# result banks
# Bank 0 takes the west slices and bank 1 the east ones. Each sits at its end of the spine, outside the
# pockets, with its pins on the lower edge and a free strip above it for the north slices' port wiring.
set bank_strip 20.0
set end_column 60.0
set bank_halo 10.0
set bank_top [expr {$north_y - $bank_strip}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} continue
  if {![regexp {g_bank\\?\[(\d)} [$inst getName] -> index]} {
    utl::error FLW 3 "result bank [$inst getName] has no index"
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {$index == 0} {
    set x [expr {$core_left + $end_column}]
    set orient R0
  } else {
    set x [expr {$core_right - $end_column - $width}]
    set orient MY
  }
  set y [expr {$bank_top - $height}]
  # snap to the row grid so the rows below end cleanly
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / 3.78) * 3.78}]
  if {$y - $bank_halo - $spine_bottom < 20.0} {
    utl::error FLW 4 "spine of $spine um leaves no rows under the result banks"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend banks [list $x $y $width $height]
}

# rows
# Cells go only in the spine, and a 5 um strip along each slice edge stays free for the slices' pins, so rows
# elsewhere are removed.
set row_keepout 5.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {$y1 < $spine_bottom + $row_keepout || $y2 > $north_y - $row_keepout} {
    odb::dbRow_destroy $row
  }
}

# placement blockages
proc block_area {x1 y1 x2 y2} {
  if {$x2 <= $x1 || $y2 <= $y1} return
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

set channel_left [expr {$west_x + $slice_width}]
set channel_right [expr {$channel_left + $channel}]

# channels between slices
block_area $channel_left 0.0 $channel_right $spine_bottom
block_area $channel_left $north_y $channel_right $die_height

# die edge margins
block_area 0.0 0.0 $die_width $south_y
block_area 0.0 [expr {$north_y + $slice_height}] $die_width $die_height
block_area 0.0 0.0 $west_x $die_height
block_area [expr {$east_x + $slice_width}] 0.0 $die_width $die_height

# bank halos and the strip above each bank
foreach bank $banks {
  lassign $bank x y width height
  block_area [expr {$x - $bank_halo}] [expr {$y - $bank_halo}] [expr {$x + $width + $bank_halo}] $north_y
}
