# Functional mode constraints

# clk
create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# s_axi_aclk
# The divider sits outside the block, so the divided clock is declared on its own port with clk as master.
create_generated_clock -name s_axi_aclk -source [get_ports clk] -divide_by 2 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.19 [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 0.05 [get_clocks s_axi_aclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# test_mode is tied low in operation; high, it bypasses the reset synchronizers for scan test.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in operation; the shift mode times the scan paths with it high.
set_case_analysis 0 [get_ports scan_en]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival s_axi_aclk]

# Samples in
set adc_in [get_ports {adc_data* adc_valid}]
set_input_delay {*}$clk_edge -max 2.5 $adc_in
set_input_delay {*}$clk_edge -min 0.0 $adc_in

# Corrected samples out
set cor_out [get_ports {cor_data* cor_valid}]
set_output_delay {*}$clk_edge -max 2.5 $cor_out
set_output_delay {*}$clk_edge -min 0.0 $cor_out

# Statistics link
set link_in [get_ports {lnk_tx_ready lnk_rx_data* lnk_rx_valid}]
set link_out [get_ports {lnk_tx_data* lnk_tx_valid lnk_rx_ready}]
set_input_delay {*}$clk_edge -max 3.1 $link_in
set_input_delay {*}$clk_edge -min 0.0 $link_in
set_output_delay {*}$clk_edge -max 3.1 $link_out
set_output_delay {*}$clk_edge -min 0.0 $link_out

# Shared reference pulse
set_input_delay {*}$clk_edge -max 2.8 [get_ports ref_pulse]
set_input_delay {*}$clk_edge -min 0.0 [get_ports ref_pulse]

# Register bus and interrupt
set axi_in [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                       s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                        s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set_input_delay {*}$axi_edge -max 5.6 $axi_in
set_input_delay {*}$axi_edge -min 0.0 $axi_in
set_output_delay {*}$axi_edge -max 5.6 $axi_out
set_output_delay {*}$axi_edge -min 0.0 $axi_out

# Scan and test ports
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$clk_edge -max 2.5 $test_in
set_input_delay {*}$clk_edge -min 0.0 $test_in
set_output_delay {*}$clk_edge -max 2.5 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports scan_out*]

# Straps
# The straps are tied on the board and never change while a clock runs. They are timed like any
# other port all the same, so that no register behind them is left without a constraint.
set straps [get_ports {strap_master strap_die*}]
set_input_delay {*}$clk_edge -max 2.5 $straps
set_input_delay {*}$clk_edge -min 0.0 $straps

# Resets
# Both resets assert asynchronously and release through a synchronizer, so the port paths are bounded
# for setup and carry no hold check. rst_n also reaches the test-mode bypass of the reset register in
# every lane along the strip, so its bound is one period.
set resets [get_ports {rst_n s_axi_aresetn}]
set_max_delay 6.25 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
