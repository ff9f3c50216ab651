set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# one corner a session, or the fast view takes the slow clock to output
set cells [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$cells.lib
foreach lib $::env(ADDITIONAL_[string toupper $corner]_LIBS) {
  read_liberty $lib
}

read_db $::env(RESULTS_DIR)/6_final.odb
set design [[ord::get_db_block] getName]

# driving cells left out, since the model would count them into every arc
set ::clock_tree_built 1
read_sdc $views/abstract.sdc
set_propagated_clock [all_clocks]

# parasitics of the sign-off extraction at this corner
read_spef $::env(SPEF_DIR)/[string map {sg13g2_stdcell_ {}} $cells].spef

# the top's tree drives the clock ports, so the model keeps no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
# Detail is kept within 5 um of the edge, so the top reaches the pins, which the
# slice's edge rails would shut in if every used layer were closed whole.
if {$corner eq "slow"} {
  write_abstract_lef -edge_detail 5 $views/$design.lef

  # The edge detail lets the top route inside the block's outline, and the
  # router keeps only the plain spacing there from the block's wide straps
  # (M5.e wants 0.24 um beside a Metal5 strap, and the top left 0.23). So the
  # edge stays open only beside the signal pins, from Metal2 up to the pins'
  # highest layer, and Metal1 and the layers above the pins up to Metal5 are
  # closed whole.
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set width [expr {[$die dx] / $dbu}]
  set height [expr {[$die dy] / $dbu}]
  set pin_layers {}
  set pins_x1 $width
  set pins_y1 $height
  set pins_x2 0.0
  set pins_y2 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $pin_layers} {
          lappend pin_layers $layer
        }
        set pins_x1 [expr {min($pins_x1, [$box xMin] / $dbu)}]
        set pins_y1 [expr {min($pins_y1, [$box yMin] / $dbu)}]
        set pins_x2 [expr {max($pins_x2, [$box xMax] / $dbu)}]
        set pins_y2 [expr {max($pins_y2, [$box yMax] / $dbu)}]
      }
    }
  }
  set reach 5.0
  set open_x1 [expr {max(0.0, $pins_x1 - $reach)}]
  set open_y1 [expr {max(0.0, $pins_y1 - $reach)}]
  set open_x2 [expr {min($width, $pins_x2 + $reach)}]
  set open_y2 [expr {min($height, $pins_y2 + $reach)}]
  set around_pins [list \
    [list 0.0 0.0 $open_x1 $height] \
    [list $open_x2 0.0 $width $height] \
    [list $open_x1 0.0 $open_x2 $open_y1] \
    [list $open_x1 $open_y2 $open_x2 $height]]

  set routing_layers {Metal2 Metal3 Metal4 Metal5}
  set highest [lindex [lsort -integer [lmap layer $pin_layers { lsearch $routing_layers $layer }]] end]
  set shapes {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append shapes "    LAYER $layer ;\n"
    set index [lsearch $routing_layers $layer]
    if {$index >= 0 && $index <= $highest} {
      set rects $around_pins
    } else {
      set rects [list [list 0.0 0.0 $width $height]]
    }
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x2 > $x1 && $y2 > $y1} {
        append shapes [format "      RECT %.3f %.3f %.3f %.3f ;\n" $x1 $y1 $x2 $y2]
      }
    }
  }
  set file [open $views/$design.lef]
  set lef [read $file]
  close $file
  if {![regsub {\n  OBS\n} $lef "\n  OBS\n$shapes" lef]} {
    regsub "\nEND $design\n" $lef "\n  OBS\n$shapes  END\nEND $design\n" lef
  }
  set file [open $views/$design.lef w]
  puts -nonewline $file $lef
  close $file
  puts "abstract: edge open beside the pins on [join $pin_layers {, }],\
    [format {%.2f %.2f %.2f %.2f} $open_x1 $open_y1 $open_x2 $open_y2] um"
}
