# equivalence of the final netlist (the placed one before routing), scan flops and chains included, with the RTL
EQUIVALENCE_STAGE ?= 6_final
EQUIVALENCE_CLOCKS_slice = clk_core clk_half
EQUIVALENCE_CLOCKS_top = clk_core clk_pt
EQUIVALENCE_RESETS_slice = rst_n
EQUIVALENCE_RESETS_top = rst_n rst_pt_n
EQUIVALENCE_WALL ?= 1200
EQUIVALENCE_THREADS ?= 4

# A hardened partition is a black box on both sides, its ports from its own RTL file.
define run_equivalence
	$(PIN_CPUS) env EQUIVALENCE_DIR='$(BUILD)/$(2)' \
	  EQUIVALENCE_TOP='$(DESIGN_NAME)' \
	  EQUIVALENCE_ODB='$(RESULTS)/$(EQUIVALENCE_STAGE).odb' \
	  EQUIVALENCE_SOURCES='$(VERILOG_FILES) $(foreach module,$(SYNTH_BLACKBOXES),$(wildcard rtl/*/$(module).sv))' \
	  EQUIVALENCE_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
	  EQUIVALENCE_LIBS='$(SLOW_CELLS) $(foreach library,$(ADDITIONAL_SLOW_LIBS),$(if $(findstring /sg13g2_sram/,$(library)),$(library)))' \
	  EQUIVALENCE_CLOCKS='$(EQUIVALENCE_CLOCKS_$(LEVEL))' \
	  EQUIVALENCE_RESETS='$(EQUIVALENCE_RESETS_$(LEVEL))' \
	  EQUIVALENCE_WALL='$(EQUIVALENCE_WALL)' \
	  EQUIVALENCE_THREADS='$(EQUIVALENCE_THREADS)' \
	  tools/equivalence.sh $(1)
endef

.PHONY: equivalence equivalence_bad

equivalence:
	$(call run_equivalence,check,equivalence)

equivalence_bad:
	$(call run_equivalence,bad,equivalence_bad)
