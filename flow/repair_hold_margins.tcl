# Hold margins of the routed repair where sign-off reads less

# Widen the hold uncertainty at the SRAM clock pins and between the clocks
# The repair holds hold to its margin on nominal wires, and sign-off times the fast corner on
# 0.88 times their capacitance. Where long data nets meet the SRAMs' hold times of about 0.4 ns,
# and on the paths from clk to s_axi_aclk, whose chain now meets clk's mean, the repair's
# 0.15 ns left 0.07 to 0.12 ns at sign-off (runs F9 and F10). These pins and paths alone get the
# extra margin; raising the margin everywhere to 0.18 ns cost 3,100 hold buffers (run F10).
set hold [expr {0.05 + $::env(ECO_SRAM_HOLD_MARGIN)}]
set pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
if {![llength $pins]} { error "hold margins: no SRAM clock pins" }
set_clock_uncertainty -hold $hold $pins
puts [format "hold margins: %d SRAM clock pins at %.3f ns of hold uncertainty" [llength $pins] $hold]
set hold [expr {0.05 + $::env(ECO_CROSSING_HOLD_MARGIN)}]
set_clock_uncertainty -hold $hold -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -hold $hold -from [get_clocks s_axi_aclk] -to [get_clocks clk]
puts [format "hold margins: %.3f ns between clk and s_axi_aclk" $hold]

# Widen it at the registers behind the data inputs
# The input ports' short paths into their registers (adc_data into in_q, s_axi_wdata into w_data)
# read 0.05 to 0.06 ns less hold at sign-off's fast corner than the repair's 0.15 ns, at 0.094 to
# 0.118 ns in run N1. Their clock pins alone get the extra margin.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
set pins {}
foreach end [find_timing_paths -from $inputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  if {![$end is_check]} continue
  set cell [[$end pin] instance]
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
    if {$pin ni $pins} { lappend pins $pin }
  }
}
if {![llength $pins]} { error "hold margins: no registers behind the data inputs" }

# Add the scan lockup latches, whose hop read 0.124 ns at the fast corner in run N2
set latches [get_pins -quiet -of_objects [get_cells scan_lockup_*] -filter "is_clock == 1"]
if {![llength $latches]} { error "hold margins: no scan lockup latches" }
lappend pins {*}$latches
set hold [expr {0.05 + $::env(ECO_PORT_HOLD_MARGIN)}]
set_clock_uncertainty -hold $hold $pins
puts [format "hold margins: %d clock pins behind the data inputs and of the lockup latches at %.3f ns of hold uncertainty" [llength $pins] $hold]
