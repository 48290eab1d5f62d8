# Reset budget of the test-mode bypass

# Bound the reset ports' paths to their first gates
# In shift mode the resets reach every flop through the synchronizers' test-mode bypass within
# 10 ns, and the functional constraints hold test_mode low, so no repair of the flow times that
# path. In run N2 a chain of 25 repair buffers took rst_n 5.57 ns to its bypass, and the reset
# tree behind it 4.55 ns more, so shift mode missed recovery by 0.498 ns. The repairs get
# RESET_BYPASS_DELAY from each reset port to the first gates that it reaches instead, which
# leaves the tree 5.5 ns less the flops' recovery time of 0.37 ns.
set reset_pins {}
set queue [get_nets -of_objects [get_ports {rst_n s_axi_aresetn}]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [get_property $cell ref_name]]} {
      lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend reset_pins $pin
    }
  }
}
if {![llength $reset_pins]} { error "reset bypass: no gates behind the reset ports" }
set_max_delay $::env(RESET_BYPASS_DELAY) -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}] \
  -to $reset_pins
puts [format "reset bypass: %d pins behind the reset ports within %.2f ns" [llength $reset_pins] \
  $::env(RESET_BYPASS_DELAY)]
