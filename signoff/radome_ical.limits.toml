# Radome-ICAL sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling, twice the 105,000-cell estimate
cells = 210000

[limits]
ir_drop_pct = 3

# TopMetal2 belongs to the chip grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

# register bus clock, clk divided by 2
[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.19]

# scan shift clock on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# samples in
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

# corrected samples out
[[timing.port]]
name = ["cor_*"]
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

# statistics link
[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

# shared-reference pulse
[[timing.port]]
name = ["ref_pulse"]
modes = ["func"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

# register bus and its interrupt, against s_axi_aclk
[[timing.port]]
name = ["s_axi_aw*", "s_axi_w*", "s_axi_b*", "s_axi_araddr*", "s_axi_arvalid", "s_axi_arready", "s_axi_r*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 10

# other timed ports in functional mode, such as straps and scan ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained throughput, 8 samples per 6.25 ns cycle
[[goal]]
figure = "bench_throughput_msps"
min = 1280

# input port to output port, identical on every lane
[[goal]]
figure = "bench_latency_cycles"
max = 10

# outline frozen with the RTL: die of 4248.96 x 861.84 um, core 4233.60 x 846.72 um at 62% start utilization
[[goal]]
figure = "die_area_um2"
min = 3661900
max = 3661950
