# The router's antenna repair takes the slices' input pins as met while
# sign-off's check finds long spine wires on them over the limit (ratio 289
# against 200 on u_slice2/ev_data[3]). A diode goes beside each slice input.
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block $::diode_master "block_diode_$::diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "edh_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && [$net getSigType] ne "CLOCK"} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    }
  }
}
utl::info FLW 11 "$::diodes diodes beside the slices' inputs"

global_connect
detailed_placement
