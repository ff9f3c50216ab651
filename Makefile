LEVEL ?= slice
# The ECO's configuration turns LEVEL into top, so the level as given is kept.
FLOW_LEVEL := $(LEVEL)
BUILD ?= build/$(LEVEL)

# A run keeps its thread count on any machine, so that it repeats. Its cores
# are the last THREADS of those this process may use (all of them, if fewer).
THREADS ?= 6
ifndef CPUS
CPUS := $(shell python3 -c 'import os; cores = sorted(os.sched_getaffinity(0)); print(",".join(str(core) for core in cores[-$(THREADS):]))')
endif
PIN_CPUS = taskset -c $(CPUS)
# Sign-off runs stay on the same cores, so that runs side by side don't crowd
# each other's decks.
SIGNOFF_RUN = $(PIN_CPUS) signoff run -j $(THREADS)

# The CI targets run each level in a make of its own, so that no level's
# exported flow settings reach the other's.
CI_GOALS = ci ci_function ci_flow signoff signoff_released signoff_power signoff_bins6
ifeq ($(filter $(CI_GOALS),$(MAKECMDGOALS)),)
include flow/$(LEVEL)/config.mk
endif
include tools/tools.mk
include flow/top/top.mk
include flow/handoff.mk
include flow/eco/eco.mk
include flow/spares/spares.mk
include flow/guard/guard.mk
include flow/guard/edit_bad.mk
include flow/power/power.mk
include flow/bins6/bins6.mk
include flow/common/extra_gates.mk

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SLOW_CELLS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# memories last among the libraries
SYNTH_LIBS := $(SLOW_CELLS) \
  $(filter-out %RM_IHPSG13%,$(ADDITIONAL_SLOW_LIBS)) \
  $(filter %RM_IHPSG13%,$(ADDITIONAL_SLOW_LIBS))
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
  sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*
SYNTH_DIR ?= $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v

# A level on the settings of another (LEVEL overridden) names its own flow configuration.
FLOW_CONFIG ?= flow/$(LEVEL)/config.mk
FLOW = $(PIN_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(THREADS) $(FLOW_ARGS)
RESULTS = $(CURDIR)/$(BUILD)/results/ihp-sg13g2/$(DESIGN_NAME)/base
KEEP_SYNTH = -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place timing picture route finish parasitics sram_trial abstract check_floorplan check_placed early ci ci_function ci_flow signoff clean

# synthesis
synth: $(NETLIST)

$(NETLIST): $(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(run_synthesis)
	awk -f tools/cell_count.awk $(SYNTH_DIR)/$(DESIGN_NAME).cells.txt

# layout stages; each starts from the stage before it
floorplan: $(NETLIST)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_*
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) $(KEEP_SYNTH) floorplan

place:
	rm -f $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_*
	$(FLOW) $(KEEP_SYNTH) place
	$(PIN_CPUS) env RESULTS_DIR=$(RESULTS) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/common/write_def.tcl \
	  > $(BUILD)/write_def.log 2>&1

# placed timing at the slow corner, with ideal clocks
timing:
	$(PIN_CPUS) env RESULTS_DIR=$(RESULTS) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  flow/$(LEVEL)/report_placed.tcl > $(BUILD)/placed_timing.rpt 2>&1
	grep '^placed:' $(BUILD)/placed_timing.rpt

# The flow judges stages by file dates, so each target clears what it redoes.
route:
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_* $(RESULTS)/route.guide
	$(FLOW) $(KEEP_SYNTH) route

# fill, final database, DEF, netlist and GDS
finish:
	rm -f $(RESULTS)/6_*
	$(FLOW) $(KEEP_SYNTH) finish

# routing trial of the turned SRAMs on the slice floorplan
TRIAL_ARGS = BUILD=build/trial DESIGN_NAME=edh_slice_trial VERILOG_FILES=flow/slice/sram_trial.sv

sram_trial:
	$(MAKE) $(TRIAL_ARGS) floorplan
	$(MAKE) $(TRIAL_ARGS) place
	$(MAKE) $(TRIAL_ARGS) route
	$(PIN_CPUS) env RESULTS_DIR=$(CURDIR)/build/trial/results/ihp-sg13g2/edh_slice_trial/base \
	  $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/slice/check_trial.tcl \
	  > build/trial/check_trial.log; status=$$?; cat build/trial/check_trial.log; exit $$status

# views of the routed block for the level above, one corner a session, on the
# parasitics that sign-off extracts
SPEF_DIR ?= $(BUILD)/signoff_parasitics/parasitics
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml

parasitics:
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only parasitics --out $(BUILD)/signoff_parasitics

abstract:
	mkdir -p $(BUILD)/views
	grep -v set_driving_cell $(SDC_FILE) > $(BUILD)/views/abstract.sdc
	cp $(RESULTS)/6_final.gds $(BUILD)/views/$(DESIGN_NAME).gds
	for corner in slow typ fast; do \
	  $(PIN_CPUS) env RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(CURDIR)/$(BUILD)/views VIEW_CORNER=$$corner SPEF_DIR=$(CURDIR)/$(SPEF_DIR) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/common/abstract.tcl \
	    > $(BUILD)/views/abstract_$$corner.log 2>&1 || exit 1; \
	done

# small picture of the placed layout for the run records
PLACED_PICTURE ?= runs/$(DESIGN_NAME)_placed.png

picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/3_place.def PICTURE_FILE=$(PLACED_PICTURE) \
	  PICTURE_RESOLUTION=2.5 openroad -exit -no_init flow/common/picture.tcl > $(BUILD)/picture.log 2>&1

# A level whose outline is frozen on an earlier release names a check of its own.
FLOORPLAN_CHECK ?= check_floorplan_level
check_floorplan: $(FLOORPLAN_CHECK)

# legal macros and a joined grid on the placed design
check_placed:
	$(PIN_CPUS) env RESULTS_DIR=$(RESULTS) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  flow/common/check_placed.tcl > $(BUILD)/check_placed.log 2>&1; status=$$?; \
	  grep '^placed:' $(BUILD)/check_placed.log; exit $$status

early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(BUILD)/early

# every shape of the final layout inside the die
OUTLINE_GDS ?= $(RESULTS)/6_final.gds
OUTLINE_DEF ?= $(RESULTS)/6_final.def

.PHONY: check_outline check_outline_bad

check_outline:
	$(PIN_CPUS) python3 tests/check_outline.py $(OUTLINE_GDS) --def $(OUTLINE_DEF)

# a Metal5 shape 0.3 um past the lower edge must fail the check itself (exit 1)
check_outline_bad:
	mkdir -p $(BUILD)/outline_bad
	$(PIN_CPUS) python3 tests/break_outline.py $(OUTLINE_GDS) --out $(BUILD)/outline_bad/overhang.gds
	status=0; $(PIN_CPUS) python3 tests/check_outline.py $(BUILD)/outline_bad/overhang.gds --def $(OUTLINE_DEF) || status=$$?; \
	[ $$status -eq 1 ] || { echo "check_outline_bad: exit $$status, 1 expected"; exit 1; }

# gate-level checks: scan shift, and the resets from an unknown state
GATES ?= $(BUILD)/gates
GATE_ODB ?= $(RESULTS)/6_final.odb
SLICE_GATES ?= $(SLICE_BUILD)/gates/edh_slice.v
GATE_NETLISTS_slice = $(GATES)/edh_slice.v
GATE_NETLISTS_top = $(GATES)/edh_top.v $(SLICE_GATES)
GATE_NETLISTS ?= $(GATE_NETLISTS_$(LEVEL))
GATE_CHECK = $(PIN_CPUS) python3

.PHONY: gate_netlist scan_shift scan_shift_bad scan_shift_gate_bad four_state four_state_bad

gate_netlist:
	mkdir -p $(GATES)
	printf 'read_db %s\nwrite_verilog %s\n' $(GATE_ODB) $(GATES)/$(DESIGN_NAME).v > $(GATES)/write_netlist.tcl
	$(PIN_CPUS) $(OPENROAD_EXE) -exit -no_init $(GATES)/write_netlist.tcl > $(GATES)/write_netlist.log 2>&1

# Spare flops that may stay off the chains in their base state, as PREFIX=REASON. Releases 1.0
# and 1.1 have none, so it is empty unless a netlist with spare clusters is checked.
SCAN_SPARES ?=
SPARE_OPTION = $(if $(SCAN_SPARES),--spare '$(SCAN_SPARES)')
SPARE_FAULTS = $(if $(SCAN_SPARES),bypass spare_clock spare_data spare_reset)

scan_shift:
	$(GATE_CHECK) tests/scan_shift.py --level $(LEVEL) $(SPARE_OPTION) --out $(GATES)/scan_shift $(GATE_NETLISTS)

# each broken copy must fail the check itself (exit 1), not merely fail to run
scan_shift_bad:
	for fault in cut swap enable plain $(SPARE_FAULTS); do \
	  $(GATE_CHECK) tests/break_chain.py --level $(LEVEL) $(SPARE_OPTION) --fault $$fault \
	    --out $(GATES)/scan_shift_$$fault/netlist.v $(GATE_NETLISTS) || exit 1; \
	  status=0; $(GATE_CHECK) tests/scan_shift.py --level $(LEVEL) $(SPARE_OPTION) --out $(GATES)/scan_shift_$$fault \
	    $(GATES)/scan_shift_$$fault/netlist.v $(wordlist 2,2,$(GATE_NETLISTS)) || status=$$?; \
	  [ $$status -eq 1 ] || { echo "scan_shift_bad: $$fault gave exit $$status, 1 expected"; exit 1; }; \
	done

# A copy in which the clock gate of a chain's middle flop has its test enable
# tied low must fail the check itself (exit 1). Release 1.3 has the gates.
scan_shift_gate_bad:
	$(GATE_CHECK) tests/break_chain.py --level $(LEVEL) $(SPARE_OPTION) --fault gate_test \
	  --out $(GATES)/scan_shift_gate_test/netlist.v $(GATE_NETLISTS)
	status=0; $(GATE_CHECK) tests/scan_shift.py --level $(LEVEL) $(SPARE_OPTION) --out $(GATES)/scan_shift_gate_test \
	  $(GATES)/scan_shift_gate_test/netlist.v $(wordlist 2,2,$(GATE_NETLISTS)) || status=$$?; \
	[ $$status -eq 1 ] || { echo "scan_shift_gate_bad: exit $$status, 1 expected"; exit 1; }

four_state:
	$(GATE_CHECK) tests/four_state.py --level $(LEVEL) --out $(GATES)/four_state $(GATE_NETLISTS)

four_state_bad:
	$(GATE_CHECK) tests/break_reset.py --level $(LEVEL) --out $(GATES)/four_state_bad/netlist.v $(firstword $(GATE_NETLISTS))
	status=0; $(GATE_CHECK) tests/four_state.py --level $(LEVEL) --out $(GATES)/four_state_bad \
	  $(GATES)/four_state_bad/netlist.v $(wordlist 2,2,$(GATE_NETLISTS)) || status=$$?; \
	[ $$status -eq 1 ] || { echo "four_state_bad: exit $$status, 1 expected"; exit 1; }

# release of the top that the project checks, flat timing and views judge,
# and the slice that it holds
SLICE_SIGNOFF = edh_slice
SLICE_BUILD = build/slice
SPARE_RULE = spare_=spare flip-flops of metal-only changes, in their base state
ifeq ($(FLOW_LEVEL),bins6_top)
RELEASE = 1.4
SIGNOFF_NAME = edh_top_bins6
TOP_SIGNOFF = edh_top_bins6
TOP_BUILD = build/bins6_top
RELEASE_BUILD = build/bins6_top
SLICE_SIGNOFF = edh_slice_bins6
SLICE_BUILD = build/bins6_slice
SCAN_SPARES = $(SPARE_RULE)
else ifeq ($(FLOW_LEVEL),bins6_slice)
RELEASE = 1.4
SIGNOFF_NAME = edh_slice_bins6
TOP_SIGNOFF = edh_top_bins6
TOP_BUILD = build/bins6_top
RELEASE_BUILD = build/bins6_slice
SLICE_SIGNOFF = edh_slice_bins6
SLICE_BUILD = build/bins6_slice
SCAN_SPARES = $(SPARE_RULE)
else ifneq ($(filter power power_top,$(FLOW_LEVEL)),)
RELEASE = 1.3
SIGNOFF_NAME = edh_top_power
TOP_SIGNOFF = edh_top_power
TOP_BUILD = build/power_top
RELEASE_BUILD = build/power_top
SLICE_SIGNOFF = edh_slice_power
SLICE_BUILD = build/power_slice
SCAN_SPARES = $(SPARE_RULE)
else ifeq ($(FLOW_LEVEL),power_slice)
RELEASE = 1.3
SIGNOFF_NAME = edh_slice_power
TOP_SIGNOFF = edh_top_power
TOP_BUILD = build/power_top
RELEASE_BUILD = build/power_slice
SLICE_SIGNOFF = edh_slice_power
SLICE_BUILD = build/power_slice
SCAN_SPARES = $(SPARE_RULE)
else ifeq ($(FLOW_LEVEL),guard)
RELEASE = 1.2
SIGNOFF_NAME = edh_top_guard
TOP_SIGNOFF = edh_top_guard
TOP_BUILD = build/guard
RELEASE_BUILD = build/guard
SLICE_SIGNOFF = edh_slice_spares
SLICE_BUILD = build/spares_slice
SCAN_SPARES = $(SPARE_RULE)
else ifeq ($(FLOW_LEVEL),spares_top)
RELEASE = 1.2
SIGNOFF_NAME = edh_top_spares
TOP_SIGNOFF = edh_top_spares
TOP_BUILD = build/spares_top
RELEASE_BUILD = build/spares_top
SLICE_SIGNOFF = edh_slice_spares
SLICE_BUILD = build/spares_slice
SCAN_SPARES = $(SPARE_RULE)
else ifeq ($(FLOW_LEVEL),spares_slice)
RELEASE = 1.2
SIGNOFF_NAME = edh_slice_spares
TOP_SIGNOFF = edh_top_spares
TOP_BUILD = build/spares_top
RELEASE_BUILD = build/spares_slice
SLICE_SIGNOFF = edh_slice_spares
SLICE_BUILD = build/spares_slice
SCAN_SPARES = $(SPARE_RULE)
else ifeq ($(FLOW_LEVEL),eco)
RELEASE = 1.1
SIGNOFF_NAME = edh_top_mask
TOP_SIGNOFF = edh_top_mask
TOP_BUILD = build/eco
RELEASE_BUILD = build/eco
else
RELEASE = 1.0
SIGNOFF_NAME = $(DESIGN_NAME)
TOP_SIGNOFF = edh_top
TOP_BUILD = build/top
RELEASE_BUILD = build
endif

# flat timing of the whole hierarchy on sign-off's final netlists and parasitics,
# one session for each mode and corner, and the reports made from it
FLAT_DIR ?= $(RELEASE_BUILD)/flat
FLAT_TOP ?= $(SIGNOFF_RUNS)/$(TOP_SIGNOFF)
FLAT_SLICE ?= $(SIGNOFF_RUNS)/$(SLICE_SIGNOFF)
FLAT_TOP_NETLIST ?= $(FLAT_TOP)/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE)/layout/final.v
FLAT_TOP_SPEF_DIR ?= $(FLAT_TOP)/parasitics
FLAT_SLICE_SPEF_DIR ?= $(FLAT_SLICE)/parasitics
# the cell Liberty that the layout flow and sign-off read
FLAT_CELL_LIB_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SCRIPT ?= flow/top/flat_timing.tcl
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).tsv))
# The tables of releases 1.3 and 1.4 are committed, the older ones stay in the build.
DELIVERABLES ?= $(if $(filter 1.3,$(RELEASE)),runs/deliverables.rst,$(if $(filter 1.4,$(RELEASE)),runs/deliverables_1.4.rst,$(FLAT_DIR)/deliverables.rst))

.PHONY: flat_timing clock_report clock_report_bad deliverable_table

flat_timing:
	mkdir -p $(FLAT_DIR)
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  rm -f $(FLAT_DIR)/$${mode}_$$corner.tsv; \
	  $(PIN_CPUS) env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TSV=$(FLAT_DIR)/$${mode}_$$corner.tsv \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	    TOP_SPEF_DIR=$(FLAT_TOP_SPEF_DIR) SLICE_SPEF_DIR=$(FLAT_SLICE_SPEF_DIR) CELL_LIB_DIR=$(FLAT_CELL_LIB_DIR) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) $(FLAT_SCRIPT) \
	    > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || { echo "flat_timing: $$mode at $$corner failed"; exit 1; }; \
	done; done

clock_report:
	python3 tests/clock_report.py $(FLAT_RUNS) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --out $(FLAT_DIR)/clock_report.txt

# Each must fail the report itself (exit 1): a slice whose clk_core registers
# spread by 0.65 ns, and a top clk_qtr register whose clock arrives at 5.25 ns.
CLOCK_REPORT_BAD_CASES = flat_timing_skew_over flat_timing_insertion_over

clock_report_bad:
	for case in $(CLOCK_REPORT_BAD_CASES); do \
	  status=0; python3 tests/clock_report.py tests/cases/$$case.tsv --modes func --corners slow || status=$$?; \
	  [ $$status -eq 1 ] || { echo "clock_report_bad: $$case exit $$status, 1 expected"; exit 1; }; \
	done

deliverable_table:
	python3 -B tests/deliverable_table.py --run $(FLAT_DIR) --out $(DELIVERABLES) $(if $(filter-out 1.0,$(RELEASE)),--release $(RELEASE))

# antenna ratios of nets that cross a hardened block's edge, by a stricter
# form of the kit's antenna deck that the script makes at run time
ANTENNA_GDS ?= $(RESULTS)/6_final.gds
ANTENNA_OUT ?= $(BUILD)/antenna_strict

.PHONY: antenna_strict antenna_strict_bad drc_extra

antenna_strict:
	$(PIN_CPUS) python3 tests/antenna_strict.py $(ANTENNA_GDS) --top $(DESIGN_NAME) --out $(ANTENNA_OUT) \
	  --floor 100 --threads $(THREADS)

# a Metal4 ratio of 245 must fail the check itself (exit 1)
antenna_strict_bad:
	status=0; python3 tests/antenna_strict.py --report tests/cases/antenna_over.lyrdb --out $(ANTENNA_OUT)_bad || status=$$?; \
	[ $$status -eq 1 ] || { echo "antenna_strict_bad: exit $$status, 1 expected"; exit 1; }

# sign-off's DRC with the kit's extra rules, on a copy of the level's
# configuration in which only that setting differs
DRC_EXTRA ?= $(BUILD)/drc_extra

drc_extra:
	mkdir -p $(DRC_EXTRA)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(SIGNOFF_NAME).toml > $(DRC_EXTRA)/$(SIGNOFF_NAME).toml
	grep -q '^\[decks\]' $(DRC_EXTRA)/$(SIGNOFF_NAME).toml || printf '\n[decks]\nextra_rules = true\n' >> $(DRC_EXTRA)/$(SIGNOFF_NAME).toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA)/$(SIGNOFF_NAME).toml
	$(SIGNOFF_RUN) $(DRC_EXTRA)/$(SIGNOFF_NAME).toml --only drc --out $(DRC_EXTRA)/run

# supply current density from a sign-off run's static analysis, against the
# technology LEF's DC limits
IR_RUN ?= $(SIGNOFF_RUNS)/$(SIGNOFF_NAME)
DENSITY ?= $(BUILD)/current_density

.PHONY: current_density current_density_bad

current_density:
	$(PIN_CPUS) python3 tests/current_density.py $(IR_RUN) $(TECH_LEF) $(ADDITIONAL_LEFS) \
	  --out $(DENSITY)/report.txt

# a current far over the limit on a known wire must fail the check itself (exit 1)
current_density_bad:
	status=0; $(PIN_CPUS) python3 tests/current_density.py tests/cases/current_density_over $(TECH_LEF) \
	  --out $(DENSITY)/over.txt || status=$$?; \
	[ $$status -eq 1 ] || { echo "current_density_bad: exit $$status, 1 expected"; exit 1; }

# continuous integration: the README's test command. It checks release 1.4,
# the latest: function and mutants of both levels, both layouts through
# detailed routing and GDS, the early check on each placed layout, router
# violations and slack, and equivalence of the routed netlists. The layouts of
# releases 1.0 to 1.3 are left to make signoff, which rebuilds them.
CI_OUT = build/ci

ci: ci_function ci_flow

ci_function:
	mkdir -p $(CI_OUT)
	$(MAKE) clock_report_bad
	$(MAKE) LEVEL=power bins6_src
	signoff run signoff/edh_slice_bins6.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/bins6_slice_function
	signoff run signoff/edh_top_bins6.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/bins6_top_function

ci_flow:
	$(MAKE) LEVEL=power bins6_src
	$(MAKE) LEVEL=bins6_slice synth floorplan place early check_placed check_floorplan route finish check_outline parasitics abstract
	signoff run signoff/edh_slice_bins6.toml --only routing,slack --out $(CI_OUT)/bins6_slice_layout
	$(MAKE) LEVEL=bins6_slice equivalence
	$(MAKE) LEVEL=bins6_top synth floorplan place early check_placed check_floorplan route finish check_outline
	signoff run signoff/edh_top_bins6.toml --only routing,slack --out $(CI_OUT)/bins6_top_layout
	$(MAKE) LEVEL=bins6_top equivalence

# every level from the RTL to GDS, the ECOs of the top and the layouts of
# release 1.3, each sign-off run whole, and the project's own checks on the
# final netlists and layouts
SIGNOFF_RUNS = build/signoff
SIGNOFF_MISSES = $(SIGNOFF_RUNS)/misses.txt

# SIGNOFF_FLAGS passes --record or --release to every sign-off run. Each group
# of project checks runs with -k, so that one failure does not hide the rest.
SIGNOFF_FLAGS ?=

# Releases 1.3 and 1.4 are built and signed off beside releases 1.0 to 1.2,
# each on THREADS cores of its own ahead of theirs. Their layouts depend on
# none of the older ones, and each of their sign-off runs waits only for the
# layout that its frozen check compares with, which the side that builds it
# marks when it is built.
POWER_CPUS := $(shell python3 -c 'import os; cores = sorted(os.sched_getaffinity(0)); print(",".join(str(core) for core in (cores[-2 * $(THREADS):-$(THREADS)] or cores[-$(THREADS):])))')
BINS6_CPUS := $(shell python3 -c 'import os; cores = sorted(os.sched_getaffinity(0)); print(",".join(str(core) for core in (cores[-3 * $(THREADS):-2 * $(THREADS)] or cores[-$(THREADS):])))')
RELEASED_MARK = $(SIGNOFF_RUNS)/marks
wait_for = until [ -f $(RELEASED_MARK)/$(1) ] || [ -f $(RELEASED_MARK)/all ]; do sleep 20; done
wait_for_power = until [ -f $(RELEASED_MARK)/$(1) ] || [ -f $(RELEASED_MARK)/power_all ]; do sleep 20; done

signoff:
	mkdir -p $(SIGNOFF_RUNS)
	rm -rf $(SIGNOFF_MISSES) $(RELEASED_MARK)
	mkdir -p $(RELEASED_MARK)
	{ $(MAKE) signoff_power CPUS=$(POWER_CPUS) > $(SIGNOFF_RUNS)/power.log 2>&1 \
	  || echo "release 1.3" >> $(SIGNOFF_MISSES); touch $(RELEASED_MARK)/power_all; } & \
	{ $(MAKE) signoff_bins6 CPUS=$(BINS6_CPUS) > $(SIGNOFF_RUNS)/bins6.log 2>&1 \
	  || echo "release 1.4" >> $(SIGNOFF_MISSES); } & \
	$(MAKE) signoff_released; status=$$?; touch $(RELEASED_MARK)/all; wait; \
	grep -E '^SIGNOFF|^failed|Error' $(SIGNOFF_RUNS)/power.log $(SIGNOFF_RUNS)/bins6.log; exit $$status
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "failed:"; cat $(SIGNOFF_MISSES); exit 1; fi

signoff_released:
	$(MAKE) LEVEL=slice synth floorplan place check_placed check_floorplan route finish parasitics abstract
	$(SIGNOFF_RUN) signoff/edh_slice.toml $(SIGNOFF_FLAGS) || echo "edh_slice sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) -k LEVEL=slice equivalence gate_netlist scan_shift four_state current_density check_outline || echo "edh_slice project checks" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=top synth floorplan place check_placed check_floorplan route finish
	$(SIGNOFF_RUN) signoff/edh_top.toml $(SIGNOFF_FLAGS) || echo "edh_top sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) -k LEVEL=top equivalence gate_netlist scan_shift four_state current_density check_outline || echo "edh_top project checks" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=top flat_timing clock_report deliverable_table || echo "flat timing and clock report" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=top handoff || echo "hand-off views" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=eco eco_src eco_synth eco
	$(SIGNOFF_RUN) signoff/edh_top_mask.toml $(SIGNOFF_FLAGS) || echo "edh_top_mask sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) -k LEVEL=eco equivalence gate_netlist scan_shift four_state current_density check_outline antenna_strict || echo "edh_top_mask project checks" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=eco flat_timing clock_report deliverable_table || echo "flat timing and clock report of release 1.1" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=eco handoff || echo "hand-off views of release 1.1" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=spares_slice spares parasitics abstract
	touch $(RELEASED_MARK)/spares_slice
	$(SIGNOFF_RUN) signoff/edh_slice_spares.toml $(SIGNOFF_FLAGS) || echo "edh_slice_spares sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) -k LEVEL=spares_slice equivalence gate_netlist scan_shift four_state current_density check_outline || echo "edh_slice_spares project checks" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=spares_top spares
	$(SIGNOFF_RUN) signoff/edh_top_spares.toml $(SIGNOFF_FLAGS) || echo "edh_top_spares sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) -k LEVEL=spares_top equivalence gate_netlist scan_shift four_state current_density check_outline || echo "edh_top_spares project checks" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=guard guard_src guard_synth guard
	touch $(RELEASED_MARK)/guard
	$(SIGNOFF_RUN) signoff/edh_top_guard.toml $(SIGNOFF_FLAGS) || echo "edh_top_guard sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) -k LEVEL=guard equivalence gate_netlist scan_shift four_state current_density check_outline antenna_strict guard_edit_bad || echo "edh_top_guard project checks" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=guard flat_timing clock_report deliverable_table || echo "flat timing and clock report of release 1.2" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=guard handoff || echo "hand-off views of release 1.2" >> $(SIGNOFF_MISSES)

signoff_power:
	$(MAKE) LEVEL=power power_src
	$(MAKE) LEVEL=power_slice synth floorplan place check_placed check_floorplan route finish parasitics abstract
	touch $(RELEASED_MARK)/power_slice
	$(MAKE) LEVEL=power_top synth floorplan place check_placed check_floorplan route finish
	touch $(RELEASED_MARK)/power_top
	$(call wait_for,spares_slice)
	$(SIGNOFF_RUN) signoff/edh_slice_power.toml $(SIGNOFF_FLAGS) || echo "edh_slice_power sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) -k LEVEL=power_slice equivalence gate_netlist scan_shift scan_shift_gate_bad four_state current_density check_outline power_spares power_gate_timing || echo "edh_slice_power project checks" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=power_slice drc_extra || echo "edh_slice_power extra DRC rules" >> $(SIGNOFF_MISSES)
	$(call wait_for,guard)
	$(SIGNOFF_RUN) signoff/edh_top_power.toml $(SIGNOFF_FLAGS) || echo "edh_top_power sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) -k LEVEL=power_top equivalence gate_netlist scan_shift scan_shift_gate_bad four_state current_density check_outline power_spares power_gate_timing antenna_strict extra_bench_gates extra_bench_gates_bad || echo "edh_top_power project checks" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=power_top drc_extra || echo "edh_top_power extra DRC rules" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=power_top flat_timing clock_report deliverable_table || echo "flat timing and clock report of release 1.3" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=power_top handoff || echo "hand-off views of release 1.3" >> $(SIGNOFF_MISSES)

signoff_bins6:
	$(MAKE) LEVEL=power bins6_src
	$(MAKE) LEVEL=bins6_slice synth floorplan place check_placed check_floorplan route finish parasitics abstract
	$(MAKE) LEVEL=bins6_top synth floorplan place check_placed check_floorplan route finish
	$(call wait_for_power,power_slice)
	$(SIGNOFF_RUN) signoff/edh_slice_bins6.toml $(SIGNOFF_FLAGS) || echo "edh_slice_bins6 sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) -k LEVEL=bins6_slice equivalence gate_netlist scan_shift scan_shift_gate_bad four_state current_density check_outline power_spares power_gate_timing || echo "edh_slice_bins6 project checks" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=bins6_slice drc_extra || echo "edh_slice_bins6 extra DRC rules" >> $(SIGNOFF_MISSES)
	$(call wait_for_power,power_top)
	$(SIGNOFF_RUN) signoff/edh_top_bins6.toml $(SIGNOFF_FLAGS) || echo "edh_top_bins6 sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) -k LEVEL=bins6_top equivalence gate_netlist scan_shift scan_shift_gate_bad four_state current_density check_outline power_spares power_gate_timing antenna_strict extra_bench_gates extra_bench_gates_bad || echo "edh_top_bins6 project checks" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=bins6_top drc_extra || echo "edh_top_bins6 extra DRC rules" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=bins6_top flat_timing clock_report deliverable_table || echo "flat timing and clock report of release 1.4" >> $(SIGNOFF_MISSES)
	$(MAKE) LEVEL=bins6_top handoff || echo "hand-off views of release 1.4" >> $(SIGNOFF_MISSES)

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(SYNTH_DIR)
