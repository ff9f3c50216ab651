# hand-off views of the signed-off top, each made from the file or run that
# sign-off judged (HANDOFF_ROOT takes them from another checkout's build)
HANDOFF ?= $(RELEASE_BUILD)/handoff
HANDOFF_WORK ?= $(RELEASE_BUILD)/handoff_work
HANDOFF_ROOT ?= .
HANDOFF_TOP_RUN ?= $(HANDOFF_ROOT)/build/signoff/$(TOP_SIGNOFF)
HANDOFF_SLICE_RUN ?= $(HANDOFF_ROOT)/build/signoff/$(SLICE_SIGNOFF)
HANDOFF_TOP_RESULTS ?= $(HANDOFF_ROOT)/$(TOP_BUILD)/results/ihp-sg13g2/edh_top/base
HANDOFF_SLICE_GDS ?= $(HANDOFF_ROOT)/$(SLICE_BUILD)/results/ihp-sg13g2/edh_slice/base/6_final.gds
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_ROOT)/$(SLICE_BUILD)/views
HANDOFF_CONSTRAINTS ?= $(HANDOFF_ROOT)/constraints
HANDOFF_CELL_LIB_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_LEFS = $(TECH_LEF) $(CELL_LEF) $(HANDOFF_SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  $(HANDOFF_SLICE_VIEWS)/edh_slice.lef
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_typ = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C

HANDOFF_SESSION = $(PIN_CPUS) env CELL_LIB_DIR=$(HANDOFF_CELL_LIB_DIR) SRAM_DIR=$(HANDOFF_SRAM_DIR) \
  SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) LEF_FILES="$(HANDOFF_LEFS)" TOP_DEF=$(HANDOFF_TOP_RESULTS)/6_final.def \
  SPEF_DIR=$(HANDOFF_TOP_RUN)/parasitics VIEWS_DIR=$(HANDOFF)

.PHONY: handoff handoff_views handoff_check handoff_check_bad

handoff:
	$(MAKE) handoff_views
	$(MAKE) handoff_check

handoff_views:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(PIN_CPUS) python3 flow/top/handoff_gds.py $(HANDOFF_TOP_RESULTS)/6_final.gds \
	  --macro edh_slice=$(HANDOFF_SLICE_GDS) \
	  --macro RM_IHPSG13_1P_1024x64_c2_bm_bist=$(HANDOFF_SRAM_DIR)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds \
	  --macro RM_IHPSG13_2P_512x32_c2_bm_bist=$(HANDOFF_SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
	  --out $(HANDOFF)/edh_top.gds
	grep -v set_driving_cell $(HANDOFF_CONSTRAINTS)/edh_top_func.sdc > $(HANDOFF_WORK)/model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_SESSION) VIEW_CORNER=$$corner MODEL_SDC=$(HANDOFF_WORK)/model.sdc \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/top/handoff_views.tcl \
	    > $(HANDOFF_WORK)/views_$$corner.log 2>&1 || { echo "handoff: views at $$corner failed"; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_SESSION) VIEW_MODE=$$mode MODE_SDC=$(HANDOFF_CONSTRAINTS)/edh_top_$$mode.sdc \
	    VIEW_SDC=$(HANDOFF)/edh_top_$$mode.sdc \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/top/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 || { echo "handoff: $$mode constraints failed"; exit 1; }; \
	  grep '^reference' $(HANDOFF_WORK)/sdc_$$mode.log; \
	done
	cp $(HANDOFF_TOP_RUN)/layout/final.v $(HANDOFF)/edh_top.v
	cp $(HANDOFF_SLICE_RUN)/layout/final.v $(HANDOFF)/edh_slice.v
	$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(HANDOFF_TOP_RUN)/parasitics/$(HANDOFF_CORNER_$(corner)).spef $(HANDOFF)/edh_top_$(corner).spef && \
	  cp $(HANDOFF_SLICE_RUN)/parasitics/$(HANDOFF_CORNER_$(corner)).spef $(HANDOFF)/edh_slice_$(corner).spef &&) true
	python3 flow/top/handoff_manifest.py --design edh_top --dir $(HANDOFF) --root $(HANDOFF_ROOT) \
	  --run $(HANDOFF_TOP_RUN) --run $(HANDOFF_SLICE_RUN) \
	  --signed $(HANDOFF_TOP_RESULTS)/6_final.def --signed $(HANDOFF_TOP_RESULTS)/6_final.gds \
	  --signed $(HANDOFF_SLICE_GDS) --signed $(HANDOFF_SLICE_VIEWS)/edh_slice.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--signed $(HANDOFF_SLICE_VIEWS)/edh_slice_$(corner).lib) \
	  $(foreach mode,$(HANDOFF_MODES),--signed $(HANDOFF_CONSTRAINTS)/edh_top_$(mode).sdc) \
	  --source edh_top.gds=$(HANDOFF_TOP_RESULTS)/6_final.gds \
	  --source edh_top.lef=$(HANDOFF_TOP_RESULTS)/6_final.def \
	  $(foreach corner,$(HANDOFF_CORNERS),\
	    --source edh_top_$(corner).lib=$(HANDOFF_TOP_RESULTS)/6_final.def,$(HANDOFF_TOP_RUN)/parasitics/$(HANDOFF_CORNER_$(corner)).spef \
	    --source edh_top_$(corner).spef=$(HANDOFF_TOP_RUN)/parasitics/$(HANDOFF_CORNER_$(corner)).spef \
	    --source edh_slice_$(corner).spef=$(HANDOFF_SLICE_RUN)/parasitics/$(HANDOFF_CORNER_$(corner)).spef) \
	  $(foreach mode,$(HANDOFF_MODES),--source edh_top_$(mode).sdc=$(HANDOFF_CONSTRAINTS)/edh_top_$(mode).sdc) \
	  --source edh_top.v=$(HANDOFF_TOP_RUN)/layout/final.v --source edh_slice.v=$(HANDOFF_SLICE_RUN)/layout/final.v

# views against each other
# sta reads the SDCs as well, since the chip's team may time with another tool.
HANDOFF_READERS ?= $(OPENROAD_EXE) sta
# The memories have no fast view at -40 C, so the fast corner takes the -55 C one.
HANDOFF_LIBRARIES = $(foreach corner,$(HANDOFF_CORNERS),\
  --library $(corner)=$(HANDOFF_CELL_LIB_DIR)/sg13g2_stdcell_$(HANDOFF_CORNER_$(corner)).lib \
  --library $(corner)=$(HANDOFF_SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$(subst m40C,m55C,$(HANDOFF_CORNER_$(corner))).lib \
  --library $(corner)=$(HANDOFF_SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$(subst m40C,m55C,$(HANDOFF_CORNER_$(corner))).lib)
HANDOFF_CHECK = $(PIN_CPUS) python3 -B tests/check_views.py --top edh_top \
  $(addprefix --corner ,$(HANDOFF_CORNERS)) $(foreach mode,$(HANDOFF_MODES),--sdc edh_top_$(mode).sdc) \
  --netlist edh_top.v --netlist edh_slice.v $(HANDOFF_LIBRARIES) $(addprefix --reader ,$(HANDOFF_READERS)) \
  --supply VDD:TopMetal2 --supply VSS:TopMetal2 --layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

handoff_check:
	$(HANDOFF_CHECK) --dir $(HANDOFF) --work $(HANDOFF_WORK)/check

# each broken copy must fail the check itself (exit 1) on its own fault alone
HANDOFF_BAD = $(HANDOFF_WORK)/bad

handoff_check_bad:
	rm -rf $(HANDOFF_BAD)
	for fault in pin move outline sdc; do \
	  mkdir -p $(HANDOFF_BAD)/$$fault && ln -s $(abspath $(HANDOFF))/* $(HANDOFF_BAD)/$$fault/ || exit 1; \
	done
	python3 tests/break_views.py $(HANDOFF)/edh_top.lef --lef-pin host_valid --out $(HANDOFF_BAD)/pin/edh_top.lef
	python3 tests/break_views.py $(HANDOFF)/edh_top.lef --lef-move host_valid --out $(HANDOFF_BAD)/move/edh_top.lef
	$(PIN_CPUS) python3 tests/break_views.py $(HANDOFF)/edh_top.gds --gds-shape --out $(HANDOFF_BAD)/outline/edh_top.gds
	python3 tests/break_views.py $(HANDOFF)/edh_top_func.sdc --sdc-port host_valid --out $(HANDOFF_BAD)/sdc/edh_top_func.sdc
	for case in pin:pins move:pins outline:outline sdc:sdc; do \
	  fault=$${case%%:*}; status=0; \
	  $(HANDOFF_CHECK) --dir $(HANDOFF_BAD)/$$fault --work $(HANDOFF_BAD)/$$fault.check \
	    > $(HANDOFF_BAD)/$$fault.log 2>&1 || status=$$?; \
	  grep 'FAIL' $(HANDOFF_BAD)/$$fault.log; \
	  [ $$status -eq 1 ] || { echo "handoff_check_bad: $$fault gave exit $$status, 1 expected"; exit 1; }; \
	  kind=$${case#*:}; \
	  grep -q "^$$kind: FAIL" $(HANDOFF_BAD)/$$fault.log || { echo "handoff_check_bad: $$fault not found"; exit 1; }; \
	  if grep FAIL $(HANDOFF_BAD)/$$fault.log | grep -v -e "^$$kind: FAIL" -e "^views: FAIL" | grep -q .; then \
	    echo "handoff_check_bad: $$fault failed other checks too"; exit 1; fi; \
	done
