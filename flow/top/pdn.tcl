# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channels
# TopMetal2 runs over the whole die and is the top's supply pin layer. TopMetal1 straps stop at the slices,
# whose own TopMetal1 straps are their supply pins.
define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
# Each pair of TopMetal1 straps stands 5 um apart, and one pair lands in the 40 um channel between west
# and east slices: across the slices only these straps join the TopMetal2 straps over the north and south
# slices to those over the spine, for both supplies. The pair starts 14.4 um into the channel, where
# release 1.3 has it, and the offset follows from the channel's place in the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] xCenter] / double($dbu)}]
set channel_left 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "edh_slice" && [$box xMax] / double($dbu) < $middle} {
    set channel_left [expr {max($channel_left, [$box xMax] / double($dbu))}]
  }
}
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_pitch 75.6
set strap_offset [expr {fmod($channel_left + 14.4 - $core_left, $strap_pitch)}]
set strap_offset [format %.2f $strap_offset]
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 2.2 -spacing 5.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top_grid -layer TopMetal2 -width 6.0 -pitch 50.4 -offset 25.2
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# slices
define_pdn_grid -name slice_grid -macro -cells edh_slice -voltage_domains CORE
add_pdn_connect -grid slice_grid -layers {TopMetal1 TopMetal2}

# result banks
# The banks' supply pins run upright on Metal4, so Metal5 straps cross them and reach the TopMetal1 straps.
define_pdn_grid -name bank_grid -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid bank_grid -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.0
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}
