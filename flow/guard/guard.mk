# metal-only change of the spare top: patched sources, their synthesis, the
# patch mapped onto spare cells, and the rewired and rerouted database
GUARD_DIR = build/guard
GUARD_SRC = $(GUARD_DIR)/src
# patches in the order in which they apply
GUARD_PATCHES ?= eco/mask_rtl.patch eco/mask_model.patch eco/mask_tb.patch \
  eco/guard_rtl.patch eco/guard_model.patch eco/guard_tb.patch

GUARD_START_DIR ?= build/spares_top/results/ihp-sg13g2/edh_top/base
GUARD_SPEF_DIR ?= build/signoff/edh_top_spares/parasitics
GUARD_NETLIST = $(GUARD_DIR)/synth/edh_top.v
GUARD_RESULTS = $(GUARD_DIR)/results/ihp-sg13g2/edh_top/base
GUARD_REPORTS = $(GUARD_DIR)/reports/ihp-sg13g2/edh_top/base
GUARD_LOGS = $(GUARD_DIR)/logs/ihp-sg13g2/edh_top/base

.PHONY: guard_src guard_synth guard guard_report

guard_src:
	rm -rf $(GUARD_DIR)/src_new
	mkdir -p $(GUARD_DIR)/src_new $(GUARD_SRC)
	cp -r rtl model tb $(GUARD_DIR)/src_new/
	for patch in $(GUARD_PATCHES); do \
	  [ -f $$patch ] || { echo "guard_src: no patch $$patch"; exit 1; }; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(GUARD_DIR)/src_new < $$patch || { echo "guard_src: $$patch does not apply"; exit 1; }; \
	done
	rsync -r --checksum --delete $(GUARD_DIR)/src_new/ $(GUARD_SRC)/
	rm -rf $(GUARD_DIR)/src_new

# Synthesis reads the slice views that synthesized release 1.1, so that the
# netlist differs from that of release 1.1 only where the RTL does. The
# spare slice's Liberty differs in the last digits of its tables, and that
# alone moved 17 cells.
guard_synth: guard_src
	$(MAKE) LEVEL=guard synth SLICE_VIEWS=build/slice/views

guard: guard_synth
	$(MAKE) LEVEL=guard $(GUARD_RESULTS)/6_final.gds
	$(MAKE) guard_report

GUARD_FLOW = $(PIN_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/guard/config.mk \
  WORK_HOME=$(CURDIR)/$(GUARD_DIR) NUM_CORES=$(THREADS)
GUARD_SESSION = env ECO_SDC=$(abspath $(GUARD_START_DIR))/6_final.sdc ECO_SPEF_DIR=$(abspath $(GUARD_SPEF_DIR)) \
  ECO_START_NETS=$(CURDIR)/$(GUARD_RESULTS)/guard_start_nets.txt

# the start layout's netlist, on which the patch reuses present nets
$(GUARD_DIR)/patch/start.v: $(GUARD_START_DIR)/6_final.odb
	mkdir -p $(GUARD_DIR)/patch
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(GUARD_DIR)/patch/write_start.tcl
	$(PIN_CPUS) $(OPENROAD_EXE) -exit -no_init $(GUARD_DIR)/patch/write_start.tcl > $(GUARD_DIR)/patch/write_start.log 2>&1

# changed registers, the gates that the change needs on top of the present
# nets, mapped onto the spare cell types
$(GUARD_DIR)/patch/patch.tcl: $(GUARD_DIR)/patch/start.v $(GUARD_NETLIST) flow/guard/patch_spares.py flow/eco/patch_cones.py
	python3 flow/guard/patch_spares.py --old $(GUARD_DIR)/patch/start.v --new $(GUARD_NETLIST) \
	  --lef $(CELL_LEF) $(addprefix --lef ,$(filter %.lef,$(ADDITIONAL_LEFS))) \
	  --liberty $(SLOW_CELLS) $(addprefix --liberty ,$(ADDITIONAL_SLOW_LIBS)) \
	  --tcl $@ --report $(GUARD_DIR)/patch/patch.json

define guard_step
	mkdir -p $(GUARD_RESULTS) $(GUARD_REPORTS)
	$(GUARD_SESSION) ECO_INPUT=$(abspath $(2)) ECO_OUTPUT=$(abspath $@) ECO_NOTES=$(CURDIR)/$(GUARD_REPORTS)/$(1).txt $(3) \
	  $(GUARD_FLOW) run RUN_SCRIPT=flow/guard/$(1).tcl RUN_LOG_NAME_STEM=guard_$(1) > /dev/null \
	  || { tail -5 $(GUARD_LOGS)/guard_$(1).log; exit 1; }
	@grep -h '^guard:' $(GUARD_LOGS)/guard_$(1).log
endef

$(GUARD_RESULTS)/guard_1_edit.odb: $(GUARD_START_DIR)/6_final.odb $(GUARD_DIR)/patch/patch.tcl flow/guard/edit.tcl flow/eco/load.tcl
	$(call guard_step,edit,$<,GUARD_PATCH=$(CURDIR)/$(GUARD_DIR)/patch/patch.tcl)

$(GUARD_RESULTS)/guard_2_route.odb: $(GUARD_RESULTS)/guard_1_edit.odb flow/guard/route.tcl flow/eco/load.tcl
	$(call guard_step,route,$<)

# fill and cells are those of the start, so the routed database is final
$(GUARD_RESULTS)/6_1_fill.odb: $(GUARD_RESULTS)/guard_2_route.odb
	cp $< $@
	cp $(GUARD_START_DIR)/6_final.sdc $(GUARD_RESULTS)/6_1_fill.sdc

$(GUARD_RESULTS)/6_final.gds: $(GUARD_RESULTS)/6_1_fill.odb
	rm -f $(GUARD_RESULTS)/6_final.*
	cp $(GUARD_RESULTS)/6_1_fill.sdc $(GUARD_RESULTS)/6_final.sdc
	$(GUARD_FLOW) do-6_report do-gds > $(GUARD_LOGS)/guard_final.log 2>&1 || { tail -20 $(GUARD_LOGS)/guard_final.log; exit 1; }

guard_report:
	cat $(addprefix $(GUARD_REPORTS)/,edit.txt route.txt) > $(GUARD_DIR)/guard_report.txt
	python3 flow/guard/layer_report.py $(GUARD_START_DIR)/6_final.def $(GUARD_RESULTS)/6_final.def >> $(GUARD_DIR)/guard_report.txt
	cat $(GUARD_DIR)/guard_report.txt
