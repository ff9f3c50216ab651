export DESIGN_NAME = edh_top
export DESIGN_NICKNAME = edh_top
export PLATFORM = ihp-sg13g2

# design
export VERILOG_FILES = rtl/edh_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/top/*.sv)
export SDC_FILE = constraints/edh_top_func.sdc
export SYNTH_BLACKBOXES = edh_slice

# macros
# The slice's own views are used once its abstract has been written; until then a placeholder of its outline.
SLICE_VIEWS = $(if $(wildcard build/slice/views/edh_slice.lef),build/slice/views,build/top/stub)
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(SLICE_VIEWS)/edh_slice.lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds $(wildcard $(SLICE_VIEWS)/edh_slice.gds)
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                              $(wildcard $(SLICE_VIEWS)/edh_slice_slow*.lib)
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(wildcard $(SLICE_VIEWS)/edh_slice_fast*.lib)
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(wildcard $(SLICE_VIEWS)/edh_slice_typ*.lib)
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# floorplan
export DIE_AREA = 0 0 2571.36 2092.56
export CORE_AREA = 10 10 2561.36 2082.56
export MAKE_TRACKS = flow/common/tracks.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/top/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export IO_CONSTRAINTS = flow/top/pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PDN_TCL = flow/top/pdn.tcl

# place
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/top/place.tcl
export POST_GLOBAL_PLACE_TCL = flow/top/scan_stitch.tcl
export POST_RESIZE_TCL = flow/top/place_repair.tcl
# Repair aims 20% inside the slew and capacitance limits. A result bank's
# output came out at 75 fF against its 64 fF limit once sign-off had
# extracted the routed wires, which the placement estimate had left alone.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# clock tree
# The tree builder reads the slices' own insertion delay from their timing views.
export CTS_CLUSTER_SIZE = 8
# The tree builder's own skew limit is a tenth of the period (0.8 ns), which
# left the top's clk_half registers 0.48 ns after the slices' clk_core
# registers that they feed. All three gated trees hang from clk_core, so one
# limit binds them together.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/common/sram_clock_detach.tcl
export POST_CTS_TCL = flow/top/post_cts.tcl

# route
export PRE_GLOBAL_ROUTE_TCL = flow/top/pre_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = flow/common/fastroute.tcl
