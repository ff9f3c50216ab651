# functional ECO of the routed top: patched sources and their synthesis
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES ?= eco/mask_rtl.patch

.PHONY: eco_src eco_synth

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
