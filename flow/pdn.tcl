# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The vertical TopMetal1 straps are the block's supply pins, since TopMetal2 belongs to the chip grid.
# floorplan.py sets their pitch and offset so that they cross both supplies of the upright SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $::env(GRID_STRAP_PITCH) \
  -offset $::env(GRID_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Flat SRAMs
# Their supply pins run upright on Metal4, so Metal5 straps cross them and reach TopMetal1.
define_pdn_grid -name sram_flat -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -orient {R0 MX} \
  -voltage_domains CORE -halo 6
add_pdn_stripe -grid sram_flat -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

# Upright SRAMs
# Turned by 90 degrees their Metal4 pins run east-west, across the TopMetal1 straps.
define_pdn_grid -name sram_upright -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -orient {R90 R270} \
  -voltage_domains CORE -halo 6
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
