# Spares of the slice: the slice's own settings on the signed-off slice of
# release 1.0, in a build folder of its own.
include flow/slice/config.mk

BUILD := build/spares_slice
override LEVEL := slice
SIGNOFF_CONFIG = signoff/edh_slice_spares.toml

SPARES_START_DIR = build/slice/results/ihp-sg13g2/edh_slice/base
export SPARE_CLUSTERS = 7
