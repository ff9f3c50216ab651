# release 1.3: the sources of release 1.2 with the power patch, laid out again
# at both levels with the spare clusters placed ahead of global placement
POWER_DIR = build/power
POWER_SRC = $(POWER_DIR)/src
# patches in the order in which they apply
POWER_PATCHES ?= eco/mask_rtl.patch eco/mask_model.patch eco/mask_tb.patch \
  eco/guard_rtl.patch eco/guard_model.patch eco/guard_tb.patch eco/power_rtl.patch \
  eco/power_tb.patch

.PHONY: power_src power_pins power_check_floorplan power_gate_timing power_spares power_spares_bad power_picture

# Only files whose text changed are replaced, so that an unchanged patch does
# not bring on a new synthesis.
power_src:
	rm -rf $(POWER_DIR)/src_new
	mkdir -p $(POWER_DIR)/src_new $(POWER_SRC)
	cp -r rtl model tb $(POWER_DIR)/src_new/
	for patch in $(POWER_PATCHES); do \
	  [ -f $$patch ] || { echo "power_src: no patch $$patch"; exit 1; }; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(POWER_DIR)/src_new < $$patch || { echo "power_src: $$patch does not apply"; exit 1; }; \
	done
	rsync -r --checksum --delete $(POWER_DIR)/src_new/ $(POWER_SRC)/
	rm -rf $(POWER_DIR)/src_new

ifdef POWER_SOURCES
# A level of release 1.3 reads its sources from the patched copy, which is
# made first whenever one of them is asked for.
$(POWER_SOURCES)/%: | power_src
	@test -f $@ || { echo "power_src: no $@ in the patched sources"; exit 1; }

# pin places of the release 1.2 layout, which release 1.3 keeps
power_pins:
	mkdir -p $(BUILD)
	$(PIN_CPUS) env PINS_DB=$(PINS_START)/6_final.odb PINS_FILE=$(CURDIR)/$(PIN_PLACES) \
	  $(OPENROAD_EXE) -exit -no_init flow/power/write_pins.tcl > $(BUILD)/power_pins.log 2>&1 \
	  || { tail -5 $(BUILD)/power_pins.log; exit 1; }
	grep -c '^place_pin' $(PIN_PLACES)

# The outline, pins and ports are those of release 1.2, and gating leaves
# fewer cells in them, so utilization is held only to its upper bound.
power_check_floorplan: floorplan_def
	python3 tests/check_floorplan.py --level $(LEVEL) --def $(RESULTS)/3_place.def --frozen-outline \
	  --start $(RESULTS)/2_floorplan.def --config flow/$(LEVEL)/config.mk $(addprefix --lef ,$(LEVEL_LEFS))
endif

# The checks below also serve release 1.4, whose levels carry the same gates and spares.
ifneq ($(POWER_SOURCES)$(BINS6_SOURCES),)
# worst setup and hold at the clock gates' enables, on a sign-off run's netlist and parasitics
GATE_RUN ?= build/signoff/$(SIGNOFF_NAME)
GATE_VIEWS ?= $(if $(filter top,$(LEVEL)),$(SLICE_VIEWS))

power_gate_timing:
	for mode in func shift; do for corner in slow typ fast; do \
	  $(PIN_CPUS) env GATE_MODE=$$mode GATE_CORNER=$$corner GATE_TOP=$(DESIGN_NAME) GATE_NETLIST=$(GATE_RUN)/layout/final.v \
	    GATE_SPEF_DIR=$(GATE_RUN)/parasitics GATE_SDC=constraints/$(DESIGN_NAME)_$$mode.sdc GATE_VIEWS='$(GATE_VIEWS)' \
	    CELL_LIB_DIR=$(FLAT_CELL_LIB_DIR) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/power/gate_timing.tcl \
	    > $(BUILD)/gate_timing_$${mode}_$$corner.log 2>&1 || { echo "power_gate_timing: $$mode at $$corner failed"; exit 1; }; \
	  grep -h '^gates:\|^events:' $(BUILD)/gate_timing_$${mode}_$$corner.log; \
	done; done

# the clusters, their ties and the distance from each logic cell to the
# nearest one, on the final database
SPARES_CHECK_DB ?= $(RESULTS)/6_final.odb

power_spares:
	$(PIN_CPUS) env SPARES_DB=$(SPARES_CHECK_DB) SPARE_CLUSTERS=$(SPARE_CLUSTERS) \
	  $(OPENROAD_EXE) -exit -no_init flow/power/spares_check.tcl > $(BUILD)/spares_check.log 2>&1; \
	  status=$$?; grep '^spares' $(BUILD)/spares_check.log; exit $$status

# the routed layout with its clusters marked
POWER_PICTURE ?= $(BUILD)/$(DESIGN_NAME)_spares.png

power_picture:
	env QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEVEL_LEFS)" DEF_FILE=$(RESULTS)/6_final.def \
	  IMAGE_FILE=$(CURDIR)/$(POWER_PICTURE) \
	  openroad -exit -no_init flow/spares/picture.tcl > $(BUILD)/power_picture.log 2>&1

# the placed database, whose tie nets are not routed yet, must fail the check itself (exit 1)
power_spares_bad:
	status=0; $(MAKE) LEVEL=$(FLOW_LEVEL) power_spares SPARES_CHECK_DB=$(RESULTS)/3_place.odb || status=$$?; \
	[ $$status -ne 0 ] || { echo "power_spares_bad: the check passed"; exit 1; }
endif

# Slice 0's traffic in the top bench's workload run, which the slice bench
# replays. The check rebuilds it and fails where it differs from the committed file.
SLICE_STREAM = tb/edh_slice_workload.txt

.PHONY: slice_stream slice_stream_check

slice_stream:
	$(MAKE) LEVEL=power power_src
	$(PIN_CPUS) python3 tests/slice_stream.py --jobs $(THREADS) --out $(SLICE_STREAM)

slice_stream_check:
	$(MAKE) LEVEL=power power_src
	$(PIN_CPUS) python3 tests/slice_stream.py --jobs $(THREADS) --out build/slice_stream/check.txt
	cmp $(SLICE_STREAM) build/slice_stream/check.txt || { echo "slice_stream_check: $(SLICE_STREAM) is not what its generator writes"; exit 1; }

# Power of the release 1.2 slice (the spare slice's layout and RTL) on the slice
# bench's workload run, beside release 1.3's. Needs the layouts of make signoff;
# it is not part of it.
.PHONY: power_slice_bench_1.2

power_slice_bench_1.2:
	$(MAKE) LEVEL=power power_src
	$(PIN_CPUS) signoff run tests/edh_slice_spares_bench.toml --only power --out build/signoff_slice_bench_1.2
