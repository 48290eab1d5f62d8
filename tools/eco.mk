# Release 1.2: the saturation ECO on the released layout

ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_FLOW = $(ECO_BUILD)/flow
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/radome_ical/base
ECO_NETLIST = $(ECO_SYNTH)/radome_ical.v
ECO_CONFIG = signoff/radome_ical_eco.toml
ECO_RTL_FILES = $(patsubst build/eco/src/%,$(ECO_SRC)/%,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))

# The stock flow in the ECO's own work folder, for its steps without prerequisites
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(ECO_FLOW) LAYOUT_BUILD=$(ECO_FLOW) SYNTH_NETLIST_FILES=$(ECO_NETLIST) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# The released rules, run on the ECO's database, which they take as built
ECO_ON_LAYOUT = $(MAKE) --no-print-directory LAYOUT_BUILD=$(ECO_FLOW) -o $(ECO_RESULTS)/5_4_eco.odb -o final

.PHONY: eco_src eco_synth eco_layout eco_final eco_checks eco_equiv eco_views eco_commit_views eco_picture

$(STAMPS)/eco_src.sha256: FORCE
	$(call stamp_recipe,eco/saturation.patch $(wildcard rtl/*.sv tb/*.sv),)

$(STAMPS)/eco_layout.sha256: FORCE
	$(call stamp_recipe,eco/saturation.tcl $(LAYOUT_INPUTS),)

# Patched copy of the released sources
eco_src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(STAMPS)/eco_src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < eco/saturation.patch
	touch $@

# Synthesis of the patched RTL, the reference of the ECO's equivalence check
eco_synth: eco_src
	$(MAKE) --no-print-directory synth SYNTH_BUILD=$(ECO_SYNTH) STAMPS=$(ECO_STAMPS) RTL_FILES="$(ECO_RTL_FILES)"

# The change on the released routed and repaired database
# The released database enters as start.odb, and the ECO's result takes the repaired stage's name,
# so that the released checks read it as they read the released one.
eco_layout: $(ECO_RESULTS)/5_4_eco.odb

$(ECO_RESULTS)/5_4_eco.odb: $(RESULTS)/5_4_eco.odb $(STAMPS)/eco_layout.sha256
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS)
	cp -r $(FLOORPLAN) $(ECO_FLOW)/floorplan
	cp $(RESULTS)/5_4_eco.odb $(ECO_RESULTS)/start.odb
	cp $(RESULTS)/5_4_eco.sdc $(ECO_RESULTS)/start.sdc
	RELEASED_CHAINS=$(RESULTS)/scan_chains.txt $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/saturation.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco
	STAGE_DB=$@ $(LAYPNR) -threads $(THREADS) -exit flow/write_def.tcl

# GDS merge and the final DEF of the ECO
eco_final: $(ECO_FLOW)/final/radome_ical.gds

$(ECO_FLOW)/final/radome_ical.gds: $(ECO_RESULTS)/5_4_eco.odb
	cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/5_4_eco.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/5_4_eco.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_report do-6_final.sdc do-gds
	mkdir -p $(ECO_FLOW)/final
	cp $(ECO_RESULTS)/6_final.def $(ECO_FLOW)/final/radome_ical.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FLOW)/final/radome_ical.gds

# The project's own checks on the ECO layout
# Routed timing, stage table, router markers, port registers and clock report as for the released
# layout, scan shift through the new chain order, and the four-state bench on the patched RTL and
# on the ECO's netlist.
eco_checks: eco_final eco_synth
	$(ECO_ON_LAYOUT) stage_table eco_check port_spread clock_taps
	$(MAKE) --no-print-directory scan BUILD=$(ECO_BUILD) LAYOUT_BUILD=$(ECO_FLOW) SCAN_DEF=$(ECO_RESULTS)/5_4_eco.def
	$(MAKE) --no-print-directory xprop xprop_netlist XPROP_BUILD=$(ECO_BUILD)/xprop \
	  XPROP_RTL="$(abspath $(ECO_RTL_FILES))" XPROP_NETLIST=$(ECO_RESULTS)/6_final.v

# The ECO's netlist against the synthesized patched RTL, and that against the patched RTL
eco_equiv: eco_layout eco_synth
	$(MAKE) --no-print-directory -o $(ECO_RESULTS)/5_4_eco.odb equiv LAYOUT_BUILD=$(ECO_FLOW) \
	  SYNTH_BUILD=$(ECO_SYNTH) STAMPS=$(ECO_STAMPS) EQUIV_BUILD=$(ECO_BUILD)/eqcheck RTL_FILES="$(ECO_RTL_FILES)"

# Hand-off views of release 1.2, built from the ECO's database
eco_views: eco_final
	$(ECO_ON_LAYOUT) views views_check

# Views that differ from release 1.1's into eco/views; the abstract stays views/radome_ical.lef
eco_commit_views: eco_views
	mkdir -p eco/views
	cp $(foreach corner,$(VIEW_CORNERS),$(ECO_FLOW)/views/radome_ical_$(corner).lib) \
	  $(foreach mode,$(VIEW_MODES),$(ECO_FLOW)/views/radome_ical_$(mode).sdc) \
	  $(ECO_FLOW)/views/radome_ical_parasitics.txt $(ECO_FLOW)/timing/stage_table.txt eco/views/
	cmp views/radome_ical.lef $(ECO_FLOW)/views/radome_ical.lef

# Pictures of the ECO's placement, by unit and with the ECO's cells over the released ones
eco_picture: eco_final
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(ECO_FLOW)/final/radome_ical.def \
	  PICTURE=$(ECO_BUILD)/pictures/final.png
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(ECO_FLOW)/final/radome_ical.def \
	  PICTURE=$(ECO_BUILD)/pictures/eco_cells.png \
	  PICTURE_ARGS="--highlight $(ECO_FLOW)/reports/ihp-sg13g2/radome_ical/base/eco_cells.txt"
