# Radome-ICAL build

BUILD ?= $(CURDIR)/build
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/radome_ical.toml

# Keep a report's exit status where its output goes through tee
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

# Core outline, width and height in um, frozen at RTL freeze (specification, section Floorplan)
FLOORPLAN_OUTLINE ?= 4233.60 846.72

include tools/flow.mk
include tools/views.mk
include tools/xprop.mk
include tools/scan.mk
include tools/units.mk
include tools/trials.mk
include tools/eco.mk
include tests/mutants/mutants.mk

.PHONY: all test cases model sim signoff early check docs clean checks slack_place utilization scan power_sources \
  picture spares gds_compare

all: place

# Checks that every landing runs
test:
	bash scripts/test.sh

# Test vectors from the model
cases:
	$(PYTHON) model/cases.py --out tests/cases

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi BUILD=$(BUILD)/murphi

# Testbench runs on the RTL
sim:
	$(SIGNOFF) run $(CONFIG) --only design,bench --out $(BUILD)/signoff/bench

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_place.def

# Floorplan and scan targets on the placed design
check: place
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk

# Placed slack against the pending list
slack_place: place_report
	$(PYTHON) scripts/check_slack.py --report $(LAYOUT_BUILD)/timing/place_slow.rpt \
	  --pending signoff/pending --stage place

# Core and region utilization at placement
utilization: place
	$(PYTHON) scripts/utilization.py --def $(RESULTS)/3_place.def --start $(RESULTS)/2_floorplan.def

# Scan shift through the stitched chains
SCAN_DEF ?= $(RESULTS)/4_cts.def
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
SCAN_BUILD ?= $(BUILD)/scan
SCAN_THREADS ?= 4
scan:
	$(PYTHON) scripts/scan_shift.py --chains $(SCAN_CHAINS) --def $(SCAN_DEF) --build $(SCAN_BUILD) \
	  --threads $(SCAN_THREADS) --simulator "$(SCAN_SIMULATOR)" --models $(SCAN_MODELS)

# Worst path into each stage of the correction pipeline on every lane, routed and repaired, slow corner
stage_table: eco_report
	python3 scripts/stage_table.py $(LAYOUT_BUILD)/timing/stages_eco_slow.rpt \
	  | grep -v '^stage_table: reading' > $(LAYOUT_BUILD)/timing/stage_table.txt
	cat $(LAYOUT_BUILD)/timing/stage_table.txt

checks: xprop slack_place utilization scan

# Feed points of the drop analysis against the final straps
power_sources: final
	$(PYTHON) scripts/power_sources.py --def $(LAYOUT_BUILD)/final/radome_ical.def --toml signoff/radome_ical_base.toml

# Spare cells of the final layout against the plan
spares: final
	@mkdir -p $(LAYOUT_BUILD)/views
	$(PYTHON) scripts/check_spares.py --def $(LAYOUT_BUILD)/final/radome_ical.def --config flow/config.mk \
	  --list $(LAYOUT_BUILD)/views/radome_ical_spares.txt

# Placement picture by unit, of the final layout or of another DEF
PICTURE_DEF ?= $(LAYOUT_BUILD)/final/radome_ical.def
PICTURE ?= $(BUILD)/pictures/final.png
PICTURE_ARGS ?=
PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
picture: $(PICTURE_DEF)
	@mkdir -p $(dir $(PICTURE))
	$(PYTHON) flow/picture.py --def $(PICTURE_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) --out $(PICTURE) $(PICTURE_ARGS)

# Picture of the metal-only ECO over its placement, in its region and over the whole die
# The window holds the four used groups and every new or rerouted wire, which span 616 to 928 um
# in x and 500 to 774 um in y.
ECO_PICTURE_WINDOW ?= 600 490 950 790
ECO_PICTURE_ARGS = --def $(ECO_FLOW)/final/radome_ical.def $(addprefix --lef ,$(PICTURE_LEFS)) \
  --used $(ECO_REPORTS)/eco_spares.txt --wires $(ECO_REPORTS)/eco_nets.txt
eco_picture: eco_final
	@mkdir -p $(ECO_BUILD)/pictures
	$(PYTHON) flow/picture.py $(ECO_PICTURE_ARGS) --window $(ECO_PICTURE_WINDOW) \
	  --out $(ECO_BUILD)/pictures/radome_ical_metal_eco.png
	$(PYTHON) flow/picture.py $(ECO_PICTURE_ARGS) --out $(ECO_BUILD)/pictures/radome_ical_metal_eco_die.png

# GDS of the metal-only ECO against release 2.1's, with the plan's layers free to change
# These are the layers below the ECO's frozen table, which lists the layers that stay as released.
# Metal1 may change in its shapes, as via enclosures inside the pins, but not as a mask.
GDS_START ?= $(BUILD)/flow/final/radome_ical.gds
GDS_FINAL ?= $(BUILD)/eco/flow/final/radome_ical.gds
GDS_LAYERS ?= Metal1 Via1 Metal2 Via2 Metal3
GDS_MASKS ?= Via1 Metal2 Via2 Metal3
gds_compare:
	$(PYTHON) scripts/compare_gds.py --start $(GDS_START) --final $(GDS_FINAL) --allow $(GDS_LAYERS) \
	  --technology $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt \
	  --masks $(GDS_MASKS)

# Whole sign-off of both releases from a clean checkout to the GDS, with the own checks first
# Release 2.1's layout is signed off on its own configuration, then release 2.2's metal-only ECO on
# its own. Twelve cores leave three to the rest of the machine, so that runs repeat.
ECO_CONFIG = signoff/radome_ical_eco.toml
SIGNOFF_JOBS ?= 12
signoff: final views views_check stage_table picture power_sources spares check checks port_spread clock_taps \
  crossing_margins cell_classes equiv eco_views eco_checks eco_equiv eco_picture gds_compare
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS)

docs:
	$(PYTHON) -m docutils doc/specification.rst $(BUILD)/doc/specification.html

clean:
	rm -rf $(BUILD)/*
