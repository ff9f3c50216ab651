# Free sites by row, for cells placed one at a time beside their logic. The
# legalizer keeps new cells off sites under the routed wires, and so spread
# the gates of one path over 200 um of the crowded rows around the lanes; the
# router makes way for them instead.
proc free_sites {moving} {
  global gaps rows levels row_height
  set block [ord::get_db_block]
  set gaps {}
  set rows {}
  set levels {}
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set gaps $index [list [list [$box xMin] [$box xMax]]]
    dict set rows $index [list [$box yMin] [lindex [$row getOrigin] 0] [[$row getSite] getWidth] [$row getOrient]]
    dict lappend levels [$box yMin] $index
    set row_height [$box dy]
    incr index
  }
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
      take_box [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      take_box [$blockage getBBox]
    }
  }
}

proc take_sites {index x0 x1} {
  global gaps
  set kept {}
  foreach gap [dict get $gaps $index] {
    lassign $gap g0 g1
    if {$g1 <= $x0 || $g0 >= $x1} {
      lappend kept $gap
      continue
    }
    if {$g0 < $x0} {
      lappend kept [list $g0 $x0]
    }
    if {$g1 > $x1} {
      lappend kept [list $x1 $g1]
    }
  }
  dict set gaps $index $kept
}

proc take_box {box} {
  global levels row_height
  set keys [expr {[dict exists $levels [$box yMin]] && [$box dy] <= $row_height ? [list [$box yMin]] : [dict keys $levels]}]
  foreach y $keys {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      foreach index [dict get $levels $y] {
        take_sites $index [$box xMin] [$box xMax]
      }
    }
  }
}

# the nearest sites that leave no gap of a single site, which the legalizer
# would not keep
proc free_place {x y width} {
  global gaps rows levels
  set best {}
  foreach row_y [lsort -integer -command [list apply {{y a b} {
      expr {abs($a - $y) - abs($b - $y)}}} $y] [dict keys $levels]] {
    if {$best ne {} && abs($row_y - $y) >= [lindex $best 0]} {
      break
    }
    foreach index [dict get $levels $row_y] {
      lassign [dict get $rows $index] row_y origin site
      foreach gap [dict get $gaps $index] {
        lassign $gap g0 g1
        if {$g1 - $g0 < $width || $g1 - $g0 == $width + $site} {
          continue
        }
        set left [expr {min(max($x - $width / 2, $g0), $g1 - $width)}]
        set left [expr {$origin + round(double($left - $origin) / $site) * $site}]
        if {$left < $g0} {
          incr left $site
        } elseif {$left + $width > $g1} {
          incr left -$site
        }
        if {$left - $g0 == $site} {
          set left [expr {$g1 - $left - $width > 2 * $site ? $left + $site : $g0}]
        } elseif {$g1 - $left - $width == $site} {
          set left [expr {$left - $g0 > 2 * $site ? $left - $site : $g1 - $width}]
        }
        set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $left $index]
        }
      }
    }
  }
  return [lrange $best 1 2]
}


proc place_near {inst x y} {
  global rows
  set width [[$inst getMaster] getWidth]
  set place [free_place $x $y $width]
  if {$place eq {}} {
    error "eco: no free sites for [$inst getName]"
  }
  lassign $place left index
  lassign [dict get $rows $index] row_y origin site orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  take_sites $index $left [expr {$left + $width}]
}
