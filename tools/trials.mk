# Layout trials: the workload's port test and the layout tool's power estimate (runs K0 to K14)
# Outside the flow and CI. The trials' settings are in tools/trials/opt_trials.tcl.

TRIAL_BUILD ?= $(BUILD)/trials
WORKLOAD_VCD = $(TRIAL_BUILD)/workload_ports.vcd
TB_FILES = $(addprefix tb/,radome_tb_pkg.sv axil_master.sv link_port.sv die_emulator.sv \
  sample_driver.sv cor_checker.sv stats_ref.sv snapshot_ref.sv solver_ref.sv radome_tb.sv)

.PHONY: workload_vcd trial_eval

# The workload run of the bench on the RTL in Poppy, with the block's ports dumped
# Only exit 0 with the bench's PASS line passes.
workload_vcd:
	@mkdir -p $(TRIAL_BUILD)
	@printf '%s\n' $(XPROP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(XPROP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(addprefix $(CURDIR)/,$(RTL_FILES)) \
	  $(addprefix $(CURDIR)/,$(TB_FILES)) $(filter-out %udp.v %stdcell.v,$(XPROP_MODELS)) \
	  $(CURDIR)/tools/trials/workload_ports.sv > $(TRIAL_BUILD)/workload.f
	timeout 600 $(POPPY) sim -f $(TRIAL_BUILD)/workload.f --top radome_tb -I$(CURDIR)/tb -I$(CURDIR)/rtl \
	  -DFUNCTIONAL --seed 1 +test=workload +period_ns=6.25 +port_vcd=$(WORKLOAD_VCD) \
	  --threads 4 --build-threads 4 > $(TRIAL_BUILD)/workload.log 2>&1 \
	  || { tail -20 $(TRIAL_BUILD)/workload.log; exit 1; }
	grep -x "BENCH PASS" $(TRIAL_BUILD)/workload.log
	ls -l $(WORKLOAD_VCD)

# Cells and power estimate of the repaired database
trial_eval:
	@mkdir -p $(TRIAL_BUILD)
	grep -v '^set_driving_cell' $(RESULTS)/5_4_eco.sdc > $(TRIAL_BUILD)/eval.sdc
	STAGE_DB=$(RESULTS)/5_4_eco.odb STAGE_SDC=$(TRIAL_BUILD)/eval.sdc VCD=$(WORKLOAD_VCD) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -threads $(THREADS) -exit tools/trials/eval.tcl \
	  | tee $(TRIAL_BUILD)/eval.log
	grep -q "^trial eval: done" $(TRIAL_BUILD)/eval.log

# Tie cells shared along the SRAM pin edges, and what the resize step's repair does with them
TIE_GROUP ?= 2
TIE_SPAN ?= 6
.PHONY: tie_probe
tie_probe:
	@mkdir -p $(TRIAL_BUILD)
	STAGE_DB=$(RESULTS)/3_3_place_gp.odb STAGE_SDC=$(RESULTS)/2_floorplan.sdc TIE_GROUP=$(TIE_GROUP) \
	  TIE_SPAN=$(TIE_SPAN) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -threads $(THREADS) \
	  -exit tools/trials/tie_probe.tcl | tee $(TRIAL_BUILD)/tie_probe_$(TIE_GROUP)_$(TIE_SPAN).log
	grep -q "^tie probe: after repair_design" $(TRIAL_BUILD)/tie_probe_$(TIE_GROUP)_$(TIE_SPAN).log
