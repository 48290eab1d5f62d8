# Cells and the layout tool's power estimate of a repaired database, for the layout trials
# Reads STAGE_DB with its constraints (STAGE_SDC, without set_driving_cell, which names the slow
# library), extracts at the typical corner with the platform's rules, plays the workload's port
# test (VCD) and prints the cells without fillers and the power by group.
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $platform/lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(STAGE_DB)
set cells 0
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} { incr fillers } else { incr cells }
}
puts "trial eval: cells $cells without $fillers fillers"
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_power_profile -input_vcd $::env(VCD) -scope radome_tb/dut
report_power
puts "trial eval: done"
