# Top of release 1.4: the top's own settings on the six-bin sources and the
# slice of release 1.4, on an outline of its own, with spare clusters placed
# ahead of global placement.
include flow/top/config.mk
include flow/bins6/outline.mk

BINS6_SOURCES = build/bins6/src
BUILD := build/bins6_top
override LEVEL := top
FLOORPLAN_CONFIG = flow/bins6_top/config.mk
FLOORPLAN_RULES = --fences
FLOW_CONFIG = flow/bins6_top/config.mk
SIGNOFF_CONFIG = signoff/edh_top_bins6.toml
SLICE_VIEWS = build/bins6_slice/views
SLICE_GATES = build/bins6_slice/gates/edh_slice.v

export VERILOG_FILES = $(BINS6_SOURCES)/rtl/edh_pkg.sv $(wildcard $(BINS6_SOURCES)/rtl/lib/*.sv) \
  $(wildcard $(BINS6_SOURCES)/rtl/top/*.sv)

# outline
export DIE_AREA = $(TOP_DIE_AREA)
export CORE_AREA = $(TOP_CORE_AREA)

# Repair aims 40% inside the slew and capacitance limits, as in release 1.3,
# for the wires from the centre to the result banks' data pins. The global
# route's estimate takes the signal layers' capacitance from sign-off's
# extraction (pre_global_route.tcl).
export CAP_MARGIN = 40
export SLEW_MARGIN = 40
export PRE_GLOBAL_ROUTE_TCL = flow/bins6_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/power/post_global_route.tcl

# spares beside the fences before global placement, held out of the chains,
# dont_touch once the tree is built
# The place stage drops the floorplan's halo setting, so the clusters get it under a name of their own.
export SPARE_HALO := $(MACRO_PLACE_HALO)
export SPARE_CLUSTERS = 8
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/power/top_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/power/top_post_global_place.tcl
export POST_CTS_TCL = flow/power/top_post_cts.tcl

PLACED_PICTURE = runs/edh_top_bins6_placed.png
ROUTED_PICTURE = runs/edh_top_bins6_routed.png

# flat timing that also writes the clock arrival at clock gates
FLAT_SCRIPT = flow/power/flat_timing.tcl
