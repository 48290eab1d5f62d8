# Optimization settings of the layout trials K1 to K9 (runs/runs.rst, "K0 to K14")
# Not part of the flow. For those runs a worktree sourced this file from the hooks of the flow's
# steps: at the end of flow/scan_swap.tcl, after the first line of flow/place_regions.tcl,
# flow/scan_enable_tree.tcl, flow/post_cts.tcl and flow/global_route.tcl, and after load_design
# in tools/routed_repair.tcl. set_opt_config is kept in the database; the power test and the
# effort last one session, hence a source in every step. Each setting is off unless its
# variable is set in the environment of make.
if {[info exists ::env(OPT_SPEND_SLACK)] && $::env(OPT_SPEND_SLACK) ne ""} {
  set_opt_config -spend_slack $::env(OPT_SPEND_SLACK)
  puts "opt settings: spend_slack $::env(OPT_SPEND_SLACK)"
}
if {[info exists ::env(OPT_AREA_PER_POWER)] && $::env(OPT_AREA_PER_POWER) ne ""} {
  set_opt_config -area_per_power $::env(OPT_AREA_PER_POWER)
  puts "opt settings: area_per_power $::env(OPT_AREA_PER_POWER)"
}
# The power of the workload's port test, priced by placement and repairs; it lasts one session,
# so every step's hook sources this file.
if {[info exists ::env(POWER_TEST_VCD)] && $::env(POWER_TEST_VCD) ne ""} {
  set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope radome_tb/dut
  puts "opt settings: power test $::env(POWER_TEST_VCD)"
}
if {[info exists ::env(OPT_EFFORT)] && $::env(OPT_EFFORT) ne ""} {
  set_effort $::env(OPT_EFFORT)
  puts "opt settings: effort $::env(OPT_EFFORT)"
}
if {[info exists ::env(OPT_AREA_PER_PERIOD)] && $::env(OPT_AREA_PER_PERIOD) ne ""} {
  set_opt_config -area_per_period $::env(OPT_AREA_PER_PERIOD)
  puts "opt settings: area_per_period $::env(OPT_AREA_PER_PERIOD)"
}
if {[info exists ::env(OPT_EARLY_SLEW)] && $::env(OPT_EARLY_SLEW) ne ""} {
  set_max_transition $::env(OPT_EARLY_SLEW) [current_design]
  puts "opt settings: max transition $::env(OPT_EARLY_SLEW)"
}
