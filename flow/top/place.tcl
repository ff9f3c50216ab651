proc fence {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  utl::info FLW 10 "$name holds $count instances"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# spine outline from the placed slices and banks
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set spine_bottom 0.0
set spine_top 1e9
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {$master eq "edh_slice"} {
    if {$y2 < $center_y} { set spine_bottom [expr {max($spine_bottom, $y2)}] }
    if {$y1 > $center_y} { set spine_top [expr {min($spine_top, $y1)}] }
  } elseif {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    lappend banks [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set banks [lsort -real -index 0 $banks]
set west_end [expr {[lindex $banks 0 0] - 10.0}]
set east_end [expr {[lindex $banks end 1] + 10.0}]
set middle [expr {($core_left + $core_right) / 2}]

# pass-through stages
# The 74-bit bus has exactly three stages on clk_pt, so each is held to its part of the spine: the first at the
# west pins, the second at the center and the third at the east pins.
fence pass_stage1 [list $core_left $spine_bottom $west_end $spine_top] {u_pass_through.stage1*}
fence pass_stage2 [list [expr {$middle - 60.0}] $spine_bottom [expr {$middle + 60.0}] $spine_top] {u_pass_through.stage2*}
fence pass_stage3 [list $east_end $spine_bottom $core_right $spine_top] {u_pass_through.stage3*}
