# Radome-ICAL sign-off configuration

include = ["signoff/radome_ical.limits.toml", "signoff/radome_ical_base.toml"]
design = "design.json"

[files]
synth = "build/synth/radome_ical.v"
def = "build/flow/final/radome_ical.def"
gds = "build/flow/final/radome_ical.gds"

# Goals of releases 2.1 and 2.3: release 1.2's slack, release 2.0's power and cells within their
# margins, the outline kept
# The 2,961 spare cells are left out of the cell count. Their number is the plan's (specification,
# section Spare cells), and the spare check holds the layout to it.
[[goal]]
figure = "placed_cells_without_spares"
value = "placed_cells - 2961"
max = 115600

[[goal]]
figure = "power_mw"
max = 135.7

[[goal]]
figure = "setup_slack_ns"
min = 0.109

[[goal]]
figure = "hold_slack_ns"
min = 0.127

[[goal]]
figure = "die_area_um2"
max = 3661924

# Planted faults in the own checks
# The layout tool's checks run through make with the repaired database marked old (-o), so that make
# takes the copy's database as it is and rebuilds no stage.
[[fault]]
name = "stage_table_long_stage"
build = "python3 tests/faults/damage.py stage build/flow/timing/stages.rpt"
command = "python3 scripts/stage_table.py build/flow/timing/stages.rpt"
says = "every stage within 1.0 ns of it: fail"

[[fault]]
name = "utilization_crowded_lanes"
build = "python3 tests/faults/damage.py lanes build/flow/results/ihp-sg13g2/radome_ical/base/3_place.def"
command = "python3 scripts/utilization.py --def build/flow/results/ihp-sg13g2/radome_ical/base/3_place.def --start build/flow/results/ihp-sg13g2/radome_ical/base/2_floorplan.def"
says = "is over 70% at placement"
needs = ["build/flow/results/ihp-sg13g2/radome_ical/base/3_place.def", "build/flow/results/ihp-sg13g2/radome_ical/base/2_floorplan.def"]

[[fault]]
name = "floorplan_port_side"
build = "python3 tests/faults/damage.py pin build/flow/results/ihp-sg13g2/radome_ical/base/3_place.def --port cor_valid"
command = "python3 scripts/check_floorplan.py --def build/flow/results/ihp-sg13g2/radome_ical/base/3_place.def --config flow/config.mk"
says = "port cor_valid is on the south edge, not the north"
needs = ["build/flow/results/ihp-sg13g2/radome_ical/base/3_place.def"]

[[fault]]
name = "floorplan_sram_port_register"
build = "python3 tests/faults/damage.py sram build/flow/results/ihp-sg13g2/radome_ical/base/3_place.def --sram state_ram"
command = "python3 scripts/check_floorplan.py --def build/flow/results/ihp-sg13g2/radome_ical/base/3_place.def --config flow/config.mk"
says = "port registers of state_ram lie outside the 60 um strip along its south halo"
needs = ["build/flow/results/ihp-sg13g2/radome_ical/base/3_place.def"]

[[fault]]
name = "spares_lost_flop"
build = "python3 tests/faults/damage.py spares build/flow/final/radome_ical.def --group base_1_07"
command = "python3 scripts/check_spares.py --def build/flow/final/radome_ical.def --config flow/config.mk"
says = "group base_1_07 lacks spare_base_1_07_sdfrbpq_1_0"
needs = ["build/flow/final/radome_ical.def"]

[[fault]]
name = "floorplan_lost_spare_flop"
build = "python3 tests/faults/damage.py spares build/flow/results/ihp-sg13g2/radome_ical/base/3_place.def --group base_1_07"
command = "python3 scripts/check_floorplan.py --def build/flow/results/ihp-sg13g2/radome_ical/base/3_place.def --config flow/config.mk"
says = "group base_1_07 lacks spare_base_1_07_sdfrbpq_1_0"
needs = ["build/flow/results/ihp-sg13g2/radome_ical/base/3_place.def"]

[[fault]]
name = "feed_points_moved_strap"
build = "python3 tests/faults/damage.py strap build/flow/results/ihp-sg13g2/radome_ical/base/2_floorplan.def --net VDD"
command = "python3 scripts/power_sources.py --def build/flow/results/ihp-sg13g2/radome_ical/base/2_floorplan.def --toml signoff/radome_ical_base.toml"
says = "differ from the straps"
needs = ["build/flow/results/ihp-sg13g2/radome_ical/base/2_floorplan.def"]

[[fault]]
name = "placed_slack_stale_row"
build = "python3 tests/faults/damage.py slack build/flow/timing/place_slow.rpt --check hold --group clk --slack 0.015"
command = "python3 scripts/check_slack.py --report build/flow/timing/place_slow.rpt --pending signoff/pending --stage place"
says = "covers no negative slack, remove it"

[[fault]]
name = "routed_slack_hold"
build = "python3 tests/faults/damage.py slack build/flow/timing/eco_fast.rpt --check hold --group clk --slack -0.042"
command = "python3 scripts/check_slack.py --report build/flow/timing/eco_slow.rpt --report build/flow/timing/eco_fast.rpt --pending signoff/pending --stage route"
says = "is listed under no routed_hold row"

[[fault]]
patch = "tests/faults/awready_reset.patch"
command = "make xprop"
says = "xprop: s_axi_awready is unknown"

[[fault]]
patch = "tests/faults/stats_cap_overrun.patch"
command = "make stats_cap"
says = "FAIL stats_cap: "

[[fault]]
patch = "tests/faults/release_events.patch"
command = "make bench_sim BENCH_RUNS=test=reset_alone"
says = "BENCH FAIL reset_alone: SAT_STATUS reads 0x00000000"

[[fault]]
name = "scan_crossed_chains"
build = "python3 tests/faults/damage.py chains build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.def --chains build/flow/results/ihp-sg13g2/radome_ical/base/scan_chains.txt --pair 3 4"
command = "make scan SCAN_DEF=$PWD/build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.def"
says = "positions hold the wrong bit"
needs = ["build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.def"]
release = true

[[fault]]
name = "port_spread_late_clock"
build = "make -f Makefile -f tests/faults/faults.mk fault_delay_port_clock THREADS=4"
command = "make -o $PWD/build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb port_spread THREADS=4"
says = "registers farther than 0.3 ns from the mean"
needs = ["build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb"]
release = true

[[fault]]
name = "crossing_margins_short_chain"
build = "make -f Makefile -f tests/faults/faults.mk fault_short_aclk_chain THREADS=4"
command = "make -o $PWD/build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb crossing_margins THREADS=4"
says = "over the bound of 0.360 ns"
needs = ["build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb"]
release = true

[[fault]]
name = "control_clear_late_output"
build = "make -f Makefile -f tests/faults/faults.mk fault_late_control THREADS=4"
command = "make -o $PWD/build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb control_clear THREADS=4"
says = "control to clk setup misses by"
needs = ["build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb"]
release = true

[[fault]]
name = "control_clear_reset_pin"
build = "make -f Makefile -f tests/faults/faults.mk fault_control_reset_pin THREADS=4"
command = "make -o $PWD/build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb control_clear THREADS=4"
says = "not by a tie cell"
needs = ["build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb"]
release = true

[[fault]]
name = "crossing_clear_unheld_status"
build = "make -f Makefile -f tests/faults/faults.mk fault_unheld_status THREADS=4"
command = "make -o $PWD/build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb crossing_clear THREADS=4"
says = "axi_down alive end u_regs.irq_status_q[5]"
needs = ["build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb"]
release = true

[[fault]]
name = "clock_taps_overloaded_leaf"
build = "make -f Makefile -f tests/faults/faults.mk fault_weak_clock_leaf THREADS=4"
command = "make -o $PWD/build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb clock_taps THREADS=4"
says = "clock pins over 0.15 ns at typ"
needs = ["build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb"]
release = true

[[fault]]
name = "routed_database_unrouted_net"
build = "make -f Makefile -f tests/faults/faults.mk fault_cut_wire THREADS=4"
command = "make -o $PWD/build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb eco_check THREADS=4"
says = "irq has no wire"
needs = ["build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb"]
release = true

[[fault]]
name = "routed_database_unmarked_spare"
build = "make -f Makefile -f tests/faults/faults.mk fault_unmark_spare THREADS=4"
command = "make -o $PWD/build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb eco_check THREADS=4"
says = "spare_base_0_00_sdfrbpq_1_0 is not dont_touch"
needs = ["build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.odb"]
release = true

# Hand-off views, committed as built
[[rebuilt]]
committed = "views/radome_ical.lef"
built = "build/flow/views/radome_ical.lef"

[[rebuilt]]
committed = "views/radome_ical_*.lib"
built = "build/flow/views/radome_ical_*.lib"

[[rebuilt]]
committed = "views/radome_ical_*.sdc"
built = "build/flow/views/radome_ical_*.sdc"

# Parasitics of each corner's SPEF view, which is too large to commit, as sign-off's timing extracts them
[[rebuilt]]
committed = "views/radome_ical_parasitics.txt"
built = "build/flow/views/radome_ical_parasitics.txt"

# Spare list of the hand-off views, written by make spares
[[rebuilt]]
committed = "views/radome_ical_spares.txt"
built = "build/flow/views/radome_ical_spares.txt"

[[rebuilt]]
committed = "views/stage_table.txt"
built = "build/flow/timing/stage_table.txt"
