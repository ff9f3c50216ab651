# Slice of release 1.4: the slice's own settings on the six-bin sources, on
# an outline of its own, with spare clusters placed ahead of global placement.
include flow/slice/config.mk
include flow/bins6/outline.mk

BINS6_SOURCES = build/bins6/src
BUILD := build/bins6_slice
override LEVEL := slice
FLOORPLAN_CONFIG = flow/bins6_slice/config.mk
FLOORPLAN_RULES = --srams 3
FLOW_CONFIG = flow/bins6_slice/config.mk
SIGNOFF_CONFIG = signoff/edh_slice_bins6.toml

export VERILOG_FILES = $(BINS6_SOURCES)/rtl/edh_pkg.sv $(sort $(wildcard $(BINS6_SOURCES)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(BINS6_SOURCES)/rtl/slice/*.sv))

# outline
export DIE_AREA = $(SLICE_DIE_AREA)
export CORE_AREA = $(SLICE_CORE_AREA)

# spares before global placement, held out of the chains, dont_touch once the tree is built
# The place stage drops the floorplan's halo setting, so the clusters get it under a name of their own.
export SPARE_HALO := $(MACRO_PLACE_HALO)
export SPARE_CLUSTERS = 5
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/power/slice_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/power/slice_post_global_place.tcl
export POST_CTS_TCL = flow/power/slice_post_cts.tcl

# Each SRAM's clock hangs beside the leaf of its read registers whose parent
# stands nearest its clock pin. On the first layout the lightest parent, as in
# release 1.3, was a buf_1 280 um from g_sram[1]'s pin, which clocked the SRAM
# 0.47 ns after its registers and left the read 0.08 ns of setup.
export SRAM_CLOCK_PARENT = nearest

PLACED_PICTURE = runs/edh_slice_bins6_placed.png
ROUTED_PICTURE = runs/edh_slice_bins6_routed.png

# flat timing that also writes the clock arrival at clock gates
FLAT_SCRIPT = flow/power/flat_timing.tcl
