# Layout settings of radome_ical

# Design
export DESIGN_NAME = radome_ical
export DESIGN_NICKNAME = radome_ical
export PLATFORM = ihp-sg13g2
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export LAYOUT_BUILD ?= $(PROJECT_ROOT)/build/flow
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/radome_ical.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# SRAMs
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# floorplan.py writes the outline, the macro places and the pins into the build folder.
-include $(LAYOUT_BUILD)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(LAYOUT_BUILD)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(LAYOUT_BUILD)/floorplan/pins.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Scan swap, rows and power grid
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.70
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# The port registers of each flat SRAM are fenced during global placement in a strip along its
# pin edge (flow/place_regions.tcl). With PLACE_PORT_REGIONS at 0 they are moved into a strip
# of PLACE_PORT_STRIP um after global placement instead (run F8).
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_regions.tcl
export PLACE_PORT_REGIONS ?= 1
export PLACE_PORT_STRIP ?= 20
# Region plans for the lanes: none, columns, fold or array. Each plan lost to the free placement
# on wire, cells and placed slack (runs PL3 to PL5), so none is used.
export PLACE_REGIONS ?= none
export PLACE_REGION_BAND ?= 20
export PLACE_REGION_STATS ?= 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place_post.tcl
# Spare cells
# Groups of spare cells go in after scan stitching, on a uniform base of at most SPARE_PITCH um
# and at the registers of the units where fixes are likely (specification, section Spare cells).
# Every group holds SPARE_CELLS, their inputs tied low but for SPARE_TIE_HIGH_PINS, which join
# the group's tie-high cell.
# Cells of at most 200 um leave 95% of a uniform spread within 180.89 - (0.1 x 96.22 x 84.67)^0.5
# = 152 um of their centre, so the 95th percentile of the registers' distance is held to 160 um.
export SPARE_PITCH = 200
export SPARE_DISTANCE_P95 = 160
export SPARE_MACRO_HALO = 40
export SPARE_TIE_FANOUT = 8
export SPARE_CELLS = sg13g2_sdfrbpq_1 sg13g2_sdfbbp_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_nand2_1 \
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 \
  sg13g2_buf_4 sg13g2_dlygate4sd3_1 sg13g2_antennanp
export SPARE_TIE_HIGH_PINS = SET_B
# Kind of fix that each spare serves: a register bit, its next-state or enable logic and a data
# mux, an inverted or gated control term, a stronger driver, a hold delay, a diode and a constant
export SPARE_KINDS = register:sg13g2_sdfrbpq_1,sg13g2_sdfbbp_1 mux:sg13g2_mux2_1 \
  control:sg13g2_nand2_1,sg13g2_nor2_1,sg13g2_inv_2,sg13g2_a21oi_1,sg13g2_o21ai_1,sg13g2_xor2_1 \
  driver:sg13g2_buf_4 delay:sg13g2_dlygate4sd3_1 diode:sg13g2_antennanp constant:sg13g2_tielo,sg13g2_tiehi
SPARE_LANES = 0 1 2 3 4 5 6 7
export SPARE_UNITS = regs_axi:u_regs.*:s_axi_aclk regs_clk:u_regs.*:clk epoch:u_epoch.*:clk \
  link:u_link.*:clk link_fifo:u_link.u_fifo*:clk \
  solver_control:u_solver.u_sched*,u_solver.u_window*,u_solver.u_intake*:clk \
  snapshot:u_snapshot.*:clk \
  $(foreach lane,$(SPARE_LANES),lane$(lane)_stats:g_lane?$(lane)?.u_stats.*:clk \
    lane$(lane)_source_flag:g_lane?$(lane)?.u_correct.src_full_q*:clk \
    lane$(lane)_result_flag:g_lane?$(lane)?.u_correct.cor_full_q*:clk)
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/scan_enable_tree.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl

# Repair
# Time from a reset port to its first gates, for the test-mode bypass (flow/reset_bypass.tcl)
export RESET_BYPASS_DELAY = 4.5
# A margin on hold serves the SRAM inputs, whose extracted wires come out faster than the estimates,
# and costs a buffer on every scan hop and short data path that it covers. At 0.3 ns the tree's
# repair put 15,200 hold buffers into the block, 9,300 of them on scan hops (run R17); the routed
# repair's own hold margin, on extracted wires, takes over the rest.
export HOLD_SLACK_MARGIN = 0.1
# Buffer removal in timing repair undoes the buffering that the kit's fanout limit of 8 needs, and
# the repair after global route puts it back (1,574 fanout buffers there in run h10).
export SKIP_BUFFER_REMOVAL = 1
export TNS_END_PERCENT = 100

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most.
# The tree is built of buffers. Of inverters it needs two cells for each level that keeps the
# polarity, and at a distance of 100 um between cells, which the builder takes as 151 um, it was
# 29 to 41 cells deep across the strip with 5,763 cells. Buffers 250 um apart gave 2,982 cells
# and the same 86 ps of slew at the registers on the same placement (runs T1 to T9).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 250 -no_inverters
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl

# Repair after the tree
# The port budgets follow the built tree, so timing is repaired only once POST_CTS_TCL has read
# the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
# The scan chains are relinked along the clock tree before its repair, so that a hop's two clock
# paths part low in the tree, where the derates cost its hold little. A subtree whose leaves lie
# within this depth of its root, in ns at the fast corner, is ordered by place alone.
export SCAN_CLUSTER_DEPTH = 0.3
export TIMING_SDC = $(PROJECT_ROOT)/constraints/func.sdc
export SRAM_CLOCK_LEAD = 0.5
export SRAM_CLOCK_SLEW = 0.15
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
# s_axi_aclk gets buffers at its port until it meets clk less the offset (post_cts.tcl), one
# buffer delay at a step.
export CLOCK_PAD_BUFFER = sg13g2_buf_8
export CLOCK_PAD_STEP = 0.12
export CLOCK_PAD_OFFSET = 0.34
export CLOCK_PAD_INSET = 20

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/antenna.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed route and fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 0
# The router cures antennas of its own routes, so the flow's repair loop after it is left out.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Timing repair on the routed database
# The repair times nominal wires, and sign-off the slow corner on 1.12 times their capacitance and
# the fast one on 0.88. Without margins a 0.2 pF net missed the slew limit there by 0.05 ns and
# setup by 0.33 ns. Paths whose weak gates drive long nets read up to 0.57 ns slower at sign-off
# (a snapshot path at +0.50 ns in the repair, with 1.26 ns of slew on an a22oi_1, read -0.07 ns).
# At a limit of 1.0 ns a snapshot answer path still crossed the strip on buf_2 and inv_1 drivers of
# 0.15 to 0.33 pF (0.97 ns of slew in the repair, 1.04 ns and -0.050 ns of setup at sign-off, run
# R18), so the repair holds every net to 0.75 ns.
export ECO_SETUP_MARGIN = 0.5
# Hold is held to 0.15 ns on the nominal wires, which left 0.06 to 0.08 ns at the fast corner at a
# margin of 0.05 (runs h05 and h10). The SRAM clock pins and the paths between the clocks take
# more (flow/repair_hold_margins.tcl).
export ECO_HOLD_MARGIN = 0.15
export ECO_SRAM_HOLD_MARGIN = 0.11
export ECO_CROSSING_HOLD_MARGIN = 0.04
export ECO_PORT_HOLD_MARGIN = 0.06
export ECO_MAX_SLEW = 0.75
# The repair costs the wires near its target at 1.12 times their capacitance, as sign-off times the
# slow corner (tools/routed_repair.tcl).
export ECO_WIRE_SHARE = 0.012
# Percent of cell area that the repair may spend for one percent of the period
export ECO_AREA_PER_PERIOD = 20

# Sizing ECO on the kit's parasitics of the repaired database (flow/slack_eco.tcl)
# It sizes up cells of the worst path at the slow corner until setup reaches SLACK_ECO_SETUP, and
# takes no step that leaves hold at the fast corner under SLACK_ECO_HOLD.
export SLACK_ECO_SETUP = 0.15
export SLACK_ECO_HOLD = 0.135
