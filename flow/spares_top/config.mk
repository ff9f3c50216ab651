# Spares of the top: the settings of the release 1.1 top on its signed-off
# layout, with the slices of the spare slice, in a build folder of its own.
include flow/eco/config.mk

BUILD := build/spares_top
SIGNOFF_CONFIG = signoff/edh_top_spares.toml
SLICE_VIEWS = build/spares_slice/views
SLICE_GATES = build/spares_slice/gates/edh_slice.v

SPARES_START_DIR = build/eco/results/ihp-sg13g2/edh_top/base
SPARES_MACRO_GDS = $(SLICE_VIEWS)/edh_slice.gds
export SPARE_CLUSTERS = 8
