# Top of release 1.3: the top's own settings on the patched sources and the
# slice of release 1.3, in a build folder of its own, with the pins of
# release 1.2 and spare clusters placed ahead of global placement.
include flow/top/config.mk

POWER_SOURCES = build/power/src
BUILD := build/power_top
override LEVEL := top
FLOORPLAN_CHECK = power_check_floorplan
FLOW_CONFIG = flow/power_top/config.mk
SIGNOFF_CONFIG = signoff/edh_top_power.toml
SLICE_VIEWS = build/power_slice/views
SLICE_GATES = build/power_slice/gates/edh_slice.v

export VERILOG_FILES = $(POWER_SOURCES)/rtl/edh_pkg.sv $(wildcard $(POWER_SOURCES)/rtl/lib/*.sv) \
  $(wildcard $(POWER_SOURCES)/rtl/top/*.sv)

# The ports keep the pin shapes of release 1.2 (the top of release 1.0).
PINS_START = build/guard/results/ihp-sg13g2/edh_top/base
PIN_PLACES = flow/power_top/pin_places.tcl
export IO_CONSTRAINTS = $(PIN_PLACES)

# Repair aims 40% inside the slew and capacitance limits. The rows under the
# result banks are crowded, so wires from the centre to bank 0's data pins
# are routed over the bank at about twice their span, and sign-off's
# extraction gave one of them 323 fF against the 210 fF that repair had
# estimated from the global route (limit 300).
export CAP_MARGIN = 40
export SLEW_MARGIN = 40
export POST_GLOBAL_ROUTE_TCL = flow/power/post_global_route.tcl

# spares beside the fences before global placement, held out of the chains,
# dont_touch once the tree is built
# The place stage drops the floorplan's halo setting, so the clusters get it under a name of their own.
export SPARE_HALO := $(MACRO_PLACE_HALO)
export SPARE_CLUSTERS = 9
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/power/top_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/power/top_post_global_place.tcl
export POST_CTS_TCL = flow/power/top_post_cts.tcl

ROUTED_PICTURE = runs/edh_top_power_routed.png

# flat timing that also writes the clock arrival at clock gates
FLAT_SCRIPT = flow/power/flat_timing.tcl
