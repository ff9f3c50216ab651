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
