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

# Buffer the reset ports' nets again
# The setup repair threads the reset ports' nets through chains of buffers, some of them back to
# back, and cannot shorten a chain that it has built. In run Z0 rst_n reached the last lane's
# bypass in 4.94 ns at placement, over RESET_BYPASS_DELAY, the chain stayed to the routed repair,
# and that repair stopped at it with 15 endpoints unrepaired. Taking every buffer off the reset
# trees and repairing slew, load and fanout once more gave 3.38 ns.
set reset_buffers {}
set queue [get_nets -of_objects [get_ports {rst_n s_axi_aresetn}]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^sg13g2_buf_\d+$} [get_property $cell ref_name]]} {
      lappend reset_buffers [get_full_name $cell]
      lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}
puts "reset buffers: [llength $reset_buffers] on the reset ports' nets"
if {[llength $reset_buffers]} {
  remove_buffers {*}$reset_buffers
}
estimate_parasitics -placement
repair_design
report_checks -from [get_ports {rst_n s_axi_aresetn}] -path_delay max -format end -digits 3
report_worst_slack -max -digits 3
