# Placed timing at the slow corner

# Read the slow views and the placed design
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(STAGE_DB)
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set reports $::env(REPORTS)
file mkdir $reports

# Summary
puts "placed timing at the slow corner, ideal clocks, derates and uncertainty of the SDC"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_wns -digits 3 > $reports/wns.txt
report_tns -digits 3 > $reports/tns.txt

# Worst slack of each path group, setup and hold, for the slack check
report_checks -path_delay min_max -group_path_count 1 -format end -digits 3 > $reports/place_slow.rpt

# Worst 20 paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/worst_paths.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3

# Worst 20 hold ends, before the clock tree and hold repair
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/worst_hold.rpt

# Worst path into each stage of the correction pipeline
set out [open $reports/stages.rpt w]
close $out
foreach register {dist_q psum_q tree_q cor_q} {
  set ends [get_pins -quiet "*u_correct.*${register}*/D"]
  if {![llength $ends]} {
    puts "no registers named $register"
    continue
  }
  report_checks -path_delay max -to $ends -format full -digits 3 >> $reports/stages.rpt
}
puts "wrote $reports"
