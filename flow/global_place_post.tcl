# After global placement

source $::env(PROJECT_ROOT)/flow/regions.tcl
remove_regions
if {!$::env(PLACE_PORT_REGIONS)} { move_sram_port_registers $::env(PLACE_PORT_STRIP) }
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/spares.tcl
