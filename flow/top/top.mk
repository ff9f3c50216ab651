CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
LEVEL_LEFS = $(TECH_LEF) $(CELL_LEF) $(ADDITIONAL_LEFS)

.PHONY: floorplan_def check_floorplan_level placed_timing top_picture routed_picture

# the floorplan as a DEF, for the utilization at the start of placement
floorplan_def:
	$(PIN_CPUS) env ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$(RESULTS)/2_floorplan.def \
	  $(OPENROAD_EXE) -exit -no_init flow/top/write_def.tcl > $(BUILD)/floorplan_def.log 2>&1

FLOORPLAN_CONFIG ?= flow/$(LEVEL)/config.mk
FLOORPLAN_RULES ?=

check_floorplan_level: floorplan_def
	python3 tests/check_floorplan.py --level $(LEVEL) --def $(RESULTS)/3_place.def \
	  --start $(RESULTS)/2_floorplan.def --config $(FLOORPLAN_CONFIG) $(FLOORPLAN_RULES) $(addprefix --lef ,$(LEVEL_LEFS))

# slow corner timing of the placed design
placed_timing:
	$(PIN_CPUS) env PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SLOW_LIBS="$(SLOW_CELLS) $(ADDITIONAL_SLOW_LIBS)" \
	  ODB_FILE=$(RESULTS)/3_place.odb SDC_FILE=$(SDC_FILE) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/top/report_place.tcl > $(BUILD)/placed_timing.rpt 2>&1
	grep -E "^(worst|tns)" $(BUILD)/placed_timing.rpt

# picture of the placed design
top_picture:
	env QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEVEL_LEFS)" DEF_FILE=$(RESULTS)/3_place.def \
	  IMAGE_FILE=$(CURDIR)/$(BUILD)/$(DESIGN_NAME)_placed.png \
	  openroad -exit -no_init flow/top/picture.tcl > $(BUILD)/picture.log 2>&1

# picture of the routed design for the run records
ROUTED_PICTURE ?= runs/$(DESIGN_NAME)_routed.png

routed_picture:
	env QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEVEL_LEFS)" DEF_FILE=$(RESULTS)/6_final.def \
	  IMAGE_FILE=$(CURDIR)/$(ROUTED_PICTURE) \
	  openroad -exit -no_init flow/top/picture.tcl > $(BUILD)/routed_picture.log 2>&1
