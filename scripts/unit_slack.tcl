# Setup slack of each unit's registers

# Read the slow corner and the routed design
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Report the spread of slack at each unit's register inputs
set units {
  u_regs.u_access* u_regs.u_cross* u_regs.* u_epoch.* u_link.* u_link.u_fifo*
  u_solver.u_sched* u_solver.u_window* u_solver.u_intake* g_lane?*?.u_stats.* g_lane?*?.u_correct.*full_q*
  g_lane?*?.u_correct.* u_sign_corr.* u_snapshot.* u_solver.u_dist* u_solver.u_mac* u_solver.u_path*
}
puts [format "%-30s %9s %7s %8s %8s %8s %9s" unit registers timed worst 5th median "under 1.0"]
foreach unit $units {
  set pins [get_pins -quiet $unit/D]
  if {![llength $pins]} { error "unit slack: no registers match $unit" }
  set slacks {}
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend slacks [get_property $path slack]
  }
  set slacks [lsort -real $slacks]
  set count [llength $slacks]
  if {!$count} { error "unit slack: no timed path ends at $unit" }
  set under 0
  foreach slack $slacks { if {$slack < 1.0} { incr under } }
  puts [format "%-30s %9d %7d %8.3f %8.3f %8.3f %9d" $unit [llength $pins] $count [lindex $slacks 0] \
    [lindex $slacks [expr {int($count * 0.05)}]] [lindex $slacks [expr {$count / 2}]] $under]
}
