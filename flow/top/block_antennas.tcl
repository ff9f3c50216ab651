# The slice's abstract carries no antenna areas, so a long wire into or out of
# a slice passes check_antennas here while the GDS can break the rule. A diode
# goes beside each slice input pin and beside each gate that a slice drives.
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
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
        continue
      }
      lassign [$gate getLocation] x y
      add_diode $net $x $y
    }
  }
}
utl::info FLW 11 "$::diodes diodes beside the slices' pins"

global_connect
detailed_placement
