# Equivalence of the routed netlist with the RTL

EQUIV_BUILD = $(BUILD)/eqcheck
EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equiv equiv_inputs equiv_synth equiv_route

# The check refuses inputs in its own folder and paths through a link, so each job runs in the real
# path of its own folder with its inputs in in/. The RTL is proved against the synthesized netlist,
# and that netlist register by register against the repaired one. Scan is compared in functional
# mode: scan_en and test_mode are held low, scan_out leaves every design, and the lockup latches,
# which only the chains read, leave the repaired netlist.
equiv: equiv_synth equiv_route

# Reference of the RTL and the synthesized netlist without its scan outputs
equiv_inputs: $(NETLIST)
	rm -rf $(EQUIV_BUILD)/synth
	mkdir -p $(EQUIV_BUILD)/synth/in
	cp $(EQUIV_LIBS) $(EQUIV_BUILD)/synth/in/
	cp -r $(SYNTH_BUILD)/stages $(EQUIV_BUILD)/synth/in/stages
	gatesyn ref --top radome_ical $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --ignore-assertions \
	  --remove-port scan_out --findings $(EQUIV_BUILD)/synth/in/findings.txt \
	  -o $(EQUIV_BUILD)/synth/in/ref.v $(RTL_FILES) > $(EQUIV_BUILD)/synth/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_BUILD)/synth/ref.log; exit 1)
	python3 tools/remove_ports.py $(NETLIST) $(EQUIV_BUILD)/synth/in/synth.v --top radome_ical --port scan_out

equiv_synth: equiv_inputs
	cp tools/eqcheck_synth.yaml $(EQUIV_BUILD)/synth/job.yaml
	$(call eqcheck_job,$(EQUIV_BUILD)/synth)

equiv_route: $(RESULTS)/5_4_eco.odb equiv_inputs
	rm -rf $(EQUIV_BUILD)/route
	mkdir -p $(EQUIV_BUILD)/route/in
	cp $(EQUIV_LIBS) $(EQUIV_BUILD)/synth/in/ref.v.boxes $(EQUIV_BUILD)/synth/in/synth.v $(EQUIV_BUILD)/route/in/
	STAGE_DB=$(RESULTS)/5_4_eco.odb NETLIST=$(EQUIV_BUILD)/route/route_full.v \
	  $(LAYPNR) -threads $(THREADS) -exit flow/write_netlist.tcl > $(EQUIV_BUILD)/route/netlist.log 2>&1
	python3 tools/remove_ports.py $(EQUIV_BUILD)/route/route_full.v $(EQUIV_BUILD)/route/route_ports.v \
	  --top radome_ical --port scan_out
	python3 tools/remove_lockups.py $(EQUIV_BUILD)/route/route_ports.v $(EQUIV_BUILD)/route/in/route.v
	cp tools/eqcheck_route.yaml $(EQUIV_BUILD)/route/job.yaml
	$(call eqcheck_job,$(EQUIV_BUILD)/route)

# One job in its folder; only exit 0 passes
define eqcheck_job
	echo "threads: $(THREADS)" >> $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -25 run.log; echo "equiv: eqcheck in $(notdir $(1)) exit $$status"; exit $$status
endef
