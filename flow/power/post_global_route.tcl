# Electrical and timing repair once more, on the global routes as they are
# written. The rows under the result banks are crowded, so the incremental
# routing after the stage's own repair can send a repaired net over a bank,
# out of the repair's sight. Faster data to a bank's inputs then needs its
# hold mended again.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
