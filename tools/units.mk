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
BENCH_TB = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.lstrip("+") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

# Netlists for the bench: the synthesized one, and the routed one written from a DEF
BENCH_NETLIST ?= $(BUILD)/synth/radome_ical.v
BENCH_DEF ?= $(LAYOUT_BUILD)/final/radome_ical.def
BENCH_ROUTED = $(UNIT_BUILD)/routed.v
BENCH_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Random starts of the two-state runs, one seed each
# A two-state run is also compared with a four-state one and takes about eight times as long,
# so by default only the runs that test the resets start at random.
BENCH_STARTS ?= 1 2 3
BENCH_RANDOM_RUNS ?= test=reset_alone test=reset_length

# Run each entry of BENCH_RUNS on one file list
# $(1) names the list and the logs, $(2) gives the design's files and $(3) more options. Only
# exit 0 with BENCH PASS as the last line passes, so a crash, a time-out or a bench that stopped
# early fails.
define bench_runs
	@mkdir -p $(UNIT_BUILD)
	@printf '%s\n' $(abspath $(BENCH_TB)) $(2) $(BENCH_MODELS) > $(UNIT_BUILD)/$(1).f
	@failed=""; for run in $(BENCH_RUNS); do \
	  log=$(UNIT_BUILD)/$(1)_$${run#test=}.log; \
	  start=$$(date +%s); \
	  timeout 300 $(POPPY) sim -f $(UNIT_BUILD)/$(1).f --top radome_tb --seed 1 -DFUNCTIONAL \
	    --timescale 1ns/1ps --threads 4 --build-threads 4 $(3) +$$run +period_ns=6.25 > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "$(1): $$run passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "$(1): $$run FAILED (exit $$status)"; tail -5 $$log; failed="$$failed $$run"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "$(1): failed:$$failed"; exit 1; }
endef

.PHONY: bench_sim bench_random bench_start bench_netlist bench_routed

# Every run on the RTL in four states
# BENCH_OPTIONS adds simulator options, for example -DBENCH_TAPS=3 for a design of three taps.
BENCH_OPTIONS ?=
bench_sim:
	$(call bench_runs,bench_sim,$(abspath $(BENCH_RTL)),$(BENCH_OPTIONS))

# Every run on the RTL from random two-state starts of the design
# --two-state-module puts every register of radome_ical in two states and starts it at random.
bench_random:
	@failed=""; for start in $(BENCH_STARTS); do \
	  $(MAKE) --no-print-directory bench_start BENCH_START=$$start BENCH_RUNS="$(BENCH_RANDOM_RUNS)" \
	    || failed="$$failed $$start"; \
	done; \
	[ -z "$$failed" ] || { echo "bench_random: failed from the starts$$failed"; exit 1; }

BENCH_START ?= 1
bench_start:
	$(call bench_runs,random$(BENCH_START),$(abspath $(BENCH_RTL)),--two-state=random:$(BENCH_START) --two-state-module radome_ical)

# Every run on the synthesized netlist, from an unknown start and without cell delays
# The netlist is taken as it is, without a synthesis run, so that a release's netlist can be given.
bench_netlist:
	@[ -f $(BENCH_NETLIST) ] || { echo "netlist: $(BENCH_NETLIST) is missing"; exit 1; }
	$(call bench_runs,netlist,$(abspath $(BENCH_NETLIST)),-nospecify)

# Every run on the netlist of a routed DEF
bench_routed:
	@[ -f $(BENCH_DEF) ] || { echo "routed: $(BENCH_DEF) is missing"; exit 1; }
	@mkdir -p $(UNIT_BUILD)
	NETLIST_LEFS="$(BENCH_LEFS)" NETLIST_DEF=$(abspath $(BENCH_DEF)) NETLIST_OUT=$(BENCH_ROUTED) \
	  timeout 600 openroad -threads 4 -no_init -exit scripts/def_netlist.tcl > $(UNIT_BUILD)/routed.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/routed.log; exit 1; }
	$(call bench_runs,routed,$(BENCH_ROUTED),-nospecify)
