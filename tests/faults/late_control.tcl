# Late output of a control register

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the register of CTRL or the steps with the least setup margin into the clk domain
set block [ord::get_db_block]
set clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GATE] ne "NULL"} continue
  foreach pattern {u_regs.u_ctrl_low.* u_regs.u_ctrl_irq.* u_regs.g_step*} {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend clocks [get_pins [$inst getName]/CLK]
    }
  }
}
if {![llength $clocks]} { error "fault: no register of CTRL or the steps" }
set worst [lindex [find_timing_paths -from $clocks -to [get_clocks clk] -path_delay max] 0]
set register [get_full_name [get_cells -of_objects [get_property $worst startpoint]]]
puts [format "fault: %s has %+.3f ns into the clk domain" $register [get_property $worst slack]]

# Put delay cells behind its output until that path misses by 0.2 ns
global_route -start_incremental
remove_fillers
set count 0
while {[get_property $worst slack] > -0.2} {
  if {$count == 12} { error "fault: 12 delay cells behind $register still leave it in time" }
  set output [get_nets -of_objects [get_pins $register/Q]]
  set loads [get_pins -of_objects $output -filter "direction == input"]
  incr count
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads \
    -buffer_name fault_control_delay_$count -net_name fault_control_late_$count
  detailed_placement
  estimate_parasitics -placement
  set worst [lindex [find_timing_paths -from [get_pins $register/CLK] -to [get_clocks clk] -path_delay max] 0]
}
puts [format "fault: %d delay cells leave %s at %+.3f ns" $count $register [get_property $worst slack]]

# Route the new nets
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "fault: planted $count delay cells behind the output of $register"
