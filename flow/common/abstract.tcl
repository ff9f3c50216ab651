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
}
