# The guard top is the spare top with metal changes: the top's settings and
# level checks apply, on sources and a build folder of its own, with the
# views of the slice that carries spares.
include flow/top/config.mk

SLICE_VIEWS = build/spares_slice/views
GUARD_SOURCES = build/guard/src
BUILD := build/guard
override LEVEL := top

TOP_VERILOG_FILES := $(VERILOG_FILES)
export VERILOG_FILES := $(addprefix $(GUARD_SOURCES)/,$(TOP_VERILOG_FILES)) \
  $(filter-out $(addprefix $(GUARD_SOURCES)/,$(TOP_VERILOG_FILES)), \
    $(wildcard $(GUARD_SOURCES)/rtl/lib/*.sv) $(wildcard $(GUARD_SOURCES)/rtl/top/*.sv))

ROUTED_PICTURE = runs/edh_top_guard_routed.png
