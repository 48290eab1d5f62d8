# Synthesis and layout recipes

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LAYPNR ?= /usr/local/bin/laypnr
THREADS ?= 8
BUILD ?= $(CURDIR)/build
SYNTH_BUILD ?= $(BUILD)/synth
LAYOUT_BUILD ?= $(BUILD)/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOORPLAN_OUTLINE ?=
SYNTH_FLOORPLAN ?=

NETLIST = $(SYNTH_BUILD)/radome_ical.v
RESULTS = $(LAYOUT_BUILD)/results/ihp-sg13g2/radome_ical/base
LOGS = $(LAYOUT_BUILD)/logs/ihp-sg13g2/radome_ical/base
REPORTS = $(LAYOUT_BUILD)/reports/ihp-sg13g2/radome_ical/base
FLOORPLAN = $(LAYOUT_BUILD)/floorplan

# The stock flow, on laypnr, from the gatesyn netlist
# With -o the flow takes the copied netlist and constraints as they are and never runs its own synthesis.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(LAYOUT_BUILD) LAYOUT_BUILD=$(LAYOUT_BUILD) SYNTH_NETLIST_FILES=$(NETLIST) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Content stamps
# A stamp is rewritten only when the digest of its inputs changes, so a stage is redone when the
# content of its inputs changes and not when their dates do, as in a fresh checkout.
STAMPS = $(BUILD)/stamps
LAYOUT_REPORTS = flow/report_%.tcl flow/check_route.tcl flow/write_%.tcl flow/clock_pad_routed.tcl flow/kit_vias.tcl flow/repair_hold_margins.tcl \
  flow/slack_eco.tcl
LAYOUT_INPUTS = flow/config.mk $(filter-out $(LAYOUT_REPORTS),$(wildcard flow/*.tcl)) constraints/func.sdc

define stamp_recipe
	@mkdir -p $(STAMPS)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(STAMPS)/synth.sha256: FORCE
	$(call stamp_recipe,tools/synth.tcl constraints/func.sdc design.json $(RTL_FILES),)

$(STAMPS)/floorplan.sha256: FORCE
	$(call stamp_recipe,flow/floorplan.py,outline $(FLOORPLAN_OUTLINE))

$(STAMPS)/layout.sha256: FORCE
	$(call stamp_recipe,$(LAYOUT_INPUTS),)

$(STAMPS)/eco.sha256: FORCE
	$(call stamp_recipe,tools/routed_repair.tcl flow/clock_pad_routed.tcl flow/kit_vias.tcl flow/repair_hold_margins.tcl \
	  flow/slack_eco.tcl scripts/stage_parasitics.sh scripts/extract_views.tcl scripts/corner_spef.py,)

FORCE:

.PHONY: FORCE synth floorplan place place_report cts cts_report grt route route_report route_check eco eco_report \
  eco_check port_spread clock_taps crossing_margins control_clear crossing_clear final clean_layout

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH_BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) SYNTH_FLOORPLAN=$(SYNTH_FLOORPLAN) \
	  gatesyn --run-record $(SYNTH_BUILD)/run.json tools/synth.tcl $(SYNTH_BUILD) $(RTL_FILES) \
	  > $(SYNTH_BUILD)/synth.log 2>&1 || (tail -30 $(SYNTH_BUILD)/synth.log; exit 1)
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_BUILD)/synth.log
	python3 tools/count_cells.py $(SYNTH_BUILD)/reports/cells.txt | tee $(SYNTH_BUILD)/reports/counts.txt

# Outline, macros and pins from the netlist
$(FLOORPLAN)/floorplan.mk: $(NETLIST) $(STAMPS)/floorplan.sha256
	python3 flow/floorplan.py --netlist $(NETLIST) --platform $(PLATFORM_DIR) --out $(FLOORPLAN) \
	  --outline "$(FLOORPLAN_OUTLINE)"

# Hand the netlist to the flow
# A new netlist or a change in the layout's settings, scripts or constraints starts the layout
# afresh, since the flow is told to take its copy as current.
$(RESULTS)/1_2_yosys.v: $(NETLIST) $(FLOORPLAN)/floorplan.mk $(STAMPS)/layout.sha256
	rm -rf $(RESULTS) $(LOGS) $(LAYOUT_BUILD)/reports $(LAYOUT_BUILD)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc

floorplan: $(RESULTS)/1_2_yosys.v
	$(ORFS) floorplan
	STAGE_DB=$(RESULTS)/2_floorplan.odb $(LAYPNR) -threads $(THREADS) -exit flow/write_def.tcl

place: floorplan
	$(ORFS) place
	STAGE_DB=$(RESULTS)/3_place.odb $(LAYPNR) -threads $(THREADS) -exit flow/write_def.tcl

# Placed timing at the slow corner
place_report: place
	STAGE_DB=$(RESULTS)/3_place.odb REPORTS=$(LAYOUT_BUILD)/timing PLATFORM_DIR=$(PLATFORM_DIR) \
	  PROJECT_ROOT=$(CURDIR) $(LAYPNR) -threads $(THREADS) -exit flow/report_place.tcl \
	  | tee $(LAYOUT_BUILD)/place_report.log

# Clock tree, with repair after it
cts: place
	$(ORFS) cts
	STAGE_DB=$(RESULTS)/4_cts.odb $(LAYPNR) -threads $(THREADS) -exit flow/write_def.tcl

cts_report: cts
	$(call stage_report,cts,4_cts.odb,slow)
	$(call stage_report,cts,4_cts.odb,fast)

# Global route, judged before the detailed route starts
grt: cts
	$(ORFS) grt

# Detailed route and fill cells
route: grt
	$(ORFS) route
	STAGE_DB=$(RESULTS)/5_route.odb $(LAYPNR) -threads $(THREADS) -exit flow/write_def.tcl

# Routed timing on extracted wires
route_report: route
	$(call kit_parasitics,5_route,route)
	$(call stage_report,route,5_route.odb,slow)
	$(call stage_report,route,5_route.odb,fast)

# Router markers and unrouted nets
route_check: route
	DRC_REPORT=$(REPORTS)/5_route_drc.rpt STAGE_DB=$(RESULTS)/5_route.odb \
	  $(LAYPNR) -threads $(THREADS) -exit flow/check_route.tcl

# Timing repair on the routed database
# laypnr's repair_routed_timing extracts, repairs, reroutes the touched nets and undoes rounds that
# leave router markers, so the stage is one command between removing and placing the fillers.
eco: $(RESULTS)/5_4_eco.odb

# The routed database, for the repair that reads it, from a clean build too
$(RESULTS)/5_route.odb: $(RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory route

# The routed repair writes 5_4_repair.odb, and the sizing ECO on its kit parasitics 5_4_eco.odb.
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco.sha256
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tools/routed_repair.tcl RUN_LOG_NAME_STEM=5_4_repair
	$(call kit_parasitics,5_4_repair,repair)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slack_eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  SLOW_SPEF=$(LAYOUT_BUILD)/timing/repair_slow.spef FAST_SPEF=$(LAYOUT_BUILD)/timing/repair_fast.spef
	STAGE_DB=$@ $(LAYPNR) -threads $(THREADS) -exit flow/write_def.tcl

# Timing and router markers after the repair
eco_report: eco
	$(call kit_parasitics,5_4_eco,eco)
	$(call stage_report,eco,5_4_eco.odb,slow)
	$(call stage_report,eco,5_4_eco.odb,fast)

eco_check: eco
	DRC_REPORT=$(REPORTS)/5_4_eco_drc.rpt STAGE_DB=$(RESULTS)/5_4_eco.odb \
	  $(LAYPNR) -threads $(THREADS) -exit flow/check_route.tcl

# Port registers against the mean clock arrival
port_spread: eco
	$(call kit_parasitics,5_4_eco,eco)
	STAGE_DB=$(RESULTS)/5_4_eco.odb PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(CURDIR) \
	  SLOW_SPEF=$(LAYOUT_BUILD)/timing/eco_slow.spef FAST_SPEF=$(LAYOUT_BUILD)/timing/eco_fast.spef \
	  REPORTS=$(LAYOUT_BUILD)/timing $(LAYPNR) -threads $(THREADS) -exit tools/port_spread.tcl \
	  | tee $(LAYOUT_BUILD)/port_spread.log

# Clock arrivals by slice or tap, crossing and port registers, and clock-pin slew at each corner
clock_taps: eco
	$(call kit_parasitics,5_4_eco,eco)
	$(foreach corner,slow typ fast,$(foreach mode,func shift,STAGE=eco STAGE_DB=$(RESULTS)/5_4_eco.odb \
	  CORNER=$(corner) MODE=$(mode) SPEF=$(LAYOUT_BUILD)/timing/eco_$(corner).spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(CURDIR) $(LAYPNR) -threads $(THREADS) -exit \
	  scripts/clock_taps.tcl > $(LAYOUT_BUILD)/clock_taps_$(corner)_$(mode).log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/clock_taps_$(corner)_$(mode).log; exit 1; }; \
	  grep "^clock taps:" $(LAYOUT_BUILD)/clock_taps_$(corner)_$(mode).log;))

# Margins of the paths between the two clocks and the distance of their register means, at each corner
crossing_margins: eco
	$(call kit_parasitics,5_4_eco,eco)
	$(foreach corner,slow typ fast,CORNER=$(corner) STAGE_DB=$(RESULTS)/5_4_eco.odb \
	  SPEF=$(LAYOUT_BUILD)/timing/eco_$(corner).spef PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(CURDIR) \
	  $(LAYPNR) -threads $(THREADS) -exit scripts/crossing_margins.tcl > $(LAYOUT_BUILD)/crossing_margins_$(corner).log 2>&1 \
	  || { grep "^crossing margins:\|Error" $(LAYOUT_BUILD)/crossing_margins_$(corner).log; exit 1; }; \
	  grep "^crossing margins:" $(LAYOUT_BUILD)/crossing_margins_$(corner).log;)

# Clear of CTRL and the steps from the bus reset's view, and from them to their readers, at each corner
control_clear: eco
	$(call kit_parasitics,5_4_eco,eco)
	$(foreach corner,slow typ fast,CORNER=$(corner) STAGE_DB=$(RESULTS)/5_4_eco.odb \
	  SPEF=$(LAYOUT_BUILD)/timing/eco_$(corner).spef PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(CURDIR) \
	  $(LAYPNR) -threads $(THREADS) -exit scripts/control_clear.tcl > $(LAYOUT_BUILD)/control_clear_$(corner).log 2>&1 \
	  || { grep "^control clear:\|Error" $(LAYOUT_BUILD)/control_clear_$(corner).log; exit 1; }; \
	  grep "^control clear:" $(LAYOUT_BUILD)/control_clear_$(corner).log;)

# Late clears of the crossing registers through cross_rst_n, at each corner
crossing_clear: eco
	$(call kit_parasitics,5_4_eco,eco)
	$(foreach corner,slow typ fast,CORNER=$(corner) STAGE_DB=$(RESULTS)/5_4_eco.odb \
	  SPEF=$(LAYOUT_BUILD)/timing/eco_$(corner).spef PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(CURDIR) \
	  $(LAYPNR) -threads $(THREADS) -exit scripts/crossing_clear.tcl > $(LAYOUT_BUILD)/crossing_clear_$(corner).log 2>&1 \
	  || { grep "^crossing clear:\|Error" $(LAYOUT_BUILD)/crossing_clear_$(corner).log; exit 1; }; \
	  grep "^crossing clear:" $(LAYOUT_BUILD)/crossing_clear_$(corner).log;)

# GDS merge and the final DEF for sign-off
# The flow's fill step would start again from 5_route.odb, so the repaired database takes its place.
final: eco
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) finish
	mkdir -p $(LAYOUT_BUILD)/final
	cp $(RESULTS)/6_final.def $(LAYOUT_BUILD)/final/radome_ical.def
	cp $(RESULTS)/6_final.gds $(LAYOUT_BUILD)/final/radome_ical.gds

# Kit parasitics of a routed stage at each corner, as sign-off extracts them
define kit_parasitics
	[ $(RESULTS)/$(1).def -nt $(RESULTS)/$(1).odb ] || \
	  STAGE_DB=$(RESULTS)/$(1).odb $(LAYPNR) -threads $(THREADS) -exit flow/write_def.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD=$(OPENROAD) THREADS=$(THREADS) bash scripts/stage_parasitics.sh \
	  $(RESULTS)/$(1).def $(LAYOUT_BUILD)/timing/$(2) $(foreach corner,$(VIEW_CORNERS),$(corner) $($(corner)_CAP_PF))
endef

# Timing of one stage at the slow corner
define stage_report
	STAGE=$(1) STAGE_DB=$(RESULTS)/$(2) CORNER=$(3) REPORTS=$(LAYOUT_BUILD)/timing \
	  SPEF=$(LAYOUT_BUILD)/timing/$(1)_$(3).spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(CURDIR) \
	  $(LAYPNR) -threads $(THREADS) -exit flow/report_stage.tcl | tee $(LAYOUT_BUILD)/$(1)_$(3)_report.log
endef

# Cells added after synthesis, by class and by the stage that added them, and the hold buffers'
# endpoints with their hold slack at each corner
RUN ?= commit $(shell git rev-parse --short HEAD 2>/dev/null)
CELL_STAGES = place:3_place cts:4_cts grt:5_1_grt route:5_route eco:5_4_eco
cell_classes: eco_report
	rm -rf $(LAYOUT_BUILD)/cells
	$(foreach entry,$(CELL_STAGES),STAGE=$(firstword $(subst :, ,$(entry))) \
	  STAGE_DB=$(RESULTS)/$(lastword $(subst :, ,$(entry))).odb OUT=$(LAYOUT_BUILD)/cells \
	  $(LAYPNR) -threads $(THREADS) -exit scripts/cell_list.tcl > $(LAYOUT_BUILD)/cells_$(firstword $(subst :, ,$(entry))).log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/cells_$(firstword $(subst :, ,$(entry))).log; exit 1; };)
	$(foreach corner,slow fast,STAGE=final STAGE_DB=$(RESULTS)/5_4_eco.odb OUT=$(LAYOUT_BUILD)/cells CORNER=$(corner) \
	  SPEF=$(LAYOUT_BUILD)/timing/eco_$(corner).spef PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(CURDIR) \
	  $(LAYPNR) -threads $(THREADS) -exit scripts/cell_list.tcl > $(LAYOUT_BUILD)/cells_final_$(corner).log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/cells_final_$(corner).log; exit 1; };)
	python3 scripts/cell_classes.py --dir $(LAYOUT_BUILD)/cells --run "$(RUN)" | tee $(LAYOUT_BUILD)/cell_classes.txt

clean_layout:
	rm -rf $(LAYOUT_BUILD)
include tools/eqcheck.mk

# Setup slack of each unit's registers on the repaired database, for the spare pitch
unit_slack: eco
	$(call kit_parasitics,5_4_eco,eco)
	STAGE_DB=$(RESULTS)/5_4_eco.odb SPEF=$(LAYOUT_BUILD)/timing/eco_slow.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  PROJECT_ROOT=$(CURDIR) $(LAYPNR) -threads $(THREADS) -exit scripts/unit_slack.tcl \
	  | tee $(LAYOUT_BUILD)/timing/unit_slack.txt
	grep -q "^u_solver.u_path" $(LAYOUT_BUILD)/timing/unit_slack.txt
