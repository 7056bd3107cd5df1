# Checks that CI runs on every landing, and the project's own simulations

SIGNOFF_CORES ?= 6
SIGNOFF_OUT = build/signoff

.PHONY: ci ci-function ci-flow bench mutants early

bench:
	signoff run signoff/dtf.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run signoff/dtf.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mutants

ci-function:
	signoff run signoff/dtf.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_function

early:
	signoff run signoff/dtf.toml --early $(RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early

ci-flow: ci-place
	$(MAKE) --no-print-directory early

# The function checks and the flow run side by side, 6 and 8 threads
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory engines3
