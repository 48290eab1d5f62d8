# Setup repair at placement

# Hold scan_en low again, as in operation
set_case_analysis 0 [get_ports scan_en]

# Bound the reset bypass for the repairs
source $::env(PROJECT_ROOT)/flow/reset_bypass.tcl

# Repair setup on placed wires with ideal clocks
# The flow otherwise repairs setup only once the tree is built, so weak drivers of long nets placed
# here (an a21oi_1 on 0.135 pF, 1.64 ns) reach the tree and the routed repair, which then pay for
# them in buffers. Legalization follows in detailed placement.
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -repair_tns $::env(TNS_END_PERCENT) -verbose
report_worst_slack -max -digits 3
report_tns -digits 3
