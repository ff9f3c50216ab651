source flow/spares/load.tcl
source flow/spares/clusters.tcl
file delete $::env(SPARES_NOTES)

# placed logic cells
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    error "spares: the start layout already holds [$inst getName]"
  }
  set box [$inst getBBox]
  lappend points [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
spares_note "logic cells" [expr {[llength $points] / 2}]

# Cluster centres: a k-means of the logic cells, each centre on the nearest
# window with room for a whole cluster. Where those windows lie far from the
# logic (beside the channels at the top's ends), several centres end on one
# edge, so a local search over windows on a 40 um grid follows, which first
# shortens the longest way from a cell to a cluster and then the mean.
spare_rows [spare_keepouts]
set cells [spare_cells]
proc sites_of {centres} {
  lmap centre $centres {lrange [lindex [spare_window {*}$centre $::cells] 0] 0 1}
}
set centres [sites_of [spare_kmeans $points $::env(SPARE_CLUSTERS)]]
lassign [spare_distances $points $centres] most mean
spares_note "k-means, largest and mean distance um" "[um $most] [um $mean]"

set step [expr {40 * $dbu}]
set xs [lmap {x y} $points {set x}]
set ys [lmap {x y} $points {set y}]
set grid {}
for {set x [tcl::mathfunc::min {*}$xs]} {$x < [tcl::mathfunc::max {*}$xs] + $step} {set x [expr {$x + $step}]} {
  for {set y [tcl::mathfunc::min {*}$ys]} {$y < [tcl::mathfunc::max {*}$ys] + $step} {set y [expr {$y + $step}]} {
    lappend grid [list $x $y]
  }
}
set sites [lsort -unique [sites_of $grid]]
set centres [spare_search [spare_bins $points [expr {10 * $dbu}]] $centres $sites]
spares_note "windows searched" [llength $sites]

# fill by row, for the sites that the clusters take
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

# clusters numbered from the bottom up
set centres [lsort -real -index 0 $centres]
set centres [lsort -real -index 1 $centres]
set removed 0
set built {}
set cluster 0
foreach centre $centres {
  lassign $centre x y
  lassign [spare_window $x $y $cells] middle placed
  foreach cell $placed {
    lassign $cell suffix master_name index left
    lassign [dict get $rows $index] row_y origin site orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$left + [$master getWidth]}]
    take_sites $index $left $right
    set kept {}
    foreach entry [dict get $fill $row_y] {
      lassign $entry fill_left fill_right inst
      if {$fill_right > $left && $fill_left < $right} {
        odb::dbInst_destroy $inst
        incr removed
      } else {
        lappend kept $entry
      }
    }
    dict set fill $row_y $kept
    set inst [odb::dbInst_create $block $master spare_${cluster}_$suffix]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
  }
  lassign $middle middle_x middle_y width height
  lappend built [list $middle_x $middle_y]
  spares_note "cluster $cluster" "at [um $middle_x] [um $middle_y], [um $width] x [um $height] um"
  incr cluster
}
spares_note "fill cells removed" $removed

# ties
foreach cluster [lsort -integer [lmap name [lmap inst [$block getInsts] {$inst getName}] {
    expr {[regexp {^spare_(\d+)_tielo_0$} $name -> index] ? $index : [continue]}}]] {
  foreach {suffix driver loads} $spare_ties {
    set net [odb::dbNet_create $block spare_${cluster}_$suffix]
    foreach pin [concat [list $driver] $loads] {
      lassign [split $pin /] name term
      set iterm [[$block findInst spare_${cluster}_$name] findITerm $term]
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
}

# Every input of a spare is tied and every output is open; the diode's pin
# stays open for a net that a later metal change brings.
set spares 0
set area 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spares
  $inst setDoNotTouch 1
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set tied [expr {[$iterm getNet] ne "NULL"}]
    set input [expr {[$iterm getIoType] eq "INPUT"}]
    set open_input [expr {[$master getName] eq "sg13g2_antennanp"}]
    set driver [string match sg13g2_tie* [$master getName]]
    if {$input && $tied == $open_input || !$input && $tied != $driver} {
      error "spares: [$inst getName]/[[$iterm getMTerm] getName] is [expr {$tied ? {tied} : {open}}]"
    }
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [llength [$net getITerms]] > 9} {
    error "spares: [$net getName] has more than eight loads"
  }
}
spares_note "spare cells" $spares
spares_note "spare area um2" [format %.2f [expr {double($area) / $dbu / $dbu}]]

lassign [spare_distances $points $built] most mean served
spares_note "largest and mean distance um" "[um $most] [um $mean]"
set cluster 0
foreach entry $served {
  lassign $entry served_cells far
  spares_note "cluster $cluster serves" "$served_cells cells, the farthest [um $far] um away"
  incr cluster
}

check_placement -verbose
spares_save
