# broken copies of the start layout, on which the edit step must end at one
# given stop
GUARD_BAD_DIR = build/guard_edit_bad
GUARD_BAD_FAULTS = inverting_leaf full_branch full_nets

.PHONY: guard_edit_bad

# Each copy goes through the guard's own rules in a build folder of its own,
# so the patch is worked out again from the broken netlist. The copies change
# no function, so that patch must equal the one of the unbroken start. The
# leaf that the faults break is that of the first new register's partner in
# the edit of the unbroken start, which therefore has to pass first.
guard_edit_bad: $(GUARD_RESULTS)/guard_1_edit.odb
	for fault in $(GUARD_BAD_FAULTS); do \
	  work=$(GUARD_BAD_DIR)/$$fault; \
	  rm -rf $$work; \
	  mkdir -p $$work/start; \
	  cp $(GUARD_START_DIR)/6_final.sdc $$work/start/; \
	  $(PIN_CPUS) env BREAK_FAULT=$$fault BREAK_INPUT=$(GUARD_START_DIR)/6_final.odb \
	    BREAK_OUTPUT=$$work/start/6_final.odb BREAK_EXPECTED=$$work/expected.txt \
	    GUARD_PATCH=$(GUARD_DIR)/patch/patch.tcl GUARD_EDIT_NOTES=$(GUARD_REPORTS)/edit.txt \
	    $(OPENROAD_EXE) -exit -no_init tests/break_guard_start.tcl > $$work/break.log 2>&1 \
	    || { tail -5 $$work/break.log; exit 1; }; \
	  grep '^break:' $$work/break.log; \
	  status=0; \
	  $(MAKE) LEVEL=guard GUARD_DIR=$$work GUARD_START_DIR=$$work/start GUARD_NETLIST=$(GUARD_NETLIST) \
	    $$work/results/ihp-sg13g2/edh_top/base/guard_1_edit.odb > $$work/make.log 2>&1 || status=$$?; \
	  [ $$status -ne 0 ] || { echo "guard_edit_bad: $$fault: the edit passed"; exit 1; }; \
	  cmp -s $$work/patch/patch.tcl $(GUARD_DIR)/patch/patch.tcl \
	    || { echo "guard_edit_bad: $$fault: no patch, or another than on the start"; tail -5 $$work/make.log; exit 1; }; \
	  grep -F -f $$work/expected.txt $$work/logs/ihp-sg13g2/edh_top/base/guard_edit.log \
	    || { echo "guard_edit_bad: $$fault: the edit stopped otherwise"; tail -5 $$work/make.log; exit 1; }; \
	done
