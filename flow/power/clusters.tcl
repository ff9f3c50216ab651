# where cells can go: rows less macros, their halos, blockages and fences
proc placement_keepouts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(SPARE_HALO) halo_x halo_y
  set keepouts {}
  foreach blockage [$block getBlockages] {
    lappend keepouts [corners [$blockage getBBox]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keepouts [grown [corners [$inst getBBox]] [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend keepouts [corners $box]
    }
  }
  return $keepouts
}

# Where clusters can go: the same, less the channels between two macros of one
# kind under 60 um apart (the SRAMs' pin channels), a band along the pins and
# 10 um along the core edge. The rows between a result bank and the slices
# below it hold the bank's logic, so they take clusters.
proc cluster_keepouts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(SPARE_HALO) halo_x halo_y
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]
  set keepouts [placement_keepouts]

  set channel [expr {round(60 * $dbu)}]
  set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
  }]
  foreach one $macros {
    lassign [corners [$one getBBox]] ax1 ay1 ax2 ay2
    foreach other $macros {
      if {[$one getMaster] ne [$other getMaster]} {
        continue
      }
      lassign [corners [$other getBBox]] bx1 by1 bx2 by2
      set x1 [expr {max($ax1, $bx1)}]
      set x2 [expr {min($ax2, $bx2)}]
      if {$x2 > $x1 && $by1 >= $ay2 && $by1 - $ay2 <= $channel} {
        lappend keepouts [grown [list $x1 $ay2 $x2 $by1] $halo_x $halo_y]
      }
      set y1 [expr {max($ay1, $by1)}]
      set y2 [expr {min($ay2, $by2)}]
      if {$y2 > $y1 && $bx1 >= $ax2 && $bx1 - $ax2 <= $channel} {
        lappend keepouts [grown [list $ax2 $y1 $bx1 $y2] $halo_x $halo_y]
      }
    }
  }

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set inset [expr {max([$core xMin] - [$die xMin], [$core yMin] - [$die yMin],
    [$die xMax] - [$core xMax], [$die yMax] - [$core yMax])}]
  set margin [expr {round(20 * $dbu) + $inset}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      if {[$pin getPlacementStatus] ne "NONE"} {
        lappend keepouts [grown [corners [$pin getBBox]] $margin $margin]
      }
    }
  }

  set edge [expr {round(10 * $dbu)}]
  lassign [corners $core] x1 y1 x2 y2
  lappend keepouts [list $x1 $y1 [expr {$x1 + $edge}] $y2] [list [expr {$x2 - $edge}] $y1 $x2 $y2] \
    [list $x1 $y1 $x2 [expr {$y1 + $edge}]] [list $x1 [expr {$y2 - $edge}] $x2 $y2]
  return $keepouts
}

# One cluster in a window of the given rows and width with its lower edge on
# a row: {suffix master row x} each, widest cell first and each as near the
# middle as it goes, or nothing if the window has no room.
proc window_pack {x bottom window_rows width cells} {
  global gaps rows levels row_height
  set top [expr {$bottom + $window_rows * $row_height}]
  set y [expr {($bottom + $top) / 2}]
  set left [expr {$x - $width / 2}]
  set right [expr {$x + $width / 2}]
  set runs {}
  dict for {level indices} $levels {
    if {$level < $bottom || $level + $row_height > $top} {
      continue
    }
    foreach index $indices {
      foreach gap [dict get $gaps $index] {
        lassign $gap g1 g2
        set g1 [expr {max($g1, $left)}]
        set g2 [expr {min($g2, $right)}]
        if {$g2 > $g1} {
          lappend runs [list $index $g1 $g2]
        }
      }
    }
  }
  set placed {}
  foreach cell $cells {
    lassign $cell suffix master cell_width
    set best {}
    set at 0
    foreach run $runs {
      lassign $run index g1 g2
      if {$g2 - $g1 >= $cell_width} {
        lassign [dict get $rows $index] row_y origin site
        set low [expr {$origin + int(ceil(double($g1 - $origin) / $site)) * $site}]
        set high [expr {$origin + int(floor(double($g2 - $cell_width - $origin) / $site)) * $site}]
        if {$low <= $high} {
          set cell_x [expr {$origin + round(double($x - $cell_width / 2 - $origin) / $site) * $site}]
          set cell_x [expr {min(max($cell_x, $low), $high)}]
          set cost [expr {abs($cell_x + $cell_width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $at $cell_x]
          }
        }
      }
      incr at
    }
    if {$best eq {}} {
      return {}
    }
    lassign $best cost at cell_x
    lassign [lindex $runs $at] index g1 g2
    set split {}
    if {$cell_x > $g1} {
      lappend split [list $index $g1 $cell_x]
    }
    if {$cell_x + $cell_width < $g2} {
      lappend split [list $index [expr {$cell_x + $cell_width}] $g2]
    }
    set runs [lreplace $runs $at $at {*}$split]
    lappend placed [list $suffix $master $index $cell_x]
  }
  return $placed
}

# Window shapes, tried in turn at each place: the square of eight rows of
# release 1.2, and four rows by 60 um for the rows below the result banks,
# where no square fits.
proc window_shapes {} {
  global row_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [list 8 [expr {8 * $row_height}]] [list 4 [expr {round(60 * $dbu)}]]]
}

# the nearest window to x y that holds a whole cluster: its middle and its cells
proc cluster_window {x y cells} {
  global levels row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step [expr {10 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  foreach reach [list [expr {round(150 * $dbu)}] Inf] {
    set candidates {}
    foreach level [dict keys $levels] {
      if {abs($level - $y) > $reach} {
        continue
      }
      set low [expr {max([$core xMin], $x - $reach)}]
      set high [expr {min([$core xMax], $x + $reach)}]
      set first [expr {[$core xMin] + (($low - [$core xMin]) / $step) * $step}]
      for {set centre_x $first} {$centre_x <= $high} {incr centre_x $step} {
        lappend candidates [list [expr {abs($centre_x - $x) + abs($level + 2 * $row_height - $y)}] $centre_x $level]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance centre_x level
      foreach shape [window_shapes] {
        lassign $shape window_rows width
        set bottom [expr {$level - ($window_rows / 2 - 2) * $row_height}]
        set placed [window_pack $centre_x $bottom $window_rows $width $cells]
        if {$placed ne {}} {
          return [list [spare_middle $placed] $placed]
        }
      }
    }
  }
  error "spares: no room for a cluster anywhere in the core"
}

# free row stretches, as points every 10 um at the middle of their rows
proc row_points {} {
  global gaps rows row_height
  set step [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set points {}
  dict for {index row_gaps} $gaps {
    set y [expr {[lindex [dict get $rows $index] 0] + $row_height / 2}]
    foreach gap $row_gaps {
      lassign $gap g1 g2
      for {set x [expr {$g1 + $step / 2}]} {$x < $g2} {incr x $step} {
        lappend points $x $y
      }
    }
  }
  return $points
}
