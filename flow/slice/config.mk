export PLATFORM = ihp-sg13g2
export DESIGN_NAME = edh_slice
export VERILOG_FILES = rtl/edh_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
export SDC_FILE = constraints/edh_slice_func.sdc

# memories and corners
export ADDITIONAL_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export ADDITIONAL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# floorplan
# The core keeps its size from the 62% outline and sits one site and two
# tracks in from the die, so edge cells' wells, the edge rails and their via
# stacks stay inside the slice's boundary.
export DIE_AREA = 0 0 1255.68 837.06
export CORE_AREA = 0.48 0.84 1255.20 836.22
export MAKE_TRACKS = flow/common/tracks.tcl
export FASTROUTE_TCL = flow/common/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/slice/macros.tcl
export MACRO_PLACE_HALO = 4 4
export PDN_TCL = flow/slice/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = flow/slice/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export POST_GLOBAL_PLACE_TCL = flow/slice/post_global_place.tcl
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 0
export SKIP_REPORT_METRICS = 1

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/common/sram_clock_detach.tcl
export POST_CTS_TCL = flow/slice/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
