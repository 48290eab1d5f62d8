# Hand-off netlist and constraints

# Read both corners of the layout and the routed design
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set views $::env(VIEWS)
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(STAGE_DB)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# Write the netlist with the supply pins of every cell and macro
if {$mode eq "func"} {
  write_verilog -include_pwr_gnd $views/radome_ical.v
  puts "views: wrote $views/radome_ical.v"
}

# Resolve the port budgets on the built tree
# The budgets name a register near the mean clock arrival, which the constraints find only on
# a built tree. The written file holds that register, so the top reads it with plain SDC commands.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 $views/radome_ical_$mode.sdc
puts "views: wrote $views/radome_ical_$mode.sdc"
