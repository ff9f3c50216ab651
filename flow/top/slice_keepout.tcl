# The slices' fill shapes on Metal5 reach 0.31 um past their outline, which
# the abstract does not show. A top wire along a slice edge then broke M5.e
# (0.21 um against 0.24). Metal5 keeps a 1 um band clear around every slice;
# the slice pins are on Metal3 and Metal4, so their access stays open.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(1.0 * $dbu)}]
set metal5 [[ord::get_db_tech] findLayer Metal5]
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
  foreach rect [list \
      [list [expr {$x1 - $band}] [expr {$y1 - $band}] [expr {$x2 + $band}] $y1] \
      [list [expr {$x1 - $band}] $y2 [expr {$x2 + $band}] [expr {$y2 + $band}]] \
      [list [expr {$x1 - $band}] $y1 $x1 $y2] \
      [list $x2 $y1 [expr {$x2 + $band}] $y2]] {
    odb::dbObstruction_create $block $metal5 {*}$rect
    incr bands
  }
}
utl::info FLW 12 "$bands Metal5 bands around the slices"
