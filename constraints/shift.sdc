# Scan shift mode constraints

# Tester clock
# The tester drives its 25 MHz shift clock on both clock ports in phase.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name s_axi_aclk -period 40.0 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.19 [get_clocks {clk s_axi_aclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk s_axi_aclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan controls
# The tester holds scan_en high for the whole shift, which selects the scan data of every flop.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high during test, so the reset pins reach every flop around the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival s_axi_aclk]

# Ports of the clk domain
set clk_in [get_ports {adc_data* adc_valid lnk_tx_ready lnk_rx_data* lnk_rx_valid ref_pulse
                       scan_en test_mode scan_in*}]
set clk_out [get_ports {cor_data* cor_valid lnk_tx_data* lnk_tx_valid lnk_rx_ready scan_out*}]
set_input_delay {*}$clk_edge -max 10.0 $clk_in
set_input_delay {*}$clk_edge -min 0.0 $clk_in
set_output_delay {*}$clk_edge -max 10.0 $clk_out
set_output_delay {*}$clk_edge -min 0.0 $clk_out

# Ports of the register bus
set axi_in [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                       s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                        s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set_input_delay {*}$axi_edge -max 10.0 $axi_in
set_input_delay {*}$axi_edge -min 0.0 $axi_in
set_output_delay {*}$axi_edge -max 10.0 $axi_out
set_output_delay {*}$axi_edge -min 0.0 $axi_out

# Straps
# The straps are tied on the board and never change while a clock runs. They are timed like any
# other port all the same, so that no register behind them is left without a constraint.
set straps [get_ports {strap_master strap_die*}]
set_input_delay {*}$clk_edge -max 10.0 $straps
set_input_delay {*}$clk_edge -min 0.0 $straps

# Resets
# The tester holds both resets high through the shift. With test_mode high they reach the flops
# directly, so the port paths are bounded for setup and carry no hold check.
set resets [get_ports {rst_n s_axi_aresetn}]
set_max_delay 10.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
