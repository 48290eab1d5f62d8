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
