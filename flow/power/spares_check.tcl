read_db $::env(SPARES_DB)
source flow/spares/clusters.tcl
source flow/power/clusters.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

set failures {}
proc fail {words} {
  lappend ::failures $words
  puts "spares check: $words"
}

proc middle {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# clusters, and the logic cells by whether a fence holds them
set fenced {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set fenced [$inst getName] [$group getName]
  }
}
set clusters {}
set points {}
set fence_points {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind index]} {
    dict lappend clusters $cluster $inst
    if {![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    continue
  }
  if {[string match spare_* $name]} {
    fail "$name does not follow spare_<cluster>_<kind>_<index>"
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  if {[dict exists $fenced $name]} {
    lappend fence_points {*}[middle [$inst getBBox]]
  } else {
    lappend points {*}[middle [$inst getBBox]]
  }
}
if {[dict size $clusters] != $::env(SPARE_CLUSTERS)} {
  fail "[dict size $clusters] clusters, $::env(SPARE_CLUSTERS) planned"
}

set expected {}
foreach {kind master count} $spare_contents {
  for {set index 0} {$index < $count} {incr index} {
    dict set expected ${kind}_$index $master
  }
}

# each cluster within one of the window shapes, clear of the keep-outs
set keepouts [cluster_keepouts]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set shapes [lmap shape [window_shapes] {
  lassign $shape window_rows width
  list $width [expr {$window_rows * $row_height}]
}]
set middles {}
foreach cluster [lsort -integer [dict keys $clusters]] {
  set insts [dict get $clusters $cluster]
  set found {}
  set x1 Inf
  set y1 Inf
  set x2 -Inf
  set y2 -Inf
  foreach inst $insts {
    set suffix [string range [$inst getName] [string length spare_${cluster}_] end]
    dict set found $suffix [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
    foreach keepout $keepouts {
      lassign $keepout kx1 ky1 kx2 ky2
      if {[$box xMin] < $kx2 && [$box xMax] > $kx1 && [$box yMin] < $ky2 && [$box yMax] > $ky1} {
        fail "[$inst getName] lies in a keep-out ([um $kx1] [um $ky1] [um $kx2] [um $ky2])"
        break
      }
    }
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
    fail "cluster $cluster holds [dict size $found] cells, not the planned ones"
  }
  set fits 0
  foreach shape $shapes {
    lassign $shape width height
    if {$x2 - $x1 <= $width && $y2 - $y1 <= $height} {
      set fits 1
    }
  }
  if {!$fits} {
    fail "cluster $cluster spreads over [um [expr {$x2 - $x1}]] x [um [expr {$y2 - $y1}]] um"
  }
  lappend middles [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
  puts "spares: cluster $cluster at [um [lindex $middles end 0]] [um [lindex $middles end 1]],\
    [um [expr {$x2 - $x1}]] x [um [expr {$y2 - $y1}]] um"

  # ties and open outputs
  foreach {suffix driver loads} $spare_ties {
    set net [$block findNet spare_${cluster}_$suffix]
    if {$net eq "NULL"} {
      fail "no net spare_${cluster}_$suffix"
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      string range "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [string length spare_${cluster}_] end
    }]]
    if {$pins ne [lsort [concat [list $driver] $loads]]} {
      fail "spare_${cluster}_$suffix joins $pins"
    }
    if {![$net isDoNotTouch]} {
      fail "spare_${cluster}_$suffix is not dont_touch"
    }
    if {[$net getWire] eq "NULL"} {
      fail "spare_${cluster}_$suffix is not routed"
    }
  }
  foreach inst $insts {
    set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && !$tie} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
      }
      if {[$iterm getIoType] eq "INPUT" && [[$inst getMaster] getName] ne "sg13g2_antennanp"
          && ($net eq "NULL" || ![string match spare_${cluster}_* [$net getName]])} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a tie net of its cluster"
      }
    }
  }
}

# distances from the logic cells to the middle of the nearest cluster
set spares [llength [concat {*}[dict values $clusters]]]
puts "spares: [dict size $clusters] clusters, $spares cells"
if {[llength $points] && [llength $middles]} {
  lassign [spare_distances $points $middles] most mean served
  puts "spares: [expr {[llength $points] / 2}] logic cells outside the fences, largest and mean distance\
    [um $most] and [um $mean] um"
  set cluster 0
  foreach entry $served {
    lassign $entry count far
    puts "spares: cluster $cluster serves $count cells, the farthest [um $far] um away"
    incr cluster
  }
}
if {[llength $fence_points] && [llength $middles]} {
  lassign [spare_distances $fence_points $middles] most mean
  puts "spares: [expr {[llength $fence_points] / 2}] cells in the fences, largest and mean distance\
    [um $most] and [um $mean] um"
}
if {![design_is_routed]} {
  fail "the design has unrouted nets"
}
if {[llength $failures]} {
  puts "spares check: FAIL ([llength $failures])"
  exit 1
}
puts "spares check: PASS, all tied, fixed, dont_touch and routed"
