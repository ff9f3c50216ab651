# functional ECO of the routed top: patched sources, their synthesis, and the
# layout edit on the release database
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
# patches in the order in which they apply
ECO_PATCHES ?= eco/mask_rtl.patch eco/mask_model.patch eco/mask_tb.patch

ECO_START_DIR ?= build/top/results/ihp-sg13g2/edh_top/base
ECO_START_NETLIST ?= build/top/synth/edh_top.v
ECO_SPEF_DIR ?= build/signoff/edh_top/parasitics
ECO_NETLIST = $(ECO_DIR)/synth/edh_top.v
ECO_RESULTS = $(ECO_DIR)/results/ihp-sg13g2/edh_top/base
ECO_REPORTS = $(ECO_DIR)/reports/ihp-sg13g2/edh_top/base
ECO_LOGS = $(ECO_DIR)/logs/ihp-sg13g2/edh_top/base

.PHONY: eco_src eco_synth eco eco_report

# Each copy is patched in a scratch folder and only files whose text changed
# are replaced, so that an unchanged patch does not bring on a new synthesis.
eco_src:
	rm -rf $(ECO_DIR)/src_new
	mkdir -p $(ECO_DIR)/src_new $(ECO_SRC)
	cp -r rtl model tb $(ECO_DIR)/src_new/
	for patch in $(ECO_PATCHES); do \
	  [ -f $$patch ] || { echo "eco_src: no patch $$patch"; exit 1; }; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_DIR)/src_new < $$patch || { echo "eco_src: $$patch does not apply"; exit 1; }; \
	done
	rsync -r --checksum --delete $(ECO_DIR)/src_new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src_new

eco_synth: eco_src
	$(MAKE) LEVEL=eco synth

eco: eco_synth
	$(MAKE) LEVEL=eco $(ECO_RESULTS)/6_final.gds
	$(MAKE) eco_report

# the flow's own settings, on the ECO's build folder
ECO_FLOW = $(PIN_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/eco/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_DIR) NUM_CORES=$(THREADS)
ECO_SESSION = env ECO_SDC=$(CURDIR)/$(ECO_START_DIR)/6_final.sdc ECO_SPEF_DIR=$(CURDIR)/$(ECO_SPEF_DIR) \
  ECO_START_CELLS=$(CURDIR)/$(ECO_RESULTS)/eco_start_cells.txt ECO_START_NETS=$(CURDIR)/$(ECO_RESULTS)/eco_start_nets.txt

# registers and sinks whose cones change, and the gates to copy
$(ECO_DIR)/patch/patch.tcl: $(ECO_START_NETLIST) $(ECO_NETLIST) flow/eco/patch_cones.py
	mkdir -p $(ECO_DIR)/patch
	python3 flow/eco/patch_cones.py --old $(ECO_START_NETLIST) --new $(ECO_NETLIST) \
	  --lef $(CELL_LEF) $(addprefix --lef ,$(filter %.lef,$(ADDITIONAL_LEFS))) \
	  --liberty $(SLOW_CELLS) $(addprefix --liberty ,$(ADDITIONAL_SLOW_LIBS)) \
	  --tcl $@ --report $(ECO_DIR)/patch/cones.json

# Each step saves its database, so that a rerun starts from the step that changed.
define eco_step
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_SESSION) ECO_INPUT=$(CURDIR)/$(2) ECO_OUTPUT=$(CURDIR)/$@ ECO_NOTES=$(CURDIR)/$(ECO_REPORTS)/$(1).txt $(3) \
	  $(ECO_FLOW) run RUN_SCRIPT=flow/eco/$(1).tcl RUN_LOG_NAME_STEM=eco_$(1) > /dev/null \
	  || { tail -5 $(ECO_LOGS)/eco_$(1).log; exit 1; }
	@grep -h '^eco:' $(ECO_LOGS)/eco_$(1).log
endef

$(ECO_RESULTS)/eco_1_edit.odb: $(ECO_START_DIR)/6_final.odb $(ECO_DIR)/patch/patch.tcl flow/eco/edit.tcl flow/eco/place.tcl flow/eco/load.tcl
	$(call eco_step,edit,$<,ECO_PATCH=$(CURDIR)/$(ECO_DIR)/patch/patch.tcl)

$(ECO_RESULTS)/eco_2_repair.odb: $(ECO_RESULTS)/eco_1_edit.odb flow/eco/repair.tcl flow/eco/place.tcl flow/eco/load.tcl
	$(call eco_step,repair,$<)

$(ECO_RESULTS)/eco_3_route.odb: $(ECO_RESULTS)/eco_2_repair.odb flow/eco/route.tcl flow/eco/load.tcl
	$(call eco_step,route,$<)

# fill and supplies, then the flow's final report and GDS merge on them
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_3_route.odb flow/eco/fill.tcl flow/eco/load.tcl
	$(call eco_step,fill,$<)
	cp $(ECO_START_DIR)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.*
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds > $(ECO_LOGS)/eco_final.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_final.log; exit 1; }

eco_report:
	cat $(addprefix $(ECO_REPORTS)/,edit.txt repair.txt route.txt fill.txt) > $(ECO_DIR)/eco_report.txt
	cat $(ECO_DIR)/eco_report.txt
