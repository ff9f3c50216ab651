# The slices' fill and grid shapes reach up to 0.31 um past their outline,
# which the abstract does not show. Top wires running along a slice edge then
# broke M5.e and M4.e (0.21 um against 0.24). A 1 um band around every slice
# is kept clear: on the pin side only on Metal5, since the slice pins are on
# Metal3 and Metal4 and must stay reachable, and on the other sides on every
# signal layer up to Metal5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(1.0 * $dbu)}]
set tech [ord::get_db_tech]
set all_layers [lmap name {Metal2 Metal3 Metal4 Metal5} { $tech findLayer $name }]
set pin_layers [list [$tech findLayer Metal5]]
set bands 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "edh_slice"} {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]

  # sides that carry signal pins
  set pinned {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] <= $y1} { dict set pinned south 1 }
    if {[$pin yMax] >= $y2} { dict set pinned north 1 }
    if {[$pin xMin] <= $x1} { dict set pinned west 1 }
    if {[$pin xMax] >= $x2} { dict set pinned east 1 }
  }

  foreach {side rect} [list \
      south [list [expr {$x1 - $band}] [expr {$y1 - $band}] [expr {$x2 + $band}] $y1] \
      north [list [expr {$x1 - $band}] $y2 [expr {$x2 + $band}] [expr {$y2 + $band}]] \
      west [list [expr {$x1 - $band}] $y1 $x1 $y2] \
      east [list $x2 $y1 [expr {$x2 + $band}] $y2]] {
    set layers [expr {[dict exists $pinned $side] ? $pin_layers : $all_layers}]
    foreach layer $layers {
      odb::dbObstruction_create $block $layer {*}$rect
      incr bands
    }
  }
  utl::info FLW 13 "[$inst getName]: pins on [dict keys $pinned]"
}
utl::info FLW 12 "$bands bands around the slices"
