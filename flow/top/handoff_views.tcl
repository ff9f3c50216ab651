set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# libraries of the corner
# The memories have no fast view at -40 C, so the fast corner takes the -55 C one.
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner] cells memories
read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_$cells.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$memories.lib
read_liberty $::env(SLICE_VIEWS)/edh_slice_$corner.lib

# the routed top as sign-off read it
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(TOP_DEF)
set design [[ord::get_db_block] getName]

# driving cells left out, since the model would count them into every arc
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(SPEF_DIR)/$cells.spef

# the chip's tree drives the clock ports, so the model keeps no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Detail is kept within 5 um of the edge, as for the slice, so that the chip's wires reach the pins.
if {$corner eq "slow"} {
  write_abstract_lef -edge_detail 5 $views/$design.lef
}
