=============
Design review
=============

The plan was reviewed against the requirements before any design work. Concrete cases were
worked through it and its budgets recomputed, and each finding below comes with the case that
fails. R1 to R12 were found in the first plan. R13 to R18 were found in a second review of the
revised plan. R19 was found by a layout run of the frozen RTL, which built the plan's clock
trunk and measured it against the tree builder's tree. R20 to R24 were found in an independent
review of the changed clock plan (the specification's Clock tree section without the trunk),
given only the requirements and that plan. R25 to R40 were found in an independent review of the
planned ECO of release 1.2 (``SAT_STATUS``), given only the requirements, the plan and the
changed specification, before its RTL and layout script were written. R41 to R57 were found in
an independent review of release 2.0's changed layout plan (placement, clock tree and scan),
given only the requirements and that plan, after the placement trials and before the release
layout was built. R58 to R72 were found in an independent review of release 2.1's spare cell
plan (the specification's Spare cells section), given only the requirements, the
specification and the interface, after a first layout with spares (run N1) and before the
release layout. R73 to R82 were found in an independent review of release 2.2's metal-only ECO
(the specification's section Metal-only ECO of release 2.2 and the interface document's rule),
given only the requirements, the specification and the interface, after the ECO's first layout
(run M3) and before its release. Every fix changed the plan, and no requirement was eased. Where a fix is
still open, its row says so.

A testbench run is named by its plusargs (``test=NAME``), and the Verification document
says what each run checks.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 33 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The solver issued a set every epoch, two epochs ahead, so set B overwrote set A in
       every shadow register before A's swap. Dies near the master swapped B early, die 3
       swapped a mix of lanes, and A never ran.
     - serious
     - One set at most is pending. The solver starts again only from an epoch that every die
       ran entirely on the last committed set, and ``u_coef_ram`` holds the running and the
       pending set of every die.
     - ``test=solver``
   * - R2
     - Each die counted pulses from its own reset. A die reset alone restarted at 0, and two
       reset releases one cycle apart around a pulse left two dies one epoch apart for good,
       so statistics never matched and swaps fell on different pulses.
     - serious
     - The master holds the epoch number and sends it early in each epoch, and every die loads
       it at the next pulse. A die not yet loaded sends no statistics and takes no swap, and
       the first epoch after loading is not used.
     - ``test=die_reset``
   * - R3
     - With ``adc_valid`` low for frame 100 only, lane 7 of output frame 99 and lanes 0 to 2
       of frame 101 were computed from held samples with ``cor_valid`` high.
     - serious
     - ``cor_valid`` of frame n is the AND of the valid bits of frames n-1, n and n+1, and
       the statistics skip invalid frames.
     - ``test=correction``
   * - R4
     - With the dies a quarter sample apart, die 2's lane 0 was paired with die 1's lane 7,
       6.75 sample periods away, so the sign sums measured the input's autocorrelation and
       not the skew between dies.
     - serious
     - Dies 0 to 2 send the signs of lane 0 and die 3 those of lane 7. The receiver
       correlates them with its own lane 0 at lag 0 and lag 1 frame, and the solver takes
       the lag that matches the sender.
     - ``test=signs``
   * - R5
     - On a die with ``strap_master`` low the solver's clock gate was closed, so a register
       read of ``u_state_ram`` never completed and hung the bus.
     - minor
     - The gate opens while the register file accesses a solver SRAM.
     - ``test=slave``
   * - R6
     - A receiver reset after word 4 of a 10-word frame took word 4 as a header, and every
       later frame on that hop failed its CRC until both dies were reset together.
     - serious
     - Every header carries a sync pattern. After its reset or a bad CRC a receiver
       discards words until a frame with the sync pattern and a good CRC starts, and a
       transmitter leaves reset at a frame boundary.
     - ``test=link_reset``
   * - R7
     - ``rst_n`` alone cleared the ``clk`` side of a request toggle after a completed write,
       so the write ran again after release. ``s_axi_aresetn`` alone cleared the request
       side, so the ``clk`` side ran a write that nobody issued.
     - serious
     - Each reset is brought into the other domain, and either reset clears both ends of
       every toggle pair. An access in flight when ``rst_n`` is asserted ends with SLVERR.
     - ``test=reset_alone``, ``test=reset_length``
   * - R8
     - A coefficient frame for die 3 with a bad CRC was dropped and never sent again. Die 3
       kept its old set while the others swapped, and the master recorded die 3 on the new
       set.
     - serious
     - Status frames report the lanes of the pending set that each die holds. The master
       resends missing lanes, commits only once every die holds the whole set, and takes
       each die's running set from its status. A die that misses every repeat of the commit
       stays on its old set for that epoch, reports it, and is corrected by the next commit.
     - ``test=coef_resend``, protocol model (``make model``)
   * - R9
     - Holding frames n and n-1 in plain register copies gave stages of about 0.7 ns against
       about 5 ns for the filter stages, about 3 ns outside the 1.0 ns stage-balance rule.
     - serious
     - The filter is in transposed form across frames. Partial sums are held, every register
       from S2 to S5 ends a path with logic, and the latency stays at 5 cycles.
     - per-stage timing table of each layout, ``test=correction``
   * - R10
     - Five flat SRAMs stacked in the west column with 80 um channels needed 994 um against a
       core height of 890 um, and facing pairs left 56 um for the solver.
     - serious
     - The three solver SRAMs lie flat in three rows with their pin edges facing two logic
       bands, and the four snapshot SRAMs stand upright in facing pairs at the two ends of
       the lanes.
     - floorplan check (macro placement and orientation)
   * - R11
     - Flat snapshot SRAMs in an east column left 0.34 mm2 that no lane could use, so the
       lanes started at about 66% and would reach 76 to 79% after the clock tree and repairs.
     - serious
     - Each upright pair takes a 330 um slot, and the lanes start at 60%.
     - floorplan check (lane density at placement)
   * - R12
     - About 70 clock gates for 880 coefficient flops put 12.6 flops on a gate, above the
       kit's fanout limit of 8, with about 0.2 ns of clock slew against 150 ps.
     - minor
     - At most 8 flops on a gate, about 112 gates, and two strobe registers in each lane.
     - sign-off electrical and clock checks
   * - R13
     - A swap in one cycle mixed old and new taps in one output frame on six of the eight
       lanes, because the transposed filter forms the look-back products of a frame one cycle
       before its own products and the look-ahead products one cycle after.
     - serious
     - ``coef_bank`` staggers the swap strobe by tap role. Look-back taps change one cycle
       before own-frame taps and look-ahead taps one cycle after, so that each output frame
       uses the taps of one set.
     - ``test=swap``
   * - R14
     - An asynchronous reset of one domain cleared toggle and address flops while the running
       domain sampled them, which corrupted the transfer into the running domain.
     - serious
     - The assertion as well as the release of each reset reaches the other domain
       synchronously. The running domain blocks the crossing first, and the registers being
       reset clear only after that.
     - ``test=reset_alone``, ``test=reset_length``
   * - R15
     - A gap in ``adc_valid`` on one die alone lowered its power sums and left stale signs
       correlated, which gave the solver false gain and timing errors.
     - serious
     - STATS frames carry the valid-frame count and an incomplete flag, SIGNS frames carry a
       valid bit for every frame, and the solver discards an epoch that any die flagged.
     - ``test=solver``
   * - R16
     - A commit made two epochs ahead could be carried by a single epoch frame, so one
       corrupted epoch frame let the master swap alone.
     - serious
     - The master commits at least four epochs ahead, so at least three epoch frames carry
       the commit. The frame's return to the master confirms it, and while repeats remain
       without one returned the master postpones the swap.
     - ``test=coef_resend``, protocol model (``make model``)
   * - R17
     - With no maximum epoch length, the 48-bit sum of squares wraps after 2^22 full-scale
       frames (26 ms).
     - serious
     - The statistics accumulate at most 2^20 valid frames of an epoch, in the model and in
       the RTL, and flag the epoch incomplete when the cap is reached.
     - model cases of the statistics, and the unit testbench ``tests/stats_cap`` on the
       RTL of ``lane_stats`` (``make stats_cap``)
   * - R18
     - A register read of a snapshot that spans a reference pulse mixed two epochs without
       any sign of it.
     - minor
     - A hold bit keeps the bank being read, new captures go to the other bank, and the
       held bank's epoch number is readable.
     - ``test=snapshot``
   * - R19
     - The plan's placed trunk to 16 taps, built on one placement, left the solver's three
       nested clock gates unbalanced below one tap (four solver paths -0.27 ns at global
       route) and took 2.4 times the clock area of the tree builder's tree.
     - serious
     - The layout uses the tree builder's tree from the ``clk`` pin, which keeps the port
       registers within 0.12 ns of their clock's mean, and the trunk's script is removed.
       ``s_axi_aclk`` is padded at its port to meet ``clk`` on the extracted wires.
     - runs R14 and R15, ``make clock_taps``
   * - R20
     - The ``s_axi_aclk`` chain, whose cells bound it, is matched to the ``clk`` tree, whose wires
       bound it, at one corner. Scaled to the fast corner, ``s_axi_aclk`` would lead ``clk`` by
       0.30 to 0.47 ns on the crossing paths, which then need that much more hold delay. The match
       also takes the whole clocks' means, not the crossing registers.
     - serious
     - The chain is sized at the slow corner, the first of the flow's corners, and the
       specification says so. ``make clock_taps`` reports the crossing registers of both clocks
       at the slow, typical and fast corners, the flow repairs hold at both corners, and sign-off
       times the crossings at each. On the routed wires of run R19 the ``s_axi_aclk`` registers'
       mean lies 0.042, 0.010 and 0.014 ns after ``clk``'s at the slow, typical and fast
       corners, and the crossing registers' means 0.096, 0.046 and 0.039 ns apart, so the
       scaled lead did not occur. In sign-off run R20 the paths into and out of the crossing
       registers (``u_regs.u_cross``) keep at least 0.164 ns of hold and 0.225 ns of removal
       at the fast corner and 0.340 ns of setup at the slow one, read from sign-off's timing
       tables of each corner. The chain is therefore left as sized at the slow corner. Sizing
       it again on the routed wires was considered and not done, because no crossing path is
       near its limit.
     - ``make clock_taps``, sign-off ``slack``
   * - R21
     - The skew of about 0.44 ns between gated and free registers has no budget. A coefficient
       register behind a gate that launches late into a free register that captures early loses
       0.83 ns of the period with the uncertainty and derates.
     - moderate
     - Sign-off times every such path with the propagated clocks, and the routed slack includes
       the skew. ``make clock_taps`` reports the registers behind a clock gate and the free ones
       apart, without the SRAMs, whose clocks come early on purpose. On the routed layout of
       run R19 the 12,331 gated registers of ``clk`` have their mean at 2.535 ns and the 681
       free ones at 2.535 ns at the slow corner (1.621 and 1.619 ns typical, 1.116 and 1.114 ns
       fast). The tree builder therefore balances the two groups, and no separate target was
       set. The skew lies within each group. The gated registers span 2.280 to 2.666 ns and the
       free ones 2.391 to 2.630 ns at the slow corner, and the setup slack of +0.113 ns at sign-off
       includes it.
     - sign-off ``slack``, ``clocks``
   * - R22
     - An SRAM clock pin moved onto a tree net could make it drive 9 sinks, and a weak buffer at
       the new net slows its edge.
     - moderate
     - A pin moves only onto a net with fewer than 8 sinks, and a buffer that its load slows past
       150 ps is sized up to ``sg13g2_buf_8``. ``make clock_taps`` gives each SRAM's arrival.
     - ``make clock_taps``, sign-off ``electrical``
   * - R23
     - The clock slew target was stated at the typical corner, which no sign-off check uses.
     - minor
     - The tree and the SRAM moves are checked at the slow corner in the flow, and ``make
       clock_taps`` reports the slew at all three corners.
     - ``make clock_taps``, sign-off ``clocks``
   * - R24
     - In shift mode both clocks run in phase, and a scan hop from an ``s_axi_aclk`` register to
       a ``clk`` register or into a nested gate's subtree carries the clocks' offset as hold.
     - moderate
     - Lockup latches stand where a chain passes from ``s_axi_aclk`` flops to ``clk`` flops, the
       flow repairs hold on scan hops, and sign-off checks hold in ``shift``.
     - sign-off ``slack`` in ``shift``, scan shift check
   * - R25
     - The plan cleared bit 8 of ``ID`` (revision ``0x01`` to ``0x02``) with an OR term, so
       ``ID`` would read ``0x52490307``.
     - serious
     - Bit 8 gets an AND term that clears it on a read of ``ID``, and bit 9 an OR term.
     - ``test=slave`` and ``test=correction`` read ``ID``, and sign-off ``equiv`` and ``rtl``
       of the ECO
   * - R26
     - The nearest leaf with a free sink could be a gated clock, so a stretcher or a
       ``SAT_STATUS`` flop would clock only when its gate opens, and scan would not show it.
     - serious
     - Every new flop but ``u_ctrl_irq`` bit 5 hangs on a free-running leaf, one reached from
       the clock port through buffers and inverters alone. Where those are full, a leaf buffer
       of the siblings' master joins their parent net.
     - ``make clock_taps`` on the ECO layout, sign-off ``clocks`` and ``electrical``, the
       bench on the ECO netlist
   * - R27
     - Placing every cell at the centre of its pins put lane 7's stretchers 1.5 mm east of the
       register file, off the plan's table.
     - moderate
     - Gates go to the centre of the cells they connect, flops beside the released cells that
       the table names, and the flag buffers along their lines.
     - the ECO's placement report in runs/
   * - R28
     - 32 new sinks on ``cross_rst_n``, 17 on ``rst_axi_n`` and taps on lane registers whose
       drivers may already drive 8 would break the fanout limit.
     - serious
     - A new input joins a net with fewer than eight sinks, or a buffer on it that has one, and
       a new buffer hangs on such a net where the loads need more room.
     - sign-off ``electrical``
   * - R29
     - The plan said no released register changes its function and left out the clear of
       ``IRQ_STATUS`` bit 5 and the ``irq`` term, so ``irq`` would never rise for
       ``SATURATION``.
     - serious
     - The plan names the four released registers whose next state changes (``u_r_data``,
       ``b_err_q``, ``r_err_q``, ``irq_q``) and adds the clear and the ``irq`` term.
     - ``test=correction`` (clear of bit 5 with and without ``s_axi_wstrb[0]``, ``irq`` under
       ``CTRL`` bit 13 in both clk phases), and sign-off ``equiv`` of the ECO
   * - R30
     - Unregistered flags decoded from ``cor_q`` can pass through +8191 while the lane's
       registers clear at an asynchronous ``rst_n``, and set a ``SAT_STATUS`` bit that no
       sample caused. An event just before the fall of ``rst_n`` had no defined outcome.
     - serious
     - Each lane registers its flags (``cor_full_q``, ``src_full_q``) on its reset, and a flag
       therefore changes only at an edge or to zero. The interface gives the window in which
       an event is lost at the fall of ``rst_n``.
     - ``test=reset_alone`` (``rst_n`` alone keeps the bits), ``test=reset_length`` (events
       in every cycle around a fall of ``rst_n`` held to the window, run B12). The registers
       are in the netlist, which sign-off ``equiv`` proves. No run here simulates cell delays,
       so the glitch itself is not shown.
   * - R31
     - Which events are recorded around ``s_axi_aresetn`` was not defined.
     - moderate
     - The interface gives the edge after the rise from which every event is recorded.
     - closed by ``test=reset_alone``, which checks the clear and holds events in every
       ``clk`` cycle from the fall to past the third ``s_axi_aclk`` edge after the release,
       in both ``clk`` phases, to the rule, on the RTL and on release 2.0's synthesized and
       routed netlists (runs B12 and B18)
   * - R32
     - The model's 12-bit flag stood one cycle ahead of the hardware's, and its function mixed
       two pipeline points under one cycle.
     - minor
     - The model says which frame each flag belongs to and when the lane registers it.
     - not covered by a test, because the bench keeps its own timing of the flags and does not
       run the model
   * - R33
     - The read-back from the Booth digits holds only if the recoder gives the negative bit of a
       zero digit as the sample bit, which the plan did not state.
     - moderate
     - The correction section states the recoder's rule, and the flag was checked against all
       4,096 sample values.
     - ``test=correction`` (values at and one LSB inside full scale on lanes 0 and 7, 22 source
       patterns one bit off on every lane), and sign-off ``rtl`` of the ECO
   * - R34
     - ``dist_q_valid`` and ``cor_q_valid`` were not defined, so a flag might need lane 0's
       valid bit across the strip.
     - minor
     - Both are named as each lane's valid registers.
     - the ECO's timing report of the flag paths
   * - R35
     - The wire delay of 0.3 ns per buffered millimetre had no source.
     - minor
     - The plan quotes the slack of the flag paths from the ECO's timing report instead.
     - the ECO's timing report in runs/
   * - R36
     - A read at the edge that sets a bit had no defined result.
     - minor
     - A read returns the bits as they were just before the edge at which ``s_axi_rvalid``
       rises.
     - ``test=correction`` reads each flag at the edge before, at and after the one that
       sets it, in both clk phases
   * - R37
     - New flops join the chains near the register file, so the chains are no longer of equal
       length, and new scan hops may cross into gated subtrees in ``shift``.
     - minor
     - The plan states the unequal lengths, and sign-off times ``shift`` at both corners.
     - scan shift check through all 16 chains, sign-off ``slack`` in ``shift``
   * - R38
     - Firmware of release 1.1 may have written 1 to ``CTRL`` bit 13, which release 1.1
       ignored, and would then see ``irq`` for ``SATURATION``. Bit 5 could also be read as a
       level of ``SAT_STATUS``.
     - minor
     - The interface tells release 1.1 firmware to keep bit 13 at 0 and states that bit 5 is an
       event bit.
     - ``test=correction`` checks that bit 5 stays set after ``SAT_STATUS`` is cleared and that
       ``irq`` follows ``CTRL`` bit 13. Release 1.1 firmware itself is not run.
   * - R39
     - The fill cells are taken out and placed again, so the frozen placement check would fail
       on them.
     - moderate
     - Sign-off's frozen check passed on the ECO layout with no exception listed (runs E3 and
       E4), so none was added.
     - sign-off ``frozen``
   * - R40
     - The verification and integration documents and this table did not mention the change.
     - minor
     - They describe release 1.2.
     - review of the documents
   * - R41
     - The plan measured lane-to-lane distance between the filters only. Each sample leaves its
       port register at the south pins and crosses to its readers' filters in stage S2, up to
       3.3 mm for lane 0, so S2 could carry 0.6 to 0.9 ns more wire than S3 to S5.
     - major
     - The per-stage table is timed on the routed layout at the slow corner on sign-off's
       parasitics, for every stage of every lane, against the 1.0 ns rule.
     - ``make stage_table`` on the release 2.0 layout (R22)
   * - R42
     - ``g_lane[0].u_correct.in_q_valid`` drives 182 pins in all eight lanes (168 clock-gate
       enables) in one cycle, up to 3.3 mm away, since synthesis merged the lanes' valid
       registers.
     - moderate
     - Left to the repairs, which buffer the net as any other; the path is timed at both
       corners.
     - sign-off ``slack`` (R22)
   * - R43
     - The epoch swap strobe reaches all lanes in one cycle.
     - none
     - It drives only one strobe flop in each lane and the register file, and each lane's
       strobes are local.
     - sign-off ``slack`` (R22)
   * - R44
     - The address and write-enable nets of the two snapshot pairs are shared and span 2,673
       um, and the SRAM clock is 0.5 ns early.
     - moderate
     - The paths are timed into all four macros at both corners; registering them at each
       pair would change the RTL and is not made.
     - sign-off ``slack`` (R22)
   * - R45
     - About 3,300 nets run from the filters and statistics to the register file and the link,
       and the lo snapshot pair blocks Metal1 to Metal4 over 596 um of the height, so routes
       west of it could overflow.
     - moderate
     - The link and the register file lie east of the lo pair where the placer puts them; the
       global route's overflow is read before the detailed route.
     - the global route of R22's layout (overflow in ``runs/``), 0 router markers
   * - R46
     - The plan's two logic bands of 264 um do not fit: three SRAMs and two such bands need
       884 um of an 846.72 um core.
     - minor
     - The Floorplan section gives the bands of the frozen core, 245 um each.
     - the Floorplan section
   * - R47
     - A clock gate (``sg13g2_slgcp_1``) driving 8 registers gives 0.147 ns of slew at the slow
       corner without wire, and the plan did not say whether gates keep a buffer below them.
     - major
     - The tree builder keeps one buffer below every gate with more than a few sinks; the
       clock report reads every pin of the tree at each corner and mode and fails over the
       limit.
     - ``make clock_taps`` and sign-off ``clocks`` (R22)
   * - R48
     - With the skew unbounded, port registers may see their clock far from its mean, and a
       ``cor_q`` at 3.0 ns latency has little of its 2.5 ns output budget left.
     - moderate
     - The port budgets take their reference pin at the mean clock arrival; the port spread
       check holds every port register within 300 ps of it.
     - ``make port_spread``, sign-off ``port_skew_ns`` (R22)
   * - R49
     - Sizing the ``s_axi_aclk`` chain only on the routed wires undoes the hold repair made
       against the old offset, and the chain matches clk's mean, not the crossing registers.
     - moderate
     - The chain is sized before the routed repair, which then repairs hold on the new clock,
       and crossing paths are timed both ways at both corners.
     - the routed repair's log, sign-off ``slack`` and ``crossings`` (R22)
   * - R50
     - The SRAM read paths rely on the 0.5 ns early clock, which a tree that spends skew may
       not give.
     - moderate
     - The SRAM clock pins move up their branches after the tree, as before, and each read
       path is timed.
     - sign-off ``slack`` (R22)
   * - R51
     - The solver's multiply path missed the synthesis estimate by 1.31 ns and may land in a
       narrow band.
     - minor
     - Placed slack and the routed repair cover it.
     - placed slack check, sign-off ``slack`` (R22)
   * - R52
     - After relinking, the chain list, the lockup latch and the rule against ending on a
       synchronizer must still hold, and the shift test must fail on a wrong list.
     - major
     - The relinking keeps each chain's flops, its latch on the ``s_axi_aclk`` clock net and
       the synchronizer rule, and rewrites the chain list; the old list fails the shift test.
     - scan shift through all 16 chains on the repaired netlist, S2's failing old list
   * - R53
     - The floorplan check could not fail: the lanes' span holds any placement, and the pins
       no longer follow the placement.
     - major
     - The check holds each lane's share in the filter and statistics blocks, the distance of
       its port registers from its pins and each SRAM's port registers at its pins, and fails
       on a moved register. The pins stay as released, so that the block can replace release
       1.2's.
     - ``make check``, fault ``floorplan_sram_port_register``
   * - R54
     - The filters packed into 1.27 mm2 may raise the static drop above the strip's average.
     - minor
     - The drop is analysed on the release 2.0 placement.
     - sign-off ``ir`` (R22)
   * - R55
     - The plan's savings (2,852 clock cells and 1,759 hold buffers) do not reach the 6,101
       cells of the goal.
     - minor
     - The run records give the cells by class against release 1.2, and a miss stays listed.
     - ``runs/`` before-and-after table, ``signoff/pending``
   * - R56
     - The plan counted 1,442 gates with 8 registers or fewer; the netlist has 1,513 gates.
     - minor
     - 1,442 counts only ``clk``'s gates with at most 8 registers; the netlist's 1,513 include
       ``s_axi_aclk``'s 29.
     - the Clock tree section
   * - R57
     - Hold at the fast corner could fall under the goal once the latency spread and the
       derates on unshared clock paths add up.
     - moderate
     - Hold is repaired on the routed wires at both corners with a margin, and a miss of the
       goal stays listed.
     - sign-off ``slack`` in both modes (R22)
   * - R58
     - The pitch rested on a register output as the driver. From a ``nor2_1`` or ``a21oi_1``,
       a spare 300 um away each way adds 1.43 ns, over the budget of 1.0 ns, and the median
       slack hides the registers below it.
     - serious
     - The pitch is derived from the weakest control drivers and every spare kind. The base
       cells are at most 200 um (181 um worst distance, 0.98 ns), and the share of each
       unit's registers below 1.0 ns is given.
     - Spare cells section, spare check (N3)
   * - R59
     - A fix in the filter datapath (an inverter on a mux select in S3, with 0.32 ns of slack)
       reaches a spare only within about 75 um, and the plan claimed the base covered it.
     - serious
     - The base is 200 um, and the plan says that a fix on a critical path of the filter
       datapath must be timed against the stage table first and may not be possible, while its
       quasi-static nets stay fixable.
     - Spare cells section
   * - R60
     - No flow made a fix metal-only: the routed repair resizes, moves and inserts cells and
       takes fill out. Nothing recorded which spares a fix used.
     - serious
     - A later release fixes by a metal-only ECO with every cell locked and a base-layer
       compare in its own sign-off. The hand-off views list every spare, and an ECO marks the
       ones it uses.
     - Spare cells section, spare list (N3)
   * - R61
     - One flop a group put the second flop of a two-bit fix up to 564 um away.
     - moderate
     - Each group holds two flops, the second with a set input and ``Q_N``.
     - spare check (N3)
   * - R62
     - A used flop's clock wire of 300 um loads the leaf's other sinks by 33 to 130 ps, and
       joining the clock gate's output puts the flop a level above its neighbours.
     - moderate
     - The flop joins a leaf below the gate near the group, and the fix times the leaf's
       sinks and its slew again.
     - Spare cells section
   * - R63
     - No group held a delay cell, and a scanned spare or a short new path misses hold at the
       fast corner, where a metal fix can add no cell.
     - moderate
     - Each group holds a ``dlygate4sd3_1`` (0.27 ns at the fast corner).
     - spare check (N3)
   * - R64
     - A ``CTRL`` bit on the register bus reset would clear at once, against the register
       file's reset rules.
     - moderate
     - ``RESET_B`` joins the reset net of the neighbouring registers that the fix's RTL
       change names.
     - Spare cells section
   * - R65
     - The plan did not say how the checks treat unclocked spare flops that no chain holds.
     - moderate
     - The spares go in after stitching under the prefix ``spare_``. The scan check leaves them
       out by name. Equivalence, structure and constraint checks of sign-off pass with them.
     - sign-off ``equiv``, ``structure``, ``constrained`` (N1 to N3), ``make scan``
   * - R66
     - The DEF carries no dont_touch, so the spare check could not read the marks, and taking
       the mark off the flops for the tree step was not needed for an unclocked flop.
     - moderate
     - The mark stays on from insertion, and the routed database check reads it on the
       database.
     - ``make eco_check``, fault ``routed_database_unmarked_spare`` (N3)
   * - R67
     - Nine base sites at the west end fell inside the SRAMs' 40 um pin-edge halos.
     - moderate
     - Sites move clear of a 40 um halo round every SRAM.
     - spare check (N3)
   * - R68
     - The cross-strip paragraph gave the out-and-back delay for a line of repeaters and timed
       a ``clk`` to ``s_axi_aclk`` path at 12.5 ns.
     - moderate
     - The in-line figure (0.26 ns for every 280 um) and the 6.25 ns crossing are given.
     - Spare cells section
   * - R69
     - A lane's flag group at the mean of two flags up to 1 mm apart could be 300 um from both,
       and the snapshot control had no group.
     - minor
     - Each flag has its own group, the snapshot has one, and unit groups sit at the median of
       their registers.
     - spare check (N3)
   * - R70
     - The reset-to-1 recipe needed two inverters, and the group had one.
     - minor
     - The second flop has a set input.
     - Spare cells section
   * - R71
     - A long fix wire into a spare's gate can break the antenna rule, and a metal fix can
       add no diode.
     - minor
     - Each group holds a ``sg13g2_antennanp``.
     - spare check (N3)
   * - R72
     - The plan did not say where the flow splits shared ties, which could turn a group's
       ties into one a pin.
     - minor
     - The flow splits ties at the floorplan, before the spares exist, and the spare check
       counts each group's ties.
     - spare check (N3)
   * - R73
     - The interface gave no order for the handler. One that reads ``SAT_STATUS``, writes the
       bits back and clears ``SATURATION`` last loses a lane for good: a first event on a new
       bit between the write-back and the clear sets the bit, finds ``SATURATION`` already 1,
       and every later event finds the bit set.
     - major
     - The interface document gives the order (clear ``SATURATION``, read, write back exactly
       the bits read), says why the other order and writing every bit lose events, that
       ``irq`` is a level, and to clear ``SATURATION`` before setting ``CTRL`` bit 13. The
       integration notes repeat it.
     - ``test=reset_length`` parts 19 (documented order, events at every edge of the handler)
       and 20 (clear last, the loss pinned) (Q25 to Q27)
   * - R74
     - The plan said no scan rule comes into play, but the capture response of
       ``irq_status_q[5]`` and of read data bit 8 changes, the four NAND4 branches become
       unobservable and 29 spares become logic, so release 2.1's patterns fail good dies.
     - major
     - The plan and the integration notes say the patterns must be made again on release
       2.2's netlist. The block ships no patterns.
     - none: no test patterns are made in this project
   * - R75
     - The ID read term was chosen by its fan-out. An unqualified decode would change a read's
       bit 8 while ``rvalid`` is high, and the inverse decode would set bit 8 of every other
       register.
     - major
     - The plan states the function that the term must have, and the read data register loads
       only when a read finishes. The equivalence of the ECO's netlist with the patched RTL,
       register by register, proves the term and every other net found by structure.
     - equivalence (M3, M6), sign-off ``equiv`` and ``rtl``, ``test=reset_length`` part 21 (a
       held read across a write to ``ID``, bit 8 of every register) (Q25 to Q27)
   * - R76
     - The ECO uses the control gates of four groups around the register file, so the free
       spares could miss the 200 um bound there.
     - minor
     - The spare check counts only free spares against the bounds after the ECO, and they hold:
       worst 194.0 um from a free mux, 95% within 135.4 um.
     - spare check on the ECO (U4, M5)
   * - R77
     - The plan claimed five masks, but a Via1 whose Metal1 enclosure lies inside the pin leaves
       the merged Metal1 unchanged.
     - minor
     - The GDS compare now merges each differing layer and compares the masks. Metal1's mask is
       equal, so four masks change: Via1, Metal2, Via2 and Metal3. The block has no metal fill.
     - GDS compare (M3, H13)
   * - R78
     - The groups' distances from the NOR4 fit no one measure, and ``base_2_04`` looked nearer
       than ``base_4_04``.
     - minor
     - The plan record printed the fourth bit's distance from its group. It now prints each
       group's Manhattan distance, and the plan gives the measure, the next group out
       (``base_2_04``, 215 um) and each OR term's routed length.
     - M7
   * - R79
     - The timing section gave 12.5 ns for paths that cross from ``clk`` at 6.25 ns, called the
       hold goal a measurement, and reported no slew, capacitance or other endpoint.
     - minor
     - Statements corrected. Sign-off's timing of the ECO in both modes at every corner, with
       its electrical checks, is the evidence for the whole layout.
     - sign-off timing (M3, M6)
   * - R80
     - The specification sent the reader to the interface for the minimum reset lengths, and
       the interface sent them back.
     - minor
     - The interface document gives the lengths.
     - ``test=reset_length``
   * - R81
     - The interface's rule had untestable or unclear wording ("raises it once", "about two
       cycles", "read 0" during reset, "the cycle of the release included"), and a row was
       missing for an event on a bit that read 0 with a write of 1 to it.
     - minor
     - Wording corrected and the row added.
     - ``test=reset_length`` part 15
   * - R82
     - The plan called the ``SAT_STATUS`` bits lanes, defined ``k`` at the wrong edge, said
       the lane terms were routed anew while its flow keeps part of their wire, and said the
       script checks function where it matches structure.
     - minor
     - Wording corrected in the plan.
     - none
