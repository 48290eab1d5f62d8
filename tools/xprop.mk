# Four-state reset check in Poppy

POPPY ?= poppy
PDK_ROOT ?= /opt/pdk
XPROP_BUILD ?= $(BUILD)/xprop
XPROP_RTL ?= $(wildcard $(CURDIR)/rtl/*.sv)
XPROP_NETLIST ?= $(BUILD)/synth/radome_ical.v
XPROP_SEED ?= 1
XPROP_ARGS ?=
XPROP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
XPROP_MODELS = $(XPROP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(XPROP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(XPROP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(XPROP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(XPROP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Run the bench on one file list
# FUNCTIONAL selects the SRAM models without timing checks. Only exit 0 with the PASS line
# passes, so a crash, a time-out or a bench that stopped early fails.
define xprop_run
	@mkdir -p $(XPROP_BUILD)
	@printf '%s\n' $(CURDIR)/tests/xprop/xprop_tb.sv $(2) $(XPROP_MODELS) > $(XPROP_BUILD)/$(1).f
	@echo "xprop: $(1) in $(XPROP_BUILD)/$(1).log"
	@timeout 300 $(POPPY) sim -f $(XPROP_BUILD)/$(1).f --top xprop_tb --seed $(XPROP_SEED) \
	  -DFUNCTIONAL $(3) $(XPROP_ARGS) --threads 4 --build-threads 4 > $(XPROP_BUILD)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -v '^xprop: \(read\|write\) ' $(XPROP_BUILD)/$(1).log | tail -25; \
	  [ $$status -eq 0 ] && [ "$$(grep '^xprop: \(PASS\|FAIL\)' $(XPROP_BUILD)/$(1).log)" = "xprop: PASS" ] \
	  || { echo "xprop: $(1) FAILED (exit $$status)"; exit 1; }
endef

.PHONY: xprop xprop_netlist

xprop:
	$(call xprop_run,rtl,$(XPROP_RTL),)

xprop_netlist: $(XPROP_NETLIST)
	$(call xprop_run,netlist,$(abspath $(XPROP_NETLIST)),-nospecify)
