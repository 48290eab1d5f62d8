# Release 2.2: the metal-only ECO on release 2.1's final layout

ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_PATCH = eco/saturation_irq.patch
ECO_RTL_FILES = $(patsubst build/eco/src/%,$(ECO_SRC)/%,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))

.PHONY: eco_src eco_synth

$(STAMPS)/eco_src.sha256: FORCE
	$(call stamp_recipe,$(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv),)

# Patched copy of release 2.1's sources
eco_src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(STAMPS)/eco_src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# Synthesis of the patched RTL, the reference of the ECO's equivalence check
eco_synth: eco_src
	$(MAKE) --no-print-directory synth SYNTH_BUILD=$(ECO_SYNTH) STAMPS=$(ECO_STAMPS) RTL_FILES="$(ECO_RTL_FILES)"

# The stock flow in the ECO's own work folder, for its steps without prerequisites
ECO_FLOW = $(ECO_BUILD)/flow
ECO_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/radome_ical/base
ECO_REPORTS = $(ECO_FLOW)/reports/ihp-sg13g2/radome_ical/base
ECO_ROUTING_LAYERS ?= Metal2-Metal3
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(ECO_FLOW) LAYOUT_BUILD=$(ECO_FLOW) SYNTH_NETLIST_FILES=$(NETLIST) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

.PHONY: eco_layout eco_final

$(STAMPS)/eco_layout.sha256: FORCE
	$(call stamp_recipe,eco/saturation_irq.tcl,layers $(ECO_ROUTING_LAYERS))

# The change on release 2.1's routed and repaired database, whose content the final database holds
eco_layout: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/5_4_eco.odb $(STAMPS)/eco_layout.sha256
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS)
	cp -r $(FLOORPLAN) $(ECO_FLOW)/floorplan
	cp $(RESULTS)/5_4_eco.odb $(ECO_RESULTS)/start.odb
	cp $(RESULTS)/5_4_eco.sdc $(ECO_RESULTS)/start.sdc
	ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/saturation_irq.tcl \
	  RUN_LOG_NAME_STEM=6_1_eco

# Reports, GDS merge and the final DEF of the ECO
eco_final: $(ECO_FLOW)/final/radome_ical.gds

$(ECO_FLOW)/final/radome_ical.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_report do-6_final.sdc do-gds
	mkdir -p $(ECO_FLOW)/final
	cp $(ECO_RESULTS)/6_final.def $(ECO_FLOW)/final/radome_ical.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FLOW)/final/radome_ical.gds
