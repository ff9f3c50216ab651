# The ECO is the top itself, patched: the top's settings, level checks and
# flow configuration apply, on sources and a build folder of its own.
include flow/top/config.mk

ECO_SOURCES = build/eco/src
BUILD := build/eco
override LEVEL := top

# the top's file order, and any file that the patches add at the end
TOP_VERILOG_FILES := $(VERILOG_FILES)
export VERILOG_FILES := $(addprefix $(ECO_SOURCES)/,$(TOP_VERILOG_FILES)) \
  $(filter-out $(addprefix $(ECO_SOURCES)/,$(TOP_VERILOG_FILES)), \
    $(wildcard $(ECO_SOURCES)/rtl/lib/*.sv) $(wildcard $(ECO_SOURCES)/rtl/top/*.sv))

# the ECO top's picture beside that of release 1.0
ROUTED_PICTURE = runs/edh_top_mask_routed.png
