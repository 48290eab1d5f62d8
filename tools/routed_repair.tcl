# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Read the committed constraints behind the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Give the SRAM inputs and the clock crossings more hold margin
source $::env(PROJECT_ROOT)/flow/repair_hold_margins.tcl

# Extract with the technology LEF's cut resistances, as sign-off does
source $::env(PROJECT_ROOT)/flow/kit_vias.tcl

# Time the routed database on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco: before the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3

# Take out the fillers so that hold cells find room
remove_fillers

# Size the s_axi_aclk chain on the extracted wires
source $::env(PROJECT_ROOT)/flow/clock_pad_routed.tcl

# Tighten the slew limit for this session
# The repair checks limits without the margin of repair_design, so the limit itself is lowered.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]

# Repair setup, hold and limits on extracted wires, routing and extracting again after each round
# The repair times nominal wires and sign-off times the slow corner on 1.12 times their capacitance
# and the fast one on 0.88, hence the margins of config.mk. A round that leaves router markers is
# taken back.
set drc_report $::env(REPORTS_DIR)/5_4_repair_drc.rpt
# At its default price of area the repair stopped at +0.26 ns on its own wires, which sign-off
# read as -0.07 ns on a snapshot path across the strip (RSZ-9933). The block has 40% of its
# cell area free, so area is priced lower.
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
# The repair's fill share, over 0.002, puts ten times the share on the wire capacitance near the
# target, so a share of 0.012 has it repair the late paths on 1.12 times their wire capacitance, as
# sign-off times the slow corner (run F9: a register-file path at +0.28 ns in the repair read
# +0.08 ns at sign-off).
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -fill_share $::env(ECO_WIRE_SHARE) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $drc_report]

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count the router markers that are left
detailed_route -check_only -output_drc $drc_report
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco: after the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_4_repair.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_repair.sdc
