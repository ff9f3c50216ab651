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
# Each pair of TopMetal1 straps stands 5 um apart, and one pair lands in the middle of the 40 um channel
# between west and east slices: across the slices only these straps join the TopMetal2 straps over the
# north and south slices to those over the spine, for both supplies.
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 2.2 -spacing 5.0 -pitch 75.6 -offset 60.4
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
