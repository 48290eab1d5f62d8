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
FLOORPLAN = $(LAYOUT_BUILD)/floorplan

# The stock flow, on laypnr, from the gatesyn netlist
# With -o the flow takes the copied netlist and constraints as they are and never runs its own synthesis.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(LAYOUT_BUILD) LAYOUT_BUILD=$(LAYOUT_BUILD) SYNTH_NETLIST_FILES=$(NETLIST) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place place_report layout_defs clean_layout

# Synthesis
synth: $(NETLIST)

$(NETLIST): tools/synth.tcl constraints/func.sdc $(RTL_FILES)
	@mkdir -p $(SYNTH_BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) SYNTH_FLOORPLAN=$(SYNTH_FLOORPLAN) \
	  gatesyn --run-record $(SYNTH_BUILD)/run.json tools/synth.tcl $(SYNTH_BUILD) $(RTL_FILES) \
	  > $(SYNTH_BUILD)/synth.log 2>&1 || (tail -30 $(SYNTH_BUILD)/synth.log; exit 1)
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_BUILD)/synth.log
	python3 tools/count_cells.py $(SYNTH_BUILD)/reports/cells.txt | tee $(SYNTH_BUILD)/reports/counts.txt

# Outline, macros and pins from the netlist
$(FLOORPLAN)/floorplan.mk: $(NETLIST) flow/floorplan.py
	python3 flow/floorplan.py --netlist $(NETLIST) --platform $(PLATFORM_DIR) --out $(FLOORPLAN) \
	  --outline "$(FLOORPLAN_OUTLINE)"

# Hand the netlist to the flow
# A new netlist starts the layout afresh, since the flow is told to take its copy as current.
$(RESULTS)/1_2_yosys.v: $(NETLIST) constraints/func.sdc $(FLOORPLAN)/floorplan.mk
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

clean_layout:
	rm -rf $(LAYOUT_BUILD)
