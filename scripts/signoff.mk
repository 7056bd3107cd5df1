# Full sign-off: the flow to GDS from this checkout, the signoff command with
# every group, then the project's own checks. Each step runs even when an
# earlier one failed; the target fails if any did.

FINAL_NETLIST = $(RESULTS)/6_final.v
MEASURE_CHECKS = clock-slew clock-skew trunk-layers vt-mix utilization eol-timing
FULL_OUT = $(SIGNOFF_OUT)/full

.PHONY: signoff signoff-checks signoff-record

signoff: final
	$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	@failed=""; \
	signoff run signoff/dtf.toml -j $(SIGNOFF_CORES) --record --out $(FULL_OUT) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(FINAL_NETLIST) || failed="$$failed scan_flush"; \
	$(MAKE) --no-print-directory fourstate NETLIST=$(FINAL_NETLIST) FOURSTATE_DIR=$(CURDIR)/build/fourstate_final || failed="$$failed fourstate"; \
	for check in $(MEASURE_CHECKS); do \
		$(MAKE) --no-print-directory measure-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# The whole run above records runs/signoff.csv; this renews it alone
signoff-record:
	signoff run signoff/dtf.toml -j $(SIGNOFF_CORES) --record --out $(FULL_OUT)
