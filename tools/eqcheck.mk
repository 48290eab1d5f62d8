# Equivalence of the routed netlist with the RTL

EQUIV_BUILD = $(BUILD)/eqcheck
EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equiv

# The check refuses inputs in its own folder and paths through a link, so it runs in the real
# folder with its inputs in in/. Scan is compared in functional mode: scan_en is held low and
# scan_out leaves both designs.
equiv: $(RESULTS)/5_route.odb
	rm -rf $(EQUIV_BUILD)
	mkdir -p $(EQUIV_BUILD)/in
	cp $(EQUIV_LIBS) $(EQUIV_BUILD)/in/
	cp -r $(SYNTH_BUILD)/stages $(EQUIV_BUILD)/in/stages
	gatesyn ref --top radome_ical $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --ignore-assertions \
	  --remove-port scan_out --findings $(EQUIV_BUILD)/in/findings.txt -o $(EQUIV_BUILD)/in/ref.v \
	  $(RTL_FILES) > $(EQUIV_BUILD)/ref.log 2>&1 || (tail -20 $(EQUIV_BUILD)/ref.log; exit 1)
	STAGE_DB=$(RESULTS)/5_route.odb NETLIST=$(EQUIV_BUILD)/route_full.v \
	  $(LAYPNR) -threads $(THREADS) -exit flow/write_netlist.tcl > $(EQUIV_BUILD)/netlist.log 2>&1
	python3 tools/remove_ports.py $(EQUIV_BUILD)/route_full.v $(EQUIV_BUILD)/in/route.v \
	  --top radome_ical --port scan_out
	cp tools/eqcheck_route.yaml $(EQUIV_BUILD)/job.yaml
	cd $$(realpath $(EQUIV_BUILD)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -25 run.log; echo "equiv: eqcheck exit $$status"; exit $$status
