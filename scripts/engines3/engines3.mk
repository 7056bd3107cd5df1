# Testbench at NUM_ENGINES = 3 and the write-queue sweep, built and run outside sign-off

ENGINES3_DIR ?= $(CURDIR)/build/engines3
ENGINES3_RTL ?= $(CURDIR)/rtl
# RTL from before write_first, for the sweep's seeds-lost columns (optional)
SWEEP_OLD_RTL ?=

.PHONY: engines3 engines3-sweep

engines3:
	python3 scripts/engines3/bench.py --engines 3 --rtl $(ENGINES3_RTL) --out $(ENGINES3_DIR)

engines3-sweep:
	python3 scripts/engines3/sweep.py --out $(ENGINES3_DIR)/sweep $(if $(SWEEP_OLD_RTL),--old-rtl $(SWEEP_OLD_RTL))
