# Port budgets count from the built tree's mean arrival, so the constraints
# are read again from the copy of the original file before timing repair.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

repair_timing_helper
detailed_placement
