read_db $::env(PINS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

set lines {}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "pins: [$bterm getName] has [llength $pins] shapes"
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "pins: [$bterm getName] has [llength $boxes] boxes"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lappend lines [format "place_pin -pin_name %s -layer %s -location {%s %s} -pin_size {%s %s}" \
    [$bterm getName] [[$box getTechLayer] getName] [um $x] [um $y] [um [$box getDX]] [um [$box getDY]]]
}

set out [open $::env(PINS_FILE) w]
puts $out "# pin shapes of release 1.2, from its final layout (make power_pins)"
puts $out [join $lines \n]
close $out
puts "pins: [llength $lines] pins written"
