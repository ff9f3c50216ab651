foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The picture is drawn without a window, where nothing can be highlighted, so
# each cluster is marked by TopMetal1 and TopMetal2 boxes 10 um around its cells, in this
# session only.
set block [ord::get_db_block]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x1 y1 x2 y2
    } else {
      lassign {Inf Inf -Inf -Inf} x1 y1 x2 y2
    }
    dict set boxes $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
dict for {cluster box} $boxes {
  lassign $box x1 y1 x2 y2
  foreach layer {TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {int($x1) - $margin}] [expr {int($y1) - $margin}] [expr {int($x2) + $margin}] [expr {int($y2) + $margin}]
  }
}

save_image -width 800 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
