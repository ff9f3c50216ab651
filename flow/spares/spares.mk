# spare-cell clusters placed on a level's signed-off final database
ifdef SPARES_START_DIR

SPARES_RESULTS = $(BUILD)/results/ihp-sg13g2/$(DESIGN_NAME)/base
SPARES_REPORTS = $(BUILD)/reports/ihp-sg13g2/$(DESIGN_NAME)/base
SPARES_LOGS = $(BUILD)/logs/ihp-sg13g2/$(DESIGN_NAME)/base
SPARES_FLOW = $(PIN_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(FLOW_LEVEL)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(THREADS)

.PHONY: spares spares_report spares_check spares_check_bad spares_picture

spares: $(SPARES_RESULTS)/6_final.gds
	$(MAKE) LEVEL=$(FLOW_LEVEL) spares_report

# Each step saves its database, so that a rerun starts from the step that changed.
define spares_step
	mkdir -p $(SPARES_RESULTS) $(SPARES_REPORTS)
	env SPARES_INPUT=$(CURDIR)/$(2) SPARES_OUTPUT=$(CURDIR)/$@ SPARES_NOTES=$(CURDIR)/$(SPARES_REPORTS)/spares_$(1).txt \
	  $(SPARES_FLOW) run RUN_SCRIPT=flow/spares/$(1).tcl RUN_LOG_NAME_STEM=spares_$(1) > /dev/null \
	  || { tail -5 $(SPARES_LOGS)/spares_$(1).log; exit 1; }
	@grep -h '^spares:' $(SPARES_LOGS)/spares_$(1).log
endef

$(SPARES_RESULTS)/spares_1_insert.odb: $(SPARES_START_DIR)/6_final.odb flow/spares/insert.tcl flow/spares/clusters.tcl flow/spares/load.tcl
	$(call spares_step,insert,$<)

$(SPARES_RESULTS)/spares_2_route.odb: $(SPARES_RESULTS)/spares_1_insert.odb flow/spares/route.tcl flow/spares/load.tcl
	$(call spares_step,route,$<)

$(SPARES_RESULTS)/6_1_fill.odb: $(SPARES_RESULTS)/spares_2_route.odb flow/spares/fill.tcl flow/spares/load.tcl
	$(call spares_step,fill,$<)
	cp $(SPARES_START_DIR)/6_final.sdc $(SPARES_RESULTS)/6_1_fill.sdc

# the flow's final report and GDS merge, with the GDS of any hardened block below
$(SPARES_RESULTS)/6_final.gds: $(SPARES_RESULTS)/6_1_fill.odb $(SPARES_MACRO_GDS)
	rm -f $(SPARES_RESULTS)/6_final.*
	cp $(SPARES_RESULTS)/6_1_fill.sdc $(SPARES_RESULTS)/6_final.sdc
	$(SPARES_FLOW) do-6_report do-gds > $(SPARES_LOGS)/spares_final.log 2>&1 \
	  || { tail -20 $(SPARES_LOGS)/spares_final.log; exit 1; }

spares_report:
	cat $(addprefix $(SPARES_REPORTS)/spares_,insert.txt route.txt fill.txt) > $(BUILD)/spares_report.txt
	cat $(BUILD)/spares_report.txt

# the clusters, ties and routing of the final database
SPARES_CHECK_ODB ?= $(SPARES_RESULTS)/6_final.odb

spares_check:
	$(PIN_CPUS) env SPARES_INPUT=$(SPARES_CHECK_ODB) SPARES_NOTES=/dev/null SPARE_CLUSTERS=$(SPARE_CLUSTERS) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/spares/check.tcl > $(BUILD)/spares_check.log 2>&1; \
	  status=$$?; grep '^spares' $(BUILD)/spares_check.log; exit $$status

# the placed database, whose tie nets are not routed yet, must fail the check itself (exit 1)
spares_check_bad:
	status=0; $(MAKE) LEVEL=$(FLOW_LEVEL) spares_check SPARES_CHECK_ODB=$(SPARES_RESULTS)/spares_1_insert.odb || status=$$?; \
	[ $$status -ne 0 ] || { echo "spares_check_bad: the check passed"; exit 1; }

# routed layout with the clusters marked
spares_picture:
	env QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEVEL_LEFS)" DEF_FILE=$(SPARES_RESULTS)/6_final.def \
	  IMAGE_FILE=$(CURDIR)/runs/$(DESIGN_NAME)_spares_routed.png \
	  openroad -exit -no_init flow/spares/picture.tcl > $(BUILD)/spares_picture.log 2>&1

endif
