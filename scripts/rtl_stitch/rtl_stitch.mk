# RTL comparison on a copy of a database with the chains as first stitched

STITCH_DB ?= $(RESULTS)/6_final.odb
STITCH_DIR ?= $(CURDIR)/build/rtl_stitch

.PHONY: rtl-first-stitch rtl-first-stitch-bad

rtl-first-stitch:
	rm -rf $(STITCH_DIR) && mkdir -p $(STITCH_DIR)
	STITCH_DB=$(STITCH_DB) STITCH_CHAINS=$(RESULTS)/scan_chains.txt STITCH_OUT=$(STITCH_DIR)/6_final.odb \
		openroad -no_init -exit scripts/rtl_stitch/first_stitch.tcl 2>&1 | tee $(STITCH_DIR)/first_stitch.log
	test -f $(STITCH_DIR)/6_final.odb
	ln -s $(RESULTS)/1_2_yosys.v $(STITCH_DIR)/1_2_yosys.v
	signoff run signoff/dtf.toml --only rtl -j $(SIGNOFF_CORES) -D results=$(STITCH_DIR) --out $(SIGNOFF_OUT)/rtl_first_stitch

# The copy with one D pin moved as well, which the script must refuse
rtl-first-stitch-bad:
	rm -rf $(STITCH_DIR)/bad && mkdir -p $(STITCH_DIR)/bad
	! STITCH_BREAK=1 STITCH_DB=$(STITCH_DB) STITCH_CHAINS=$(RESULTS)/scan_chains.txt STITCH_OUT=$(STITCH_DIR)/bad/6_final.odb \
		openroad -no_init -exit scripts/rtl_stitch/first_stitch.tcl > $(STITCH_DIR)/bad/first_stitch.log 2>&1
	grep 'FLW-0993' $(STITCH_DIR)/bad/first_stitch.log
	test ! -f $(STITCH_DIR)/bad/6_final.odb
