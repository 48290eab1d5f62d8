# Unit benches in Poppy

UNIT_BUILD ?= $(BUILD)/units
STATS_CAP_ARGS ?=
STATS_CAP_FILES = tb/radome_tb_pkg.sv tests/scan/sg13g2_slgcp_1.v rtl/clock_gate.sv rtl/gated_register.sv rtl/lane_stats.sv \
  tests/stats_cap/stats_cap_tb.sv

.PHONY: stats_cap

# The 2^20 valid-frame cap of the lane statistics
# Only exit 0 with the PASS line passes, so a crash, a time-out or a bench that stopped early fails.
stats_cap:
	@mkdir -p $(UNIT_BUILD)
	@printf '%s\n' $(abspath $(STATS_CAP_FILES)) > $(UNIT_BUILD)/stats_cap.f
	@timeout 600 $(POPPY) sim -f $(UNIT_BUILD)/stats_cap.f --top stats_cap_tb --seed 1 $(STATS_CAP_ARGS) \
	  --threads 4 --build-threads 4 > $(UNIT_BUILD)/stats_cap.log 2>&1; \
	  status=$$?; tail -12 $(UNIT_BUILD)/stats_cap.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS stats_cap' $(UNIT_BUILD)/stats_cap.log \
	  || { echo "stats_cap: FAILED (exit $$status)"; exit 1; }

# The testbench's runs in Poppy, with the kit's cell and SRAM models
# Sign-off runs the same bench in Verilator; each run here must end with BENCH PASS as well.
# The kit's models are those of the four-state bench (xprop.mk).
BENCH_MODELS = $(XPROP_MODELS)
BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"] + d["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.lstrip("+") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench_sim

bench_sim:
	@mkdir -p $(UNIT_BUILD)
	@printf '%s\n' $(abspath $(BENCH_FILES)) $(BENCH_MODELS) > $(UNIT_BUILD)/bench.f
	@failed=""; for run in $(BENCH_RUNS); do \
	  log=$(UNIT_BUILD)/bench_$${run#test=}.log; \
	  start=$$(date +%s); \
	  timeout 300 $(POPPY) sim -f $(UNIT_BUILD)/bench.f --top radome_tb --seed 1 -DFUNCTIONAL \
	    --timescale 1ns/1ps --threads 4 --build-threads 4 +$$run +period_ns=6.25 > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "bench_sim: $$run passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "bench_sim: $$run FAILED (exit $$status)"; tail -5 $$log; failed="$$failed $$run"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "bench_sim: failed:$$failed"; exit 1; }
