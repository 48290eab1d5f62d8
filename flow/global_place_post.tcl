# After global placement

source $::env(PROJECT_ROOT)/flow/regions.tcl
remove_regions
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
