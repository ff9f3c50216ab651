source flow/spares/clusters.tcl
source flow/power/clusters.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_notes $::env(REPORTS_DIR)/spares_insert.txt
file delete $spare_notes

proc um {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc spares_note {name value} {
  set out [open $::spare_notes a]
  puts $out "$name: $value"
  close $out
  puts "spares: $name: $value"
}

# The logic is not placed yet, so the clusters serve every place where a
# cell can go: a k-means of those places, each centre on the nearest window
# with room, then a local search over windows on a 40 um grid that first
# shortens the longest way to a cluster and then the mean.
spare_rows [placement_keepouts]
set points [row_points]
spares_note "places for cells (10 um apart)" [expr {[llength $points] / 2}]

spare_rows [cluster_keepouts]
set cells [spare_cells]
proc sites_of {centres} {
  lmap centre $centres {lrange [lindex [cluster_window {*}$centre $::cells] 0] 0 1}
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
set centres [spare_search [spare_bins $points [expr {20 * $dbu}]] $centres $sites]
spares_note "windows searched" [llength $sites]

# clusters numbered from the bottom up, fixed (FIRM), so that placement works around them
set centres [lsort -real -index 0 $centres]
set centres [lsort -real -index 1 $centres]
set built {}
set cluster 0
foreach centre $centres {
  lassign [cluster_window {*}$centre $cells] middle placed
  foreach cell $placed {
    lassign $cell suffix master_name index left
    lassign [dict get $rows $index] row_y origin site orient
    set master [[ord::get_db] findMaster $master_name]
    take_sites $index $left [expr {$left + [$master getWidth]}]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$suffix]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
  }
  lassign $middle middle_x middle_y width height
  lappend built [list $middle_x $middle_y]
  spares_note "cluster $cluster" "at [um $middle_x] [um $middle_y], [um $width] x [um $height] um"
  incr cluster
}

# ties, as in release 1.2
for {set cluster 0} {$cluster < [llength $built]} {incr cluster} {
  foreach {suffix driver loads} $spare_ties {
    set net [odb::dbNet_create $block spare_${cluster}_$suffix]
    foreach pin [concat [list $driver] $loads] {
      lassign [split $pin /] name term
      [[$block findInst spare_${cluster}_$name] findITerm $term] connect $net
    }
    $net setDoNotTouch 1
  }
}

# Every spare but the flip-flops is dont_touch from here on. A dont_touch
# flip-flop stops the tree builder, so those follow once the tree is built.
set spares 0
set area 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spares
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {![string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect
spares_note "spare cells" $spares
spares_note "spare area um2" [format %.2f [expr {double($area) / $dbu / $dbu}]]

lassign [spare_distances $points $built] most mean served
spares_note "largest and mean distance from a place for cells um" "[um $most] [um $mean]"
