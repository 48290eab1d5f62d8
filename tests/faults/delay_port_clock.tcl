# Late clock at a port register

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
follow_edits

# Find the register behind irq
set registers [get_fanin -to [get_ports irq] -startpoints_only -only_cells]
set register [lindex [lsort [lmap cell $registers { get_full_name $cell }]] 0]
if {$register eq ""} { error "fault: no register drives irq" }
puts "fault: irq comes from $register"

# Put a delay cell in front of its clock pin and route it
set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $register/CLK] \
  -buffer_name fault_clock_delay -net_name fault_clock_late]
follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]
global_route -end_incremental
set_dont_touch $delay
report_clock_latency -clock s_axi_aclk -include_internal_latency -digits 3
write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "fault: planted a delay cell on the clock pin of $register"
