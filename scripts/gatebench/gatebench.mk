# Testbench cases on a gate-level netlist, NETLIST=path (.v or .odb)

GATE_BENCH_DIR ?= $(CURDIR)/build/gatebench
GATE_BENCH_CASES ?= seed_burst
GATE_BENCH_THREADS ?= 3
GATE_BENCH_BUILD_TIMEOUT ?= 5400
GATE_BENCH_RUN_TIMEOUT ?= 1800

.PHONY: gate-bench

gate-bench:
	python3 scripts/gatebench/gate_bench.py --netlist "$(NETLIST)" --out $(GATE_BENCH_DIR) \
		--threads $(GATE_BENCH_THREADS) --build-seconds $(GATE_BENCH_BUILD_TIMEOUT) \
		--run-seconds $(GATE_BENCH_RUN_TIMEOUT) $(GATE_BENCH_CASES)
