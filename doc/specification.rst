=========================
Radome-ICAL specification
=========================

Radome-ICAL is the time-interleave calibration engine of one die of a 12-bit, 1.28 GS/s
ADC. The die holds eight SiGe sub-ADCs, each sampling at 160 MHz, and their mismatches in
offset, gain and sampling time appear as spurs in the interleaved output. In every cycle of
its 160 MHz clock the block takes one frame of eight samples, one from each sub-ADC,
subtracts each lane's offset and filters each lane with taps that apply gain and fractional
delay together. It also measures the statistics of the corrected samples, from which the
master die solves new coefficients for every die of the digitizer.

The block is one flat macro, ``radome_ical``, in IHP SG13G2. It contains about 114,500
placed cells and seven SRAM macros, and it is closed at 6.25 ns at the slow corner
(1.08 V, 125 C). A NumPy model in ``model/`` defines every output bit, statistic, frame
and coefficient, and the unit sections of this document state the rules that it
implements.


The digitizer
=============

A digitizer module stacks four dies and interleaves them again to 5.12 GS/s. Die ``d``,
set by ``strap_die``, samples 195.3 ps after die ``d-1``, a quarter of the die's sample
period of 781.25 ps. The die with ``strap_master`` high is the master. It runs the solver and
holds the epoch number, while each die corrects its samples and measures their statistics.

The dies form a ring through a die-to-die serial PHY outside the block. Die ``d`` sends to
die ``d+1`` mod 4 and receives from die ``d-1`` mod 4, on 32-bit valid/ready streams.
Statistics and status travel to the master, coefficient sets travel from the master, and the
signs of the boundary samples go to the next die.

All dies receive ``ref_pulse`` on the same ``clk`` edge. The frames from one pulse to the
next form an epoch. Statistics are gathered over an epoch, a snapshot is captured at its
start, and a new coefficient set takes effect at the start of an epoch that the master
commits. Pulses must be at least 4096 frames (25.6 us) apart, which is the time that the
link and the solver are given for their work in each epoch. The link and solver sections
derive the margins. Statistics accumulate at most 2^20 valid frames of an epoch, which keeps
a 48-bit sum of a long epoch from wrapping.

Numbers
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Format
   * - Sample ``x`` (12 bits of ``adc_data`` per lane)
     - 12-bit two's complement
   * - Offset
     - 12-bit two's complement, in LSBs of ``x``
   * - Tap
     - Q2.12, 14-bit two's complement
   * - Corrected sample ``y`` (14 bits of ``cor_data`` per lane)
     - 14-bit two's complement, Q12.2
   * - Statistics sums
     - 48 bits, signed for sums of ``y`` and of lag products, unsigned for sums of squares

The filter length ``TAPS`` is an odd parameter from 3 to 9, and the block is built with
7. Sample ``m`` of the die is lane ``k`` of frame ``n`` with ``m = 8n + k``, and the
filter of lane ``k`` reads the samples ``m - H`` to ``m + H`` with ``H = (TAPS-1)/2``.
The correction section gives the filter equation, the rounding and the saturation.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 25 20 10 45

   * - Unit
     - Module
     - Count
     - Contents
   * - Correction pipeline
     - ``lane_correct``
     - 8
     - offset subtraction and a TAPS-tap filter
   * - Coefficient bank
     - ``coef_bank``
     - 8
     - active and shadow sets of TAPS taps and one offset
   * - Correlation engine
     - ``lane_stats``
     - 8
     - 48-bit sums of ``y``, ``y`` squared and ``y`` times the previous sample
   * - Boundary sign correlator
     - ``sign_corr``
     - 1
     - 48-bit sign correlations at lag 0 and lag 1 over the sign window
   * - Snapshot capture
     - ``snapshot``
     - 1
     - two banks of two 256x48 SRAMs
   * - Statistics link
     - ``stat_link``
     - 1
     - framer, deframer, CRC-16 and the ring forwarding FIFO
   * - Sign-LMS solver
     - ``lms_solver``
     - 1
     - one shared multiply-accumulate unit and three 256x64 SRAMs
   * - Epoch control
     - ``epoch_ctrl``
     - 1
     - epoch number, swap strobe, capture and sign windows, set tracking
   * - Register file
     - ``axil_regs``
     - 1
     - AXI4-Lite slave, control and status, windows onto the units

SRAMs, clock gates and reset synchronizers are used only through the wrappers
``sram_256x48``, ``sram_256x64``, ``clock_gate`` and ``reset_sync``. The SRAM instances
are ``u_snap_ram_b0_lo``, ``u_snap_ram_b0_hi``, ``u_snap_ram_b1_lo``,
``u_snap_ram_b1_hi`` (in ``snapshot``) and ``u_coef_ram``, ``u_state_ram``,
``u_stats_ram`` (in ``lms_solver``). The layout scripts find them by master name.

A frame enters on ``adc_data`` and is captured in ``in_q`` under the lane's pins. Each
lane subtracts its own offset, saturates the result to 12 bits and sends it along the strip
to every lane whose filter window covers it. With 7 taps, lane 0 reads lanes 5 to 7 of the
previous frame and lane 7 reads lanes 0 to 2 of the next frame. The filter is in transposed
form across frames and ends in ``cor_q`` at the north edge, which drives ``cor_data``.

``lane_stats`` and ``sign_corr`` read ``cor_q``, and ``snapshot`` reads the raw samples in
``in_q``. The results of each epoch go to the master in STATS frames on the link. The
master's ``lms_solver`` collects the statistics of all four dies in ``u_stats_ram``, keeps
its update state in ``u_state_ram``, forms the next set in ``u_coef_ram`` and sends it in
COEF frames. ``epoch_ctrl`` of every die loads a received set into the shadow registers of
``coef_bank``, and all dies move the shadow set into the active set at the committed epoch.
``axil_regs`` gives the register bus access to control, status, results, coefficient sets,
snapshot banks and the solver SRAMs.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 15 12 58

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - 6.25 ns
     - correction, statistics, link, solver, snapshot and every SRAM
   * - ``s_axi_aclk``
     - ``s_axi_aclk``
     - 12.5 ns
     - AXI4-Lite slave and register file

``s_axi_aclk`` is divided by 2 from the source of ``clk`` outside the block, and each of its
rising edges coincides with a rising edge of ``clk``. The constraints declare it as a
generated clock of ``clk`` on its port. The paths between the domains are therefore timed as
synchronous paths, and no synchronizer is used between them. Requests between the domains
cross as toggles whose address and data are held for at least one ``s_axi_aclk`` period, so
no logic depends on which ``clk`` edge the divided clock starts on.

The block has two modes. In ``func`` both clocks run as above. In ``shift`` both clock
ports carry the 25 MHz (40 ns) tester clock in phase and ``scan_en`` is high. Clock gating
is used throughout, with the kit's ``sg13g2_slgcp_1`` behind ``clock_gate``, whose test
enable is ``scan_en``, which opens the gates while the chains shift.


Resets
======

Each domain has its own reset. ``rst_n`` resets the ``clk`` domain and ``s_axi_aresetn`` the
``s_axi_aclk`` domain. Each is asserted asynchronously and released through a
``reset_sync`` of two flops, which gives the domain's synchronized reset (``rst_clk_n`` in
the ``clk`` domain). With ``test_mode`` high the synchronizers are bypassed, and the reset
pins then control the flops directly.

Either reset may be asserted alone while the other domain runs. Its assertion and its
release are both brought into the other domain synchronously. The surviving domain blocks
the crossing first, and the registers on the side being reset clear only after that. This
keeps a transfer into the running domain from being corrupted or replayed. No port accepts a
transfer while the logic behind it is in reset. The Radome-ICAL interface document gives the
minimum length of each reset and what the ports show during it. The register file section gives what
a reset of one domain alone does inside the block and the outcome of an access in flight.

After ``rst_n`` the active and shadow coefficient sets are the identity filter (centre tap
1.0, all other taps and the offset 0), the epoch number is not loaded, and the first output
frame is invalid.


Ports
=====

Lane 0 lies at the west end of the lane region and lane 7 at the east end, on both long
edges. Every budget applies in ``func`` and counts from the mean arrival of the port's clock
at the block's port registers. In ``shift`` every port gets 10 ns of the 40 ns period.
Drivers are ``sg13g2_buf_4`` and loads 10 fF at every port.

.. list-table::
   :header-rows: 1
   :widths: 30 7 10 13 10 30

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget and notes
   * - ``clk``
     - in
     - 1
     -
     - south
     - at the centre of the edge
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - west
     - ``clk`` divided by 2, in phase
   * - ``rst_n``, ``s_axi_aresetn``
     - in
     - 1 each
     - asynchronous
     - west
     - active low
   * - ``adc_data``
     - in
     - 96
     - ``clk``
     - south
     - 2.5 ns, lane ``k`` in bits ``12k+11:12k``, under its lane
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - south
     - 2.5 ns
   * - ``cor_data``
     - out
     - 112
     - ``clk``
     - north
     - 2.5 ns, lane ``k`` in bits ``14k+13:14k``, over its lane
   * - ``cor_valid``
     - out
     - 1
     - ``clk``
     - north
     - 2.5 ns
   * - ``lnk_tx_data``, ``lnk_tx_valid``
     - out
     - 32, 1
     - ``clk``
     - west
     - 3.1 ns
   * - ``lnk_tx_ready``
     - in
     - 1
     - ``clk``
     - west
     - 3.1 ns
   * - ``lnk_rx_data``, ``lnk_rx_valid``
     - in
     - 32, 1
     - ``clk``
     - west
     - 3.1 ns
   * - ``lnk_rx_ready``
     - out
     - 1
     - ``clk``
     - west
     - 3.1 ns
   * - ``ref_pulse``
     - in
     - 1
     - ``clk``
     - west
     - 2.8 ns
   * - ``strap_master``, ``strap_die``
     - in
     - 1, 2
     - static
     - west
     - untimed, stable while out of reset
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16 each
     - ``s_axi_aclk``
     - west
     - 5.6 ns
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``s_axi_aclk``
     - west
     - 5.6 ns
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``,
       ``s_axi_rready``
     - in
     - 1 each
     - ``s_axi_aclk``
     - west
     - 5.6 ns
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``,
       ``s_axi_rvalid``
     - out
     - 1 each
     - ``s_axi_aclk``
     - west
     - 5.6 ns
   * - ``s_axi_bresp``, ``s_axi_rresp``, ``s_axi_rdata``
     - out
     - 2, 2, 32
     - ``s_axi_aclk``
     - west
     - 5.6 ns
   * - ``irq``
     - out
     - 1
     - ``s_axi_aclk``
     - west
     - 5.6 ns, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - ``clk``
     - west
     - 2.5 ns in ``func``, held low there
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - west
     - 2.5 ns, used in ``shift``
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - east
     - 2.5 ns, used in ``shift``

You can find the behaviour at each port and the register map in the Radome-ICAL interface
document.


Pipeline and latency
====================

Every lane has the same five stages. The correction section gives the arithmetic of each
stage and the expected delay of its worst path.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Stage
     - Registers
     - Work
   * - S1
     - ``in_q``
     - port capture, at the south edge under the lane's pins
   * - S2
     - ``dist_q``
     - offset subtraction and 12-bit saturation at the source lane, the wire to every lane
       that reads the sample (up to 2.5 mm for the wrapped neighbours) and Booth recoding
       there
   * - S3
     - ``psum_q``
     - Booth selection and carry-save reduction of the products that the frame in
       ``dist_q`` gives its own output frame and the next one, plus the held look-back sum
   * - S4
     - ``tree_q``
     - look-ahead products from the next frame and the last carry-save levels
   * - S5
     - ``cor_q``
     - carry-propagate add with rounding, saturation to 14 bits, at the north edge

The filter holds partial sums from one frame to the next, never raw samples, so every
register from S2 to S5 ends a path with logic. Each of these stages must have its worst path
within 1.0 ns of the slowest one at the slow corner, and the per-stage table of each layout
shows this. On the routed, extracted and repaired layout of run R19 (``make stage_table``, with
the SDC's derates and uncertainty), the worst path into each stage over all lanes is this, and
``views/stage_table.txt`` gives every stage of every lane.

.. list-table::
   :header-rows: 1
   :widths: 8 32 32 10 9 9

   * - Stage
     - Start
     - End
     - Needed (ns)
     - Slack (ns)
     - Gap (ns)
   * - S2
     - ``g_lane[0].u_correct.in_q_sample[4]``
     - ``g_lane[6]`` ``u_dist_q``
     - 5.522
     - +0.574
     - 0.319
   * - S3
     - ``g_lane[3].u_coef.u_active_own``
     - ``g_lane[3]`` ``u_psum_q_sum``
     - 5.841
     - +0.315
     - 0
   * - S4
     - ``g_lane[7].u_coef.u_active_ahead``
     - ``g_lane[7]`` ``u_tree_q_low``
     - 5.671
     - +0.424
     - 0.170
   * - S5
     - ``g_lane[1].u_correct.u_tree_q_carry``
     - ``g_lane[1]`` ``u_cor_q``
     - 5.620
     - +0.476
     - 0.221

The time needed is the path delay plus the setup time less the clock skew, and the gap is the
distance to the slowest stage.

A frame that is on ``adc_data`` in cycle ``c`` is captured in ``in_q`` at the end of that
cycle and is on ``cor_data`` in cycle ``c + 5``. The latency is 5 cycles on every lane and
never changes, which is within the limit of 10 cycles.

``cor_valid`` of output frame ``n`` is the AND of the ``adc_valid`` bits of frames
``n-1``, ``n`` and ``n+1``, because the filter of some lane reads each of them. A gap in
``adc_valid`` therefore invalidates the output frames on both sides of it, and the first
output frame after ``rst_n`` is invalid. The statistics skip invalid frames.

Frames and epochs
-----------------

An input frame is named by the ``clk`` edge at which ``in_q`` captures it. The port
register of ``ref_pulse`` samples the pulse at edge ``E``, and the input frame captured at
edge ``E`` is frame 0 of the new epoch. Output frame ``n`` is in ``cor_q`` four cycles
after input frame ``n`` was in ``in_q``. ``epoch_ctrl`` distributes these registered
strobes, each high for one cycle except ``window_out``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Strobe
     - High in the cycle in which
   * - ``epoch_in``
     - ``in_q`` holds frame 0 of an epoch, the cycle after edge ``E``
   * - ``epoch_out``
     - ``cor_q`` holds output frame 0 of an epoch, four cycles after ``epoch_in``
   * - ``window_out``
     - ``cor_q`` holds one of the output frames 0 to 255 of an epoch (the sign window)
   * - ``swap``
     - ``in_q`` holds frame 0 of the committed swap epoch, on a die that takes the swap
   * - ``capture``
     - ``in_q`` holds frame 0 of an epoch at which a snapshot capture starts

``coef_bank`` staggers ``swap`` by tap role, so that each output frame uses the taps of a
single set. The correction section names the first input frame that uses the new
offsets and the first output frame that uses the new taps.


.. include:: spec/correction.rst

.. include:: spec/statistics.rst

.. include:: spec/link.rst

.. include:: spec/solver.rst

.. include:: spec/registers.rst


Size
====

The block is planned at about 114,500 placed cells, without fill and taps, with ``TAPS`` at 7.
Synthesis gives 94,214 cells, and the layout adds the buffering that the kit's fanout limit of
8 needs on a flat netlist of 13,299 registers, a clock tree whose leaves drive 8 sinks at most,
and the timing and hold repairs. The table gives each step's share in the layout of run R22,
by the cell classes of ``make cell_classes``. The Radome-ICAL requirements estimate about
105,000. Release 1.2 had 119,101 placed cells, 5,969 of them in the clock tree and 3,842 hold
buffers.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cells
     - Total
   * - Synthesis, with 13,299 registers and 1,513 clock gates, less the buffers, inverters and
       ties that the layout takes out
     - 89,209
     - 89,209
   * - Tie cells, one for each tied pin, most of them on the SRAMs' test inputs
     - 1,083
     - 90,292
   * - Scan lockup latches with their ties, and chain-end buffers
     - 48
     - 90,340
   * - Port buffers
     - 392
     - 90,732
   * - Buffering at placement, for the fanout limit, slew, load and setup, with the
       ``scan_en`` tree
     - 15,664
     - 106,396
   * - Clock tree, with the padding of ``s_axi_aclk``
     - 2,777
     - 109,173
   * - Setup repair after the tree
     - 411
     - 109,584
   * - Repair after global routing, of fanout, slew and load
     - 1,503
     - 111,087
   * - Slew and load repair on the routed wires
     - 2,004
     - 113,091
   * - Hold buffers (4 at placement, 352 after the tree, 271 after global routing and 741 on
       the routed wires)
     - 1,368
     - 114,459
   * - Antenna diodes
     - 4
     - 114,463

The swap to scan flops replaces each register in place and adds no cell.


Floorplan
=========

The outline is a 5:1 rectangle, sized for 62% utilization of the core by the standard cells
(every flop counted as its scan twin) and the SRAMs. Samples enter on the south edge and
leave on the north edge, both in lane order, and the link, reference pulse, straps and
register bus sit on the west end. The figures below follow from the first estimate of
1.9 mm2 of cells. The floorplan script derives the same quantities from the synthesized
netlist, and the outline is frozen at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Derivation and value
   * - SRAM area
     - 4 x (596.48 x 118.78) + 3 x (784.48 x 118.78) um = 0.563 mm2
   * - Core area
     - (1.9 + 0.563) / 0.62 = 3.97 mm2
   * - Die height ``h``
     - (5h - 2m)(h - 2m) = 3.97 mm2, with a margin ``m`` of 7.56 um (two rows) on every side
   * - Core
     - 4487.04 x 884.52 um (234 rows, rounded down to the row and site grid)
   * - Die
     - 4502.40 x 899.64 um
   * - Utilization at the estimate
     - 2.463 / 3.969 = 62.1%

The RTL was frozen at commit ``24c05c0``, and the outline was fixed from the netlist of that
commit. The build takes it as ``FLOORPLAN_OUTLINE`` in the top ``Makefile``, so that later
netlists keep it. An RTL change after the freeze needs a reason from a report, a review or a
failing test, recorded in the run records.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frozen quantity
     - Value
   * - Core
     - 4233.60 x 846.72 um (224 rows), 3.585 mm2
   * - Die
     - 4248.96 x 861.84 um
   * - Cells at the freeze
     - 92,717 synthesized, 13,233 flops, 1.654 mm2 with scan flops, and 0.563 mm2 of SRAM
   * - Starting utilization
     - 62.1% of the core at the floorplan, 64.3% after placement (lanes 64.0%)

Coordinates below are in micrometres from the south-west corner of the core.

West end
--------

The west end is about 900 um long. It holds the west pins' logic and the three solver SRAMs,
which lie flat in three rows across the strip's height, from x = 74.88 to x = 859.36. The 75 um
strip between them and the west edge holds the port registers of the west pins and their
wires into the bands.

.. list-table::
   :header-rows: 1
   :widths: 20 15 25 40

   * - Instance
     - Orientation
     - y
     - Pin edge
   * - ``u_coef_ram``
     - R0
     - 727.94 to 846.72
     - south, into the upper band
   * - ``u_state_ram``
     - R0
     - 363.97 to 482.75
     - south, into the lower band
   * - ``u_stats_ram``
     - MX
     - 0 to 118.78
     - north, into the lower band

The SRAMs' signal pins all lie on one long edge (south in R0), which is why each faces a
logic band. The two bands between the rows of the frozen core are (846.72 - 3 x 118.78) / 2 =
245.19 um high (264.09 um on the core of the first estimate).
The lower band has a pin edge on both sides and the upper band one. A pin edge that faces
open logic keeps a 40 um halo, and every other macro edge inside the core keeps 6 um. The
solver, link, register file, epoch control and sign correlator are placed in the bands, with
the port registers of each SRAM at its pins.

The length of the west end moves by up to half a strap pitch from 900 um, so that the
supply straps land on the upright SRAMs (see the power grid below). It is 897.12 um at the
estimate. Its free area is then 0.794 mm2 less 0.280 mm2 of SRAM and 0.105 mm2 of halos,
0.409 mm2, so its logic of about 0.3 mm2 starts at about 73%. That is denser than the lanes,
and the open area above the lo pair next to it takes the overflow.

Snapshot pairs and lanes
------------------------

The snapshot SRAMs stand upright, 118.78 um wide and 596.48 um high, flush with the south
edge, in two pairs. The lo pair lies between the west end and lane 0 and the hi pair between
lane 7 and the east edge. In each pair ``b0`` stands on the west side in R90, with its pins
facing east, and ``b1`` on the east side in R270, with its pins facing west. The two face
each other across an 80 um channel, which holds their port registers and the bank mux. With
the 6 um edge halos a pair takes 2 x 118.78 + 80 + 12 = 329.56 um of length, and the
288.04 um above it holds logic and the east-west routing. The lo pair stores lanes 0 to 3
and the hi pair lanes 4 to 7, so no capture bus spans more than four lanes.

The lanes lie between the two pairs, from x = 1,238 to 3,911 um. Every lane's filter reads the
samples of six of the other seven lanes, because the window of 7 taps wraps round the ring of 8
lanes, so no order of lanes in columns keeps those reads short: in columns of 334 um the mean
distance from a reader to its source is 2.83 columns, about 950 um. The block therefore has no
lane columns. The placer packs the eight filters (each lane's correction pipeline and
coefficient bank) into one block at the east end of the span, lanes 0 to 3 mostly in the south
half and 4 to 7 in the north half, and the eight lanes' statistics into one block west of it,
next to the link and the register file, which read their results. Each lane's sample registers
stand at its pins on the south edge. Long east-west nets are planned on Metal5.

Three region plans were placed against the free placement on the same netlist: lanes in columns
in sub-ADC order, a folded ring (lanes 0 to 3 south, 7 to 4 north), and one block of filters
with one of statistics. Each gave more wire, more cells and worse placed slack (runs PL3 to
PL5), so the lanes are placed without regions. The floorplan check measures the placement that
ships.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure, measured at placement
     - Held by the floorplan check
   * - share of a lane's registers between the snapshot pairs
     - at least 80.3%
   * - share of a lane's filter registers in the filter block (the box of 90% of all lanes'
       filter registers, at most 2,033 um wide)
     - at least 57.5%
   * - share of a lane's statistics registers in the statistics block (likewise, at most
       1,296 um wide, west of the filter block)
     - at least 50%
   * - distance of a lane's sample registers from their pins, and of its corrected-sample
       registers from theirs
     - at most 1,569 um and 3,180 um
   * - share of a solver SRAM's port registers in the 60 um strip along its pin edge
     - 100%

The bounds are the worst lane of the placements of releases 2.0 and 2.1 with a margin, and
never looser than the table (run F13). The run records give each lane's figures.

Every SRAM read port is registered by flops placed at its pins, because the access time of
up to 5.30 ns at the slow corner leaves about 0.4 ns of the period (see the clock tree below).
The port registers of each flat solver SRAM are fenced during global placement in a strip
along its pin edge, outside its halo, sized to hold them at half density. Placed freely, a
quarter of the state SRAM's port registers went to the band on the far side of the SRAM, and an
address net ran about 1 mm round it (run F1). The fence is the block's only placement region.
The snapshot pairs' port registers stand in their channels without one.

Pins
----

North and south pins are on Metal4, west and east pins on Metal3, at least three tracks
apart.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins, in order
   * - South
     - ``adc_valid`` at the west end of lane 0, then ``adc_data`` lane 0 at the west to lane 7
       at the east, each lane's 12 bits spread over its own column, and ``clk`` at the centre
       of the die
   * - North
     - ``cor_valid`` at the west end of lane 0, then ``cor_data`` lane 0 to lane 7, each
       lane's 14 bits spread over its own column
   * - West
     - from north to south: the register bus by channel (write address, write data, write
       response, read address, read data), ``irq``, ``s_axi_aclk``, ``s_axi_aresetn``,
       ``lnk_tx_*``, ``lnk_rx_*``, ``ref_pulse``, ``strap_master``, ``strap_die``, ``rst_n``,
       ``scan_en`` and ``test_mode``. The register bus and the link face the upper band, where
       the register file and the link are placed, and the reference pulse, straps and resets
       come down towards epoch control. ``scan_in[i]`` lies at the middle of scan band ``i``
   * - East
     - ``scan_out[i]`` at the middle of scan band ``i``

The west edge carries 208 pins, about one every 4.3 um.


Clock tree
==========

``clk`` enters at the centre of the south edge and drives one tree, built by the tree builder
from the pin over the whole strip. The kit's fanout limit of 8 applies to clock nets too, so
each cell of the tree drives at most 8 sinks. The tree is built of buffers only, at most 250 um
apart. An inverter tree needs two cells for each level that keeps the polarity: release 1.1's,
with cells at most 100 um apart (which the builder widened to 151 um), had 5,834 cells for
``clk``, 29 to 44 deep, and 1,441 of its 1,442 gates with 8 registers or fewer had an inverter
pair below them. On the same placement the buffer tree took 2,982 cells for both clocks, 16 to
23 deep, with the same 86 ps of slew at the registers at the slow corner before repair (runs T1
to T9). Farther apart the buffers raise that slew, so the distance is not stretched to save
more. The 13,019 registers and 1,484 clock gates of ``clk`` need at least 1,900 leaf buffers at
8 sinks each, and each clock gate keeps a buffer below it, since a gate driving 8 registers
alone gives about 0.15 ns of slew at the slow corner. The tree is not bounded in skew: a bound
of 0.2 ns cost 0.16 ns of setup after the tree and saved 32 hold buffers (run G3).

The SRAM clock pins are taken from the tree ahead of the register leaves, so that they see
the clock about 0.5 ns early. The read path needs it. From the SRAM clock, the output is
valid after up to 5.30 ns at the slow corner, or 5.57 ns with the 5% late derate. That
leaves 6.25 - 5.57 - 0.19 = 0.49 ns before the setup of the register at the pins, about
0.4 ns after it, and the early clock adds 0.5 ns. The same 0.5 ns comes out of the address
and data paths into the SRAM, which have several nanoseconds to spare, and it eases the hold
time of the SRAM data inputs, up to 1.05 ns at the slow corner. An SRAM clock pin is moved up
its branch to the net closest to that time on which its slew stays under 150 ps at the slow
corner, sizing that net's buffer up to ``sg13g2_buf_8`` where needed. A pin is not moved onto
a net that already drives 8 sinks or past a clock gate, which keeps the solver's SRAMs behind
the solver's gate.

``s_axi_aclk`` enters on the west edge, and the tree builder gives it a small tree in the west
end, which reaches its 239 registers well before ``clk`` reaches its own, while the two clocks
are timed as one synchronous pair. A chain of ``sg13g2_buf_8`` at the ``s_axi_aclk`` port delays
it. The tree stage sizes the chain on the placement estimate, one buffer (0.094 ns in run N3)
at a time, aiming 0.34 ns below ``clk``'s estimated mean (``CLOCK_PAD_OFFSET``), because the
estimate makes the ``clk`` tree slower than the extracted wires do. The routed repair then reads
both clocks' register means on the extracted wires, adds at the port (or takes out) as many
buffers as their difference calls for at 0.12 ns each (``CLOCK_PAD_STEP``), and routes the
changed nets before it repairs hold and setup. It does not measure the means again after that
step. The crossing registers' arrivals are reported at all three corners, and hold is repaired
at each.

Every register on a port path must see its clock within 300 ps of that clock's mean arrival
at the port registers, at every corner, because the port budgets count from that mean
arrival. The port registers of the south, north and west edges lie within about 0.12 ns of
it. The skew between any two registers of ``clk`` (0.295 ns in sign-off's ``clock_skew_ns``
figure of run R22, against 0.493 ns in release 1.2) is bound by the clock gates. Below a gate the
tree is one level deeper than beside it, and the solver's three nested gates add the most. The
tree builder balances the gated and the free registers as groups. ``make clock_taps`` walks each
register's clock net up to a clock gate or the port and reports both groups without the SRAMs;
on the routed layout of run R22 their means lie 0.021 ns apart at the slow corner. It also reads
the slew at every pin of both trees, at three corners in both modes, on sign-off's parasitics.
The clock takes about a quarter of the block's power, in the tree's buffers and
the 14,800 clock pins that toggle every cycle, and only the clock gates reduce it. The run
records give the measured figures.

The plan first drew a placed trunk from the pin to 16 taps along the strip's centre line.
Built on one placement, it left the solver's nested gates unbalanced below one tap and took
2.4 times the clock area of the tree above (design review R19), so the block uses the tree
builder's tree.

Register means of the two clocks
--------------------------------

The difference ``D`` is the register mean of ``clk`` less that of ``s_axi_aclk``. It is positive
where ``s_axi_aclk`` reaches its registers first, as it does at every corner of release 2.1.
Every path between the two clocks is timed with both trees as built, so the bound on ``D`` is
the distance that the crossing paths' margins allow before one of them fails.

The two trees share no cell, so a delay added to the ``s_axi_aclk`` tree, or taken from it, moves
every crossing slack by that delay, scaled by the derate of the clock that moves. The table gives
the change of the worst slack of each kind when ``s_axi_aclk`` comes later or earlier by ``t``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Paths
     - Check
     - ``s_axi_aclk`` later (``D`` falls)
     - ``s_axi_aclk`` earlier (``D`` rises)
   * - ``clk`` to ``s_axi_aclk``
     - setup
     - +0.95 t
     - -0.95 t
   * - ``clk`` to ``s_axi_aclk``
     - hold
     - -1.05 t
     - +1.05 t
   * - ``s_axi_aclk`` to ``clk``
     - setup
     - -1.05 t
     - +1.05 t
   * - ``s_axi_aclk`` to ``clk``
     - hold
     - +0.95 t
     - -0.95 t

``s_axi_aclk`` can therefore come later by the smaller of the hold of ``clk`` to ``s_axi_aclk``
and the setup of ``s_axi_aclk`` to ``clk``, divided by 1.05, and earlier by the smaller of the
other two, divided by 0.95. The next table gives the worst crossing margins of the two
signed-off layouts in ns, on sign-off's parasitics (``make crossing_margins``, runs Y4 and Y5).

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 24

   * - Layout, corner
     - ``D`` (ns)
     - setup to ``s_axi_aclk``
     - hold to ``s_axi_aclk``
     - setup to ``clk``
     - hold to ``clk``
     - ``D`` allowed (ns)
   * - release 2.1, slow
     - +0.164
     - 2.577
     - 0.557
     - 0.575
     - 0.662
     - -0.366 to +0.862
   * - release 2.1, typical
     - +0.109
     - 3.919
     - 0.318
     - 2.687
     - 0.363
     - -0.193 to +0.492
   * - release 2.1, fast
     - +0.064
     - 4.665
     - 0.174
     - 3.876
     - 0.216
     - -0.101 to +0.291
   * - release 2.0, slow
     - +0.120
     - 2.481
     - 0.690
     - 0.751
     - 0.501
     - -0.537 to +0.648
   * - release 2.0, typical
     - +0.043
     - 3.918
     - 0.367
     - 2.724
     - 0.307
     - -0.306 to +0.366
   * - release 2.0, fast
     - -0.022
     - 4.750
     - 0.167
     - 3.845
     - 0.223
     - -0.181 to +0.213

At the fast corner, for example, release 2.1 keeps 0.174 ns of hold on the paths into
``s_axi_aclk`` with ``s_axi_aclk`` 0.064 ns early. The tree may then come 0.174 / 1.05 = 0.166 ns
later, which puts it 0.101 ns after ``clk``. On the other side, 0.216 ns of hold on the paths
into ``clk`` lets it come 0.216 / 0.95 = 0.227 ns earlier, 0.291 ns before ``clk``. The means of
both clocks must lie at most 0.36 ns apart at the slow corner, 0.19 ns at the typical one and
0.10 ns at the fast one, in either direction. Each figure is the smallest limit of the table at
its corner, rounded down, and every one of them is set by the hold of the paths into
``s_axi_aclk`` in release 2.1.

Sign-off counts the nine scan lockup latches on ``s_axi_aclk`` with its registers and puts the
means of release 2.1 0.160, 0.106 and 0.063 ns apart at slow, typical and fast. They lie within
the bound by 0.20, 0.08 and 0.04 ns, and 0.70, 0.38 and 0.23 ns from the limits on their own
side.

The hold margins of the table are the ones that the routed repair leaves at a layout's own means,
with 0.04 ns of extra hold uncertainty on the crossing paths. The bound therefore holds for a new
layout only while its repair leaves the same margins, and ``make crossing_margins`` checks it on
each repaired layout. Each ``sg13g2_buf_8`` of the chain adds 0.094 ns at slow, 0.059 ns at
typical and 0.041 ns at fast on the routed wires (run Y6), not the 0.12 ns that the routed
repair counts.


Power grid
==========

The block's supply ends at TopMetal1, because TopMetal2 belongs to the chip grid. Metal1
follow-pin rails, 0.44 um wide, run along every row and join vertical TopMetal1 straps
through stacked vias. The TopMetal1 straps, VSS and VDD alternating, are 2.2 um wide, run the
full height of the core at a pitch of 58.88 um per net on the frozen outline, and are the
block's supply pins.
``VDDARRAY!`` of the SRAMs is connected to VDD.

The flat SRAMs have their supply pins upright on Metal4. Horizontal Metal5 straps, 2 um wide
at a pitch of 20 um, cross those pins and join the TopMetal1 straps above. On the upright
snapshot SRAMs the same pins run east-west, so the TopMetal1 straps cross them directly and
reach them through stacked vias. The strap offset is chosen so that a VDD strap lies inside
both the periphery supply (``VDD!``) and the array supply (``VDDARRAY!``) of every upright
SRAM. The floorplan script divides the distance between the two snapshot pairs into a whole
number of pitches near the nominal one, which gives 58.88 um on the frozen outline, so one
offset serves both pairs.

The chip's TopMetal2 straps are assumed to run east-west, VDD and VSS alternating, at a
pitch of 200 um per net. The block's drop analysis feeds each net only at the crossings of
its TopMetal1 straps with those straps, at y = 100 + 200k um for VDD and y = 200 + 200k um
for VSS (k = 0 to 3, from the south edge of the die). These are 284 points on VDD and 289 on
VSS, which ``scripts/power_sources.py`` writes into the sign-off configuration from the
straps of the layout. The routed layout drops 0.13% (1.57 mV) from them.

Static drop budget
------------------

The static drop must stay within 3% of the 1.20 V typical supply, 36 mV, on VDD and on VSS
separately. The drop of the chip grid down to the crossings is not part of this budget.

The estimate below is for planning only and is replaced by the power and drop figures of
each routed layout. The power of about 120 mW at 1.20 V (100 mA) is a switched-capacitance
estimate of about 35 mW for the clock, 55 mW for the datapath and 3 mW average for the
SRAMs, with 25% added. The lanes draw about 85% of it over 2.59 mm2, which is 33 mA/mm2, and
the estimate takes 1.5 times that as the local density. A snapshot capture writes one lo and
one hi SRAM in every cycle for 256 cycles at 48 pJ a write (typical corner), which is 6.5 mA
into each of the two macros. The estimate puts all of it on a single strap.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the path (per net)
     - Drop
     - Share
   * - Metal1 rail between two straps of the net, 59.28 um apart
     - 0.05 mV
     - 0.1%
   * - Stacked vias from Metal1 to TopMetal1, about 22 ohm at each crossing
     - 0.5 mV
     - 1.4%
   * - TopMetal1 strap to its nearest crossing, worst position of the chip grid, with a
       capturing SRAM on the strap
     - 2.6 mV
     - 7.2%
   * - Total
     - 3.2 mV
     - 8.8%

Pitch of the chip grid
----------------------

The TopMetal1 straps are the only part of the path that depends on the chip grid. A strap
with a uniform load ``i`` per micrometre between two crossings ``P`` apart drops
``i r P^2 / 8``. At the block's edge, where the last crossing feeds the end of the strap
alone, it drops ``i r P^2 / 2``. A strap of 2.2 um at 0.021 ohm per square has ``r`` =
9.5 mohm/um, and the estimated worst drop on one strap, over every position of the chip
grid, is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - TopMetal2 pitch per net
     - Logic alone
     - With a snapshot capture
   * - 100 um
     - 0.1 mV
     - 0.6 mV
   * - 200 um
     - 0.6 mV
     - 2.6 mV
   * - 300 um
     - 1.3 mV
     - 5.8 mV
   * - 442 um
     - 2.7 mV
     - 12.7 mV

A pitch of 442 um, half the core's height, is the largest at which every strap crosses at
least two straps of its net wherever the block sits on the chip grid. The block is planned
for 200 um, at which every strap has at least four crossings of each net. One crossing lost
to a chip-level obstruction then still leaves three, and the whole path stays near a tenth
of the budget.


Scan
====

Every flop is a scan flop. Sixteen chains of equal length run from ``scan_in`` on the west
edge to ``scan_out`` on the east edge. Chain ``i`` runs through east-west band ``i`` of the
strip, 846.72 / 16 = 52.92 um high (14 rows), and is stitched by location after global
placement. Within a chain the ``s_axi_aclk`` flops come first, and the chain passes into the
``clk`` flops once, through a lockup latch (``sg13g2_dllrq_1``) on the clock net of the last
``s_axi_aclk`` flop. No chain ends on the first stage of a reset synchronizer.

Once the clock tree is built, and before its repair, each chain's flops are linked again in the
order of the tree: each clock's flops by its tree, sibling subtrees from west to east, and a
subtree whose leaves lie within 0.3 ns of its root (``SCAN_CLUSTER_DEPTH``) by place. A hop's
two clock paths then part low in the tree. Hold on a scan hop depends on the part of the two
paths that the flops do not share, on which the timing derates of 0.95 and 1.05 work, and hops
whose paths parted near the root of release 1.1's tree lost about 0.1 ns of hold at the fast
corner. The chains keep their flops, ports, latch and rules, and the chain list that the scan
shift check reads is written again. On release 1.1's placement the relinking took the hold
buffers from 3,842 to 2,083 for 1.5% more routed wire (run S2).

``scan_en`` and ``test_mode`` each get a buffer tree. The functional constraints hold
``scan_en`` low, so the timer sees no slew on its tree. Its tree from global placement is
therefore taken out before the resize step and built again by that step's repair with
``scan_en`` free, which holds every net of it to the slew limit.

In ``shift`` the SRAM wrappers hold the memory enable low, so the SRAMs are neither read nor
written while the chains shift.


Layout flow
===========

The layout runs the stock flow's stages on the synthesized netlist, with the block's steps at
each hook.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What the block adds
   * - Floorplan
     - the frozen outline, the SRAM places and the pins, the scan flop swap, the power grid
   * - Placement
     - the fence of the SRAM port registers during global placement, scan stitching by
       location after it with the spare cell groups after that (from release 2.1), the
       ``scan_en`` tree built again at the resize step, and setup repair with ideal clocks once
       the placement is resized, so that the stages after it repair little. The reset ports'
       buffers are then taken off and the nets repaired again for slew, load and fanout alone,
       because the setup repair builds chains on them that no later step shortens
   * - Clock tree
     - a buffer tree, the ``s_axi_aclk`` chain on the placement estimate, the early SRAM clocks,
       the scan chains linked again along the tree, then setup and hold repair at both corners
       with a hold margin of 0.1 ns
   * - Global and detailed route
     - layer adjustments that keep Metal2 and Metal3 open, antenna diodes, no route above
       TopMetal1
   * - Routed repair
     - the block's timing ECO, described below
   * - Finish
     - fill, GDS merge and the hand-off views

Routed repair
-------------

The routed repair is the block's timing ECO on the routed database, and every later timing
fix goes through it. It reads the routed database and the committed constraints, extracts the
wires with the kit's rules and repairs setup, hold, slew and capacitance on them. It may
resize cells, insert buffers and hold buffers and move the cells it touches, but it does not
change the function, the clock tree or the scan order, and the fill cells are taken out
before it and put back after it.

Before it repairs, the stage sizes the ``s_axi_aclk`` chain on the extracted wires (see the
clock tree above). It extracts with the technology LEF's cut resistances, as sign-off does,
since the platform's settings give the cuts a tenth of them. The repair holds setup to 0.5 ns,
hold to 0.15 ns and every net to 0.75 ns of slew on nominal wires, and it costs the wires near
its target at 1.12 times their capacitance, because sign-off times the slow corner on 1.12 times
the capacitance and the fast one on 0.88. The same costing makes hold look better near its
target, so the SRAM clock pins get 0.08 ns and the paths between the two clocks 0.04 ns more
hold uncertainty in the repair's session alone; a margin of 0.18 ns everywhere would have cost
3,100 hold buffers (run F10). After each round it routes the touched nets again and
extracts, and it takes a round back if the router leaves markers. The routed database check then counts markers, unrouted nets,
unconnected supply pins and illegal SRAM places, and must find none.

The repair judges nominal wires, so paths whose long wires it left at about +0.2 ns can read
under +0.1 ns at sign-off's slow corner. The stage therefore ends with a sizing ECO on the kit's
parasitics of the repaired database, the same files that the reports read. It sizes up one cell
of the worst path at the slow corner at a time, while setup gains and hold at the fast corner
stays above 0.135 ns, until setup reaches +0.15 ns or no larger drive helps. It then legalizes
the placement and routes again the nets of the cells that changed or moved.

The repaired netlist is proved equal to the synthesized one, register by register, with scan
held off, and the synthesized netlist to the RTL. A change to the margins, the repair script or
the sizing ECO reruns only this stage and the ones after it.


Spare cells
===========

From release 2.1 the layout holds groups of spare cells, so that a fault found after tape-out
can be fixed by a change of the metal and via layers alone. A spare is an ordinary cell of the
kit whose inputs are tied to a constant and whose outputs are open. A fix cuts the tie of each
input that it needs, routes the new signals to the spare and takes its output to the loads,
all in metal. The spares are placed with the rest of the logic and stay in the layout, unused,
until a later release uses them.

Kinds of cells
--------------

The kinds follow from the changes that a metal-only fix of this block must make: a new
register bit with its next-state and enable logic, an inverted or gated control term, a mux on
a data bit and a stronger driver for a longer wire. A fix also needs a delay where a new path
is short, and a diode where a new wire is long. Every group holds the same cells.

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 14 42

   * - Cell
     - Count
     - Area, um2
     - Leakage, pW
     - Serves
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.50
     - 720.8
     - a register bit, the block's own scan flop with an asynchronous reset
   * - ``sg13g2_sdfbbp_1``
     - 1
     - 63.50
     - 815.8
     - a second bit, a bit that resets to 1 (``SET_B``), or one that needs ``Q_N``
   * - ``sg13g2_mux2_1``
     - 2
     - 36.29
     - 492.7
     - the enable of a bit (the hold mux), or a mux on a data bit
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 29.03
     - 328.3
     - a gated control term, or the next-state term of a bit
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 18.14
     - 241.1
     - a term of three inputs, such as a set or clear beside an enable
   * - ``sg13g2_inv_2``
     - 1
     - 7.26
     - 126.0
     - an inverted control term
   * - ``sg13g2_xor2_1``
     - 1
     - 14.52
     - 184.8
     - a flipped bit, or one bit of a compare
   * - ``sg13g2_buf_4``
     - 1
     - 14.52
     - 337.4
     - a stronger driver of a long net, or a repeater of a fix that spans several groups
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - 16.33
     - 399.9
     - hold delay on a new short path (0.27 ns at the fast corner)
   * - ``sg13g2_antennanp``
     - 1
     - 5.44
     - 4.3
     - a diode for a long new wire into a gate
   * - ``sg13g2_tielo``
     - 5
     - 36.29
     - 289.2
     - the ties of the group's 36 low inputs, at most 8 pins each
   * - ``sg13g2_tiehi``
     - 1
     - 7.26
     - 58.1
     - the tie of ``SET_B``, and a 1 for a fix that needs one
   * - Group
     - 21
     - 312.08
     - 3,998.3
     -

Areas are from the kit's LEF and leakage from the typical library (1.20 V, 25 C). The two flops
are the only scan flops of a group. With them a group can build a field of two bits with their
enables (two flops, two muxes), or a register bit and two inverted or gated terms, in one fix.
The second flop has a set input, so a bit that resets to 1 needs no inverters.

A used spare flop needs a clock, a reset and a decision on scan:

- Clock. The fix cuts the tie of ``CLK`` and joins it to a leaf net of the clock tree of the
  needed clock (``clk`` or ``s_axi_aclk``), below the unit's clock gate where the bit is gated,
  so that it sits at the level of its neighbours. The leaf must drive fewer than 8 sinks, since
  the kit's fanout limit of 8 holds on clock nets. The wire to the flop loads the leaf, so the
  fix must time the leaf's other sinks again and the clock slew at every corner. A leaf near
  the group is the one to take, because a long wire on a leaf of ``buf_2`` delays all its sinks.
- Reset. ``RESET_B`` is cut from its tie and joined to the reset net of the registers that the
  fix sits beside and that its RTL change names, such as ``config_rst_n`` for a ``CTRL`` bit,
  ``cross_rst_n`` for the stretchers or a lane's own reset for its flags. The leaf must drive
  fewer than 8 pins.
- Hold. A new path between neighbouring flops can miss hold at the fast corner, and a metal fix
  can add no cell, so the group's delay cell goes on it.
- Scan. A used flop stays off the scan chains, with ``SCE`` and ``SCD`` still tied low, so it
  captures ``D`` in both modes. The chains keep their lengths and the test program treats the
  bit as a non-scan register, which loses only that bit's faults. Where the bit must be
  scanned, the fix cuts one hop of a nearby chain of the same clock, takes it through ``SCD``
  and ``Q`` of the spare and joins ``SCE`` to a leaf of the ``scan_en`` tree. That chain grows
  by one bit, and the chain list for the tester changes with it. Such a hop usually needs the
  delay cell as well.

An unused spare flop has ``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` tied low, and the
second flop's ``SET_B`` high. Both are held in reset, are no sinks of the clock tree and have no
switching power, and in a four-state simulation their outputs are 0 from the start.

Where the groups go
-------------------

Faults are most likely in control: the register file, epoch control, the link, the solver's
control, the snapshot control and the flags and statistics of each lane. Those units get a
group of their own at the median place of their registers, and a uniform base covers the core.

.. list-table::
   :header-rows: 1
   :widths: 24 42 12 22

   * - Group
     - Registers (instance names)
     - Clock
     - Groups
   * - ``regs_axi``, ``regs_clk``
     - ``u_regs``, one group for each clock
     - both
     - 2
   * - ``epoch``
     - ``u_epoch``
     - ``clk``
     - 1
   * - ``link``, ``link_fifo``
     - ``u_link``, and its FIFO ``u_link.u_fifo``
     - ``clk``
     - 2
   * - ``solver_control``
     - ``u_solver.u_sched``, ``u_window`` and ``u_intake``
     - ``clk``
     - 1
   * - ``snapshot``
     - ``u_snapshot``
     - ``clk``
     - 1
   * - ``laneK_stats``
     - ``g_lane[K].u_stats``
     - ``clk``
     - 8
   * - ``laneK_source_flag``, ``laneK_result_flag``
     - the full-scale flags ``g_lane[K].u_correct.src_full_q`` and ``cor_full_q``, which lie
       beside ``dist_q`` and ``cor_q``, up to 1 mm apart
     - ``clk``
     - 16
   * - ``base_R_CC``
     - the core cut into 22 x 5 equal cells of 192.44 x 169.34 um, a group at each centre
     - any
     - 110

A site that falls on an SRAM or within 40 um of it, the halo of its pin edge, moves to the
nearest side of that SRAM clear of the halo. The unit groups are placed from the global
placement, which is the first time that the registers have places, and the median keeps a unit
whose registers form two clusters from landing between them. In all, the layout holds 141
groups, 2,115 spare gates and 846 tie cells, 2,961 cells of 44,003 um2. That is 2.34% of release
2.0's cell area of 1.877 mm2, and their leakage is 0.56 uW at the typical corner, since every
input is static. The cells are left out of the goal on placed cells.

Pitch
-----

A fix puts a spare between a driver and its loads, so the path gains a wire from the driver to
the spare, the spare itself and a wire back. The table gives the delay that this adds at the
slow corner for two drivers, the block's register output (``sg13g2_sdfrbpq_1``) and the
weakest gates that drive its control nets (``sg13g2_nor2_1`` and ``sg13g2_a21oi_1``, which give
the same figures), with each wire ``d`` long. Wires are the platform's signal estimate at 1.12
times its capacitance (0.194 fF/um and 2.07 ohm/um), as sign-off times the slow corner, and the
figures are read from the kit's slow tables (``scripts/spare_pitch.py``).

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Driver
     - Spare
     - 150 um
     - 180 um
     - 200 um
     - 300 um
   * - register
     - ``nand2_1``
     - 0.51 ns
     - 0.60 ns
     - 0.66 ns
     - 0.95 ns
   * - register
     - ``xor2_1``
     - 0.66 ns
     - 0.75 ns
     - 0.81 ns
     - 1.12 ns
   * - ``nor2_1``
     - ``nand2_1``
     - 0.73 ns
     - 0.86 ns
     - 0.95 ns
     - 1.39 ns
   * - ``nor2_1``
     - ``a21oi_1``
     - 0.80 ns
     - 0.94 ns
     - 1.03 ns
     - 1.49 ns
   * - ``nor2_1``
     - ``xor2_1``
     - 0.86 ns
     - 0.98 ns
     - 1.07 ns
     - 1.48 ns
   * - ``nor2_1``
     - ``mux2_1``
     - 0.71 ns
     - 0.82 ns
     - 0.88 ns
     - 1.19 ns
   * - ``nor2_1``
     - ``buf_4``
     - 0.59 ns
     - 0.68 ns
     - 0.73 ns
     - 1.01 ns

The budget of a fix is 1.0 ns. In every unit that has a group of its own, the median register
has more than 1.0 ns of setup slack at the slow corner in release 2.0 (run N0), and the share
below 1.0 ns is what a fix there cannot reach at the worst distance.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Registers
     - Count
     - Worst, ns
     - Median, ns
     - Below 1.0 ns
   * - ``u_regs``
     - 712
     - 0.377
     - 2.819
     - 154 (22%)
   * - ``u_epoch``
     - 323
     - 0.412
     - 1.701
     - 94 (29%)
   * - ``u_link``
     - 1,005
     - 0.231
     - 3.814
     - 147 (15%)
   * - solver control
     - 308
     - 1.044
     - 2.290 to 2.471
     - 0
   * - ``u_snapshot``
     - 310
     - 0.276
     - 0.438
     - 203 (65%)
   * - lane statistics
     - 3,479
     - 0.305
     - 3.792
     - 351 (10%)
   * - lane flags
     - 16
     - 2.303
     - 3.119
     - 0
   * - lane filters (``g_lane[K].u_correct``)
     - 2,500
     - 0.454
     - 1.245
     - 628 (25%)

The worst pair of a weak driver and a spare stays within 1.0 ns up to 181 um, so the base cells
may be no wider or taller than 200 um. Cut so, every point of the core lies within 96.22 +
84.67 = 181 um of a base group, and the 95th percentile of that distance over a uniform spread
of registers is 180.89 - (0.1 x 96.22 x 84.67)^0.5 = 152 um. The bounds on the final layout
are a worst distance of 200 um and a 95th percentile of 160 um from every register to a group
of each kind. Where the slack of the fixed path is below 1.0 ns, the fix must find a group
nearer than the worst distance, or it cannot be made in metal.

Metal-only fixes on the critical paths of the filter datapath are not planned for. Its stages
keep 0.41 to 0.59 ns of setup slack at their worst (stage table of run N3), and within 0.41 ns a
NAND gate driven by a register reaches about 115 um each way, which about 69% of the core lies
within. A fix on such a path must be timed against the stage table before it is promised, and
it may not be possible. Fixes on the datapath's quasi-static nets, such as the coefficient and
select nets that change only at an epoch, are not bound by this.

A fix that crosses the strip, such as a lane's flag into the register file 1.5 to 3.5 mm away,
cannot be made with one spare. It takes the ``buf_4`` of each group along the way as a line of
repeaters, about 0.26 ns for every 280 um, so 2.6 ns over 2.8 mm, and it uses up the driver of
ten groups or more. A path from ``clk`` into ``s_axi_aclk`` is timed at 6.25 ns, so such a fix
fits only where the path already has that much slack, as the flags' path into the stretchers
has (2.58 ns in release 1.2).

Ties and holding
----------------

Every spare input is tied on a net of its own group, with at most 8 pins on a tie cell. Signal
routes start at Metal2, so each tie reaches its pins through Metal2 and Via1, where a fix can cut
it without touching the base layers. The tie-high net holds ``SET_B`` and gives a 1 to a fix
that needs one, such as a NAND gate used as an inverter. Every spare output is open. The flow
splits shared ties of the synthesized netlist at the floorplan, before the spares exist, so
their ties stay as inserted.

The spares are inserted by a script after scan stitching (``flow/spares.tcl``), so no chain
takes a spare flop, and legalized by detailed placement with the other cells. They and their
tie nets are marked dont_touch from then on, so no repair removes, resizes or buffers them. A
spare flop's ``CLK`` is on a tie net, so the tree builder never counts it as a sink. The mark
is not written to the DEF, so the routed database check reads it on the database.

The project's spare check reads the final DEF. It counts the spares by kind and group, checks
every tie and open output and the places, and measures the distance from every register to
the nearest group of each kind against the bounds. The floorplan check holds the same bounds on
the placed design in CI.

Using a spare
-------------

A later release that uses the spares works on release 2.1's routed database as a metal-only
ECO. Every cell is locked, fill and spares stay where they are, and only the cut ties and new
wires are routed. That ECO has its own sign-off configuration with a [frozen] table over the
cells and the base layers, and it compares the GDS's base layers with release 2.1's. The spare
list of the hand-off views (instance, group, master, place and tie net) is the record of what
is free.

A spare is used when an output drives a net or an input is on a net that a cell other than a
tie drives. The spare check lists every used spare with its connections, and the spare list
marks it ``used``. A used spare may keep inputs on the ties of its own group, but none of its
inputs may float or sit on another group's tie, and it must drive a load. Every input of a free
spare must stay on a tie of its own group at the planned level, so a cut that leaves a
neighbour's input open or on another group's tie fails. A tie may serve fewer pins after the
cuts, or none, which the check reports and the spare list marks as ``cut=N``, but never more
than 8. The distance bounds of the Pitch section hold over the free spares only, so a used spare
no longer counts as the nearest of its kind.

Saturation status of release 1.2
================================

Release 1.2 added ``SAT_STATUS``, ``IRQ_STATUS`` bit 5 and its enable ``CTRL`` bit 13, and
raised the revision in ``ID`` to ``0x02``. The block had been routed and handed over as release
1.1, so release 1.2 made the change as a functional ECO on release 1.1's routed and repaired
database, with its pins, outline and every placed cell kept. Release 2.0 carries the same
change in the RTL and lays the block out again. Its synthesized netlist is byte for byte the
netlist that release 1.2's ECO was proved against. This section describes the logic of the
change, which the RTL keeps, and records how release 1.2 was built.

The change adds 66 registers to the 13,233 of release 1.1. Four registers of release 1.1
change their next state: the read data register ``u_r_data``, the response error flags
``b_err_q`` and ``r_err_q``, and ``irq_q``. Every other register keeps its function.

New logic
---------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Logic
     - Clock
     - Placed
   * - full-scale decode of ``cor_q`` (13 XOR gates and an AND tree with ``cor_q_valid``) and
       of the lane's own ``dist_q`` digits with ``dist_q_valid``, into ``cor_full_q`` and
       ``src_full_q``
     - ``clk``
     - beside the lane's ``cor_q`` and its own ``dist_q`` group, the flops on the lane's
       reset
   * - ``event_now_q[20:5]`` and ``event_last_q[20:5]`` in ``axil_cross``, with the OR of each
       pair
     - ``clk``
     - beside the five released stretchers, at the west end east of the solver SRAMs, on
       ``cross_rst_n``
   * - ``sat_status_q[15:0]`` and its clear, ``irq_status_q[5]`` and its clear (bit 5 of a
       write of 1 to ``IRQ_STATUS`` with ``s_axi_wstrb[0]``), the OR of the 16 stretched
       flags
     - ``s_axi_aclk``
     - beside ``irq_status_q``, on ``rst_axi_n``
   * - ``u_ctrl_irq`` bit 5
     - ``s_axi_aclk``, behind the gate of ``u_ctrl_irq``
     - beside bits 0 to 4, on ``config_rst_n``
   * - decode of offsets ``0x000``, ``0x004``, ``0x030`` and ``0x044`` from the held
       addresses, the new read data bits, the OKAY response at ``0x044`` and the ``irq``
       term ``irq_status_q[5] & CTRL[13]``
     - none
     - beside ``u_r_data``, the error flags and ``irq_q``

Each lane registers its two flags. A flag therefore changes only at a ``clk`` edge or, at
the lane's reset, to zero. The multi-bit decode can pass through a full-scale pattern while
``cor_q`` clears at an asynchronous reset, and the register keeps that glitch off the long
wire. The flag registers are written and read in the ``clk`` domain, so they take the lane's
reset. Rule 1 of the register file's resets holds for each new register that the other
domain reads. The stretchers are cleared by ``cross_rst_n``, ``SAT_STATUS`` and
``irq_status_q[5]`` by ``rst_axi_n``, and the enable bit by ``config_rst_n``, as their
released neighbours are.

Each flag is then a path of one ``clk`` period from a flop beside its lane, over up to
3.5 mm of wire, to its stretcher. Release 1.2's ECO buffered these 16 nets along straight
lines of 1.5 to 3.4 mm, with a buffer every 400 um, and the worst of these paths, into
``event_now_q[17]``, kept 2.58 ns of slack at the slow corner (run E4). In release 2.0 the
placement's repairs buffer them as any other net, and the placed column of the table above
gives release 1.2's places.

Read data and responses change only where the register map changed. Bits 15 to 0 at
``0x044``, bit 13 of ``CTRL``, bit 5 of ``IRQ_STATUS`` and bit 9 of ``ID`` gain an OR term at
the ``d`` input of their read data bit, and bit 8 of ``ID`` an AND term that clears it. The
error flag of a read or a write at ``0x044`` gets an AND term that clears it. Each term is
enabled by the picked access and its decoded word address, rebuilt from the held address
registers, so the released decode is left untouched.

Release 1.2's ECO
-----------------

The ECO script read release 1.1's routed and repaired database, created and connected the new
cells by name, hung each new flop on a free-running clock leaf within the fanout limit of 8,
linked the new flops into the scan chains beside the nearest flop of their clock, legalized the
new cells with every released cell locked and routed the changed nets incrementally. It kept
the wires of every pin net, so that release 1.2's abstract LEF equals release 1.1's. Its
sign-off (run E4) checked that the pins, the outline and every released cell's place were
unchanged and measured 635 cells added, none resized, moved or removed, 1,310 nets rerouted,
setup +0.109 ns and hold +0.127 ns, with 132 delay cells on the new scan hops, which hold in
``shift`` needed (run E3). Release 1.2 builds from its release commit, which the README names.

Metal-only ECO of release 2.2
=============================

Release 2.2 fixes the saturation interrupt of releases 1.2 to 2.1 in the metal and via layers of
release 2.1, whose base layers are taken as made. With ``CTRL`` bit 13 set, a lane that stays at
full scale raises an event in every ``s_axi_aclk`` cycle, and each event set
``IRQ_STATUS.SATURATION`` again, so ``irq`` rose at once after the handler cleared it. From
revision ``0x03`` an event sets ``SATURATION`` only where it sets a ``SAT_STATUS`` bit that read
0, or one that a write of 1 clears at the same edge. The interface document gives the rule, the
outcome wherever requests meet and what firmware does (section ``SAT_STATUS``). ``ID`` reads
revision ``0x03``. Nothing else changes. Release 2.3's RTL holds the same change, so the ECO's
scripts and targets named below run at commit ``2590977``, where the Makefile still builds them.

The change is combinational. It changes the next state of two registers, ``irq_status_q[5]``
and bit 8 of the read data register ``u_r_data``, and adds no register, so no spare flop is
used and the clock tree, the resets and the scan chains stay as released. Scan capture does
change. A pattern that captures into those two registers expects release 2.1's next state,
the four NAND4 branches below drive nothing, so their faults cannot be seen, and the 29 used
spares bring faults of their own. Test patterns made on release 2.1's netlist must therefore be
made again on release 2.2's, as the integration notes say.

The new set term
----------------

For ``SAT_STATUS`` bit ``i`` write ``e`` for its event, ``k`` for the part of the bit that this
edge keeps (``sat_status_q & ~sat_clear``) and ``n = e | k`` for its next state. The new set term
is the OR over the 16 bits of ``t = e & ~k``. Because ``n = e | k``, the same term is
``t = n & ~k``, and both ``n`` and ``~k`` exist as nets in release 2.1: synthesis builds each
next state as a NAND2 of the inverted event and ``~k``. The term therefore needs no new decode of
the write and no path to the event stretchers.

The released set term is a NOR4 of four NAND4 branches, each over four bits' inverted events,
ahead of the NAND2 that merges it with the kept ``SATURATION`` bit. The ECO moves the NOR4's four
inputs from the branches to four spare groups, each of which forms the OR of ``t`` over four
bits. The NOR4 then gives the complement of the new set term, and the released NAND2 merges it
as before. The four NAND4 branches keep their inputs and drive nothing.

Each group builds its OR term from seven of its cells, where ``a`` to ``d`` are its four bits:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Spare
     - Inputs
     - Output
   * - ``mux2_1`` (first)
     - ``A0`` on its tie (0), ``A1`` = ``n`` of ``a``, ``S`` = ``~k`` of ``a``
     - ``t`` of ``a``
   * - ``a21oi_1``
     - ``n`` and ``~k`` of ``b``, ``B1`` = ``t`` of ``a``
     - ``~(t_a | t_b)``
   * - ``xor2_1``
     - ``n`` and ``~k`` of ``c``
     - ``~t`` of ``c``, since ``n = 1`` wherever ``~k = 0``
   * - ``nand2_1`` (first)
     - ``n`` and ``~k`` of ``d``
     - ``~t`` of ``d``
   * - ``nand2_1`` (second)
     - the two outputs above
     - ``t_c | t_d``
   * - ``inv_2``
     - the output above
     - ``~(t_c | t_d)``
   * - ``o21ai_1``
     - ``A1`` from the ``a21oi_1``, ``A2`` on its tie (0), ``B1`` from the ``inv_2``
     - ``t_a | t_b | t_c | t_d``, to one NOR4 input

The ECO script finds the nets by their place in the logic, not by name. A bit's ``n`` is the net
on its flop's ``D`` pin, and ``~k`` is the input of that net's NAND2 whose gate reads the flop's
own output. The set term is the input of ``irq_status_q[5]``'s next-state gate that does not come
from that flop, and the script checks that the NOR4's branches read exactly the 16 bits'
inverted events before it moves them. That finds the nets by structure. Their function, and the
function of the whole change, is proved by the equivalence of the ECO's netlist with the patched
RTL, register by register, which is part of the ECO's sign-off.

The ID revision
---------------

``ID`` bit 8 (the low bit of the revision) is 0 in revision ``0x02``, so release 2.1 has no
term for it. The term that bit 8 needs is 1 exactly where read data bit 16 takes ``ID``'s 1: a
read of word 0 that the register file answers itself, not a reply from the ``clk`` domain. Read
data bits 16 to 31 read 0 in every other register, so that term is the one net that feeds the
next state of every bit from 16 to 31 that reads 1 in ``ID`` and of none that reads 0, and the
script takes it only if exactly one net fits. A spare ``mux2_1`` with both ``A1`` and ``S`` on
that term and ``A0`` on bit 8's released next state gives ``bit8 | id``, and bit 8's flop takes it
on ``D``. The read data register loads only when a read finishes, as before, so the term cannot
change data that a master has not yet taken. The mux sits in the group nearest the flop.

Groups, ties and wires
----------------------

The script takes the four groups whose centres are nearest the NOR4 by Manhattan distance, the
measure of the Spare cells section, and each group, from the farthest in, takes the four bits
nearest it. Run M3 placed the terms as follows (distances from run M7, whose database equals
M3's). The route of each OR term is the routed length of its net to the NOR4.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 20 14 16

   * - Group
     - Centre (um)
     - From the NOR4 (um)
     - ``SAT_STATUS`` bits
     - NOR4 input
     - OR term's route (um)
   * - ``base_4_04``
     - 912, 771
     - 199
     - 2, 3, 7, 11
     - ``A``
     - 198
   * - ``base_3_03``
     - 689, 600
     - 197
     - 0, 4, 6, 9
     - ``B``
     - 202
   * - ``regs_axi``
     - 761, 613
     - 110
     - 8, 10, 14, 15, and the ID mux
     - ``C``
     - 118
   * - ``base_3_04``
     - 879, 598
     - 25
     - 1, 5, 12, 13
     - ``D``
     - 35

The next group out, ``base_2_04``, lies 215 um from the NOR4. The change uses 29
spares (seven in each group and the second ``mux2_1`` of ``regs_axi``) and no flop, delay cell,
buffer or diode. It cuts 59 tie pins. A tie keeps every pin that the change does not take, so no
free spare's input is left open:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Tie in each group
     - Pins cut
     - Pins left on the tie
   * - ``low_1``
     - ``A1`` and ``S`` of the first ``mux2_1``, and in ``regs_axi`` all three inputs of the
       second
     - 6 (3 in ``regs_axi``)
   * - ``low_2``
     - both inputs of both ``nand2_1``
     - 4, the ``nor2_1`` pair
   * - ``low_3``
     - three of ``a21oi_1``, ``A1`` and ``B1`` of ``o21ai_1``, ``B`` of ``xor2_1``, ``A`` of
       ``inv_2``
     - 1, ``A2`` of ``o21ai_1``, which the term needs at 0
   * - ``low_4``
     - ``A`` of ``xor2_1``
     - 3

The other 2,932 spares stay free. The spare check holds them to the bounds of the Spare cells
section after the change, and they meet them: the worst register lies 194.0 um from a free mux
and 181.6 um from a free control gate, and 95% lie within 135.4 and 130.9 um (run U4).

The ID read term is the only changed net with wire above Metal3 (a Metal4 run of 12 um). It keeps
every released shape, and its new branch to the mux starts at its driver. The nets that lost a
pin lose their wire and are routed again, or keep none where they lost their only load: the 16
cut ties, the four released branches and bit 8's released next state. The 32 bit terms (``n``
and ``~k``), which gained a pin, keep the part of their wire that the incremental global route
leaves and are completed, within Metal2 and Metal3 like every new net. The router holds every
other net's wire as fixed metal, and frees only the 33 released nets whose wires lay within 1 um
of a pin that the change connects, routing them again within the same layers so that the pin can
be reached. That gives 87 released nets rerouted, sign-off's count, and 29 new ones. Their wire
grew from 2.63 to 7.39 mm, 4.76 mm of it new: the ID read term's branch runs 154 um, and the
bits' ``n`` and ``~k`` up to 226 um to their groups (run M3).

Layers and masks
----------------

The change draws on Metal1, Via1, Metal2, Via2 and Metal3, and four masks change: Via1, Metal2,
Via2 and Metal3. Metal1 changes only in its shapes. Every via that lands on a pin has a Metal1
enclosure, and each of them lies inside the pin's own Metal1, so the merged Metal1 layer, the
mask, equals release 2.1's (run H13 on M3's GDS). Fewer masks cannot serve: every pin that the
change connects or cuts is reached through Via1, and a route that turns needs the two routing
layers Metal2 and Metal3 with Via2 between them. Every layer below Metal1, contacts included, and
every layer from Via3 up stays as released, which sign-off's frozen check and the project's GDS
compare hold. The block has no metal fill. The fill cells are cells of the base layers, and the
change keeps them where they were.

Timing of the new paths
-----------------------

Into ``irq_status_q[5]`` the new paths start at the event stretchers, as before, and now also at
``SAT_STATUS`` and the write data register, through the bit's ``~k`` gate. Each passes two to
four spare cells, the released NOR4 and the NAND2. The paths from the stretchers cross from
``clk`` to ``s_axi_aclk`` and have one ``clk`` period, 6.25 ns. The others stay in the
``s_axi_aclk`` domain, with its 12.5 ns. Into read data bit 8 the paths start at the address
registers and pass the ID mux. The shortest new path still has four gates, so
no delay cell is needed for hold. The worst figures are:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Register or net
     - Setup, slow
     - Hold, fast
     - Release 2.1
   * - ``irq_status_q[5]``
     - +1.579 ns, from ``event_now_q[11]`` through ``base_3_03``
     - +0.299 ns, its own hold loop
     - +2.577 ns, +0.240 ns
   * - read data bit 8
     - +2.965 ns, from the reply toggle
     - +0.483 ns
     - +3.393 ns, +0.352 ns
   * - worst through a group's nets
     - +1.579 ns (``base_3_03``)
     - +0.397 ns (``base_3_04``)
     - none
   * - worst through the ID mux
     - +2.965 ns
     - +0.483 ns
     - none

The figures come from ``make eco_paths`` on the kit's parasitics of each layout (run M3). In
release 2.1 the worst hold into ``irq_status_q[5]`` ran from an event stretcher. The ECO lengthens
those paths, so the flop's own hold loop, which it does not touch, is now the worst. The worst
hold of any new path, +0.397 ns at the fast corner, lies well above the hold goal of 0.127 ns,
and the setup loss of 1.0 ns into ``irq_status_q[5]`` leaves 1.6 ns. Sign-off's timing of the
whole layout in both modes at every corner, on its own extraction with its derates, gives the
same worst slack as release 2.1, +0.199 ns setup and +0.143 ns hold, with every limit on slew,
capacitance and fanout met (run M3).

The ECO flow
------------

``make eco_layout`` runs ``eco/saturation_irq.tcl`` on a copy of release 2.1's routed and
repaired database in its own folder, ``build/eco``:

1. Find the lane terms, the set term, the ID read term and the spare groups by query, and
   print each with the nets that it reads.
2. Cut the ties, connect the spares and move the NOR4's four inputs and bit 8's ``D``, with the
   dont_touch mark of each spare and tie lifted only for its own edit.
3. Destroy the wires of the nets that lost a pin, route the changed nets incrementally within
   Metal2 and Metal3 with every other net held, and join the tap to the ID read term.
4. Fail if any changed net lost or gained a shape above Metal3, then check the router's markers
   and the antennas on the whole layout.

Nothing is added, removed, moved or resized, and the fill stays. ``make eco_final`` then writes
the reports, the GDS and the final DEF with the flow's own steps, and ``make eco_views`` the
hand-off views. The script prints its plan and writes it, with the used spares and the changed
nets, to the ECO's reports folder, from which the spare check marks the used spares in the
spare list.

