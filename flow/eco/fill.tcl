source flow/eco/load.tcl
file delete $::env(ECO_NOTES)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# routed wires of the nets that changed by the flow's extraction, sign-off's for the rest
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [glob $::env(ECO_SPEF_DIR)/${corner}_*.spef]
}
eco_timing routed
eco_save
