# Radome-ICAL release 1.2: the functional ECO on the released layout

include = ["signoff/radome_ical.limits.toml", "signoff/radome_ical_base.toml"]
name = "radome_ical-eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/radome_ical.v"
def = "build/eco/flow/final/radome_ical.def"
gds = "build/eco/flow/final/radome_ical.gds"

# The released routed and repaired layout is the start, and its pins, outline and placement stay
[frozen]
start = "build/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.def"
keep = ["pins", "outline", "placement"]
reason = "release 1.2 is a functional ECO on the routed database of release 1.1, handed over to chip integration"

# ECO plan, specification section Functional ECO of release 1.2
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

# Hand-off views of release 1.2, committed as built from the ECO's database
# Pins and outline are kept, so the abstract must equal the LEF of release 1.1.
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
committed = "eco/views/stage_table.txt"
built = "build/eco/flow/timing/stage_table.txt"

# Planted fault in the own checks on the ECO's layout
# Two neighbouring chains swapped in the ECO's DEF must fail the scan shift check on the new order.
[[fault]]
name = "eco_scan_crossed_chains"
build = "python3 tests/faults/damage.py chains build/eco/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.def --chains build/eco/flow/results/ihp-sg13g2/radome_ical/base/scan_chains.txt --pair 11 12"
command = "make scan BUILD=$PWD/build/eco LAYOUT_BUILD=$PWD/build/eco/flow SCAN_DEF=$PWD/build/eco/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.def"
says = "positions hold the wrong bit"
needs = ["build/eco/flow/results/ihp-sg13g2/radome_ical/base/5_4_eco.def", "build/eco/flow/results/ihp-sg13g2/radome_ical/base/scan_chains.txt"]
