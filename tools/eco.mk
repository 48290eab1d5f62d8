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
	@grep -q "^eco: done" $(ECO_FLOW)/logs/ihp-sg13g2/radome_ical/base/6_1_eco.log
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/5_4_eco.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_4_eco.sdc
	cp $(ECO_REPORTS)/eco_drc.rpt $(ECO_REPORTS)/5_4_eco_drc.rpt
	STAGE_DB=$(ECO_RESULTS)/5_4_eco.odb $(LAYPNR) -threads $(THREADS) -exit flow/write_def.tcl

# Reports, GDS merge and the final DEF of the ECO
eco_final: $(ECO_FLOW)/final/radome_ical.gds

$(ECO_FLOW)/final/radome_ical.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_report do-6_final.sdc do-gds
	mkdir -p $(ECO_FLOW)/final
	cp $(ECO_RESULTS)/6_final.def $(ECO_FLOW)/final/radome_ical.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FLOW)/final/radome_ical.gds

# The released rules, run on the ECO's database, which they take as built
# The ECO's database also stands as the repaired stage, so that these rules read it as they read
# release 2.1's.
ECO_ON_LAYOUT = $(MAKE) --no-print-directory LAYOUT_BUILD=$(ECO_FLOW) -o $(ECO_RESULTS)/5_4_eco.odb -o final

.PHONY: eco_checks eco_equiv eco_views eco_commit_views eco_spares eco_picture

# The project's own checks on the ECO's layout
# Routed timing by stage, router markers, port registers, clock report and crossing margins as for
# release 2.1, scan shift through release 2.1's chains, which the ECO keeps, the floorplan and
# spare checks on the final DEF, and the four-state bench on the patched RTL and the ECO's netlist.
eco_checks: eco_final eco_src
	$(ECO_ON_LAYOUT) stage_table eco_check port_spread clock_taps crossing_margins
	$(MAKE) --no-print-directory scan SCAN_BUILD=$(ECO_BUILD)/scan SCAN_DEF=$(ECO_RESULTS)/5_4_eco.def \
	  SCAN_CHAINS=$(RESULTS)/scan_chains.txt
	python3 scripts/check_floorplan.py --def $(ECO_FLOW)/final/radome_ical.def --config flow/config.mk --stage final
	$(MAKE) --no-print-directory eco_spares
	$(MAKE) --no-print-directory xprop xprop_netlist XPROP_BUILD=$(ECO_BUILD)/xprop \
	  XPROP_RTL="$(abspath $(ECO_RTL_FILES))" XPROP_NETLIST=$(ECO_RESULTS)/6_final.v

# Spare list of the ECO's hand-off views, with the spares used and the ties cut
eco_spares: eco_final
	@mkdir -p $(ECO_FLOW)/views
	python3 scripts/check_spares.py --def $(ECO_FLOW)/final/radome_ical.def --config flow/config.mk \
	  --list $(ECO_FLOW)/views/radome_ical_spares.txt

# The ECO's netlist against the synthesized patched RTL, and that against the patched RTL
eco_equiv: eco_layout eco_synth
	$(MAKE) --no-print-directory -o $(ECO_RESULTS)/5_4_eco.odb equiv LAYOUT_BUILD=$(ECO_FLOW) \
	  SYNTH_BUILD=$(ECO_SYNTH) STAMPS=$(ECO_STAMPS) EQUIV_BUILD=$(ECO_BUILD)/eqcheck RTL_FILES="$(ECO_RTL_FILES)"

# Hand-off views of release 2.2, built from the ECO's database
eco_views: eco_final
	$(ECO_ON_LAYOUT) views views_check

# Views that differ from release 2.1's into eco/views; the abstract stays views/radome_ical.lef
eco_commit_views: eco_views eco_spares eco_checks
	mkdir -p eco/views
	cp $(foreach corner,$(VIEW_CORNERS),$(ECO_FLOW)/views/radome_ical_$(corner).lib) \
	  $(foreach mode,$(VIEW_MODES),$(ECO_FLOW)/views/radome_ical_$(mode).sdc) \
	  $(ECO_FLOW)/views/radome_ical_parasitics.txt $(ECO_FLOW)/views/radome_ical_spares.txt \
	  $(ECO_FLOW)/timing/stage_table.txt eco/views/
	cmp views/radome_ical.lef $(ECO_FLOW)/views/radome_ical.lef

# Worst paths into the registers that the ECO changes and through its new nets, at the slow and
# fast corners, on the kit's parasitics; ECO_PATHS_BUILD picks the layout, release 2.1's or the ECO's
ECO_PATHS_BUILD ?= $(ECO_FLOW)
.PHONY: eco_paths
eco_paths:
	$(foreach corner,slow fast,CORNER=$(corner) \
	  STAGE_DB=$(ECO_PATHS_BUILD)/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb \
	  SPEF=$(ECO_PATHS_BUILD)/timing/eco_$(corner).spef PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(CURDIR) \
	  $(LAYPNR) -threads $(THREADS) -exit eco/report_paths.tcl > $(ECO_PATHS_BUILD)/eco_paths_$(corner).log 2>&1 \
	  || { tail -5 $(ECO_PATHS_BUILD)/eco_paths_$(corner).log; exit 1; }; \
	  grep "^eco paths:" $(ECO_PATHS_BUILD)/eco_paths_$(corner).log;)

# The patched bench in the simulator, on the patched RTL
ECO_TB_FILES = $(patsubst build/eco/src/%,$(ECO_SRC)/%,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["files"]))'))
ECO_BENCH_RUNS ?= $(BENCH_RUNS)
.PHONY: eco_bench
eco_bench: eco_src
	$(MAKE) --no-print-directory bench_sim BENCH_TB="$(ECO_TB_FILES)" BENCH_RTL="$(ECO_RTL_FILES)" \
	  UNIT_BUILD=$(ECO_BUILD)/units BENCH_RUNS="$(ECO_BENCH_RUNS)"
