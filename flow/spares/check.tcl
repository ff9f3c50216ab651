source flow/spares/load.tcl
source flow/spares/clusters.tcl

set failures {}
proc fail {words} {
  lappend ::failures $words
  puts "spares check: $words"
}

# clusters and their cells
set clusters {}
set points {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind index]} {
    dict lappend clusters $cluster $inst
    if {![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
      fail "$name is not placed"
    }
  } elseif {[string match spare_* $name]} {
    fail "$name does not follow spare_<cluster>_<kind>_<index>"
  } else {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && [$inst getPlacementStatus] ne "NONE"} {
      set box [$inst getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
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
set keepouts [spare_keepouts]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set span [expr {8 * $row_height}]
set middles {}
dict for {cluster insts} $clusters {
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
  if {$x2 - $x1 > $span || $y2 - $y1 > $span} {
    fail "cluster $cluster spreads over [um [expr {$x2 - $x1}]] x [um [expr {$y2 - $y1}]] um"
  }
  lappend middles [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]

  # ties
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
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"
          && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
      }
    }
  }
}

if {[llength $points] && [llength $middles]} {
  lassign [spare_distances $points $middles] most mean
  puts "spares check: largest and mean distance from a logic cell to a cluster [um $most] and [um $mean] um"
}
if {![design_is_routed]} {
  fail "the design has unrouted nets"
}
if {[llength $failures]} {
  error "spares check: [llength $failures] failures"
}
puts "spares check: [dict size $clusters] clusters, [llength [concat {*}[dict values $clusters]]] cells, all tied, placed and routed"
