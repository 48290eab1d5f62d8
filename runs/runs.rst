====
Runs
====

Every run of synthesis and layout that decided something is listed here, failed ones too.
Timing is at the slow corner (1.08 V, 125 C) with the SDC's derates and uncertainty, and
with ideal clocks before the clock tree. A record of each run follows the table. The
figures come from the reports named in each record.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 9 9 9 9 8 16

   * - Run
     - What
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, area
   * - R01
     - first synthesis, link and epoch units stubbed
     - synthesis
     - -1.03 (estimate)
     - -200.4
     - not run
     - not run
     - not run
     - 85,356 cells, 1.808 mm2
   * - R02
     - R01 placed
     - placement
     - -0.682
     - -10.75
     - not run
     - not run
     - not run
     - 64.8% core
   * - R03
     - reset register in each lane
     - placement
     - -0.573
     - -6.11
     - not run
     - not run
     - not run
     - 64.9% core
   * - R04
     - whole RTL, first synthesis
     - placement
     - -0.874
     - -26.53
     - not run
     - not run
     - not run
     - 92,727 cells, 66% core
   * - R05
     - TAPS trial at 5, 7 and 9
     - synthesis
     - met (estimate)
     - 0
     - not run
     - not run
     - not run
     - 79,208 / 93,359 / 108,258 cells
   * - R06
     - straps registered, link timing fixed
     - placement
     - -0.422
     - -1.057
     - -0.623 (before repair)
     - not run
     - not run
     - 106,061 placed cells, 65.2% core
   * - R07
     - clock tree, global and detailed route, first pass
     - detailed route
     - +0.683
     - 0
     - -0.019 (slow), -0.001 (fast)
     - 5 tracks on 5 edges
     - 0
     - 2.453 mm2 cells, 70% core
   * - R08
     - carry split into S4, snapshot answer mux at the macros, reset register per lane unit
     - placement
     - -1.302
     - -65.23
     - not run
     - not run
     - not run
     - 92,428 cells
   * - R09
     - reset register per unit, lane statistics input stage, scan_en held low in func
     - placement
     - +0.039 (met)
     - 0
     - not run
     - not run
     - not run
     - synthesis not counted
   * - R10
     - routed timing on extracted wires, routed repair stage
     - routed repair
     - -0.102 (sign-off)
     - -0.15
     - +0.245 (fast)
     - 41 tracks, none short
     - 0
     - 124,958 placed cells, 72% core
   * - R11
     - address copy for the register file's read mux; whole sign-off
     - routed repair
     - -0.134 (sign-off)
     - -0.75
     - met
     - 28 tracks, none short
     - 0
     - 93,235 synthesized cells
   * - R12
     - window read in a lane stage and a reply stage (RTL freeze, commit ``24c05c0``)
     - routed repair
     - -0.072 (sign-off)
     - -0.07
     - +0.067 (fast)
     - 17 tracks, none short
     - 0
     - 92,717 synthesized cells, 64.3% core placed
   * - R13
     - routed repair at 1.0 ns of slew
     - routed repair
     - +0.068 (sign-off)
     - 0
     - +0.067 (fast)
     - 17 tracks, none short
     - 0
     - 2.581 mm2 cells, 72% core
   * - R14
     - the plan's clock trunk to 16 taps (``CLOCK_TRUNK = 1``) against the builder's tree
     - global route
     - -0.274 (trunk), met (builder)
     - -0.407 (trunk)
     - +0.215 (trunk, fast)
     - not judged
     - not run
     - 74% core (trunk), 72% (builder)
   * - R15
     - ``s_axi_aclk`` held to ``clk`` on the builder's tree
     - routed repair
     - +0.100 (sign-off)
     - 0
     - +0.108 (fast)
     - 17 tracks, none short
     - 0
     - 72% core
   * - R16
     - whole sign-off of the R15 layout, with the bench's samples random again
     - sign-off
     - +0.100 (sign-off)
     - 0
     - +0.108 (fast)
     - 17 tracks, none short
     - 0
     - 92,717 synthesized cells, 2.017 mm2
   * - R17
     - whole sign-off of the same layout after the bench's new checks
     - sign-off
     - +0.100 (sign-off)
     - 0
     - +0.108 (fast)
     - 17 tracks, none short
     - 0
     - 92,717 synthesized cells, 2.017 mm2
   * - h05
     - hold margin 0.05 ns after the tree, setup repair at placement, new RTL (defined reads)
     - eco
     - +0.371
     - 0
     - +0.057 (fast)
     - 0
     - 0
     - 113,810 cells, 1.836 mm2
   * - h10
     - as h05 with a hold margin of 0.1 ns
     - eco
     - +0.376
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 113,692 cells, 1.837 mm2
   * - a2
     - h10 with buffer removal off, routed hold margin 0.15 ns, s_axi_aclk padded on arrival
       means less 0.34 ns, no trunk
     - eco
     - -0.015
     - -0.015
     - +0.140 (fast)
     - 0
     - 0
     - not classed
   * - R18
     - a2 with the SRAM clock's branch buffer sized up; whole sign-off
     - sign-off
     - -0.050 (sign-off)
     - -0.050
     - met
     - 0
     - 0
     - 117,958 cells, 1.872 mm2
   * - R19
     - R18 with the routed repair holding nets to 0.75 ns of slew; whole sign-off
     - sign-off
     - +0.113 (sign-off)
     - 0
     - +0.126 (fast)
     - 0
     - 0
     - 118,466 cells, 1.878 mm2
   * - R20
     - R19's layout with the bench that catches mutant 97 and runs in half the time; whole
       sign-off
     - sign-off
     - +0.113 (sign-off)
     - 0
     - +0.126 (fast)
     - 0
     - 0
     - 118,466 cells, 1.878 mm2
   * - REL1.0
     - release run of R19's layout (``--release``), 32 checks, 12 of 12 faults
     - sign-off
     - +0.113 (sign-off)
     - 0
     - +0.126 (fast)
     - 0
     - 0
     - 118,466 cells, 1.878 mm2
   * - B1
     - bench check alone on commit ``c7b238d``, idle machine: twelve runs in 22.6 s
     - bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - not counted
   * - REL1.1
     - release run of R19's layout with R20's bench (``--release``), 32 checks, 12 of 12 faults
     - sign-off
     - +0.113 (sign-off)
     - 0
     - +0.126 (fast)
     - 0
     - 0
     - 118,466 cells, 1.878 mm2
   * - D1
     - DRC with the kit's extra rules on R19's GDS: 862 rules, no marker, 117 minutes
     - drc
     - not run
     - not run
     - not run
     - not run
     - 0
     - not counted
   * - P1
     - placement picture of R19's final DEF by unit: no lane lies in its own column
     - picture
     - not run
     - not run
     - not run
     - not run
     - not run
     - 118,460 cells drawn
   * - V1
     - views of R19's layout on sign-off's parasitics: SPEF equal to R20's at every corner
     - views
     - not run
     - not run
     - not run
     - not run
     - not run
     - not counted

R01: first cell count
=====================

The first synthesis of the whole top, at 6.25 ns on the slow Liberty, ran while the link,
epoch control and sign correlation were still being written, so small stand-ins took their
place in the build folder. It gave 85,356 cells, 9,854 registers and 1.808 mm2 with the
SRAMs. The synthesis estimate missed the clock by 1.03 ns, on the squaring path of the lane
statistics. In R04, with the lane statistics as committed, the same paths met the estimate.

R02 and R03: the reset release along the strip
==============================================

R02 placed R01's netlist on the planned floorplan in about a minute. Its worst path was a
recovery check, from the second stage of the ``clk`` reset synchronizer to a lane flop at
the east end, through a chain of 40 repair buffers::

   u_rst_clk.stage2_q  ->  g_lane[1].u_correct.g_group[1].u_psum_q_sum...  -0.682 (recovery)

One net cannot carry the release of about 10,000 flops along 4 mm within a period. Each
lane now releases from a reset register of its own, one edge after the synchronizer
(``reset_stage``), so that the long wire reaches eight registers and each lane's fanout
stays inside its column. R03 moved the worst path to the reset port's own bound
(``rst_n`` to the test-mode bypass of lane 7's reset register, -0.573 ns against 2.5 ns),
which is not a functional path in the functional mode. The bound on the reset ports became
one period, with the reason in the SDC. The snapshot SRAM read paths showed -0.12 ns, which
the early SRAM clock of the clock tree is meant to cover.

R04: the whole RTL
==================

With every unit in, synthesis gave 92,727 cells and 12,753 registers. Placement missed by
0.874 ns in the link's frame builder (``u_link.u_frame.lane_q`` to ``crc_q``) and by 0.53 ns
from ``strap_master``, which the SDC times like any other port and which fanned out into
the link before any register. The straps are now taken into registers at the west pins,
and the link's frame builder was restructured before R06, which has no link path among its
worst.

R05: filter length
==================

The requirements allow 3 to 9 taps after trial synthesis, with the plan at 7, and the
block's size is set at about 105,000 placed cells. The same RTL was synthesized with
``TAPS`` at 5, 7 and 9.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Clock gates
     - Area with SRAMs (mm2)
   * - 5
     - 79,208
     - 11,864
     - 1,320
     - 1.830
   * - 7
     - 93,359
     - 12,773
     - 1,451
     - 2.004
   * - 9
     - 108,258
     - 13,581
     - 1,563
     - 2.192

Placement adds about 13% to the synthesized count (port buffers and repair), so 7 taps gives
106,061 placed cells (R06) and 9 taps would give about 122,000. ``TAPS`` stays at 7.

R06: placed timing of the whole design
======================================

Synthesis 93,359 cells; 12,773 flops swapped to scan flops and stitched into 16 chains of
798 or 799 with six lockup latches; 106,061 placed cells; core utilization 62.5% at the
start and 65.2% after placement, lanes 64.2 to 67.7%. Setup at the slow corner::

   wns max -0.422
   tns max -1.057
   g_lane[3].u_correct.u_tree_q_sum...  ->  g_lane[3].u_correct.u_cor_q...   -0.422
   u_snapshot.issued_bank_q             ->  u_snapshot.u_answer...            -0.226
   u_snapshot.u_snap_ram_b0_hi.u_macro  ->  u_snapshot.g_port[0].u_hi_q...    -0.042

The result meets the trial target of -0.31 ns except for one path of lane 3. The stage table
(``scripts/stage_table.py``) reads S2 5.12 ns, S3 5.16 ns, S4 4.99 ns and S5 5.82 ns of
path, so S4 is 1.14 ns behind S5 and misses the 1.0 ns balance rule. Both point at S5, whose
carry-propagate add, rounding and saturation are the longest step; moving part of it into
S4 shortens S5 and lengthens S4. Hold before any repair is -0.623 ns at the SRAM data pins,
which hold repair after the clock tree is expected to cover.

R07: first routed layout
========================

The clock tree was built by the tree builder alone, with eight sinks a cluster at most; the
plan's placed trunk to 16 taps was not built. After the tree the constraints were read again
with the tree built, and timing was repaired at both corners. Insertion delay at the slow
corner averages 2.44 ns (1.53 to 2.57 ns), at the fast corner 1.08 ns. The tree builder
already clocks the SRAMs 0.8 to 1.0 ns ahead of the register mean, because it counts their
internal insertion delay, so the post-tree hook moves no SRAM clock pin.

With the plan's global-route adjustments (0.65, 0.5 and 0.15) the global route overflowed
by 349 to 465 tracks around the solver SRAM pins (x about 870 to 900 um) and the statistics
of lane 0. Adjustments of 0.4, 0.3, 0.15 and 0 left 5 tracks on 5 edges that all had free
tracks nearby, and detailed routing converged from 5,573 markers to none in about a minute.
Routed and extracted, setup is met at the slow corner (+0.683 ns on ``clk``, +0.582 ns on
``s_axi_aclk``). Hold misses by 0.019 ns at the slow corner and 0.001 ns at the fast corner,
at ``A_DIN`` of ``u_snap_ram_b0_hi`` and ``u_snap_ram_b1_hi``, although the estimate during the
flow gave +0.300 ns. A hold margin of 0.1, 0.2 and 0.3 ns gave -0.083, -0.031 and -0.019 ns
at the slow corner. The equivalence check of the routed netlist gave no answer (exit 2): it
found no partner for the scan lockup latches. ``strap_master_q`` arrives 0.4 ns after the
mean clock arrival, over the 300 ps that port registers are allowed.

R08 and R09: S5, the snapshot mux and the resets
================================================

R08 moved the add of the low ten carry-save bits into S4, so that S5 only chooses between
the result and the result plus one, and built the hi half of the snapshot answer mux beside
the hi macros. Every lane's stage slack became positive and the stage rule passed (largest
gap 0.34 ns), but the block's WNS fell to -1.30 ns, 19 of the 20 worst paths from the
``scan_en`` port, timed in the functional mode with 2.5 ns of input delay into every flop's
scan enable::

   scan_en (port)  ->  ...SCE (sg13g2_sdfrbpq_1)                         -1.302
   u_regs.u_access.u_cfg  ->  u_regs.u_access.u_local                     -0.785
   strap_master_q  ->  u_epoch.record_q                                  -0.726

``scan_en`` is low in operation, so the functional mode now holds it at 0 by case analysis,
and the shift mode times the scan paths. A second placement of the same RTL then showed
the release of ``u_rst_clk`` reaching ``u_epoch`` through 35 repair buffers (-0.766 ns) and
the lag products of the lane statistics taking ``y`` from the neighbouring lane's ``cor_q``
inside the multiplier's cycle (-0.986 ns). Every unit of the ``clk`` domain now releases
from a reset register of its own, so the synchronizer drives 30 registers, and the lane
statistics register their inputs beside the multipliers. R09 met setup at placement (worst
+0.039 ns, at the solver SRAM read registers) and the stage rule::

   S2 dist_q 5.338  S3 psum_q 5.559  S4 tree_q 5.633  S5 cor_q 6.024 ns needed

R10: the routed timing was read without its wires
=================================================

The routed report of R07 ran ``extract_parasitics`` without passing the result to the timer,
so its +0.683 ns setup and -0.019 ns hold were timed without the extracted wires. Read back
through a SPEF file, the routed database of R07 missed setup by 1.82 ns (TNS -49.7 ns) and
met hold by +0.145 ns. The stage reports now write and read the SPEF. A routed repair stage
was added after detailed routing: it repairs setup, hold and slew with extracted wires,
reroutes the touched nets and takes back any round that leaves router markers. With a setup
margin of 0.5 ns, a hold margin of 0.05 ns and a slew limit of 1.5 ns in its session, the
whole sign-off run of that layout read::

   FAIL  slack        setup/func/slow_1p08V_125C: -0.10198 ns, u_regs.u_access.u_cfg... to
                      u_regs.u_access.u_local...; 4 of 27981 endpoints miss, by 0.1498 ns
   PASS  electrical   19 of 19;  clocks 16 of 16 (skew 0.509 ns, latency 3.11 ns, clock slew 58 ps)

A 20% slew margin in the repair left two pins at 2.52 ns against the 2.507 ns limit, and a
setup margin of 0.1 ns gave -0.29 ns at sign-off, whose slow corner takes the nominal
capacitance times 1.12. Every register on a port path lies within 212 ps of its clock's mean
arrival (``port_spread``). Each ``scan_in`` now has a buffer, which sign-off's port check asks
for. The proof of the repaired netlist against the synthesized one passes (exit 0) once the
lockup latches are taken off a copy; the proof of the synthesized netlist against the RTL
ends undecided after about 1,100 s.

R11: the register file's read mux
=================================

The four failing endpoints of R10 end at the register file's local read register, whose mux
selects one word of the statistics and coefficient sets of all eight lanes, by nets of about
0.3 pF that also carry ``cfg_addr`` to every target. The mux now takes its selects from a copy
of the address register. The flow then met setup on its own nominal timing (+0.204 ns) with
no router marker and no unrouted net, but sign-off still reads::

   FAIL  slack        setup/func/slow_1p08V_125C: -0.1343 ns, u_regs.u_access.u_select... to
                      u_regs.u_access.u_local...; 13 of 28009 endpoints miss, by 0.7467 ns

The path is the mux itself, whose sources lie along the 4.2 mm strip. The fix is a first
stage that selects each lane's word beside the lane, which adds a cycle to the response of
status and window reads; it is listed in ``signoff/pending`` and not made.

R11: whole sign-off
===================

The whole sign-off of the routed and repaired layout (``runs/signoff_R11.txt``) passed 26
checks: design, size, placement, structure, grid, antenna, bench, equiv, parasitics,
electrical, corners, crossings, macros, coverage, exceptions, constrained, clocks, sdc,
routing, rtl, gatesim, power, ir, lvs, drc and goals. It failed two::

   FAIL  slack    setup/func/slow_1p08V_125C: -0.1343 ns ... 13 of 28009 endpoints miss
   FAIL  mutants  all: 80 % (at least 85), 24 of 30 caught

Power on the workload is 72.6 mW, 32.0 mW of it in the clock. Hold is met at +0.239 ns,
clock skew 0.374 ns and port skew 0.099 ns. The static drop reads 0.07% (0.85 mV), but the
configuration gives no feed points, so the drop is fed over every TopMetal1 strap; the
chip grid's crossings that the integration notes assume are not yet set as
``power.sources``, and the real drop will be larger. The run was recorded into
``runs/signoff.csv``.

R12: the window read in two stages, and the RTL freeze
======================================================

R11 left the register file's window read as the only failing path family. In
``axil_access`` each of the nine statistics units (the first eight with their lane's
coefficients) now has its own read register, loaded in the select cycle from the copied
address register, and the reply cycle picks one of the nine registered words on its way to
the crossing. The response times are those of the interface document, and the bench's
twelve runs pass. A first try that loaded the lane registers at the request edge straight
from the held request was worse at placement (-0.503 ns at ``u_lane_word``), because the
request crosses the strip there with its decode, and was replaced before routing.

At placement (ideal clocks) the worst path moved to the link transmitter (-0.751 ns, weak
gates on long nets that the later repair sizes). The flow's routed repair met setup on its
own wires (+0.262 ns, bound by a snapshot SRAM's read path), but sign-off read one endpoint
at -0.072 ns::

   fail setup/func/slow_1p08V_125C: -0.072375 ns, u_snapshot.hi_lower_q[1]$_DFFE_PP0P_/Q to
        u_snapshot.u_answer.g_gate[4].bits_q[5]$_DFF_PP0_/D; 1 of 28621 endpoints miss

The repair had read the same path at +0.502 ns, just above its 0.5 ns margin. The path
crosses the strip, and an ``sg13g2_a22oi_1`` on it drove 0.096 pF at 1.26 ns of slew, where
sign-off's 1.12 times the capacitance counts most. The RTL was frozen at this commit and the
outline fixed from its netlist: core 4233.60 x 846.72 um, die 4248.96 x 861.84 um, 62.1% at
the floorplan and 64.3% after placement.

R13: the routed repair at 1.0 ns of slew
========================================

The routed repair now holds every net to 1.0 ns of slew (1.5 ns before) and prices area
lower (``set_opt_config -area_per_period 20``, since 40% of the cell area is free). The
snapshot path then reads +1.06 ns in the flow, and sign-off's slack check passes at every
corner and in both modes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Sign-off figure
     - R12
     - R13
   * - setup, func, slow corner
     - -0.072 ns
     - +0.068 ns
   * - hold, func, fast corner
     - +0.067 ns
     - +0.067 ns
   * - clock skew
     - 0.426 ns
     - 0.431 ns
   * - port skew
     - 0.136 ns
     - 0.136 ns

The worst setup path is now ``u_epoch.epoch_in_q`` into the east snapshot SRAM
``u_snap_ram_b1_hi`` (+0.068 ns), then the coefficient source select from ``u_ctrl_low``
into lane 6's shadow taps (+0.071 ns). The static drop, fed now only at the 284 VDD and 289 VSS
crossings with the assumed chip straps (``power.sources``), reads 0.097% (1.17 mV) on the
R12 layout. These figures come from ``signoff run --only slack,electrical,clocks,ir,power``
on the final DEF, not from a whole run.

R14: the planned clock trunk
============================

``flow/clock_trunk.tcl`` builds the trunk that the plan draws, when the layout is run with
``CLOCK_TRUNK = 1``. It places 43 fixed ``sg13g2_buf_8`` on the strip's centre line, one
repeater every 280 um, from ``clk`` at the centre of the south edge to 16 taps, and hangs
each slice's 13 to 373 sinks (clock gates' clock pins included) on its tap. The gated trees
are built from the innermost gates out, so that each outer net allows for the delay behind
its gates, and without inverters, because the flow copies every clock inverter out to its
loads before its own tree step (12,000 ``sg13g2_inv_8`` and 74% utilization in a first try).
Gates with more than 1.0 ns of tree behind them (``u_gate_solver`` and one snapshot gate)
hang on a lead of three ``sg13g2_buf_16`` from the port. The tree builder then builds only
below the taps (``-clk_nets``), with ``-max_skew 0.15``, since without it the builder left up
to 0.8 ns of skew inside a tap. ``flow/post_cts.tcl`` gives early taps and ``s_axi_aclk``
buffers at their tops until they lie within half a buffer delay of the latest.

Both trees were built on one placement of the frozen netlist and judged at the tree and at
global route (``scripts/clock_taps.tcl`` and the stage reports), slow corner unless named:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Builder's tree
     - Trunk
   * - insertion, mean (tree / global route)
     - 3.189 / 3.307 ns
     - 3.184 / 3.303 ns
   * - register arrivals at global route
     - 2.425 to 3.521 ns
     - 2.673 to 3.679 ns
   * - slice or tap means at global route
     - 3.217 to 3.359 ns
     - 3.194 to 3.406 ns
   * - ``s_axi_aclk`` against ``clk`` at the crossing registers
     - 1.427 against 3.183 ns
     - 3.145 against 3.186 ns
   * - port registers of ``clk`` from the mean, slow / fast
     - -0.149 to +0.122 / -0.077 to +0.050 ns
     - -0.080 to +0.102 / -0.046 to +0.046 ns
   * - clock-pin slew, slow / typical / fast
     - 111 / 72 / 50 ps
     - 133 / 89 / 61 ps
   * - setup WNS / TNS at global route
     - met
     - -0.274 / -0.407 ns
   * - hold at global route, fast
     - +0.251 ns
     - +0.215 ns
   * - clock cells and area
     - 5,813 cells, 60,000 um2
     - 3,719 cells (2,734 ``sg13g2_buf_16``), 142,000 um2

The trunk is worse, so the layout keeps the tree builder's tree and the trunk stays behind
the switch. Three causes show in the reports. The solver's capture clock passes three levels
of gating (``u_gate_solver``, ``u_gate_engine``, ``u_mac.u_gate_acc``), whose nested trees,
built one call apiece, are not balanced against each other, and four solver endpoints miss
setup (worst ``u_solver.u_mac.negate_s2`` to ``u_solver.u_mac.acc[53]``, -0.274 ns). The trunk
itself is 11 buffers deep, and 1.6 ns of it differs between an east and a west tap, so the 5%
derate costs about 0.15 ns between the ends of the strip. The gated trees without inverters
take ``sg13g2_buf_16`` often, which more than doubles the clock area, and the clock already
takes 32 of the block's 73 mW. With the builder's tree, ``s_axi_aclk`` reached the crossing
registers 1.76 ns before ``clk``; the padding of ``flow/post_cts.tcl`` now holds it to ``clk``
on that tree too (run R15). No detailed route, routed repair or sign-off was run with the
trunk, and a buffer list without ``sg13g2_buf_16`` for the gated trees was not tried.

R15: s_axi_aclk held to clk
===========================

On the builder's tree ``flow/post_cts.tcl`` now takes the mean arrival of all ``clk``
registers as the reference and puts one ``sg13g2_buf_8`` at a time at the top of
``s_axi_aclk`` until its registers are within half a buffer delay of it. Eighteen buffers
went in (1.468 to 3.391 ns against 3.347 ns on the placement estimates). On the extracted
wires of the repaired layout the estimates came out long for the wide ``clk`` tree and less
so for the buffer chain, so ``s_axi_aclk`` now lands 0.32 ns after ``clk`` at the crossing
registers instead of 1.76 ns before (``make clock_taps``, slow corner)::

   clock taps: crossing registers of clk, 45, least 2.318, mean 2.490, most 2.588 ns
   clock taps: crossing registers of s_axi_aclk, 49, least 2.732, mean 2.815, most 2.846 ns
   clock taps: port registers of clk, 416, from -0.113 to +0.072 ns of the mean 2.509 ns
   clock taps: port registers of s_axi_aclk, 107, from -0.071 to +0.053 ns of the mean 2.803 ns
   clock taps: eco typ clock slew at most 0.055 ns at clock pins, 0.099 ns in the trees, 7346 nets

Sign-off's slack, electrical and clocks checks pass on this layout, with setup at +0.100 ns
(slow corner), hold at +0.108 ns (fast corner), clock skew 0.436 ns and port skew 0.119 ns.
Matching on the extracted wires would need the padding after routing, which was not tried.

R16: whole sign-off
===================

The whole sign-off of the R15 layout (``runs/signoff_R16.txt``, commit ``f702ad6``, run in
the project's own checkout with the lock check) ended::

   SIGNOFF PASS radome_ical: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, placement, structure, grid, antenna, crossings,
equiv, bench, macros, parasitics, electrical, slack, corners, coverage, exceptions, clocks,
constrained, sdc, routing, power, gatesim, rtl, lvs, ir, mutants, drc and goals. The figures
were recorded into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R11
     - R16
   * - setup, slow corner
     - -0.134 ns
     - +0.100 ns
   * - hold, fast corner
     - +0.239 ns
     - +0.108 ns
   * - clock skew / port skew
     - 0.374 / 0.099 ns
     - 0.436 / 0.119 ns
   * - power on the workload (clock)
     - 72.6 mW (32.0)
     - 141.0 mW (34.3)
   * - static drop
     - 0.07%, fed over every strap
     - 0.13% (1.57 mV), fed at 284 and 289 crossings
   * - mutants, all / control
     - 80% / passes
     - 90% (27 of 30) / 75% (15 of 20)
   * - synthesized cells, cell area
     - 93,235, 1.996 mm2
     - 92,717, 2.017 mm2

The power nearly doubled because the workload's samples are now random at full scale. In R11
the bench's generator was frozen and every sample was -2047, so the lanes' data registers
hardly toggled. The survivors of the mutants are 0 (the start of the coefficient send window,
whose first COEF frame always queues behind the EPOCH frame), 2 (a shadow write in cycle 1 of
a swap, which no port-level timing places), 14 (``frame_ok_q`` of the sign correlation, which
every SIGNS frame reloads before use), and in control 90, 92, 97, 104 and 107. The bench's
runs took 49 s in all while the other checks ran beside them (33 to 34 s in a bench check
alone), over the 40 s that the bench check asks for, which it notes but does not fail. The
``rtl`` check notes that 434 of 41,607 compare points rest on 20,000 random cycles rather than
a proof (the lane statistics' product registers). DRC ran without the kit's extra rules
(``extra_rules = false``, a design of over 10,000 cells) and without density.

R17: whole sign-off after the bench's new checks
================================================

The layout is that of R15 and R16. The bench gained a shadow write timed into cycles 1 and 2
of three swaps, lost EPOCH frames that must not confirm a commit, read-back of the state SRAM
window (idle and while the solver is busy), and a check that ``lnk_tx_data`` holds its word
until it moves and the last word while none is offered, which the interface document now
states. The whole run (``runs/signoff_R17.txt``, commit ``f180c01``) ended::

   SIGNOFF PASS radome_ical: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check caught 28 of 30 (93%) and 17 of 20 in control logic (85%), against 27 and 15
in R16: mutants 2 (the shadow write in cycle 1 of a swap), 107 (the commit's return) and 104
(the transmit register reloading while idle) now fail their runs. The survivors are 0, 14, 90,
92 and 97. For 0 the specification bounds the start of the send window without fixing it, and
the mutant stays inside the bound. For 14, every SIGNS frame reloads the flag before use, and a
reference of the partial epoch after a reset of ``rst_n`` alone would be needed. 90 captures the
SRAM's read data in every cycle, which equals capturing it after each read at the ports. 92
loads a staging register on other deliveries, which every COEF frame overwrites before use.
97 would act only after the 16-bit epoch number wraps. The twelve runs took 335,704 cycles and
32.9 s in the bench check. Every other figure equals R16's.

h05, h10, a2 and R18: the added cells at their cause
=====================================================

The layout of R17 held 125,509 placed cells and 2.017 mm2 of cells, against about 105,000 in the
requirements. ``make cell_classes`` lists every stage's database and classes each cell by the
step that added it (``runs/cells_R17.txt``). Of the 32,800 cells added after synthesis, 15,211
were hold buffers (209,000 um2, 10% of the cell area), and 9,300 of those sat on scan hops
(``SCD`` pins) and 3,400 on short data paths, all repaired to a median hold slack of 0.34 ns at the
fast corner. The cause was ``HOLD_SLACK_MARGIN = 0.3``, set for the SRAM inputs, whose extracted
wires came out faster than the estimates, and applied to every endpoint. The other large classes
are the fanout buffering of the kit's limit of 8 (13,000 cells at placement, 1,500 more later) and
the clock tree (5,800 buffers for 14,500 sinks).

The placed timing of R17 was 0.751 ns short at the link transmitter, where an ``a21oi_1`` drove
0.135 pF with 1.64 ns of slew, because the flow repairs setup only after the tree. A setup repair
at placement (``flow/place_repair.tcl``) now takes placed timing to -0.077 ns (a snapshot read,
whose SRAM clock comes early only with the tree).

Runs h05 and h10 tried hold margins of 0.05 and 0.1 ns with that repair, on the RTL whose
out-of-range reads are defined (the change is recorded below). Both cut the hold buffers to about
1,400 and the cells to 113,700, with routed setup of +0.37 ns. h10 kept 0.081 ns of hold at the
fast corner and h05 0.057, and 0.1 ns is the margin that the SRAM inputs are known to need, so it
stays. Run a2 added the routed repair's hold margin of 0.15 ns (to keep sign-off's hold margin of
R17), turned buffer removal off (in h10 the repair after global route put back 1,574 fanout
buffers that the placement repair had removed) and padded ``s_axi_aclk`` on the arrival means less
the estimate's bias. It missed setup by 0.015 ns on a snapshot read: that SRAM's clock pin had
stopped 0.16 ns short of its aim, because the nets closer to the aim were driven by
``sg13g2_buf_1``, which its pin load slowed past 150 ps. R18 sizes such a buffer up and met
+0.186 ns in the repair, but its whole sign-off missed setup by 0.050 ns on one snapshot answer
path (``u_snapshot.hi_upper_q[1]`` to ``u_snapshot.u_answer``) that crossed the strip on
``buf_2`` and ``inv_1`` drivers of 0.15 to 0.33 pF::

   FAIL  slack        38 of 39 items passed, 258 s
         fail setup/func/slow_1p08V_125C: -0.050147 ns (at least 0), u_snapshot.hi_upper_q[1]$_DFFE_PP0P_/Q
         to u_snapshot.u_answer.g_gate[1].bits_q[6]$_DFF_PP0_/D; 1 of 28622 endpoints miss

Its last driver had 0.97 ns of slew in the repair and 1.04 ns at sign-off, on 1.12 times the
capacitance, so the routed repair now holds every net to 0.75 ns (run R19). R18 was stopped after
that failure, with 22 checks passed and power, drop, DRC, LVS, mutants and the faults not run.

Out-of-range reads
------------------

``link_fifo`` read its 20 words through a 5-bit pointer, and ``link_frame``'s payload selects
reached past their lists (payload words 30 and 31 during the header, word 16 for a local SIGNS
frame's last word, lanes up to 15 of 9), so the RTL held x there. This finding is the reason for
the change after the freeze (commit ``f0e500b``). Above word 15 the FIFO selects by the two low
pointer bits, and the frame's selects give zero past the words that exist. Synthesis went from
92,717 to 93,670 cells. The proof of the synthesized netlist against the RTL now runs with the
RTL's x free (``golden_x: free``) and passes in 12 s. With only ``link_frame`` mended, the same
job ran out of its 600 s budget undecided (exit 2), so the don't-care had hidden the FIFO's read.

R19: whole sign-off of the closed layout
========================================

The layout of R18 with the routed repair holding every net to 0.75 ns of slew (commit
``34c9e8f``). The repair met +0.186 ns of setup and +0.140 ns of hold on its own wires, with no
router marker. The whole run (``runs/signoff_R19.txt``) ended::

   SIGNOFF PASS radome_ical: 31 passed; not applicable: frozen, levels, record

Setup is +0.113 ns at the slow corner and hold +0.126 ns at the fast one, against +0.100 and
+0.108 ns in R17. The faults check caught all 8 faults of the project's own checks that run
without ``--release``. ``runs/cells_R19.txt`` classes the cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - R17
     - R19
   * - placed cells, without fill, taps and diodes
     - 125,509
     - 118,466
   * - hold buffers
     - 15,211
     - 3,842
   * - cell area
     - 2.017 mm2
     - 1.878 mm2
   * - cell area over synthesis with scan flops (1.661 mm2)
     - +21.4%
     - +13.1%
   * - routed utilization of the core
     - 72%
     - 68%
   * - power on test=workload, typical corner
     - 141.0 mW
     - 135.5 mW
   * - clock power
     - 34.3 mW
     - 32.2 mW
   * - setup, slow corner, sign-off
     - +0.100 ns
     - +0.113 ns
   * - hold, fast corner, sign-off
     - +0.108 ns
     - +0.126 ns
   * - static drop, VDD
     - 0.13%
     - 0.16% (1.93 mV)
   * - s_axi_aclk after clk, register means, slow / typical / fast
     - +0.29 / not measured / not measured
     - +0.042 / +0.010 / +0.014 ns

The synthesized cell area without scan is 1.469 mm2, and the scan conversion adds 0.192 mm2
(13,233 flops from ``dfrbpq_1`` to ``sdfrbpq_1``). Of the 24,800 cells added after synthesis,
14,300 are buffers from placement (the timing-driven placement's buffering for the kit's fanout
limit of 8, and the setup repair there), 2,300 are fanout buffers of the later repairs, 6,000 form
the clock tree, 3,800 are hold buffers (1,300 of them added by
the routed repair to keep its 0.15 ns), 1,200 repair slew and capacitance and 1,100 are tie cells.
The placed count stays about 13,500 over the requirements' 105,000. What limits it is the fanout
limit on a flat netlist with 13,233 flops and the clock tree for 14,500 sinks at 8 sinks a
buffer; neither can shrink without a change to the function or to the kit's limits, which the
frozen RTL rules out.

The bench's runs took 45 s under the load of the whole run, over the 40 s that the bench check
notes. The mutant survivors are those of R17 (0, 14, 90, 92, 97). The ``rtl`` check rests 386
of 41,607 compare points on random cycles. DRC ran without the kit's extra rules and density.

Release 1.0 and the clean rebuild
---------------------------------

The release run (``--release``, ``runs/signoff_release_1.0.txt``) on the layout of R19 ended
SIGNOFF PASS with 32 checks, the four release-only faults and the record check among them.
``make signoff THREADS=6`` from a clean clone with an empty HOME first stopped at once, because
no rule built the routed database for the repair (fixed in ``11b8bfc``), and then at the placed
slack check, which did not build the placed report it reads (fixed in ``03a2db4``). Continued in
the same clone on ``03a2db4``, it rebuilt the layout and ended::

   SIGNOFF PASS radome_ical: 31 passed; not applicable: lock, frozen, levels

Every figure equals R19's (93,670 synthesized cells, 1.878 mm2, 135.5 mW, setup +0.113 ns,
hold +0.126 ns), and the rebuilt views equal the committed ones. The lock check had nothing to
compare in the clone, which has no locked folder beside it. The landing checks (``make test``)
passed 23 steps, 0 failed, from a clean clone of ``03a2db4`` with an empty HOME.

R20: the bench for mutant 97, and its time
==========================================

Commit ``c7b238d`` changes only the testbench and the Verification document; RTL, constraints
and layout are those of R19, and the build was not redone. Two faults of the bench were found:

- Mutant 97 (a commit record kept although its swap epoch is not ahead of the new number)
  shows only when the 16-bit epoch number comes round to the kept swap epoch, at least 2^15
  epochs later, and no run went that far. ``test=die_reset`` now gives the die such a record
  and counts the number through its wrap with pulses two cycles apart (69,830 cycles).
- The clock's delays were read from ``+period_ns``, which made every Verilator run about 1.7
  times slower than with constant delays. With constants, the inputs that the helpers change at
  the rising edge of ``clk`` raced with the registers behind clock gates, so the bench now hands
  them to the design at the falling edge. A ``+period_ns`` other than 6.25 ns stops a run with
  ``BENCH FAIL``.

``test=reset_alone`` now drops ``rst_n`` alone late in an epoch whose SIGNS frame was used, and
the first results after a reset must hold no sums on lane 8, the partial-epoch reference that
was asked for with mutant 14. That check failed as it should on a scratch copy of the RTL whose
lane-8 accumulators have no reset; mutant 14 itself cannot reach a port, and the Verification
document gives the argument, made by hand, not by a proof. No assertion or comparison was
removed, and ten of the twelve runs keep their cycle counts.

The whole run (``runs/signoff_R20.txt``) ended::

   SIGNOFF PASS radome_ical: 31 passed; not applicable: frozen, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - R19
     - R20
   * - bench, twelve runs, processor time under the whole run's load
     - 45.1 s
     - 23.0 s
   * - bench cycles, twelve runs
     - 335,704
     - 409,630
   * - mutants caught, all
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 17 of 20
     - 18 of 20
   * - survivors
     - 0, 14, 90, 92, 97
     - 0, 14, 90, 92
   * - coverage, lines and branches
     - 98.96% and 97.42%
     - 98.96% and 97.42%
   * - gate simulation
     - 24 of 24
     - 24 of 24
   * - setup and hold at sign-off
     - +0.113 and +0.126 ns
     - +0.113 and +0.126 ns
   * - power on test=workload
     - 135.5 mW
     - 135.5 mW

The bench check alone (``signoff run --only design,bench``, run B1) on the same commit on an
idle machine took 22.6 s for the twelve runs. Survivors 0, 14, 90 and 92 stay listed, each with its
reason in the Verification document's Mutants section; the mutant bar is met. ``make bench_sim``
passed its twelve runs in the simulator on the same tree, in 94 s of wall time. CI's checks
(``make test``) passed 23 steps with 0 failed from clean clones with an empty HOME of
``c7b238d`` and of the later commits ``3fb0b8b`` and ``c1507d8``, in about 15 minutes each.

Release 1.1
-----------

The release run REL1.1 (``--release``, ``runs/signoff_release_1.1.txt``) on commit
``504ca48``, with the layout of R19 and the bench of R20, ended::

   SIGNOFF PASS radome_ical: 32 passed; not applicable: frozen, levels

Its figures equal R20's. The faults check caught all 12 planted faults, and the record check
found the 17 figures of ``runs/signoff.csv`` unchanged.

D1: DRC with the kit's extra rules
----------------------------------

Sign-off's DRC leaves out the kit's extra rules in a design of over 10,000 cells, as the
configuration's ``[decks] extra_rules = false`` and a release do. They were run once on the GDS of
R19: ``signoff run --only drc`` from a clone of commit ``7a34544`` whose configuration set
``extra_rules = true`` and changed nothing else (``runs/signoff_D1.txt``). The check ran 862 of
the kit's rules, against 590 without the extra ones in R20, found no marker, and passed in
7,025 s (117 minutes, most of it one rule file in one thread). The committed configuration keeps
``extra_rules = false``, because the extra rules would add about two hours to every whole run;
a new layout needs this run again. Density was not checked: the block carries no fill, which
the chip adds (see the integration notes).

P1: the placement picture by unit
=================================

The README's picture of R19 showed mostly the TopMetal1 straps and the clock tree. ``make
picture`` now draws the placement of a DEF with KLayout's Python module (``flow/picture.py``),
each standard cell in the colour of its unit, the SRAMs outlined and named, and each pin
marked on its edge in the colour of its port group, without straps or wires. A cell whose
instance name starts with ``g_lane[k]``, ``u_snapshot``, ``u_link``, ``u_sign_corr``,
``u_solver``, ``u_regs`` or ``u_epoch`` belongs to that unit. The cells that synthesis and the
repairs named on their own take the unit that most of their nearest named neighbours share on
the signal nets, and the clock tree takes none. The edges come from the pins' places in the
DEF::

   picture: 118460 standard cells and 7 macros
   picture: units spread over the nets in 14 rounds
   picture: samples pins: 97 south
   picture: corrected samples pins: 113 north
   picture: register bus pins: 117 west
   picture: link pins: 68 west
   picture: clocks, resets, straps, scan pins: 1 south, 23 west, 16 east

.. list-table::
   :header-rows: 1

   * - Picture
     - Shows
     - Size
   * - before (R19)
     - all layers of the routed DEF, TopMetal1 straps on top
     - 1000 pixels wide, about 340 kB
   * - after (P1)
     - cells by unit, SRAMs, pins by group and edge, legend
     - 1400 x 421 pixels, 245 kB

The picture shows that the placement does not keep the lanes in the columns of the
specification's Floorplan section. The floorplan's lane regions are 334 um wide from
x = 1,238 um, and each lane's registers (``g_lane[k]``, found by name) lie mostly elsewhere.

.. list-table::
   :header-rows: 1

   * - Lane
     - Own column (um)
     - Registers in it
     - Median x of the registers (um)
   * - 0
     - 1,238 to 1,572
     - 1%
     - 2,922
   * - 1
     - 1,572 to 1,906
     - 29%
     - 2,857
   * - 2
     - 1,906 to 2,240
     - 12%
     - 2,558
   * - 3
     - 2,240 to 2,574
     - 7%
     - 2,891
   * - 4
     - 2,574 to 2,909
     - 0%
     - 3,220
   * - 5
     - 2,909 to 3,243
     - 7%
     - 3,228
   * - 6
     - 3,243 to 3,577
     - 21%
     - 3,252
   * - 7
     - 3,577 to 3,911
     - 1%
     - 2,415

The statistics of all eight lanes lie between x = 1,560 and 2,500 um, and the correction
pipelines and coefficient banks between x = 2,100 and 4,000 um (5th to 95th percentile of
each unit's registers). Sign-off passed on this layout (R20), and the layout was not changed.
The cost of the longer sample and corrected-sample wires was not measured.

V1: hand-off parasitics as sign-off times them
==============================================

Sign-off's timing in R20 extracted the final DEF once with OpenROAD, the kit's nominal rules
(``IHP_rcx_patterns.rules``, equal to the platform's ``rcx_patterns.rules``) and the via
resistances of the technology LEF (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm).
It then timed each corner on a copy that differs only in ``*C_UNIT``: 1.12 PF at slow, 1 PF at
typical and 0.88 PF at fast. The resistance is the same at every corner, and the couplings of
over 0.1 fF stay couplings and scale with the rest. Its corners check notes::

   IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The views of R19 were characterised otherwise. ``make views`` copied the flow's
``6_final.spef`` under all three corner names, and that file comes from the router's own
extraction after the platform's ``setRC.tcl`` has set Via1 to TopVia2 to a tenth of the LEF's
resistance. On the 119,061 nets that it shares with sign-off's typical file, it carries 3.1%
more capacitance in total and 7.2% more on the median net, and 23% of the resistance in total.
With the LEF's via resistances the router's extraction comes within 1% of sign-off's
resistance on 96% of the nets, but its capacitance stays 7% high on the median net. The views
are therefore extracted by OpenROAD as sign-off's timing is, and the slow and fast files scale
``*C_UNIT`` by 1.12 and 0.88.

``make views views_check`` ran on a copy of R19's final database in 1.5 minutes at two
threads. Each of the three SPEF files equals sign-off's R20 file of its corner apart from the
``*DATE`` line. The Liberty check passed at every corner, the SPEF check passed, and ``signoff
run --only rebuilt`` in a clone whose build folder held these views passed 8 of 8 items. The
SPEF check failed on R19's views (``slow is scaled by 1, not 1.12``) and on a fast file with one
line changed. The models moved as follows (first entry of each table, worst port).

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 views
     - V1 views
   * - net capacitance, slow / typical / fast
     - 1196.6 pF at every corner
     - 1300.5 / 1161.1 / 1021.8 pF
   * - net resistance, every corner
     - 4.93 Mohm
     - 21.26 Mohm
   * - ``clk`` clock-tree path, rise, slow / typical / fast
     - 3.432 / 2.181 / 1.465 ns
     - 3.604 / 2.241 / 1.487 ns
   * - ``cor_data[109]`` clock to output, rise, slow / typical / fast
     - 5.480 / 3.468 / 2.307 ns
     - 5.755 / 3.521 / 2.278 ns
   * - ``lnk_tx_ready`` hold, rise, slow / typical / fast
     - 2.713 / 1.699 / 1.142 ns
     - 2.802 / 1.727 / 1.154 ns

The constraint views now name other reference registers for the port budgets, because the
mean clock arrivals move with the parasitics. The build folder's views are still R19's, so
``signoff run --only rebuilt`` on it fails on the three models, the two constraint files and
the missing table until ``make views`` runs there. The flow's own timing reports (stage table,
clock report, port spread, cell classes) and the routed repair still time the router's
extraction with the vias of ``setRC.tcl``, and the clock insertion delays in the integration
notes come from it. Neither was run again here.
