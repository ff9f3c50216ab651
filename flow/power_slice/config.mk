# Slice of release 1.3: the slice's own settings on the patched sources, in a
# build folder of its own, with the pins of release 1.2 and spare clusters
# placed ahead of global placement.
include flow/slice/config.mk

POWER_SOURCES = build/power/src
BUILD := build/power_slice
override LEVEL := slice
FLOORPLAN_CHECK = power_check_floorplan
FLOW_CONFIG = flow/power_slice/config.mk
SIGNOFF_CONFIG = signoff/edh_slice_power.toml

export VERILOG_FILES = $(POWER_SOURCES)/rtl/edh_pkg.sv $(sort $(wildcard $(POWER_SOURCES)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(POWER_SOURCES)/rtl/slice/*.sv))

# The ports keep the pin shapes of release 1.2 (the slice of release 1.0),
# so they are placed at the floorplan and the pin placer has none left.
PINS_START = build/spares_slice/results/ihp-sg13g2/edh_slice/base
PIN_PLACES = flow/power_slice/pin_places.tcl
export IO_CONSTRAINTS = $(PIN_PLACES)
export PRE_IO_PLACEMENT_TCL =

# spares before global placement, held out of the chains, dont_touch once the tree is built
# The place stage drops the floorplan's halo setting, so the clusters get it under a name of their own.
export SPARE_HALO := $(MACRO_PLACE_HALO)
export SPARE_CLUSTERS = 7
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/power/slice_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/power/slice_post_global_place.tcl
export POST_CTS_TCL = flow/power/slice_post_cts.tcl

ROUTED_PICTURE = runs/edh_slice_power_routed.png

# flat timing that also writes the clock arrival at clock gates
FLAT_SCRIPT = flow/power/flat_timing.tcl
