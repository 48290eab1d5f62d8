# Radome-ICAL release 2.2: the metal-only ECO on release 2.1's final layout

include = ["signoff/radome_ical.limits.toml", "signoff/radome_ical_base.toml"]
name = "radome_ical-eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/radome_ical.v"
def = "build/eco/flow/final/radome_ical.def"
gds = "build/eco/flow/final/radome_ical.gds"

# Release 2.1's base layers are made, and only Metal1 to Metal3 with Via1 and Via2 may change
# The check holds the layers that it lists unchanged, so the list names every layer above the plan's.
[frozen]
start = "build/flow/final/radome_ical.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.2 is a metal-only ECO on release 2.1's final layout, whose base layers are taken as made; the specification's section Metal-only ECO of release 2.2 gives the layers"

# Goals of release 2.2: nothing added, removed, moved or resized, release 2.1's slack, power and die
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 54 nets of the plan (32 bit terms, 16 ties, 4 branches of the set term, read data bit 8 and the ID
# read term) and the 33 released nets whose wires lay within 1 um of a new pin
[[goal]]
figure = "nets_rerouted"
max = 87

[[goal]]
figure = "setup_slack_ns"
min = 0.109

[[goal]]
figure = "hold_slack_ns"
min = 0.127

[[goal]]
figure = "power_mw"
max = 135.7

[[goal]]
figure = "die_area_um2"
max = 3661924

# Planted faults in the own checks on the ECO's layout
# The GDS compare must fail on one spare flop moved by a site, and the scan shift on two crossed
# chains of the ECO's DEF.
[[fault]]
name = "gds_compare_moved_spare"
build = "python3 tests/faults/damage.py move build/eco/flow/final/radome_ical.gds --instance spare_base_1_07_sdfrbpq_1_0"
command = "make gds_compare GDS_START=$PWD/build/flow/final/radome_ical.gds GDS_FINAL=$PWD/build/eco/flow/final/radome_ical.gds"
says = "instance spare_base_1_07_sdfrbpq_1_0 (sg13g2_sdfrbpq_1) moved from"
needs = ["build/flow/final/radome_ical.gds", "build/eco/flow/final/radome_ical.gds"]

[[fault]]
name = "eco_scan_crossed_chains"
build = "python3 tests/faults/damage.py chains build/eco/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.def --chains build/flow/results/ihp-sg13g2/radome_ical/base/scan_chains.txt --pair 11 12"
command = "make scan SCAN_BUILD=$PWD/build/eco/scan SCAN_DEF=$PWD/build/eco/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.def SCAN_CHAINS=$PWD/build/flow/results/ihp-sg13g2/radome_ical/base/scan_chains.txt"
says = "positions hold the wrong bit"
needs = ["build/eco/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.def", "build/flow/results/ihp-sg13g2/radome_ical/base/scan_chains.txt"]

# Release 2.2's patch with release 2.1's set term of SATURATION must fail the patched bench
[[fault]]
patch = "tests/faults/eco_old_set_term.patch"
command = "make eco_bench ECO_BENCH_RUNS=test=reset_length"
says = "BENCH FAIL reset_length: irq is 1"

# A free spare's input taken off its tie must fail the spare check on the ECO's DEF
[[fault]]
name = "spares_floating_free_input"
build = "python3 tests/faults/damage.py tie build/eco/flow/final/radome_ical.def --spare spare_base_3_03_nor2_1_6 --pin A"
command = "python3 scripts/check_spares.py --def build/eco/flow/final/radome_ical.def --config flow/config.mk"
says = "input A of spare_base_3_03_nor2_1_6 is on no net"
needs = ["build/eco/flow/final/radome_ical.def"]

# Hand-off views of release 2.2, committed as built from the ECO's database
# Pins and outline are kept, so the abstract must equal release 2.1's.
[[rebuilt]]
committed = "views/radome_ical.lef"
built = "build/eco/flow/views/radome_ical.lef"

[[rebuilt]]
committed = "eco/views/radome_ical_*.lib"
built = "build/eco/flow/views/radome_ical_*.lib"

[[rebuilt]]
committed = "eco/views/radome_ical_*.sdc"
built = "build/eco/flow/views/radome_ical_*.sdc"

[[rebuilt]]
committed = "eco/views/radome_ical_parasitics.txt"
built = "build/eco/flow/views/radome_ical_parasitics.txt"

[[rebuilt]]
committed = "eco/views/radome_ical_spares.txt"
built = "build/eco/flow/views/radome_ical_spares.txt"

[[rebuilt]]
committed = "eco/views/stage_table.txt"
built = "build/eco/flow/timing/stage_table.txt"
