# Radome-ICAL sign-off settings shared by the released layout and its ECO

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan chains are stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the RTL ties scan_out low"

# netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from s_axi_aclk flops to clk flops"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) and SLVERR (2'b10), so bit 0 of a response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so bits 1:0 of an address are ignored"

[decks]
extra_rules = false

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and releases through a two-stage reset_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so the tester drives every reset pin from the ports"

# Static drop, fed only where the chip's TopMetal2 straps cross the block's TopMetal1 straps
[power]
# Feed points, written by scripts/power_sources.py from the final DEF
sources.VDD = [["TopMetal1", 71.690, 100.0], ["TopMetal1", 71.690, 300.0], ["TopMetal1", 71.690, 500.0], ["TopMetal1", 71.690, 700.0], ["TopMetal1", 130.570, 100.0], ["TopMetal1", 130.570, 300.0], ["TopMetal1", 130.570, 500.0], ["TopMetal1", 130.570, 700.0], ["TopMetal1", 189.450, 100.0], ["TopMetal1", 189.450, 300.0], ["TopMetal1", 189.450, 500.0], ["TopMetal1", 189.450, 700.0], ["TopMetal1", 248.330, 100.0], ["TopMetal1", 248.330, 300.0], ["TopMetal1", 248.330, 500.0], ["TopMetal1", 248.330, 700.0], ["TopMetal1", 307.210, 100.0], ["TopMetal1", 307.210, 300.0], ["TopMetal1", 307.210, 500.0], ["TopMetal1", 307.210, 700.0], ["TopMetal1", 366.090, 100.0], ["TopMetal1", 366.090, 300.0], ["TopMetal1", 366.090, 500.0], ["TopMetal1", 366.090, 700.0], ["TopMetal1", 424.970, 100.0], ["TopMetal1", 424.970, 300.0], ["TopMetal1", 424.970, 500.0], ["TopMetal1", 424.970, 700.0], ["TopMetal1", 483.850, 100.0], ["TopMetal1", 483.850, 300.0], ["TopMetal1", 483.850, 500.0], ["TopMetal1", 483.850, 700.0], ["TopMetal1", 542.730, 100.0], ["TopMetal1", 542.730, 300.0], ["TopMetal1", 542.730, 500.0], ["TopMetal1", 542.730, 700.0], ["TopMetal1", 601.610, 100.0], ["TopMetal1", 601.610, 300.0], ["TopMetal1", 601.610, 500.0], ["TopMetal1", 601.610, 700.0], ["TopMetal1", 660.490, 100.0], ["TopMetal1", 660.490, 300.0], ["TopMetal1", 660.490, 500.0], ["TopMetal1", 660.490, 700.0], ["TopMetal1", 719.370, 100.0], ["TopMetal1", 719.370, 300.0], ["TopMetal1", 719.370, 500.0], ["TopMetal1", 719.370, 700.0], ["TopMetal1", 778.250, 100.0], ["TopMetal1", 778.250, 300.0], ["TopMetal1", 778.250, 500.0], ["TopMetal1", 778.250, 700.0], ["TopMetal1", 837.130, 100.0], ["TopMetal1", 837.130, 300.0], ["TopMetal1", 837.130, 500.0], ["TopMetal1", 837.130, 700.0], ["TopMetal1", 896.010, 100.0], ["TopMetal1", 896.010, 300.0], ["TopMetal1", 896.010, 500.0], ["TopMetal1", 896.010, 700.0], ["TopMetal1", 954.890, 100.0], ["TopMetal1", 954.890, 300.0], ["TopMetal1", 954.890, 500.0], ["TopMetal1", 954.890, 700.0], ["TopMetal1", 1013.770, 100.0], ["TopMetal1", 1013.770, 300.0], ["TopMetal1", 1013.770, 500.0], ["TopMetal1", 1013.770, 700.0], ["TopMetal1", 1072.650, 100.0], ["TopMetal1", 1072.650, 300.0], ["TopMetal1", 1072.650, 500.0], ["TopMetal1", 1072.650, 700.0], ["TopMetal1", 1131.530, 100.0], ["TopMetal1", 1131.530, 300.0], ["TopMetal1", 1131.530, 500.0], ["TopMetal1", 1131.530, 700.0], ["TopMetal1", 1190.410, 100.0], ["TopMetal1", 1190.410, 300.0], ["TopMetal1", 1190.410, 500.0], ["TopMetal1", 1190.410, 700.0], ["TopMetal1", 1249.290, 100.0], ["TopMetal1", 1249.290, 300.0], ["TopMetal1", 1249.290, 500.0], ["TopMetal1", 1249.290, 700.0], ["TopMetal1", 1308.170, 100.0], ["TopMetal1", 1308.170, 300.0], ["TopMetal1", 1308.170, 500.0], ["TopMetal1", 1308.170, 700.0], ["TopMetal1", 1367.050, 100.0], ["TopMetal1", 1367.050, 300.0], ["TopMetal1", 1367.050, 500.0], ["TopMetal1", 1367.050, 700.0], ["TopMetal1", 1425.930, 100.0], ["TopMetal1", 1425.930, 300.0], ["TopMetal1", 1425.930, 500.0], ["TopMetal1", 1425.930, 700.0], ["TopMetal1", 1484.810, 100.0], ["TopMetal1", 1484.810, 300.0], ["TopMetal1", 1484.810, 500.0], ["TopMetal1", 1484.810, 700.0], ["TopMetal1", 1543.690, 100.0], ["TopMetal1", 1543.690, 300.0], ["TopMetal1", 1543.690, 500.0], ["TopMetal1", 1543.690, 700.0], ["TopMetal1", 1602.570, 100.0], ["TopMetal1", 1602.570, 300.0], ["TopMetal1", 1602.570, 500.0], ["TopMetal1", 1602.570, 700.0], ["TopMetal1", 1661.450, 100.0], ["TopMetal1", 1661.450, 300.0], ["TopMetal1", 1661.450, 500.0], ["TopMetal1", 1661.450, 700.0], ["TopMetal1", 1720.330, 100.0], ["TopMetal1", 1720.330, 300.0], ["TopMetal1", 1720.330, 500.0], ["TopMetal1", 1720.330, 700.0], ["TopMetal1", 1779.210, 100.0], ["TopMetal1", 1779.210, 300.0], ["TopMetal1", 1779.210, 500.0], ["TopMetal1", 1779.210, 700.0], ["TopMetal1", 1838.090, 100.0], ["TopMetal1", 1838.090, 300.0], ["TopMetal1", 1838.090, 500.0], ["TopMetal1", 1838.090, 700.0], ["TopMetal1", 1896.970, 100.0], ["TopMetal1", 1896.970, 300.0], ["TopMetal1", 1896.970, 500.0], ["TopMetal1", 1896.970, 700.0], ["TopMetal1", 1955.850, 100.0], ["TopMetal1", 1955.850, 300.0], ["TopMetal1", 1955.850, 500.0], ["TopMetal1", 1955.850, 700.0], ["TopMetal1", 2014.730, 100.0], ["TopMetal1", 2014.730, 300.0], ["TopMetal1", 2014.730, 500.0], ["TopMetal1", 2014.730, 700.0], ["TopMetal1", 2073.610, 100.0], ["TopMetal1", 2073.610, 300.0], ["TopMetal1", 2073.610, 500.0], ["TopMetal1", 2073.610, 700.0], ["TopMetal1", 2132.490, 100.0], ["TopMetal1", 2132.490, 300.0], ["TopMetal1", 2132.490, 500.0], ["TopMetal1", 2132.490, 700.0], ["TopMetal1", 2191.370, 100.0], ["TopMetal1", 2191.370, 300.0], ["TopMetal1", 2191.370, 500.0], ["TopMetal1", 2191.370, 700.0], ["TopMetal1", 2250.250, 100.0], ["TopMetal1", 2250.250, 300.0], ["TopMetal1", 2250.250, 500.0], ["TopMetal1", 2250.250, 700.0], ["TopMetal1", 2309.130, 100.0], ["TopMetal1", 2309.130, 300.0], ["TopMetal1", 2309.130, 500.0], ["TopMetal1", 2309.130, 700.0], ["TopMetal1", 2368.010, 100.0], ["TopMetal1", 2368.010, 300.0], ["TopMetal1", 2368.010, 500.0], ["TopMetal1", 2368.010, 700.0], ["TopMetal1", 2426.890, 100.0], ["TopMetal1", 2426.890, 300.0], ["TopMetal1", 2426.890, 500.0], ["TopMetal1", 2426.890, 700.0], ["TopMetal1", 2485.770, 100.0], ["TopMetal1", 2485.770, 300.0], ["TopMetal1", 2485.770, 500.0], ["TopMetal1", 2485.770, 700.0], ["TopMetal1", 2544.650, 100.0], ["TopMetal1", 2544.650, 300.0], ["TopMetal1", 2544.650, 500.0], ["TopMetal1", 2544.650, 700.0], ["TopMetal1", 2603.530, 100.0], ["TopMetal1", 2603.530, 300.0], ["TopMetal1", 2603.530, 500.0], ["TopMetal1", 2603.530, 700.0], ["TopMetal1", 2662.410, 100.0], ["TopMetal1", 2662.410, 300.0], ["TopMetal1", 2662.410, 500.0], ["TopMetal1", 2662.410, 700.0], ["TopMetal1", 2721.290, 100.0], ["TopMetal1", 2721.290, 300.0], ["TopMetal1", 2721.290, 500.0], ["TopMetal1", 2721.290, 700.0], ["TopMetal1", 2780.170, 100.0], ["TopMetal1", 2780.170, 300.0], ["TopMetal1", 2780.170, 500.0], ["TopMetal1", 2780.170, 700.0], ["TopMetal1", 2839.050, 100.0], ["TopMetal1", 2839.050, 300.0], ["TopMetal1", 2839.050, 500.0], ["TopMetal1", 2839.050, 700.0], ["TopMetal1", 2897.930, 100.0], ["TopMetal1", 2897.930, 300.0], ["TopMetal1", 2897.930, 500.0], ["TopMetal1", 2897.930, 700.0], ["TopMetal1", 2956.810, 100.0], ["TopMetal1", 2956.810, 300.0], ["TopMetal1", 2956.810, 500.0], ["TopMetal1", 2956.810, 700.0], ["TopMetal1", 3015.690, 100.0], ["TopMetal1", 3015.690, 300.0], ["TopMetal1", 3015.690, 500.0], ["TopMetal1", 3015.690, 700.0], ["TopMetal1", 3074.570, 100.0], ["TopMetal1", 3074.570, 300.0], ["TopMetal1", 3074.570, 500.0], ["TopMetal1", 3074.570, 700.0], ["TopMetal1", 3133.450, 100.0], ["TopMetal1", 3133.450, 300.0], ["TopMetal1", 3133.450, 500.0], ["TopMetal1", 3133.450, 700.0], ["TopMetal1", 3192.330, 100.0], ["TopMetal1", 3192.330, 300.0], ["TopMetal1", 3192.330, 500.0], ["TopMetal1", 3192.330, 700.0], ["TopMetal1", 3251.210, 100.0], ["TopMetal1", 3251.210, 300.0], ["TopMetal1", 3251.210, 500.0], ["TopMetal1", 3251.210, 700.0], ["TopMetal1", 3310.090, 100.0], ["TopMetal1", 3310.090, 300.0], ["TopMetal1", 3310.090, 500.0], ["TopMetal1", 3310.090, 700.0], ["TopMetal1", 3368.970, 100.0], ["TopMetal1", 3368.970, 300.0], ["TopMetal1", 3368.970, 500.0], ["TopMetal1", 3368.970, 700.0], ["TopMetal1", 3427.850, 100.0], ["TopMetal1", 3427.850, 300.0], ["TopMetal1", 3427.850, 500.0], ["TopMetal1", 3427.850, 700.0], ["TopMetal1", 3486.730, 100.0], ["TopMetal1", 3486.730, 300.0], ["TopMetal1", 3486.730, 500.0], ["TopMetal1", 3486.730, 700.0], ["TopMetal1", 3545.610, 100.0], ["TopMetal1", 3545.610, 300.0], ["TopMetal1", 3545.610, 500.0], ["TopMetal1", 3545.610, 700.0], ["TopMetal1", 3604.490, 100.0], ["TopMetal1", 3604.490, 300.0], ["TopMetal1", 3604.490, 500.0], ["TopMetal1", 3604.490, 700.0], ["TopMetal1", 3663.370, 100.0], ["TopMetal1", 3663.370, 300.0], ["TopMetal1", 3663.370, 500.0], ["TopMetal1", 3663.370, 700.0], ["TopMetal1", 3722.250, 100.0], ["TopMetal1", 3722.250, 300.0], ["TopMetal1", 3722.250, 500.0], ["TopMetal1", 3722.250, 700.0], ["TopMetal1", 3781.130, 100.0], ["TopMetal1", 3781.130, 300.0], ["TopMetal1", 3781.130, 500.0], ["TopMetal1", 3781.130, 700.0], ["TopMetal1", 3840.010, 100.0], ["TopMetal1", 3840.010, 300.0], ["TopMetal1", 3840.010, 500.0], ["TopMetal1", 3840.010, 700.0], ["TopMetal1", 3898.890, 100.0], ["TopMetal1", 3898.890, 300.0], ["TopMetal1", 3898.890, 500.0], ["TopMetal1", 3898.890, 700.0], ["TopMetal1", 3957.770, 100.0], ["TopMetal1", 3957.770, 300.0], ["TopMetal1", 3957.770, 500.0], ["TopMetal1", 3957.770, 700.0], ["TopMetal1", 4016.650, 100.0], ["TopMetal1", 4016.650, 300.0], ["TopMetal1", 4016.650, 500.0], ["TopMetal1", 4016.650, 700.0], ["TopMetal1", 4075.530, 100.0], ["TopMetal1", 4075.530, 300.0], ["TopMetal1", 4075.530, 500.0], ["TopMetal1", 4075.530, 700.0], ["TopMetal1", 4134.410, 100.0], ["TopMetal1", 4134.410, 300.0], ["TopMetal1", 4134.410, 500.0], ["TopMetal1", 4134.410, 700.0], ["TopMetal1", 4193.290, 100.0], ["TopMetal1", 4193.290, 300.0], ["TopMetal1", 4193.290, 500.0], ["TopMetal1", 4193.290, 700.0]]
sources.VSS = [["TopMetal1", 42.250, 200.0], ["TopMetal1", 42.250, 400.0], ["TopMetal1", 42.250, 600.0], ["TopMetal1", 42.250, 800.0], ["TopMetal1", 101.130, 200.0], ["TopMetal1", 101.130, 400.0], ["TopMetal1", 101.130, 600.0], ["TopMetal1", 101.130, 800.0], ["TopMetal1", 160.010, 200.0], ["TopMetal1", 160.010, 400.0], ["TopMetal1", 160.010, 600.0], ["TopMetal1", 160.010, 800.0], ["TopMetal1", 218.890, 200.0], ["TopMetal1", 218.890, 400.0], ["TopMetal1", 218.890, 600.0], ["TopMetal1", 218.890, 800.0], ["TopMetal1", 277.770, 200.0], ["TopMetal1", 277.770, 400.0], ["TopMetal1", 277.770, 600.0], ["TopMetal1", 277.770, 800.0], ["TopMetal1", 336.650, 200.0], ["TopMetal1", 336.650, 400.0], ["TopMetal1", 336.650, 600.0], ["TopMetal1", 336.650, 800.0], ["TopMetal1", 395.530, 200.0], ["TopMetal1", 395.530, 400.0], ["TopMetal1", 395.530, 600.0], ["TopMetal1", 395.530, 800.0], ["TopMetal1", 454.410, 200.0], ["TopMetal1", 454.410, 400.0], ["TopMetal1", 454.410, 600.0], ["TopMetal1", 454.410, 800.0], ["TopMetal1", 513.290, 200.0], ["TopMetal1", 513.290, 400.0], ["TopMetal1", 513.290, 600.0], ["TopMetal1", 513.290, 800.0], ["TopMetal1", 572.170, 200.0], ["TopMetal1", 572.170, 400.0], ["TopMetal1", 572.170, 600.0], ["TopMetal1", 572.170, 800.0], ["TopMetal1", 631.050, 200.0], ["TopMetal1", 631.050, 400.0], ["TopMetal1", 631.050, 600.0], ["TopMetal1", 631.050, 800.0], ["TopMetal1", 689.930, 200.0], ["TopMetal1", 689.930, 400.0], ["TopMetal1", 689.930, 600.0], ["TopMetal1", 689.930, 800.0], ["TopMetal1", 748.810, 200.0], ["TopMetal1", 748.810, 400.0], ["TopMetal1", 748.810, 600.0], ["TopMetal1", 748.810, 800.0], ["TopMetal1", 807.690, 200.0], ["TopMetal1", 807.690, 400.0], ["TopMetal1", 807.690, 600.0], ["TopMetal1", 807.690, 800.0], ["TopMetal1", 866.570, 200.0], ["TopMetal1", 866.570, 400.0], ["TopMetal1", 866.570, 600.0], ["TopMetal1", 866.570, 800.0], ["TopMetal1", 888.560, 400.0], ["TopMetal1", 925.450, 200.0], ["TopMetal1", 925.450, 400.0], ["TopMetal1", 925.450, 600.0], ["TopMetal1", 925.450, 800.0], ["TopMetal1", 984.330, 200.0], ["TopMetal1", 984.330, 400.0], ["TopMetal1", 984.330, 600.0], ["TopMetal1", 984.330, 800.0], ["TopMetal1", 1043.210, 200.0], ["TopMetal1", 1043.210, 400.0], ["TopMetal1", 1043.210, 600.0], ["TopMetal1", 1043.210, 800.0], ["TopMetal1", 1102.090, 200.0], ["TopMetal1", 1102.090, 400.0], ["TopMetal1", 1102.090, 600.0], ["TopMetal1", 1102.090, 800.0], ["TopMetal1", 1160.970, 200.0], ["TopMetal1", 1160.970, 400.0], ["TopMetal1", 1160.970, 600.0], ["TopMetal1", 1160.970, 800.0], ["TopMetal1", 1219.850, 200.0], ["TopMetal1", 1219.850, 400.0], ["TopMetal1", 1219.850, 600.0], ["TopMetal1", 1219.850, 800.0], ["TopMetal1", 1278.730, 200.0], ["TopMetal1", 1278.730, 400.0], ["TopMetal1", 1278.730, 600.0], ["TopMetal1", 1278.730, 800.0], ["TopMetal1", 1337.610, 200.0], ["TopMetal1", 1337.610, 400.0], ["TopMetal1", 1337.610, 600.0], ["TopMetal1", 1337.610, 800.0], ["TopMetal1", 1396.490, 200.0], ["TopMetal1", 1396.490, 400.0], ["TopMetal1", 1396.490, 600.0], ["TopMetal1", 1396.490, 800.0], ["TopMetal1", 1455.370, 200.0], ["TopMetal1", 1455.370, 400.0], ["TopMetal1", 1455.370, 600.0], ["TopMetal1", 1455.370, 800.0], ["TopMetal1", 1514.250, 200.0], ["TopMetal1", 1514.250, 400.0], ["TopMetal1", 1514.250, 600.0], ["TopMetal1", 1514.250, 800.0], ["TopMetal1", 1573.130, 200.0], ["TopMetal1", 1573.130, 400.0], ["TopMetal1", 1573.130, 600.0], ["TopMetal1", 1573.130, 800.0], ["TopMetal1", 1632.010, 200.0], ["TopMetal1", 1632.010, 400.0], ["TopMetal1", 1632.010, 600.0], ["TopMetal1", 1632.010, 800.0], ["TopMetal1", 1690.890, 200.0], ["TopMetal1", 1690.890, 400.0], ["TopMetal1", 1690.890, 600.0], ["TopMetal1", 1690.890, 800.0], ["TopMetal1", 1749.770, 200.0], ["TopMetal1", 1749.770, 400.0], ["TopMetal1", 1749.770, 600.0], ["TopMetal1", 1749.770, 800.0], ["TopMetal1", 1808.650, 200.0], ["TopMetal1", 1808.650, 400.0], ["TopMetal1", 1808.650, 600.0], ["TopMetal1", 1808.650, 800.0], ["TopMetal1", 1867.530, 200.0], ["TopMetal1", 1867.530, 400.0], ["TopMetal1", 1867.530, 600.0], ["TopMetal1", 1867.530, 800.0], ["TopMetal1", 1926.410, 200.0], ["TopMetal1", 1926.410, 400.0], ["TopMetal1", 1926.410, 600.0], ["TopMetal1", 1926.410, 800.0], ["TopMetal1", 1985.290, 200.0], ["TopMetal1", 1985.290, 400.0], ["TopMetal1", 1985.290, 600.0], ["TopMetal1", 1985.290, 800.0], ["TopMetal1", 2044.170, 200.0], ["TopMetal1", 2044.170, 400.0], ["TopMetal1", 2044.170, 600.0], ["TopMetal1", 2044.170, 800.0], ["TopMetal1", 2103.050, 200.0], ["TopMetal1", 2103.050, 400.0], ["TopMetal1", 2103.050, 600.0], ["TopMetal1", 2103.050, 800.0], ["TopMetal1", 2161.930, 200.0], ["TopMetal1", 2161.930, 400.0], ["TopMetal1", 2161.930, 600.0], ["TopMetal1", 2161.930, 800.0], ["TopMetal1", 2220.810, 200.0], ["TopMetal1", 2220.810, 400.0], ["TopMetal1", 2220.810, 600.0], ["TopMetal1", 2220.810, 800.0], ["TopMetal1", 2279.690, 200.0], ["TopMetal1", 2279.690, 400.0], ["TopMetal1", 2279.690, 600.0], ["TopMetal1", 2279.690, 800.0], ["TopMetal1", 2338.570, 200.0], ["TopMetal1", 2338.570, 400.0], ["TopMetal1", 2338.570, 600.0], ["TopMetal1", 2338.570, 800.0], ["TopMetal1", 2397.450, 200.0], ["TopMetal1", 2397.450, 400.0], ["TopMetal1", 2397.450, 600.0], ["TopMetal1", 2397.450, 800.0], ["TopMetal1", 2456.330, 200.0], ["TopMetal1", 2456.330, 400.0], ["TopMetal1", 2456.330, 600.0], ["TopMetal1", 2456.330, 800.0], ["TopMetal1", 2515.210, 200.0], ["TopMetal1", 2515.210, 400.0], ["TopMetal1", 2515.210, 600.0], ["TopMetal1", 2515.210, 800.0], ["TopMetal1", 2574.090, 200.0], ["TopMetal1", 2574.090, 400.0], ["TopMetal1", 2574.090, 600.0], ["TopMetal1", 2574.090, 800.0], ["TopMetal1", 2632.970, 200.0], ["TopMetal1", 2632.970, 400.0], ["TopMetal1", 2632.970, 600.0], ["TopMetal1", 2632.970, 800.0], ["TopMetal1", 2691.850, 200.0], ["TopMetal1", 2691.850, 400.0], ["TopMetal1", 2691.850, 600.0], ["TopMetal1", 2691.850, 800.0], ["TopMetal1", 2750.730, 200.0], ["TopMetal1", 2750.730, 400.0], ["TopMetal1", 2750.730, 600.0], ["TopMetal1", 2750.730, 800.0], ["TopMetal1", 2809.610, 200.0], ["TopMetal1", 2809.610, 400.0], ["TopMetal1", 2809.610, 600.0], ["TopMetal1", 2809.610, 800.0], ["TopMetal1", 2868.490, 200.0], ["TopMetal1", 2868.490, 400.0], ["TopMetal1", 2868.490, 600.0], ["TopMetal1", 2868.490, 800.0], ["TopMetal1", 2927.370, 200.0], ["TopMetal1", 2927.370, 400.0], ["TopMetal1", 2927.370, 600.0], ["TopMetal1", 2927.370, 800.0], ["TopMetal1", 2986.250, 200.0], ["TopMetal1", 2986.250, 400.0], ["TopMetal1", 2986.250, 600.0], ["TopMetal1", 2986.250, 800.0], ["TopMetal1", 3045.130, 200.0], ["TopMetal1", 3045.130, 400.0], ["TopMetal1", 3045.130, 600.0], ["TopMetal1", 3045.130, 800.0], ["TopMetal1", 3104.010, 200.0], ["TopMetal1", 3104.010, 400.0], ["TopMetal1", 3104.010, 600.0], ["TopMetal1", 3104.010, 800.0], ["TopMetal1", 3162.890, 200.0], ["TopMetal1", 3162.890, 400.0], ["TopMetal1", 3162.890, 600.0], ["TopMetal1", 3162.890, 800.0], ["TopMetal1", 3221.770, 200.0], ["TopMetal1", 3221.770, 400.0], ["TopMetal1", 3221.770, 600.0], ["TopMetal1", 3221.770, 800.0], ["TopMetal1", 3280.650, 200.0], ["TopMetal1", 3280.650, 400.0], ["TopMetal1", 3280.650, 600.0], ["TopMetal1", 3280.650, 800.0], ["TopMetal1", 3339.530, 200.0], ["TopMetal1", 3339.530, 400.0], ["TopMetal1", 3339.530, 600.0], ["TopMetal1", 3339.530, 800.0], ["TopMetal1", 3398.410, 200.0], ["TopMetal1", 3398.410, 400.0], ["TopMetal1", 3398.410, 600.0], ["TopMetal1", 3398.410, 800.0], ["TopMetal1", 3457.290, 200.0], ["TopMetal1", 3457.290, 400.0], ["TopMetal1", 3457.290, 600.0], ["TopMetal1", 3457.290, 800.0], ["TopMetal1", 3516.170, 200.0], ["TopMetal1", 3516.170, 400.0], ["TopMetal1", 3516.170, 600.0], ["TopMetal1", 3516.170, 800.0], ["TopMetal1", 3575.050, 200.0], ["TopMetal1", 3575.050, 400.0], ["TopMetal1", 3575.050, 600.0], ["TopMetal1", 3575.050, 800.0], ["TopMetal1", 3633.930, 200.0], ["TopMetal1", 3633.930, 400.0], ["TopMetal1", 3633.930, 600.0], ["TopMetal1", 3633.930, 800.0], ["TopMetal1", 3692.810, 200.0], ["TopMetal1", 3692.810, 400.0], ["TopMetal1", 3692.810, 600.0], ["TopMetal1", 3692.810, 800.0], ["TopMetal1", 3751.690, 200.0], ["TopMetal1", 3751.690, 400.0], ["TopMetal1", 3751.690, 600.0], ["TopMetal1", 3751.690, 800.0], ["TopMetal1", 3810.570, 200.0], ["TopMetal1", 3810.570, 400.0], ["TopMetal1", 3810.570, 600.0], ["TopMetal1", 3810.570, 800.0], ["TopMetal1", 3869.450, 200.0], ["TopMetal1", 3869.450, 400.0], ["TopMetal1", 3869.450, 600.0], ["TopMetal1", 3869.450, 800.0], ["TopMetal1", 3928.330, 200.0], ["TopMetal1", 3928.330, 400.0], ["TopMetal1", 3928.330, 600.0], ["TopMetal1", 3928.330, 800.0], ["TopMetal1", 3987.210, 200.0], ["TopMetal1", 3987.210, 400.0], ["TopMetal1", 3987.210, 600.0], ["TopMetal1", 3987.210, 800.0], ["TopMetal1", 4046.090, 200.0], ["TopMetal1", 4046.090, 400.0], ["TopMetal1", 4046.090, 600.0], ["TopMetal1", 4046.090, 800.0], ["TopMetal1", 4104.970, 200.0], ["TopMetal1", 4104.970, 400.0], ["TopMetal1", 4104.970, 600.0], ["TopMetal1", 4104.970, 800.0], ["TopMetal1", 4163.850, 200.0], ["TopMetal1", 4163.850, 400.0], ["TopMetal1", 4163.850, 600.0], ["TopMetal1", 4163.850, 800.0], ["TopMetal1", 4222.730, 200.0], ["TopMetal1", 4222.730, 400.0], ["TopMetal1", 4222.730, 600.0], ["TopMetal1", 4222.730, 800.0]]
# End of feed points
