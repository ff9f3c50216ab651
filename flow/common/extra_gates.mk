# release 1.4 reads its own patched copy, release 1.3 its own
EXTRA_BENCH_SOURCES ?= $(if $(BINS6_SOURCES),$(BINS6_SOURCES),$(POWER_SOURCES))
EXTRA_BENCH_CONFIG ?= signoff/$(SIGNOFF_NAME).toml
EXTRA_GATES ?= $(GATES)/extra_bench
EXTRA_GATES_CHECK = $(GATE_CHECK) tests/extra_gates.py --config $(EXTRA_BENCH_CONFIG) \
  $(if $(EXTRA_BENCH_SOURCES),--sources $(EXTRA_BENCH_SOURCES))

.PHONY: extra_bench_gates extra_bench_gates_bad extra_gates_level

# The slice configuration's extra bench simulates the top's RTL, whose library
# modules the slice netlist does not hold, so only a top level is run.
extra_gates_level:
	@[ "$(LEVEL)" = top ] || { echo "extra_bench_gates: a top level only (LEVEL=power_top), not $(FLOW_LEVEL)"; exit 2; }

extra_bench_gates: extra_gates_level
	$(EXTRA_GATES_CHECK) --out $(EXTRA_GATES) $(GATE_NETLISTS)

# a slice whose SRAM part 2 write flag takes 0 must fail the check itself (exit 1)
extra_bench_gates_bad: extra_gates_level
	$(GATE_CHECK) tests/break_data.py --level slice --out $(EXTRA_GATES)_bad/edh_slice.v $(SLICE_GATES)
	status=0; $(EXTRA_GATES_CHECK) --out $(EXTRA_GATES)_bad \
	  $(filter-out $(SLICE_GATES),$(GATE_NETLISTS)) $(EXTRA_GATES)_bad/edh_slice.v || status=$$?; \
	[ $$status -eq 1 ] || { echo "extra_bench_gates_bad: exit $$status, 1 expected"; exit 1; }
