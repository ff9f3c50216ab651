# place and route: laypnr takes OpenROAD's commands and the flow's scripts
export OPENROAD_EXE := $(shell command -v laypnr)
export PNR_TOOL := laypnr

# synthesis: gatesyn runs tools/synth.tcl from these settings
SYNTH_EXE := $(shell command -v gatesyn)
SYNTH_THREADS ?= 6

define run_synthesis
	SYNTH_TOP='$(DESIGN_NAME)' \
	SYNTH_FILES='$(VERILOG_FILES)' \
	SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
	SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_TECH_LEF='$(TECH_LEF)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SDC='$(SDC_FILE)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_OUT='$@' \
	$(PIN_CPUS) $(SYNTH_EXE) tools/synth.tcl > $(basename $@).log 2>&1
endef

tool_versions:
	@$(SYNTH_EXE) --version
	@$(OPENROAD_EXE) -version
	@poppy --version
	@eqcheck --version

include tools/equivalence.mk
