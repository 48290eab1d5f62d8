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
include tests/mutants/mutants.mk

.PHONY: all test cases model sim signoff early check docs clean checks slack_place utilization scan power_sources \
  picture spares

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

# Whole sign-off from a clean checkout to the GDS, with the own checks first
# Twelve cores leave three to the rest of the machine, so that runs repeat.
SIGNOFF_JOBS ?= 12
signoff: final views views_check stage_table picture power_sources spares check checks port_spread clock_taps \
  crossing_margins control_clear crossing_clear cell_classes equiv
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS)

docs:
	$(PYTHON) -m docutils doc/specification.rst $(BUILD)/doc/specification.html

clean:
	rm -rf $(BUILD)/*
