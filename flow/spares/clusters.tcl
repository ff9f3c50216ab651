# cluster contents: kind, master, count
set spare_contents {
  flop    sg13g2_sdfrbpq_1 2
  nand2   sg13g2_nand2_1   2
  nor2    sg13g2_nor2_1    1
  a21oi   sg13g2_a21oi_1   1
  o21ai   sg13g2_o21ai_1   1
  a22oi   sg13g2_a22oi_1   1
  xor2    sg13g2_xor2_1    1
  inv     sg13g2_inv_1     2
  mux2    sg13g2_mux2_1    1
  buf     sg13g2_buf_4     1
  tielo   sg13g2_tielo     4
  tiehi   sg13g2_tiehi     1
  antenna sg13g2_antennanp 1
}

# tie nets: name, driver, loads; eight loads at most, the library's fanout limit
set spare_ties {
  lo_0 tielo_0/L_LO {flop_0/D flop_0/SCD flop_0/SCE flop_0/CLK flop_1/D flop_1/SCD flop_1/SCE flop_1/CLK}
  lo_1 tielo_1/L_LO {nand2_0/A nand2_0/B nand2_1/A nand2_1/B nor2_0/A nor2_0/B xor2_0/A xor2_0/B}
  lo_2 tielo_2/L_LO {a21oi_0/A1 a21oi_0/A2 a21oi_0/B1 o21ai_0/A1 o21ai_0/A2 o21ai_0/B1 inv_0/A inv_1/A}
  lo_3 tielo_3/L_LO {a22oi_0/A1 a22oi_0/A2 a22oi_0/B1 a22oi_0/B2 mux2_0/A0 mux2_0/A1 mux2_0/S buf_0/A}
  hi_0 tiehi_0/L_HI {flop_0/RESET_B flop_1/RESET_B}
}

# cells of one cluster, widest first: instance suffix and width
proc spare_cells {} {
  global spare_contents
  set cells {}
  foreach {kind master count} $spare_contents {
    set width [[[ord::get_db] findMaster $master] getWidth]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${kind}_$index $master $width]
    }
  }
  return [lsort -integer -decreasing -index 2 $cells]
}

proc grown {box margin_x margin_y} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $margin_x}] [expr {$y1 - $margin_y}] [expr {$x2 + $margin_x}] [expr {$y2 + $margin_y}]]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep-outs: macros with their halos, placement blockages, channels between
# macros, fences, the pin areas and the core edge.
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepouts {}
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]

  foreach blockage [$block getBlockages] {
    lappend keepouts [corners [$blockage getBBox]]
  }

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [corners [$inst getBBox]]
    }
  }
  foreach macro $macros {
    lappend keepouts [grown $macro $halo_x $halo_y]
  }

  # Macros less than 60 um apart face each other across a channel (the
  # floorplans leave 40 um), which their pins crowd.
  set channel [expr {round(60 * $dbu)}]
  foreach one $macros {
    lassign $one ax1 ay1 ax2 ay2
    foreach other $macros {
      lassign $other bx1 by1 bx2 by2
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

  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend keepouts [corners $box]
    }
  }

  # pin areas, 20 um into the core from the edge that holds the pins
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
      lappend keepouts [grown [corners [$pin getBBox]] $margin $margin]
    }
  }

  # The slice's abstract keeps the layout within 5 um of its edge, so the
  # clusters stay 10 um inside the core and leave that view's LEF as it was.
  set edge [expr {round(10 * $dbu)}]
  lassign [corners $core] x1 y1 x2 y2
  lappend keepouts [list $x1 $y1 [expr {$x1 + $edge}] $y2] [list [expr {$x2 - $edge}] $y1 $x2 $y2] \
    [list $x1 $y1 $x2 [expr {$y1 + $edge}]] [list $x1 [expr {$y2 - $edge}] $x2 $y2]
  return $keepouts
}

# Free sites by row: everything but fill is taken, and so are the keep-outs.
proc spare_rows {keepouts} {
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
  set levels [dict create {*}[lsort -integer -stride 2 -index 0 $levels]]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      take_box {*}[corners [$inst getBBox]]
    }
  }
  foreach box $keepouts {
    take_box {*}$box
  }
}

proc take_sites {index x1 x2} {
  global gaps
  set kept {}
  foreach gap [dict get $gaps $index] {
    lassign $gap g1 g2
    if {$g2 <= $x1 || $g1 >= $x2} {
      lappend kept $gap
      continue
    }
    if {$g1 < $x1} {
      lappend kept [list $g1 $x1]
    }
    if {$g2 > $x2} {
      lappend kept [list $x2 $g2]
    }
  }
  dict set gaps $index $kept
}

proc take_box {x1 y1 x2 y2} {
  global levels row_height
  if {$y2 - $y1 <= $row_height && [dict exists $levels $y1]} {
    set keys [list $y1]
  } else {
    set keys [dict keys $levels]
  }
  foreach y $keys {
    if {$y < $y2 && $y + $row_height > $y1} {
      foreach index [dict get $levels $y] {
        take_sites $index $x1 $x2
      }
    }
  }
}

# One cluster in a square window of eight rows centred on x y, widest cell
# first and each as near the centre as it goes: {suffix master row x} each,
# or nothing if the window has no room.
proc spare_pack {x y cells} {
  global gaps rows levels row_height
  set half [expr {4 * $row_height}]
  set runs {}
  dict for {level indices} $levels {
    if {$level < $y - $half || $level + $row_height > $y + $half} {
      continue
    }
    foreach index $indices {
      foreach gap [dict get $gaps $index] {
        lassign $gap g1 g2
        set g1 [expr {max($g1, $x - $half)}]
        set g2 [expr {min($g2, $x + $half)}]
        if {$g2 > $g1} {
          lappend runs [list $index $g1 $g2]
        }
      }
    }
  }
  set placed {}
  foreach cell $cells {
    lassign $cell suffix master width
    set best {}
    set at 0
    foreach run $runs {
      lassign $run index g1 g2
      if {$g2 - $g1 >= $width} {
        lassign [dict get $rows $index] row_y origin site
        set low [expr {$origin + int(ceil(double($g1 - $origin) / $site)) * $site}]
        set high [expr {$origin + int(floor(double($g2 - $width - $origin) / $site)) * $site}]
        if {$low <= $high} {
          set left [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
          set left [expr {min(max($left, $low), $high)}]
          set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $at $left]
          }
        }
      }
      incr at
    }
    if {$best eq {}} {
      return {}
    }
    lassign $best cost at left
    lassign [lindex $runs $at] index g1 g2
    set split {}
    if {$left > $g1} {
      lappend split [list $index $g1 $left]
    }
    if {$left + $width < $g2} {
      lappend split [list $index [expr {$left + $width}] $g2]
    }
    set runs [lreplace $runs $at $at {*}$split]
    lappend placed [list $suffix $master $index $left]
  }
  return $placed
}

# the window nearest to x y that holds a whole cluster: the middle of its
# cells and their places
proc spare_window {x y cells} {
  global levels row_height
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set half [expr {4 * $row_height}]
  set step [expr {10 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set candidates {}
  foreach level [dict keys $levels] {
    set centre_y [expr {$level + $half}]
    for {set centre_x [expr {[$core xMin] + $half}]} {$centre_x <= [$core xMax] - $half} {incr centre_x $step} {
      lappend candidates [list [expr {abs($centre_x - $x) + abs($centre_y - $y)}] $centre_x $centre_y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance centre_x centre_y
    set placed [spare_pack $centre_x $centre_y $cells]
    if {$placed ne {}} {
      return [list [spare_middle $placed] $placed]
    }
  }
  error "spares: no room for a cluster anywhere in the core"
}

proc spare_middle {placed} {
  global rows row_height
  set x1 Inf
  set y1 Inf
  set x2 -Inf
  set y2 -Inf
  foreach cell $placed {
    lassign $cell suffix master index left
    set row_y [lindex [dict get $rows $index] 0]
    set x1 [expr {min($x1, $left)}]
    set y1 [expr {min($y1, $row_y)}]
    set x2 [expr {max($x2, $left + [[[ord::get_db] findMaster $master] getWidth])}]
    set y2 [expr {max($y2, $row_y + $row_height)}]
  }
  return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# k-means of the points (x y x y ...), seeded with the point farthest from
# the centroid and then each with the point farthest from the seeds before it
proc spare_kmeans {points count} {
  set total [expr {[llength $points] / 2}]
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set cx [expr {$sum_x / $total}]
  set cy [expr {$sum_y / $total}]
  set nearest [lmap {x y} $points {expr {abs($x - $cx) + abs($y - $cy)}}]
  set centres [list [farthest $points $nearest]]
  set nearest [lrepeat $total Inf]
  while {[llength $centres] < $count} {
    lassign [lindex $centres end] cx cy
    set nearest [lmap {x y} $points distance $nearest {expr {min($distance, abs($x - $cx) + abs($y - $cy))}}]
    lappend centres [farthest $points $nearest]
  }

  set assigned {}
  for {set round 0} {$round < 200} {incr round} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0}]
    set now {}
    foreach {x y} $points {
      set best 0
      set best_distance Inf
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      lappend now $best
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
    }
    set centres [lmap sum $sums centre $centres {
      lassign $sum sx sy n
      expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}
    }]
    if {$now eq $assigned} {
      break
    }
    set assigned $now
  }
  return $centres
}

proc farthest {points distances} {
  set index [lsearch -exact -real $distances [tcl::mathfunc::max {*}$distances]]
  return [lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]]
}

# points in bins of the given size: x y count, at the mean of each bin
proc spare_bins {points size} {
  set bins {}
  foreach {x y} $points {
    set key [list [expr {int($x / $size)}] [expr {int($y / $size)}]]
    if {[dict exists $bins $key]} {
      lassign [dict get $bins $key] sx sy n
      dict set bins $key [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
    } else {
      dict set bins $key [list $x $y 1]
    }
  }
  set binned {}
  foreach {key sum} $bins {
    lassign $sum sx sy n
    lappend binned [expr {$sx / $n}] [expr {$sy / $n}] $n
  }
  return $binned
}

# Local search over the candidate sites: each centre in turn moves to the
# site that most shortens the longest way from a bin to its nearest centre,
# or failing that the mean way, until no move helps.
proc spare_search {bins centres sites} {
  set total 0
  foreach {x y n} $bins {
    incr total $n
  }
  set most 0.0
  set sum 0.0
  foreach {x y n} $bins {
    set near Inf
    foreach centre $centres {
      lassign $centre cx cy
      set near [expr {min($near, abs($x - $cx) + abs($y - $cy))}]
    }
    set most [expr {max($most, $near)}]
    set sum [expr {$sum + $n * $near}]
  }
  set mean [expr {$sum / $total}]
  for {set round 0} {$round < 20} {incr round} {
    set moved 0
    for {set index 0} {$index < [llength $centres]} {incr index} {
      set others [lreplace $centres $index $index]
      set rest [lmap {x y n} $bins {
        set near Inf
        foreach centre $others {
          lassign $centre cx cy
          set near [expr {min($near, abs($x - $cx) + abs($y - $cy))}]
        }
        set near
      }]
      set best {}
      foreach site $sites {
        if {$site in $centres} {
          continue
        }
        lassign $site cx cy
        set far 0.0
        set sum 0.0
        foreach {x y n} $bins near $rest {
          set distance [expr {min($near, abs($x - $cx) + abs($y - $cy))}]
          set far [expr {max($far, $distance)}]
          set sum [expr {$sum + $n * $distance}]
        }
        set average [expr {$sum / $total}]
        if {$far < $most - 1.0 || $far <= $most && $average < $mean - 1.0} {
          set most $far
          set mean $average
          set best $site
        }
      }
      if {$best ne {}} {
        lset centres $index $best
        incr moved
      }
    }
    if {!$moved} {
      break
    }
  }
  return $centres
}

# Manhattan distance of each point to the nearest of the centres: the
# largest, the mean and, for each centre, its points and their largest
proc spare_distances {points centres} {
  set most 0.0
  set sum 0.0
  set served [lrepeat [llength $centres] {0 0.0}]
  foreach {x y} $points {
    set best 0
    set best_distance Inf
    set index 0
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set most [expr {max($most, $best_distance)}]
    set sum [expr {$sum + $best_distance}]
    lassign [lindex $served $best] n far
    lset served $best [list [incr n] [expr {max($far, $best_distance)}]]
  }
  return [list $most [expr {$sum / ([llength $points] / 2)}] $served]
}
