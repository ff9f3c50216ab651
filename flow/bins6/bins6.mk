# release 1.4: the sources of release 1.3 at six bins, on three SRAMs a slice
BINS6_DIR = build/bins6
BINS6_SRC = $(BINS6_DIR)/src
# patches in the order in which they apply
BINS6_PATCHES ?= $(POWER_PATCHES) eco/bins6_rtl.patch eco/bins6_model.patch eco/bins6_tb.patch

.PHONY: bins6_src

# Only files whose text changed are replaced, so that an unchanged patch does
# not bring on a new synthesis.
bins6_src:
	rm -rf $(BINS6_DIR)/src_new
	mkdir -p $(BINS6_DIR)/src_new $(BINS6_SRC)
	cp -r rtl model tb $(BINS6_DIR)/src_new/
	for patch in $(BINS6_PATCHES); do \
	  [ -f $$patch ] || { echo "bins6_src: no patch $$patch"; exit 1; }; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(BINS6_DIR)/src_new < $$patch || { echo "bins6_src: $$patch does not apply"; exit 1; }; \
	done
	rsync -r --checksum --delete $(BINS6_DIR)/src_new/ $(BINS6_SRC)/
	rm -rf $(BINS6_DIR)/src_new

# Slice 0's traffic in the top bench's workload run at six bins, which the
# slice bench of release 1.4 replays, and its check against the committed file.
SLICE_STREAM_BINS6 = tb/edh_slice_workload_bins6.txt
SLICE_STREAM_BINS6_ARGS = --jobs $(THREADS) --src $(BINS6_SRC) --build $(BINS6_DIR)/slice_stream \
  --release 1.4 --target slice_stream_bins6

.PHONY: slice_stream_bins6 slice_stream_bins6_check

slice_stream_bins6:
	$(MAKE) LEVEL=power bins6_src
	$(PIN_CPUS) python3 tests/slice_stream.py $(SLICE_STREAM_BINS6_ARGS) --out $(SLICE_STREAM_BINS6)

slice_stream_bins6_check:
	$(MAKE) LEVEL=power bins6_src
	$(PIN_CPUS) python3 tests/slice_stream.py $(SLICE_STREAM_BINS6_ARGS) --out $(BINS6_DIR)/slice_stream/check.txt
	cmp $(SLICE_STREAM_BINS6) $(BINS6_DIR)/slice_stream/check.txt || { echo "slice_stream_bins6_check: $(SLICE_STREAM_BINS6) is not what its generator writes"; exit 1; }

ifdef BINS6_SOURCES
# A level of release 1.4 reads its sources from the patched copy, which is
# made first whenever one of them is asked for.
$(BINS6_SOURCES)/%: | bins6_src
	@test -f $@ || { echo "bins6_src: no $@ in the patched sources"; exit 1; }
endif

# Outline of both release 1.4 levels from the cell areas at the start of
# placement: the slice's and the top's floorplan on trial layouts of the
# six-bin sources (make check_floorplan's figures). The top's pass-through
# fences hold 14,098 um2 of it and count as taken.
OUTLINE_SLICE_CELLS = 213497
OUTLINE_TOP_CELLS = 228056
OUTLINE_FENCE_CELLS = 14098

.PHONY: bins6_outline

bins6_outline:
	python3 flow/common/outline.py --srams 3 --slice-cells $(OUTLINE_SLICE_CELLS) --top-cells $(OUTLINE_TOP_CELLS) \
	  --fence-cells $(OUTLINE_FENCE_CELLS) \
	  --sram-lef '$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef' \
	  --bank-lef '$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef' \
	  --out flow/bins6/outline.mk
