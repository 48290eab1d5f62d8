============
Verification
============

The self-checking testbench ``radome_tb`` drives ``radome_ical`` at its ports and reads it
only through its ports and its register bus. It was written from the specification and the
interface document, not from the RTL. The design stands once in it, as ``dut``, with the
default ``TAPS`` of 7. A build that defines the macro ``BENCH_TAPS`` gives the bench and the
design that many taps instead (``make bench_sim BENCH_OPTIONS=-DBENCH_TAPS=3``). A netlist has
its tap count built in, so netlist builds leave the macro undefined. Every run is selected by
plusargs and ends with ``BENCH PASS`` as its last line, or stops at the first ``BENCH FAIL``
with the cycle and the reason.

Structure
=========

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Contents
   * - ``radome_tb``
     - clocks and resets, the register helpers, the runs and the watchdog
   * - ``sample_driver``
     - random samples, a slow ramp, or model vectors from ``tests/cases``, with gaps in
       ``adc_valid`` on request
   * - ``cor_checker``
     - the expected output of every frame from the correction rules, the latency check, the
       ``cor_valid`` rule and the comparison with model vectors
   * - ``stats_ref``
     - the epoch sums of every lane and the sign window, from the checked outputs, and the
       first results after a reset, from the release of ``rst_n`` to the next frame 0
   * - ``snapshot_ref``
     - the raw frames 0 to 255 of the last four epochs
   * - ``solver_ref``
     - the sign-LMS update and the coefficient formation of the solver section
   * - ``die_emulator``, ``link_port``
     - the other three dies of the ring, with frame building, CRC, hunting receiver, and the
       faults that the runs inject
   * - ``axil_master``
     - AXI4-Lite reads and writes with response times, aborts on ``s_axi_aresetn`` and a
       check that no response comes without an access

Because the clocks come from one process, every rising edge of ``s_axi_aclk`` falls on a
rising edge of ``clk``. Every run starts with both resets high for three ``s_axi_aclk``
cycles, asserts them, releases them and asserts them again, and its outputs and the design's
assertions are judged from the first assertion on. A two-state simulator starts every flop at
zero or at random, and a register behind a closed clock gate takes a non-zero reset value (the
identity tap, for example) only when its reset falls. The three cycles let every reset
synchronizer leave reset first, so that its output falls at the assertion, as the interface
document asks of a two-state simulation (section Resets), and the second assertion provides the fall for every
register once more. The helpers set the inputs at the rising edge of ``clk``, and the
bench presents them to the design at the falling edge, because a register behind a clock gate
takes the rising edge one simulator step later and could otherwise see an input that changed at
that edge. The outputs are sampled at the rising edge. The period of ``clk`` is fixed at
6.25 ns, and ``s_axi_aclk`` runs at half that frequency. A run given another ``+period_ns``
stops with ``BENCH FAIL``, because every delay of the bench is a constant (see Bench time).
The resets are asserted and released a quarter period after a ``clk`` edge.

Checks in every run
===================

The checker numbers an input frame by the ``clk`` edge that captures it and expects it on
``cor_data`` five cycles later. At the first valid output it tries the specified latency on each
lane first and then every latency between 1 and 12 cycles, because a run of equal samples
at the start matches several. A run stops with ``BENCH FAIL`` if the lanes differ, if the
latency is not the specified 5 cycles, or if any later frame of any lane differs from the
expected value at that latency. ``cor_valid`` must be high exactly when the frame and both
of its neighbours were valid and captured outside reset. The specification does not say which
edge after the release of ``rst_n`` captures the first frame, so the frames of the first three
edges may count either way. While ``cor_valid`` is low, ``cor_data`` must hold its last value,
which is 0 after a reset.

The expected value of a frame follows the equation of the correction section with the
active set that the bench expects. A swap switches the offsets from input frame 2 and the
taps from output frame 2 of the swap epoch, and the bench arms it only when the protocol says
that the die takes it. After ``rst_n`` both sets return to the identity filter.

Three swaps also carry a register write to one shadow tap, timed so that its load would fall in
cycle 1 or 2 after the swap strobe. The register file holds the shadow sets from the commit on,
and the die therefore takes the swap with its held mask at zero. The bench takes the load of a
shadow write to fall in the fourth ``clk`` cycle after the start edge of the write (the launch
at the next ``s_axi_aclk`` edge, one cycle to see the toggle, then the select cycle), and it
moves the pulse by one cycle when needed, so that the write starts on an ``s_axi_aclk`` edge. A
load due in cycle 1 must wait two ``clk`` cycles. The write must therefore answer after 4
``s_axi_aclk`` cycles in place of 3, and one due in cycle 2 after 3 or 4. After the swap the
active tap must read the value from before the write and the shadow tap the written value, and
the outputs from frame 2 on are checked with the old tap.

The ports are watched in every cycle: no link transfer and no ``cor_valid`` while ``rst_n``
is low, no register bus transfer while ``s_axi_aresetn`` is low, no link word changed or
dropped before it was taken, no AXI response without an access, and no frame from the
design that fails its CRC or was not given to it. A watchdog stops a run after 400,000
cycles.

Runs
====

Each run chooses its strap: ``test=slave`` runs as die 3, ``test=link_reset`` as die 2,
``test=correction``, ``test=swap`` and ``test=die_reset`` as die 1, and
every other run as the master, die 0. ``+die=N`` overrides the choice and ``+seed=N`` changes
the random samples and statistics. Random samples are uniform over the full 12-bit range, and
every bit of a sample and every radix-4 digit of the filter's multipliers therefore occurs in
every lane. On a slave die the emulated master commits a set two or three epochs ahead of the
first EPOCH frame that carries the commit, which a die must take like any other commit. The
findings are those of the design review and the protocol model cases (L1 to L7) of the link
section.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it covers
     - Findings
   * - ``test=correction``
     - Die 1 takes set A in COEF frames from the emulated master and swaps at the committed
       epoch, with a write to look-ahead tap 6 of lane 5 due in cycle 1 of the swap. Then
       2048 model frames with set A run with gaps of one, two and sixteen frames, alternate
       gaps and full-scale runs, and every output and ``cor_valid`` is compared with the
       model and with the bench's equation.
     - R3, R9
   * - ``test=swap``
     - Die 1 takes set A and then the very different set B (gains near 2, opposite delays,
       offsets of about 1500) in COEF frames from the emulated master. The swap to set A
       carries a write to look-ahead tap 4 of lane 7 due in cycle 2. The vectors carry the
       pulse of the swap epoch, so that vector 128 is its frame 0, and every output frame
       around the swap is compared with the model.
       Then the die takes one COEF frame for lane 1 in each trial, with a set id and taps of
       its own, after the register file has written other known taps into that lane. Offsets
       count ``clk`` cycles from the cycle ``c`` that ends with the frame's CRC word on
       ``lnk_rx``. A write of ``CTRL`` whose handshakes end cycle ``c - 8``, ``c - 7`` and so
       on to ``c + 22`` changes ``COEF_SOURCE`` from 0 to 1, and a second sweep from 1 to 0.
       After each response, lane 1 of the shadow set and ``SETS`` are read. The lane must hold
       the frame with its set pending, or its written taps with the pending set unchanged, and
       the held mask must show lane 1 only where the frame was taken under the link. The
       earliest write must give the new source, the latest the old one, and the outcome must
       change once, at the same offset in both directions. Then ``s_axi_aresetn`` falls alone
       with ``COEF_SOURCE`` at 1, 3 to 8 cycles before the cycle that judges the frame (two
       cycles after that offset), in both phases of ``s_axi_aclk`` (12 trials). The frame must
       be loaded exactly when ``CTRL`` clears at or before the start of that cycle, at the
       third rising edge of ``s_axi_aclk`` after the fall.
     - R13
   * - ``test=signs``
     - The design's SIGNS frame against its lane-0 window, and lane 8 of the statistics
       window against the correlation of the window with die 3's lane-7 signs: random signs
       with eight invalid frames, a copy one frame late (lag 1 at full scale), an inverted
       copy (lag 0 at full negative scale) and an epoch with no SIGNS frame.
     - R4
   * - ``test=slave``
     - Die 3 loads the epoch from the emulated master, forwards the frames of dies 1 and 2,
       sends lane-7 signs, STATS frames (lanes 0 to 7 against its outputs, lane 8 against
       die 2's signs) and STATUS frames, takes a set from COEF frames and swaps at the
       committed epoch, with a write to the centre tap of lane 3 due in cycle 1 of the
       swap. The set has the taps of set B with the small offsets of set A, so that
       full-scale samples reach every tap of every lane. Before that, a set without
       lane 5 is committed, and the die must keep its outputs, read ``SWAPPED_LAST`` low and
       report the set with mask ``8'hDF`` in ``SETS`` and in its STATUS frame of the swap
       epoch. Four ``u_state_ram`` rows are written with distinct words and read back in
       another order, with reads of different rows back to back, and each access must answer
       at the response time of a free SRAM (4 cycles for a write, 5 for a read). The other
       solver SRAM windows are written and read too.
     - R4, R5
   * - ``test=link_reset``
     - Die 2 forwards STATS frames of die 1. Two bad CRCs are dropped, counted in
       ``CRC_ERRORS`` and ``RESYNCS`` and not forwarded. Each sets ``CRC_ERROR`` and ``RESYNC``
       in ``IRQ_STATUS``, and ``irq`` follows ``CRC_ERROR`` under its enable while the bits
       are cleared one at a time. After every reset of the design's receiver in a frame,
       both counters stay at 0, because the receiver hunts through the rest of the frame.
       The emulated sender is reset in each word of a frame, and the design's receiver, the
       design's transmitter and the next die's receiver each in each word of a frame. The
       cut frame and the one after it may be lost, and the next one must be forwarded
       intact. Then the die loads again, and a PHY
       stall of 1600 cycles after the first two words of die 1's STATUS frame carries the
       frame across a pulse. The design must drop it without forwarding it and without
       counting an error, and stay loaded from the EPOCH frame that the stall delayed.
     - R6, L7
   * - ``test=reset_alone``
     - ``rst_n`` alone after a completed write to a state row that the reset pass rewrites,
       late in an epoch whose SIGNS frame the die has used, with a read in the first cycle
       after it and a check that the write is not repeated.
       ``s_axi_aresetn`` alone after a write to a statistics row that the next STATS frame
       replaces and with a write whose data did not come, with a read in the first cycle after
       the release, taken no earlier than the fourth ``s_axi_aclk`` edge. Samples and the
       ring run through both. Before the resets, a single shadow write to each lane is
       read back on every tap and the offset of that lane, and after ``rst_n`` the first
       results are compared on every lane. Lane 8 of those results must hold no sums, count
       0 and the incomplete flag, because the die is not loaded until the next pulse.
       Last, 86 bus resets of minimum length, released in both ``clk`` phases, each with
       one full-scale frame, hold the saturation flags to the release rule (see Saturation
       status).
     - R7, R14, R31
   * - ``test=reset_length``
     - Random traffic (gaps, link noise, random control writes), then both resets together
       at their minimum length, each alone, ``rst_n`` swept across all 14 ``clk`` cycles of
       a shadow read and of a shadow write, ``s_axi_aresetn`` swept across all 14 cycles of a
       shadow write and of a shadow read, and both swept across all 14 cycles of a status
       read. After ``rst_n`` OKAY is accepted only for a response within three ``s_axi_aclk``
       edges of the fall, with the value from before the reset. A read cut by
       ``s_axi_aresetn`` must end without a response or answer OKAY with the written value,
       and the first read after each bus reset must not be taken before the fourth
       ``s_axi_aclk`` edge. Then
       ``test_mode`` is raised with ``scan_en`` low. A read of the ``clk`` domain must then
       answer OKAY while ``rst_n`` is high and SLVERR while it is low, the reset must clear
       a shadow write, and ``CTRL`` must keep its value. Then 36 falls of ``rst_n`` alone
       around one full-scale frame hold the saturation flags to the loss window of the
       interface (see Saturation status). In release 2.2's patched bench, the run ends with
       the six parts of the saturation interrupt's checks (see Saturation interrupt of
       release 2.2).
     - R7, R14, R30
   * - ``test=coef_resend``
     - The COEF frame of die 3 lane 5 is lost on the hop into die 2 and must be sent again
       before the commit. The first two EPOCH frames that carry the commit are lost on the
       same hop, and meanwhile the STATS frames of the emulated dies carry the commit word as
       a lane-0 sum, which must not confirm it. Until an EPOCH frame with the commit has
       returned, every EPOCH frame must move the swap epoch to its epoch plus four. At
       the swap epoch given first, ``SETS`` must still show the old running set with the new
       set pending and held. Every die and the design swap together at the final epoch, at
       least four epochs after the commit, and ``SWAPPED_LAST`` then reads high.
     - R8, R16, L1, L2, L4
   * - ``test=die_reset``
     - Die 1 holds a whole set from the emulated master, which commits it, and is reset
       alone after word 2 of the first EPOCH frame that carries the commit. It must drop the
       cut frame, report itself unloaded, load at the second pulse, hold no set and not swap
       at the committed epoch (``SETS`` reads 0 and ``SWAPPED_LAST`` is low), send no
       statistics for its first loaded epoch and nine STATS frames for the next. Releases
       one cycle before and just after a pulse realign too. Last, the die takes a whole set
       3 and the emulated master jumps to epoch ``0xBFF0``, sending an EPOCH frame with aux
       ``0xBFF1`` whose commit names set 3 for epoch ``0x3FF1``, half the number range
       behind. The die must clear that record at the next pulse. Pulses two cycles apart,
       with no EPOCH frame and no samples, then count the number through its wrap to 64
       past ``0x3FF1``, where ``STATUS`` must give that epoch, loaded, with
       ``SWAPPED_LAST`` low, and ``SETS`` must still show set 3 pending and held and set 0
       running.
     - R2, L5
   * - ``test=solver``
     - Two updates with non-zero steps, starting from the written state of set B, against
       ``solver_ref``: every COEF payload, die 0's shadow set, the 36 state rows and
       ``SOL_UPDATES``. The emulated dies send new statistics every epoch, and die 2 flags
       one epoch incomplete, which the master must discard. In each update a state row is
       read while ``SOL_BUSY`` is high. The read must wait for the end of the update, answer
       within 3 cycles plus half of the longest update at 7 taps (1078 cycles plus four),
       and return the row as the update left it. A set that reaches a die while another is
       pending there stops the run.
     - R1, R4, R15, L6
   * - ``test=snapshot``
     - An empty bank, the first capture with five invalid frames, the hold through the next
       capture (``BUSY``, then ``FRESH``), the release, the capture after it in the first
       bank again, and reads of nine frames in each state against the raw samples, at the
       specified response times.
     - R18
   * - ``test=workload``
     - Continuous samples over three epochs with the solver, the ring and the register bus
       busy, after the first results, which cover the frames from the reset to the first
       pulse, lane 8 included. It prints ``FIGURE throughput_msps`` (valid corrected samples
       per microsecond from ``cor_valid``) and ``FIGURE latency_cycles`` (the measured latency).
     -

Statistics cap
==============

No run of ``radome_tb`` reaches the cap of 2^20 valid frames in an epoch (R17), because it
would take more than a million cycles of the whole design. The unit testbench
``tests/stats_cap/stats_cap_tb.sv`` drives two ``lane_stats`` instances, lane 0 and lane 3,
with mostly full-scale samples and checks the results of epochs over the cap (2^20 + 700
frames), one frame under it, exactly at it and short with gaps, against the accumulation rule
of the statistics section. Over and at the cap, ``count`` must read 2^20, the sums must cover
the first 2^20 frames only and ``incomplete`` must be set. One frame under it the epoch is
complete. ``sign_corr`` needs no cap, because its window is 256 frames.

.. code-block:: none

   make stats_cap
   make stats_cap STATS_CAP_ARGS=+cap=1048577

The simulator runs it in ``build/units`` in about a second, and the run ends with
``PASS stats_cap``. The plusarg ``cap`` sets the cap that the testbench expects, and a wrong
value shows the check failing. With ``+cap=1048577`` the run reports 4 mismatches in the
epochs over and at the cap and exits with an error. CI runs it, and a planted fault in the
RTL shows it failing in the sign-off's ``faults`` check.

Four-state bench and scan shift
===============================

``tests/xprop/xprop_tb.sv`` runs in the simulator with four states, on the RTL
(``make xprop``) and on the synthesized netlist with the kit's cell models
(``make xprop_netlist``). It asserts both resets for their minimum lengths from a running,
unknown state, then fails on any unknown control output in 400 cycles with samples, a
reference pulse and register accesses. After reset every lane runs the identity filter, so
each valid output lane must be four times the sample taken five cycles before. The bench
names the latency that the first valid output matches and holds all 392 valid outputs to the
specified one. With ``XPROP_ARGS=+latency=4`` it fails on every frame. The design's
assertions are off until the resets are asserted, because before that they read the
unknown state.

``scripts/scan_shift.py`` (``make scan``) writes a netlist from a stitched DEF, checks that
every flop except the spares holds one position of the chain list and shifts a pattern through
each of the 16 chains in the simulator. The bench runs in four states on the kit's cell models,
so every flop starts unknown and holds a known bit only once the pattern has reached it. After
the last shift each position must hold the bit that entered as many shifts before as its
distance from ``scan_in``, and each ``scan_out`` must return the pattern delayed by the chain's
length. The check fails on a chain that is broken, misordered or of the wrong length. It also
fails when the simulator cannot run, a cell model is missing or fewer than 16 chains are
reported. CI runs it on the repaired layout, and you can give another layout as follows:

.. code-block:: none

   make scan SCAN_DEF=/path/to/4_cts.def SCAN_CHAINS=/path/to/scan_chains.txt \
     SCAN_BUILD=/path/to/scan SCAN_THREADS=3

On release 2.1's layout after the clock tree all 16 chains (831 to 832 flops, 13,299 in all)
passed in 8 s with 1,680 shifts (run X5). With chains 3 and 4 crossed at position 100 the check
reported 376 positions with the wrong bit in each of them (run X6).

Project checks on planted faults
================================

Every check that the project writes is seen to fail on a planted bad input, as a ``[[fault]]``
entry of ``signoff/radome_ical.toml`` that sign-off's ``faults`` check plants in a copy of the
project and its build. The damage scripts and patches are in ``tests/faults/``, and the nine
marked release run only with ``--release``.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Check
     - Planted fault
     - It prints
   * - stage table
     - one S3 path 1.3 ns longer in the stage report
     - ``every stage within 1.0 ns of it: fail``
   * - utilization
     - west-end cells moved into the lanes of the placed DEF
     - ``is over 70% at placement``
   * - floorplan
     - ``cor_valid`` moved to the south edge
     - ``port cor_valid is on the south edge, not the north``
   * - floorplan
     - the spare flop of group ``base_1_07`` taken out of the placed DEF
     - ``group base_1_07 lacks spare_base_1_07_sdfrbpq_1_0``
   * - floorplan
     - one port register of ``state_ram`` moved across the SRAM in the placed DEF
     - ``port registers of state_ram lie outside the 60 um strip along its south halo``
   * - spare cells
     - the same flop taken out of the final DEF
     - ``group base_1_07 lacks spare_base_1_07_sdfrbpq_1_0``
   * - feed points
     - one VDD strap moved by 10 um
     - ``differ from the straps``
   * - placed slack
     - placed hold met, which leaves a pending row that covers nothing
     - ``covers no negative slack, remove it``
   * - routed slack
     - a hold miss of 0.042 ns at the fast corner
     - ``is listed under no routed_hold row``
   * - four-state bench
     - the reset of ``aw_held_q`` dropped from the RTL
     - ``s_axi_awready is unknown``
   * - statistics cap bench
     - the statistics take one frame past 2^20
     - ``FAIL stats_cap:``
   * - testbench, release rule of the saturation flags
     - the register file takes no event for four ``clk`` cycles after the crossing leaves
       reset
     - ``BENCH FAIL reset_alone: SAT_STATUS reads 0x00000000``
   * - scan shift (release)
     - two chains crossed in the repaired DEF
     - ``positions hold the wrong bit``
   * - port spread (release)
     - a delay cell before the ``irq`` register's clock pin
     - ``registers farther than 0.3 ns from the mean``
   * - crossing margins (release)
     - the routed repair's buffers taken out of the ``s_axi_aclk`` port chain
     - ``over the bound of 0.360 ns``
   * - control clear (release)
     - delay cells behind the output of the ``CTRL`` or step register with the least margin
       into the ``clk`` domain
     - ``control to clk setup misses by``
   * - control clear (release)
     - the clear pin of a ``CTRL`` register moved from its tie cell to the bus reset's view
     - ``not by a tie cell``
   * - crossing clear (release)
     - the clear pin of ``IRQ_STATUS`` bit 5 moved from the bus reset to a tie cell, so that
       no reset holds it while the stretchers clear
     - ``axi_down alive end u_regs.irq_status_q[5]``
   * - clock report (release)
     - seven clock leaves merged onto one ``sg13g2_buf_1``
     - ``clock pins over 0.15 ns at typ``
   * - routed database (release)
     - the wire of ``irq`` removed
     - ``irq has no wire``
   * - routed database (release)
     - the dont_touch mark of one spare flop cleared
     - ``spare_base_0_00_sdfrbpq_1_0 is not dont_touch``

The saturation model's reset rules were seen to fail by hand on scratch copies of the bench
(run B13). A model that records bus events from the second ``s_axi_aclk`` edge after the
release fails ``test=reset_alone`` (``SAT_STATUS reads 0x00000000 at cycle 22277, the samples
give 0x0040``), and models whose window for corrected events at a fall of ``rst_n`` is one
edge longer or shorter fail ``test=reset_length`` (``reads 0x00000808 at cycle 12027, the
samples give 0x0800`` and ``reads 0x00004000 at cycle 11729, the samples give 0x4040``). With
the model's read check removed, the planted fault above still fails the release trials on
their own (``SAT_STATUS reads 0x00000000 without bit 9, whose sample came at cycle 21771, 0
cycles after the third s_axi_aclk edge after s_axi_aresetn rose``). Before the bench started
with both resets high, a random two-state start failed every run at once (``link port offers
a transfer while rst_n is low (cycle 1)``).

The GDS compare of a metal-only ECO (``make gds_compare``) was seen to fail by hand on
copies of release 2.1's final GDS (runs H1 to H11). A spare flop moved by one site fails with
``instance spare_base_1_07_sdfrbpq_1_0 (sg13g2_sdfrbpq_1) moved from``, and so do a changed
``Cont`` or ``Activ`` shape, a Metal2 rectangle when Metal2 is not allowed and a file that
cannot be read. Its table counts every differing shape once for each placement, apart for
the start and the final GDS, with their summed area, and a via that is a cell instance counts
as shapes on its layers. The moved flop (``damage.py move``) is not yet a ``[[fault]]`` entry of
release 2.2's sign-off configuration.

The view checks were seen to fail by hand. A moved ``cor_data`` pin fails the LEF check, a
setup arc shifted by 20 ps fails the Liberty check, and a cut VSS connection fails the
netlist check.
The SPEF check fails on the SPEF views of R19, one nominal file under three names (``slow is
scaled by 1, not 1.12``), and on a fast file with one line changed (run V1).
The proof of the synthesized netlist against the RTL takes the RTL's x as free. With the
out-of-range read of ``link_fifo`` put back, it ends undecided (exit 2), which counts as a
failure.

Mutants
=======

Sign-off's mutant check plants 30 mutants over all modules and 20 more in control logic, runs
the twelve runs on each, and counts a mutant as caught when a run fails. It builds the bench
around a flattened copy of the design that carries the mutants, while every other module comes
from the unmutated RTL. A mutant can therefore be caught only through the ports of ``dut``. An
instance of a design module inside ``radome_tb`` would always run unmutated. Run R17 left
survivors 0, 14, 90, 92 and 97, and with the bench that catches 97 the whole sign-off run R20
caught 28 of 30 and 18 of 20. On the RTL of release 2.0 the check of run P3 (``--only mutants
-j 4``, 11 min 39 s) again caught 28 of 30 and 18 of 20, with one control mutant proved
equivalent by sign-off and replaced. Its survivors are 0, 15, 90 and 92. Survivor 15 is the
change that R20 numbered 14, and the other numbers are unchanged. The bench of release 2.1,
with the new reset and saturation checks, gave the same result in runs B15 and B16
(``--only lock,design,bench,mutants,coverage -j 4``, 12 min 48 s): 28 of 30 and 18 of 20, with
mutant 106 proved equivalent and replaced, and survivors 0, 15, 90 and 92, whose arguments
below still hold. No survivor is new, so no test was added for one.

Release 2.2's check on the patched RTL with the patched bench (run Q4, ``--only
design,bench,mutants -j 4``, 11 min 56 s) gave the same result: 28 of 30 (93%) and 18 of 20
(90%), mutant 106 proved equivalent and replaced, and survivors 0, 15, 90 and 92 at the same
lines. The draw did not change, because it comes from each expression's own text, and it
holds no mutant of the new set term of ``SATURATION``. The only mutant in ``axil_regs``,
number 9, was caught by ``test=workload``. The hand mutants of Saturation interrupt of release
2.2 cover the new term instead.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Mutant
     - Change
     - Outcome
   * - 97
     - ``record_q`` inverted in ``record_late`` of ``epoch_ctrl``
     - caught by ``test=die_reset``
   * - 15
     - ``frame_ok_q`` of ``sign_corr`` never reset
     - proved equivalent at the ports (runs P2 and P6)
   * - 0
     - ``SEND_FIRST`` of ``lms_dist`` read as 19 in place of 17
     - inside the specification's bound; seen at the solver's ports with the ``formed``
       strobe free (run P12)
   * - 90
     - ``read_done_q`` of the state SRAM port always high
     - proved equivalent at the solver's ports and cut signals (runs P11 and P12)
   * - 92
     - the staging load of COEF word 3 in ``epoch_ctrl`` taken on every delivered index 3
     - argued equivalent at the ports, proof undecided (runs P4, P6 and P12), open survivor

Mutant 97 keeps a commit record whose swap epoch is not ahead of the new number, where the
link section says that it is cleared without a swap. The kept record shows only as a swap
when the number comes round to its swap epoch, at least 2^15 epochs later, since every EPOCH
frame replaces the record and its number with its own. ``test=die_reset`` therefore gives the
die such a record and then counts the number round, through its wrap, with pulses two cycles
apart. At the specification's 4096 frames per epoch this would take 134 million cycles. The
epoch number and the commit record follow the same rules at any spacing, and in epochs of two
cycles no frame is sent, so nothing replaces the record. The phase takes 69,830 cycles (about
3.5 s). With the mutant the die swaps at ``0x3FF1`` and ``STATUS`` reads ``0x00134031``
64 epochs later, with ``SWAPPED_LAST`` set, and the run fails.

Mutant 15 cannot change an output. ``frame_ok_q`` is read only for SIGNS words whose
``rx_dlv_index`` is not 0, and word 0 of every SIGNS frame loads it. The link, reset by the
same ``rst_n`` as ``sign_corr``, delivers a frame only once it is whole and its CRC is
checked, and then in order: header, epoch word, payload words from index 0. When
``epoch_in`` hides word 0 (``rx_dlv_valid`` is low in that cycle), the word after it is
dropped in the same cycle and the cut stops the rest. No later word of that frame is
delivered, and every SIGNS word with index 1 to 17 therefore follows word 0 of its frame since
the last reset. The value that the flag held before a reset is not used. The check of
the partial epoch after ``rst_n`` alone, which the run records asked for, is now part of
``test=reset_alone``, where lane 8 of the first results must hold no sums. It cannot catch mutant
15, but it failed as it should on a scratch copy of the RTL whose lane-8 accumulators and
``done_q`` have no reset (``lane 8 word 2 of the first results after a reset reads
0x00000008, expected 0x00000000``).

Mutant 0 opens the solver's send window at ``t = 19`` in place of ``t = 17``. The master rules
ask only that COEF frames are sent after ``t = 16`` and the last requested by ``t = 2560``, and
the mutant keeps both. In ``test=solver`` and ``test=workload`` the words on ``lnk_tx`` were
the same in every cycle with and without it, and in ``test=coef_resend`` the single frame
resent in one epoch left two cycles later with the same words. A test that caught the mutant
would fix the request cycle, which the specification leaves free.

Mutant 90 makes the state SRAM port capture the macro's output in every cycle, not only in the
cycle after a read. The macro's output changes only at the edge of a read, and
``read_done_q`` is high only in the cycle after such an edge. After the first read that
follows a reset both versions of ``q`` are therefore equal in every cycle. Before that read
the mutant's ``q`` holds the macro's last output in place of 0, and nothing reads ``q``
there. The solver engine reads a state row in step 0 of each row and uses it from step 7,
and the register window takes ``q`` in the third cycle after its grant.

Mutant 92 loads the staging register of tap 6 whenever ``rx_dlv_index`` is 3, whatever the
frame and even in cycles without a word. The register is read only at ``coef_load``, in the
cycle after the last word of a COEF frame for the die. Word 3 of that frame loads it, and
until ``coef_load`` the bus holds either word 3 again or word 4 of the same frame, because
frames do not interleave and ``rx_dlv_data`` changes only with a delivered word. A COEF frame
cut by a pulse gives no ``coef_load``. The extra loads are therefore always overwritten before
they are used.

Proofs of the survivors
-----------------------

The arguments above for 15, 90 and 92 were made by hand. ``make mutant_proofs`` checks them
formally against the unmutated RTL with Yosys and ABC, and proves 15 and 90:

.. code-block:: none

   make mutant_proofs BUILD=/path/to/build MUTANT_JOBS=3

``tests/mutants/mutants.toml`` lists each mutant with its patch, the top-level instances that
its proof keeps (the scope), the signals that it watches or cuts, the engines that it runs and
the verdict that is expected. The target copies ``rtl/`` into ``$(BUILD)/mutants/NAME/rtl``,
applies the patch there, proves the mutated copy against ``rtl/`` and prints one line for each
mutant, with the time of every engine. It exits with an error when a verdict differs from the
expected one, unless the mutant is listed under ``[open]`` with its reason and its proof ended
undecided. An error of a tool, an engine that ends without a verdict, a patch that does not
apply, a cut that finds no reader or a miter that compares no output counts as a failure. The
patch of 90 gives ``lms_port`` a parameter that only ``u_state_port`` sets, because sign-off
plants the mutant in that instance alone. The patch of run P2 changed the module, and with it
the coefficient and statistics ports.

Each proof reads both designs from ``radome_ical`` and cuts out every top-level instance
outside its scope. The outputs of a cut instance become inputs that both designs share, and its
inputs become compared outputs. Outputs of the scope that are equal in every cycle therefore
give ports that are equal in every cycle. The two designs are joined in a miter under these
conditions:

- Every register of the scopes runs on ``clk``, and clock gates are read as enables. The proof
  fails if a latch or a second clock remains.
- ``scan_en`` is held low, because the RTL has no scan chain. ``test_mode`` and the resets are
  free inputs, and the resets act at the clock edge.
- Every register starts at 0 in both designs. Because the reset is a free input, this start
  covers every input sequence that begins with a reset. The never-reset ``frame_ok_q`` of
  mutant 15 starts free in the mutant.
- Undefined values of the RTL, the padding of list selects past their end, are read as 0 in
  both designs (957 to 3,268 bits by scope).
- An SRAM read returns a word that both designs share, and the output holds until the next
  read. The pins at every enabled edge are compared, and both designs therefore read the same
  words up to the first cycle in which their pins differ.

Mutant 15 is proved in two steps. The first proves the watched signal ``use_word`` equal in
both designs. The second cuts it, feeds its readers in both designs from one shared input and
proves the outputs equal. Together the two steps give equal ports.

Mutants 90 and 92 are proved in one step that compares the ports and the cut signals, through
which the mutated register is read. The readers of a cut signal in both designs take the
value of the unmutated design, and the mutant's own value is compared. A difference in such a
miter is a real one, because up to the first cycle in which a cut signal differs both designs
run exactly as without the cut. The cut is made on the bits of the netlist, because Yosys's
``expose -cut`` leaves a signal unconnected when it is an alias of another name. Signals
listed as ``free`` (in mutant 90 the statistics, coefficient and power sums that ``c_value``
also reads) feed their readers in both designs from one shared input and are compared too. Such an input
covers every value, and an equivalence proved with it holds for the design. A difference found
with it can be one that no input sequence reaches.

In each step ABC first merges the registers that stay equal. A merge that leaves the output
constant is the answer. Otherwise the engines of the entry run in turn, by default a bounded
search for a difference (``bmc3``, up to 40 cycles or 120 s) and then the property-directed
search (``pdr``), whose inductive invariant is the proof. The entries 0, 90 and 92 also run
``dprove``, ABC's sequential equivalence check, which merges equal registers, tries induction
and interpolation and searches for differences. An engine that reaches its time limit is
undecided, and the next one runs.

.. list-table::
   :header-rows: 1
   :widths: 10 22 26 42

   * - Mutant
     - Scope
     - Watched or cut signals
     - Result, run P12
   * - 15
     - link, ``sign_corr``
     - watched ``use_word``
     - equivalent, with the watch proved and the cut step closed by the register merge, 100 s
       in all
   * - 0
     - ``lms_solver``
     - ``formed`` of ``lms_dist`` free
     - different in cycle 28, found by ``dprove`` (575 s) after 80 cycles of ``bmc3``
       (300 s), 957 s in all
   * - 90
     - ``lms_solver``
     - cut ``c_value`` of ``lms_path``, four signals free
     - equivalent, proved by ``dprove`` in 82 s after 120 s of ``bmc3``, 293 s in all
   * - 92
     - link, ``epoch_ctrl``, the eight ``coef_bank``
     - cut ``value`` of tap 6 in each ``coef_bank``
     - undecided, with no difference in 16 cycles (120 s), no invariant from ``pdr`` in
       900 s (frame 17) and no answer from ``dprove`` in 1,226 s, 2,280 s in all
   * - 20, 1, 104
     - one in each scope
     - none
     - different in cycle 8, 3 and 1 of the bounded search, 20 to 70 s
   * - 15-alone
     - ``sign_corr`` without the link
     - watched ``use_word``
     - watched signal different in cycle 0
   * - 90-bad, 92-bad
     - as 90 and 92
     - as 90 and 92
     - different in cycle 5 and 9 of the bounded search, 49 s and 19 s

Mutant 0 needs a formed set, which the solver has only after its initial pass of about 1,000
cycles, far beyond a bounded search. Its proof therefore takes the ``formed`` strobe of
``lms_dist`` as a shared input, so that a difference shows the later request of a COEF frame at
the solver's ports. Because the changed window makes most of the solver's registers differ, the
register merge keeps most of them, and ``bmc3`` reaches fewer than 30 cycles. ``dprove`` found
the difference in cycle 28. With ``formed`` free the difference need not be one that the bench's
inputs reach; it confirms that the mutant changes the request cycle, which the specification
leaves free, so 0 stays a survivor by design.

Run P12 ran every entry with the final configuration in 39 min 40 s with three jobs, and every
verdict was as expected (``runs/mutant_proofs_P12.txt``). Earlier, run P6 had ended undecided
on 0 and 90 with ``bmc3`` and ``pdr`` alone. A claim that the caught mutant 1 is equivalent,
given to the script in a scratch configuration (run P9), ended with a difference in cycle 3 and
exit status 1.

The entries 90-bad and 92-bad show that the cut proofs find a planted fault. 90-bad captures
``q`` after writes in place of reads, and 92-bad also loads the staging register of tap 6 from
word 4. Both are read only through the cut signals, and both must end with a difference.

Longer searches of 92 were also undecided. In run P4 its cut miter ran ``pdr`` for 1,500 s
(frame 22 reached) after 28 cycles of ``bmc3`` without a difference, and ABC's k-induction
(``ind``, up to 40 frames, with and without uniqueness constraints) did not close it. Mutant 92
therefore stays a survivor, argued by hand but not proved. The invariant that its proof needs
ties the delivery registers of ``stat_link`` to the frame in progress, and neither ``pdr`` nor
``dprove`` finds it on its own. The flow's equivalence checker could not be used for these
proofs (see the Tools document, section Notes on the tools).

Saturation status
=================

Release 1.2 added the saturation status as an ECO, with a patch of the RTL and the bench in a
copy of the sources. Since release 2.0 the change is in ``rtl/`` and ``tb/``. The bench keeps
the twelve runs and every check of release 1.1. A model of ``SAT_STATUS`` and ``IRQ_STATUS`` bit 5, built from
the ports alone, holds every OKAY read of the two registers in every run to the exact bits.
Each full-scale sample on ``cor_data`` and each full-scale sample minus its offset on
``adc_data`` is an event at the edge that the interface document gives, and a write to either
register clears at the edge at which its ``s_axi_bvalid`` rises. The model keeps one entry
for each ``s_axi_aclk`` edge at which events are due, 32 edges for each bit, because bit 5
takes the events of all 16 flags. Around the resets it follows the interface's rules:

- ``s_axi_aresetn`` clears both registers at once, and the events whose samples come while it
  is low or before the third rising edge of ``s_axi_aclk`` after its release are undecided.
  Every later event must be recorded.
- An event in flight when ``rst_n`` falls alone must be lost if the fall comes before the
  second edge after its sample appeared on ``cor_data``, or before the third edge after its
  frame was taken, and recorded otherwise.
- After ``rst_n`` rises, the interface gives no edge from which events are recorded, so events
  due in the 12 cycles after its last low cycle are undecided, and so are the frames of the
  first three edges.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks added
   * - ``test=slave``
     - ``0x044`` answers OKAY in one cycle to a read and a write (also at ``0x047``),
       ``0x040`` still needs the ``clk`` domain, ``0x048`` answers SLVERR with zero data, and
       ``ID`` reads ``0x52490207``. At the end, eight windows of 1 to 128 cycles of random
       samples with gains hold both registers to the model.
   * - ``test=correction``
     - ``CTRL`` bit 13 alone reads back. An event sets ``IRQ_STATUS`` bit 5 alone, which a
       clear of the other bits or a write without ``s_axi_wstrb[0]`` keeps. ``irq`` follows
       ``CTRL`` bit 13 and rises one ``s_axi_aclk`` cycle after bit 5 is set, in both
       ``clk`` phases. On lanes 0 and 7: source samples at full scale with and without the
       clamp and one LSB inside, and corrected samples at -8192 and +8191 and one LSB inside,
       found by a search over the active taps. For both flags on both lanes and in both
       phases, reads at the edge before, at and after the edge that sets the bit, a clear at
       the next edge that shows the bit was set once, and an event and a clear at one edge,
       which leave it set. 22 source patterns and 52 corrected samples one bit off full
       scale set nothing, and neither do full-scale frames with ``adc_valid`` low. For the
       byte strobes, 1 clears and 0 does not, ``[7:0]`` only with ``s_axi_wstrb[0]``,
       ``[15:8]`` only with ``s_axi_wstrb[1]``, and ``[31:16]`` read 0.
   * - ``test=reset_alone``
     - -2048 and +2047 on every lane set ``0xFFFF``. ``rst_n`` alone keeps ``SAT_STATUS``,
       ``IRQ_STATUS`` bit 5, ``CTRL`` bit 13 and ``irq``, and ``s_axi_aresetn`` alone clears
       them. Then 86 bus resets of minimum length, each with one lone frame, test the
       release (see below).
   * - ``test=reset_length``
     - 36 falls of ``rst_n`` alone at its minimum length, each around one lone frame (see
       below).

Every run passes on the RTL. On release 1.1's RTL the same bench fails in five runs, as it
must: ``correction`` and ``reset_length`` on ``ID reads 0x52490107``, ``slave`` and
``reset_alone`` on ``0x0044`` answered SLVERR, and ``link_reset`` on an ``IRQ_STATUS`` read
without ``SATURATION``. No run here has cell delays, and the decode glitch that the lane
registers keep off the flags (design review R30) is therefore not shown.

Events around the release of ``s_axi_aresetn`` (design review R31) are tested in
``test=reset_alone`` with the identity filter on every lane. Each of its 86 trials asserts
``s_axi_aresetn`` alone for its minimum of four ``s_axi_aclk`` cycles and places one frame
with -2048 (a source event and, four cycles later, a corrected one) or +2047 (a source
event alone) on one lane. The frame is taken in each ``clk`` cycle from four cycles before the
fall to three cycles after the third ``s_axi_aclk`` edge after the release, and the release
comes after a ``clk`` edge with and without an ``s_axi_aclk`` edge. The corrected events
therefore cover every cycle from the fall to seven cycles past that edge. After the events
have landed, a read of ``SAT_STATUS`` must hold each bit whose sample came at or after that
edge and no bit of another lane, and ``IRQ_STATUS`` bit 5 must be set exactly when
``SAT_STATUS`` is not zero. The run prints the cycles from which the design kept the events.
On the RTL and on release 2.0's netlists it keeps source events from two cycles before the
third edge and corrected events from one cycle before it, in both phases.

Events around a fall of ``rst_n`` alone are tested in ``test=reset_length``. Each of its 36
trials places one such frame, captured at an edge of either parity, and lets ``rst_n`` fall
at its minimum length after each edge from one cycle before the frame is taken to seven cycles
after it. ``SAT_STATUS`` must then hold exactly the bits whose events the interface keeps,
and ``IRQ_STATUS`` bit 5 must be set exactly when ``SAT_STATUS`` is not zero.

In release 1.2 the project's checks ran on the ECO's layout through make targets of its
release commit: the stage table, router markers, port spread and clock report, the scan shift
check through the new chain order of all 16 chains, the four-state bench on the patched RTL and
on the ECO's netlist, and both equivalence proofs. In release 2.0 the same checks run on the
new layout through ``make signoff`` and CI. Sign-off's mutant check drew none of its survivors
from the new logic (see Mutants).


Saturation interrupt of release 2.2
===================================

Release 2.2 is a metal-only ECO on release 2.1's layout. ``eco/saturation_irq.patch`` changes
the RTL and the bench in the copy that ``make eco_src`` makes in ``build/eco/src``, and
``rtl/`` and ``tb/`` stay as in release 2.1. With the patch, an event sets
``IRQ_STATUS.SATURATION`` only where its ``SAT_STATUS`` bit read 0 before the edge or a write
of 1 clears that bit at the same edge, and ``ID`` reads revision ``0x03`` (the interface
document, section Control and status registers). Revision ``0x02`` set ``SATURATION`` at
every event, so a lane that stayed at full scale raised ``irq`` again as soon as the handler
cleared it.

The patched bench expects ``0x52490307`` in ``ID`` wherever it reads it (``test=correction``,
``test=slave`` and ``test=reset_length``). Its model of bit 5 follows the new rule. It keeps
each ``SAT_STATUS`` bit as 0, 1 or undecided, edge by edge, and decides whether an edge sets bit
5 one ``s_axi_aclk`` edge later, once the write that cleared at that edge is known from its
``s_axi_bvalid``. An edge sets bit 5 surely where a sure event meets a bit that surely read 0
or is cleared there, and may set it where any event may meet such a bit. ``s_axi_aresetn``
counts as a clear of every bit. Every read of ``IRQ_STATUS`` in every run is held to this
model, as before.

Sign-off allows a bench of at most twelve runs, so the new checks are the last steps of
``test=reset_length``, which leaves the identity filter and no pulses. With it, +2047 on lane
``k`` gives a source event alone (bit ``8+k``) and -2048 a source event and, four cycles later,
a corrected one (bit ``k``). A lane is held at full scale by repeating its frame in every
cycle. Each expected value below was derived from the rule, not from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Part
     - Checks
   * - 13
     - With ``CTRL`` bit 13 set, lane 2 is held at +2047. ``irq`` must rise exactly one
       ``s_axi_aclk`` cycle after the edge of the first event, and after the handler reads
       ``SATURATION`` and clears it, ``irq`` must fall one cycle after the clear and stay low
       for 300 cycles while the lane stays at full scale (the model confirms an event at every
       edge). Lane 6 then joins, and its new bit 14 must raise ``irq`` once more at its edge,
       then stay quiet after the handler. Lane 5 joins at -2048. A write of 1 to
       ``SATURATION`` at the edge of its first corrected event must leave ``SATURATION`` set,
       because bit 5 is new there. Last, a write of 1 to bit 13 with lane 5 held must re-arm
       it at once, with ``irq`` rising one cycle after that write's edge.
   * - 14
     - With lone frames on lane 1: after a clear of ``SATURATION``, a second event on the set
       bit 9 leaves it clear. Writes of 1 to bit 9 without ``s_axi_wstrb[1]`` and to every
       other bit do not re-arm bit 9. A write of 1 to bit 9 clears it without setting
       ``SATURATION``, and the next event sets both.
   * - 15
     - For a source bit (9) and a corrected bit (6), in both ``clk`` phases, an event on the
       set bit with a write of 1 to it one edge before, at the same edge, and one edge after.
       Before and at the edge, the bit must read 1 and ``SATURATION`` 1. One edge after, both
       must read 0. A write of 1 to another bit, or to bit 9 without its strobe, at the edge
       of the event leaves ``SATURATION`` clear.
   * - 16
     - In both phases, an event on bit 12 with a write of 1 to ``SATURATION`` one edge before,
       at and one edge after it, with ``SATURATION`` set first. With bit 12 new,
       ``SATURATION`` must read 1 before and at the edge (the event wins) and 0 after. With
       bit 12 already set, it must read 0 in all three.
   * - 17
     - Lanes 3 and 4 in one frame: both bits new (``SATURATION`` set, in both phases), both
       set (clear), one set and one new (set), one set and one meeting its own clear (set),
       one new with a write of 1 to ``SATURATION`` at that edge (set). Then -2048 on every
       lane with two bits set (set) and with all 16 set (clear).
   * - 18
     - Lane 3 is held at -2048 with ``CTRL`` bit 13 set and ``SATURATION`` cleared by the
       handler. Through ``rst_n`` alone and 300 cycles after it, ``irq`` must stay low, and
       ``SAT_STATUS`` must keep ``0x0808`` with ``SATURATION`` clear, because the reset keeps
       the bits that the lane's events meet. After ``s_axi_aresetn`` alone, ``SAT_STATUS``
       must read ``0x0808`` and ``SATURATION`` 1, because the reset cleared the bits that the
       first recorded events then set, and ``CTRL`` must read 0. With bit 13 set again
       ``irq`` rises, and after the handler it stays low for 300 cycles.
   * - 19
     - With ``CTRL`` bit 13, bit 9 and ``SATURATION`` set, a handler takes the interface
       document's three steps at ``s_axi_aclk`` edges eight cycles apart: it clears
       ``SATURATION``, reads ``SAT_STATUS`` and writes back exactly the bits read. A first event
       on bit 10 arrives at one edge, from one edge before the first step to one edge after the
       third, in 11 trials of alternating ``clk`` phase. In every cycle ``irq`` must follow
       ``SATURATION`` one cycle late. ``SATURATION`` is cleared at the first step and set again
       by an event at or after that edge, so ``irq`` must be high after the handler for an
       event between steps 1 and 2 and between steps 2 and 3. Bit 10 must still read 1 where
       the event came at or after the read's edge. Then lane 1 is held at +2047 through two
       handlers. Each must read ``0x0200``, and ``irq`` must fall one cycle after the first
       step and rise one cycle after the third, whose write of 1 to bit 9 meets the lane's
       event.
   * - 20
     - The 11 trials of part 19 with the wrong order: read, write back, clear ``SATURATION``
       last. Where the event comes from the read's edge up to the edge before the clear, bit
       10 must stay set with ``SATURATION`` 0 and ``irq`` low after the handler, which is the
       loss that the interface document warns of. A second event on bit 10 must then leave
       ``irq`` low. An event at the clear's edge sets ``SATURATION``, because the event wins.
   * - 21
     - ``CTRL`` is read with ``s_axi_rready`` held low, once with ``IRQ_ENABLE`` bit 0 at 0
       and once at 1. While ``s_axi_rvalid`` stays high, the slave executes a write to ``ID``,
       which must answer SLVERR, and ``s_axi_rdata`` must keep its first value in every
       ``s_axi_aclk`` cycle. Once ``s_axi_rready`` rises, the read must return the ``CTRL``
       value written. Then bit 8 of every control and status register is read once with a
       known value. Just after ``rst_n`` alone, which clears them, ``STATUS``, ``SETS``,
       ``CRC_ERRORS``, ``RESYNCS``, ``SOL_UPDATES`` and ``SNAP_STATUS`` must read bit 8 as
       0. ``CTRL`` written ``0x00003E00``, each step register written ``0x00000EFF`` and
       ``SAT_STATUS`` after -2048 on lanes 1 to 7 (``0x0000FEFE``) must read those values,
       ``IRQ_STATUS`` must read 0 above bit 5, and ``ID`` must read ``0x52490307``. Two more
       addresses share bits ``[7:2]`` with ``ID``. Active tap 0 of lane 0 (``0x0800``) must
       read 0 under the identity filter, and ``0x0100`` must answer SLVERR with zero data.

``+sat_part=N`` runs part ``N`` of ``test=reset_length`` alone, without the run's other steps,
and ``+sat_part=0`` all nine. ``+no_sat_model`` leaves every read to the run's own checks. The
patched bench passed every run on the patched RTL in the simulator (run Q10) and in
sign-off's bench check (run Q12), and ``test=reset_alone`` and ``test=reset_length`` passed
from random two-state starts 1, 2 and 3 (run Q11). ``test=reset_length`` grew from 12,501 to
17,531 cycles. Sign-off's coverage check on the patched RTL reached 99.0% of its lines and
97.8% of its branches (run Q15). The patched RTL's synthesized netlist (``make eco_synth``,
run Q18) passed all twelve runs from an unknown start without delays (run Q19), and the
four-state bench passed on the patched RTL and on that netlist (run Q21).

Parts 19 to 21 were added after an independent review of the handler's order and of the ``ID``
term in read data bit 8. With them, every run of the patched bench passed on the patched RTL
in the simulator (runs Q23 and Q27), and ``test=reset_length`` passed from random two-state
starts 1, 2 and 3 (run Q28). They were not run in sign-off's bench check, nor on the
synthesized or routed netlists, so runs Q12, Q19 and Q21 above cover parts 13 to 18 only.

On release 2.1's RTL (run Q6) and on its routed netlist ``6_final.v`` of run N5, without
delays (run Q8), the patched bench fails ``test=correction``, ``test=slave`` and
``test=reset_length`` on ``ID reads 0x52490207``, and passes the other nine. Each part run
alone (runs Q7 and Q9) fails on both with the same line, with and without the model:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Part
     - First failure, release 2.1's RTL and routed netlist
   * - 13
     - ``irq is 1 at cycle 1797 with lane 2 held at full scale, the handler cleared
       SATURATION at cycle 1795``
   * - 14
     - ``IRQ_STATUS reads 0x00000020 after a second event on lane 1, whose bit 9 stayed set,
       the rule gives SATURATION 0``
   * - 15
     - ``IRQ_STATUS reads 0x00000020 after an event on bit 9 at cycle 1949 and a write of 1
       to it at cycle 1951, the rule gives SATURATION 0``
   * - 16
     - ``IRQ_STATUS reads 0x00000020 after an event on the set bit 12 at cycle 2213 and a
       write of 1 to SATURATION at cycle 2211, the rule gives SATURATION 0``
   * - 17
     - ``IRQ_STATUS reads 0x00000020 after events on the set bits 11 and 12 in one cycle, the
       rule gives SATURATION 0``
   * - 18
     - ``irq is 1 at cycle 1793 with lane 3 held at -2048, the handler cleared SATURATION at
       cycle 1791``

With the explicit checks turned into messages on a scratch copy, the model alone also failed
every part on release 2.1's RTL (run Q7), for example ``IRQ_STATUS reads 0x00000020 at cycle
1817, the samples give SATURATION 0`` in part 14.

Parts 19 to 21, each run alone on release 2.1's RTL, fail with and without the model (run
Q25). Part 19's trials of new bits pass there, because revision ``0x02`` also sets
``SATURATION`` for them, and the held lane fails it. In part 20 release 2.1 loses the first
event on bit 10 in the same way and fails at the second. Release 2.1 has no ``ID`` term, so
its held reads pass and part 21 fails on ``ID`` alone.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Part
     - First failure, release 2.1's RTL
   * - 19
     - ``irq is 1 at cycle 2959 in handler 1 with lane 1 held at full scale, SATURATION
       cleared at cycle 2957 and set again at cycle 2973``
   * - 20
     - ``irq is 1 at cycle 1963 after a second event on bit 10 at cycle 1961 in the wrong
       order with an event on bit 10 at cycle 1911 and the first step at cycle 1911``
   * - 21
     - ``ID reads 0x52490207``

Sign-off's mutant check drew no mutant from the new term (see Mutants). Seven hand mutants of
it, each in a scratch copy of the patched RTL, all failed ``test=reset_length``, with and
without the model (run Q5):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Hand mutant of the set term of ``SATURATION``
     - First failure
   * - the write's clear ignored, ``~sat_status_q``
     - part 13, ``irq`` does not rise after the write of 1 to bit 13
   * - the clear inverted, ``~(sat_status_q & sat_clear)``
     - part 13, ``irq`` high after the handler
   * - both sides reduced first, ``|event & ~|(sat_status_q & ~sat_clear)``
     - part 13, no ``irq`` when lane 6 joins
   * - the bytes of ``SAT_STATUS`` swapped in the term
     - part 13, ``irq`` high after the handler
   * - any write of 1 to ``SAT_STATUS`` taken as a clear of every bit
     - part 15, write of 1 to bit 11 at the edge of an event on bit 9
   * - the clear taken without its strobes
     - part 15, write of 1 to bit 9 without strobe 1
   * - a write of 1 to ``SATURATION`` winning over a new event
     - part 13, clear at the edge of lane 5's first corrected event

Part 19 was run alone on three of these mutants, and part 21 on three hand mutants of the
``ID`` term, each in a scratch copy of the patched RTL. Every one failed, with the same line
with and without the model (run Q26). Because the run stops at its first failure, part 19 was
also run on the reduced term with a scratch bench whose trials start between steps 1 and 2
(at offset 2) and between steps 2 and 3 (at offset 10).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Hand mutant
     - First failure
   * - both sides reduced first, ``|event & ~|(sat_status_q & ~sat_clear)``
     - part 19, ``irq is 0 at cycle 1913 in the documented order with an event on bit 10 at
       cycle 1911 and the first step at cycle 1911``
   * - the same, trials from offset 2
     - part 19, ``irq is 0 at cycle 1809 in the documented order with an event on bit 10 at
       cycle 1807 and the first step at cycle 1805``
   * - the same, trials from offset 10
     - part 19, ``irq is 0 at cycle 1817 in the documented order with an event on bit 10 at
       cycle 1815 and the first step at cycle 1805``
   * - a write of 1 to ``SATURATION`` winning over a new event
     - part 19, the same line as the reduced term at cycle 1913
   * - the write's clear ignored, ``~sat_status_q``
     - part 19, ``irq is 0 at cycle 2975 in handler 1 with lane 1 held at full scale,
       SATURATION cleared at cycle 2957 and set again at cycle 2973``
   * - ``s_axi_rdata`` bit 8 ORed after the read data register with a decode of the picked
       address as ``0x0000``
     - part 21, ``CTRL read held with rready low shows rvalid 1 and 0x00000100, first
       0x00000000``
   * - ``0x100`` ORed into the read data register's input on every read
     - part 21, ``CTRL read held across a write to ID answered 0 with 0x00000100, IRQ_ENABLE
       bit 0 is 0``
   * - the read data register's bit 8 ORed with a decode of address bits ``[7:2]`` alone
     - part 21, ``register 0x0800 reads 0x00000100 with bit 8 1, active tap 0 of lane 0
       under the identity filter gives 0x00000000 under mask 0xffffffff``

Coefficient source and the clear of CTRL
========================================

The RTL judges a COEF frame against ``COEF_SOURCE`` once, in the cycle that delivers its last
word, and loads the lane in the next cycle without a second look. After a fall of
``s_axi_aresetn`` alone, ``CTRL`` and the steps clear at an edge of ``s_axi_aclk``, and ``ID``
reads revision ``0x04``. The bench expects ``0x52490407``, and ``test=swap`` ends with the
sweeps of ``COEF_SOURCE`` (see Runs), which also run alone as ``test=coef_source``. No other
expectation changed.

``config_rst_n`` comes from two ``clk`` registers that follow the bus reset's view in the
``clk`` domain. The view rises at the second rising edge of ``clk`` after the fall, so
``config_rst_n`` falls at the fourth, and ``CTRL`` and the steps clear at the next rising
edge of ``s_axi_aclk`` after that one. Both phases give the third rising edge of
``s_axi_aclk`` after the fall:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - First rising edge of ``clk`` after the fall
     - ``s_axi_aclk`` rises at ``clk`` edges
     - ``CTRL`` clears at ``clk`` edge
   * - also a rising edge of ``s_axi_aclk``
     - 1, 3, 5
     - 5
   * - not a rising edge of ``s_axi_aclk``
     - 2, 4, 6
     - 6

The ``clk`` domain reads the cleared ``COEF_SOURCE`` from the cycle that this edge starts. A
scratch copy of the bench that printed the register file's signals at every edge gave the same
edges (run CS3). ``test=coef_source`` holds the RTL to them through COEF frames, as the
interface document gives them in its section Resets and the register bus.

In ``test=coef_source`` the last payload word of a frame whose CRC word ends cycle ``c`` is
delivered in cycle ``c + 10``. A write of ``CTRL`` whose handshakes end cycle ``c + 7`` or
earlier gives the frame the new source, and one from ``c + 8`` on the old source, in both
directions. A write at ``c + 8`` raises ``s_axi_bvalid`` at the end of cycle ``c + 10``, so
``COEF_SOURCE`` changes in the cycle of ``coef_load``, and the frame is loaded and recorded
under the old source.

.. list-table::
   :header-rows: 1
   :widths: 8 30 34 28

   * - Run
     - RTL and bench
     - Result
     - Time (wall)
   * - CS1
     - this RTL, bench expecting revision ``0x03``
     - ``correction``, ``slave`` and ``reset_length`` fail on ``ID reads 0x52490407``, the
       other nine pass
     - 124 s for the twelve runs
   * - CS2
     - this RTL, bench expecting ``0x04``
     - all twelve pass
     - 148 s
   * - CS3
     - this RTL, scratch bench with the probe
     - ``CTRL`` clears at ``clk`` edge 5 or 6, as in the table above
     - not recorded
   * - CS4
     - this RTL
     - ``test=coef_source`` passes, 31,161 cycles
     - 3 s
   * - CS5
     - this RTL, ``BENCH_TAPS`` at 3
     - ``test=coef_source`` passes, 23,581 cycles, ``ID`` reads 3 taps
     - 2 s
   * - CS6
     - release 2.2
     - ``test=coef_source`` fails at ``c + 8`` from 0 to 1
     - not recorded
   * - CS7
     - the single judgement without the clocked clear
     - both write sweeps pass, the first fall fails
     - not recorded
   * - CS8
     - scratch copies with one register of ``config_rst_n`` less and one more
     - ``test=coef_source`` fails in the phase that the change moves
     - not recorded
   * - CS9
     - this RTL
     - all thirteen runs of ``make bench_sim`` pass
     - 136 s
   * - CS10
     - this RTL
     - ``make bench_random`` passes, both runs from starts 1, 2 and 3
     - 611 s
   * - CS11
     - this RTL
     - ``test=coef_source`` passes from starts 1, 2 and 3 (``BENCH_RANDOM_RUNS``)
     - 170 s
   * - CS12
     - release 2.2, ``test=swap`` with the sweeps at its end
     - fails at ``c + 8`` from 0 to 1, as CS6
     - not recorded
   * - CS13
     - this RTL, sign-off's bench check alone (``--only design,bench``)
     - twelve runs pass, 69 s in all (``test=swap`` 8.4 s, ``test=die_reset`` 15.2 s)
     - 200 s
   * - CS14
     - release 2.1's bench and RTL at ``2590977``, the same way
     - twelve runs pass, 61 s in all (``test=swap`` 3.8 s, ``test=die_reset`` 15.0 s)
     - 196 s
   * - CS15
     - this RTL at ``39002e1``, sign-off's bench check alone (``--only bench``), beside four
       processes of the DRC run D7
     - twelve runs pass, 61 s in all
     - 143 s
   * - CS16
     - CS15's bench binary, ``test=die_reset`` under ``perf record`` at 499 Hz
     - passes in 13.8 s of processor time; no function above 1.8% of the 6,892 samples, 20% of
       them in the simulator's trigger evaluation
     - not recorded

On release 2.2's RTL (run CS6) the sweep from 0 to 1 stops at the first offset whose change
reaches the load cycle:

.. code-block:: none

   BENCH FAIL coef_source: SETS reads 0x00003200 but lane 1 kept its written taps after
   COEF_SOURCE 0 -> 1 written at c + 8, SETS was 0x00000000 (cycle 13633)

On the RTL with the single judgement and the clear of release 2.2 (run CS7), ``CTRL`` clears
just after the second rising edge of ``clk``, and the first fall fails:

.. code-block:: none

   BENCH FAIL coef_source: the frame judged in cycle 27491 was loaded after s_axi_aresetn fell
   after edge 27488, CTRL must clear at edge 27493 (cycle 27599)

With one register less, the clear comes one ``s_axi_aclk`` edge early where the first rising
edge of ``clk`` after the fall is not one of ``s_axi_aclk``. With one more, it comes one edge
late in the other phase (run CS8):

.. code-block:: none

   BENCH FAIL coef_source: the frame judged in cycle 30091 was loaded after s_axi_aresetn fell
   after edge 30087, CTRL must clear at edge 30093 (cycle 30197)
   BENCH FAIL coef_source: the frame judged in cycle 27969 was not loaded after s_axi_aresetn
   fell after edge 27964, CTRL must clear at edge 27969 (cycle 28075)

These were not checked:

- The sweeps on the synthesized and routed netlists outside sign-off's gate simulation, which
  runs ``test=swap`` on both (run Z8).
- The offset at which the outcome changes. The run takes ``c + 8`` from the design and requires
  only one change, the same in both directions.
- The clear of the steps in the ``clk`` domain, which no run reads at a given edge. Run CS3
  showed them clearing at the same edge as ``CTRL``.


Resets
======

Both resets have a minimum length, 8 ``clk`` cycles for ``rst_n`` and 4 ``s_axi_aclk``
cycles for ``s_axi_aresetn`` (specification, section Minimum reset lengths). The table
gives, for each case, the run that tests it and what that run checks. The crossings between
the clocks are those of the register file: the request and reply toggles with their data, the
event stretchers, and the views of each reset from the other clock.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Case
     - ``rst_n``
     - ``s_axi_aresetn``
   * - alone
     - ``test=reset_alone``: after a completed write to a state row, the row is rewritten by
       the reset pass and the write is not repeated, both sets return to the identity
       filter, ``CTRL``, the steps, ``SAT_STATUS``, ``IRQ_STATUS`` bit 5 and ``irq`` are
       kept, and the first results after the reset are compared on every lane.
       ``test=die_reset`` and ``test=link_reset`` reset the die in a frame.
     - ``test=reset_alone``: a statistics row written before the last STATS frame reads
       that frame's word, a write whose data did not come is not done, ``CTRL``, the steps,
       ``SAT_STATUS``, ``IRQ_STATUS`` and ``irq`` are cleared, and the shadow write before
       the reset is kept. ``test=swap``: ``COEF_SOURCE`` reaches the ``clk`` domain
       cleared from the third rising edge of ``s_axi_aclk`` after the fall, in both phases,
       and not one ``clk`` edge earlier or later (see Coefficient source and the clear of
       CTRL).
   * - in mid-traffic
     - ``test=reset_alone`` with samples and the ring running, ``test=link_reset`` in each
       word of a frame, received and sent, ``test=reset_length`` after random traffic with
       gaps, link noise and control writes
     - ``test=reset_alone`` with samples and the ring running and a write address held
       without its data, ``test=reset_length`` in the same traffic as ``rst_n``
   * - at its minimum length
     - ``test=reset_length``: alone, in each sweep and in the 36 falls around an event.
       ``test=link_reset`` and ``test=die_reset`` use it too.
     - ``test=reset_length``: alone and in each sweep. ``test=reset_alone``: the 86 releases
       around an event.
   * - both together
     - ``test=reset_length``: at the minimum length after random traffic, then
       ``CTRL``, ``ID`` and the identity sets are read, and across all 14 cycles of a
       status read. Every run starts with both together after power-up.
     - as for ``rst_n``
   * - from a random start state
     - ``make bench_random``: ``test=reset_alone`` and ``test=reset_length`` from random
       two-state starts 1, 2 and 3 of every register of ``radome_ical``. The power-up
       sequence of every run asserts both resets together, and the later resets of these
       runs, alone and together, follow. All twelve runs passed once from start 1 (run B19).
     - as for ``rst_n``
   * - in each cycle of a transfer between the clocks
     - ``test=reset_length``: across all 14 ``clk`` cycles of a shadow read and of a shadow
       write, which must end with SLVERR or with OKAY within three ``s_axi_aclk`` edges of
       the fall (a read with the value from before the reset), and leave the tap at its reset
       value. The 36 falls around an event cover the event stretchers.
     - ``test=reset_length``: across all 14 cycles of a shadow write, done only if its
       address and data were both taken, and of a shadow read, which must end without a
       response or with OKAY and the written value. ``test=reset_alone``: the 86 releases
       cover the event stretchers. Both resets together: across all 14 cycles of a status
       read.
   * - with an access in the first cycle after it ends
     - ``test=reset_alone`` and every sweep of ``test=reset_length``: a read started at the
       release answers SLVERR with zero data until the crossing is clear, then OKAY, within
       four accesses.
     - ``test=reset_alone`` and every sweep of ``test=reset_length``, after each bus reset
       and after both together: a read started at the release must not be taken before the
       fourth ``s_axi_aclk`` edge and must answer OKAY.

The sweeps, the release trials and the falls around an event also run on the synthesized
and routed netlists of release 2.0 (``make bench_netlist`` and ``make bench_routed``, from an
unknown start in four states, run B12), and sign-off's gate-level check runs every run on the
netlists from three random starts and from all ones (24 of 24 on release 2.0's netlists, run
B18).

These cases are not tested:

- A reset shorter than its minimum length, which the interface does not support.
- A random start followed directly by a reset alone. The interface asks for both resets after
  power-up, so every random start is followed by both together.
- The events just after the release of ``rst_n``. The interface gives no edge from which they
  are recorded, and the model leaves them undecided for 12 cycles.
- The other ten runs from random starts 2 and 3 in the simulator. A two-state run takes about
  eight times as long, so ``make bench_random`` runs the two reset runs. All twelve runs
  passed once from start 1 (``make bench_start BENCH_START=1``, run B19, 14 minutes, the
  longest ``test=die_reset`` at 196 s of its 300 s limit), and sign-off's gate-level check
  covers all runs from random starts on the netlists.
- Cell delays. No run has them, so the glitch that design review R30 removes is not shown.

Cases not covered
=================

L3 of the protocol model is the bound of the loss budget (four losses in one commit window),
and L5 is that bound reached with a die reset, which counts as one of the losses. The
protocol guarantees nothing beyond the bound, so no run expects a result from it. The run
``test=die_reset`` checks what L5 requires of the die that is reset: the cut frame is lost
and the die takes no swap without the whole set.

Running
=======

Build the bench with Verilator from the repository root, with the RTL of ``design.json``
and the kit's cell and SRAM models (``FUNCTIONAL`` defined), then run each entry:

.. code-block:: none

   verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL --top-module radome_tb \
       tb/radome_tb_pkg.sv tb/axil_master.sv tb/link_port.sv tb/die_emulator.sv \
       tb/sample_driver.sv tb/cor_checker.sv tb/stats_ref.sv tb/snapshot_ref.sv \
       tb/solver_ref.sv tb/radome_tb.sv rtl/*.sv KIT_MODELS
   obj_dir/Vradome_tb +test=workload +period_ns=6.25

The bench also runs unchanged in the team's simulator with the kit's cell and SRAM models.
These make targets run it there, and each fails unless every run ends with ``BENCH PASS``.
CI runs all four, the netlist targets on the netlists that it builds.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Target
     - Runs
     - Time
   * - ``make bench_sim``
     - every run of ``design.json`` on the RTL in four states, or those of ``BENCH_RUNS``,
       with the simulator options of ``BENCH_OPTIONS``
     - about 90 to 140 s
   * - ``make bench_random``
     - ``test=reset_alone`` and ``test=reset_length`` on the RTL from random two-state
       starts 1, 2 and 3 of ``radome_ical`` (``BENCH_STARTS``, ``BENCH_RANDOM_RUNS``)
     - about 240 s
   * - ``make bench_netlist``
     - the twelve runs on the synthesized netlist, without delays, from an unknown start
       (``BENCH_NETLIST``, by default ``build/synth/radome_ical.v``)
     - about 40 s
   * - ``make bench_routed``
     - the twelve runs on the netlist written from a routed DEF (``BENCH_DEF``, by default
       ``build/flow/final/radome_ical.def``)
     - about 50 s

For release 2.2, ``make eco_src`` writes the patched copy, and sign-off's bench check runs
it from ``eco/design.json``:

.. code-block:: none

   make eco_src
   signoff run signoff/radome_ical_eco.toml --only design,bench --out build/signoff/bench

``make eco_bench`` runs the patched bench in the simulator on the patched RTL, every run or those
of ``ECO_BENCH_RUNS``. The other make targets read ``design.json``. To run them on the patched
copy, give them the files of ``eco/design.json`` in ``BENCH_TB`` and ``BENCH_RTL``, or a netlist
in ``BENCH_NETLIST`` with ``BENCH_TB`` alone. Runs Q6, Q8, Q10 and Q11 were made that way.

The netlist targets take the netlist or DEF as it is, so that you can run them on a
release's results copied into ``build``.

Bench time
==========

Sign-off asks that the twelve runs take under 40 s together, because ``gatesim`` and the
mutant check repeat them many times. In run R17 they took 32.9 s, at 98 us a cycle. The design
alone, driven by a bare loop without the bench's helpers, takes about 37 us a cycle with
samples and 21 us without. Most of the rest came from the clock's delays, which were read from
``+period_ns``. Any delay read from a variable made each run about 1.7 times slower in
Verilator. With constant delays, inputs that changed at the rising edge of ``clk`` raced with
the registers behind clock gates and lost AXI transfers, and the bench therefore also
presents its inputs at the falling edge. A cycle now takes about 55 us.

On the machine of release 2.3 the twelve runs take 69 s together in the bench check alone,
and release 2.1's took 61 s there (runs CS13 and CS14), so the bench misses the 40 s on that
machine. The sweeps of ``COEF_SOURCE`` add 4.6 s to ``test=swap``. Later runs of the same
bench read 61 s beside a DRC run (CS15), 60 s inside a whole sign-off at ``-j 12`` (C5) and
44 s inside one at ``-j 8`` (RB1): every one is over 40 s. A profile of ``test=die_reset``
(CS16) spread its time over the simulator's trigger and scheduling functions and the design's
evaluation, with no function above 1.8% of the samples, so no single part of the bench stands
out to be made faster.

The cycles go to epochs of 4096 cycles, the specification's minimum, which the protocol of each
run needs (``test=solver`` runs 17 of them, ``test=coef_resend`` 12). Because the port and
output checks run in every cycle, the waits between steps were kept, and ten runs keep their
cycle counts. ``test=reset_alone`` gained one epoch, so that ``rst_n`` alone falls after a used
SIGNS frame, and ``test=die_reset`` gained the 69,830 cycles of the stale commit. Every
assertion and comparison of R17 is kept.

The table gives the checks added to each run, the cycles, and the seconds that sign-off's
bench check reported (processor time of each Verilator run, one thread each, all twelve side
by side). The R17 figures come from the whole sign-off run R17, the new ones from the whole
sign-off run R20 (commit ``c7b238d``), under the load of its other checks. Every run ends
with ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 20 38 21 21

   * - Run
     - Checks added
     - Cycles, R17 and now
     - Seconds, R17 and now
   * - ``test=correction``
     - none
     - 15,059 / 15,059
     - 1.4 / 0.9
   * - ``test=swap``
     - none
     - 25,667 / 25,667
     - 2.5 / 1.6
   * - ``test=signs``
     - none
     - 21,203 / 21,203
     - 2.2 / 1.4
   * - ``test=slave``
     - none
     - 33,157 / 33,157
     - 3.0 / 2.1
   * - ``test=link_reset``
     - none
     - 23,973 / 23,973
     - 2.6 / 1.5
   * - ``test=reset_alone``
     - lane 8 of the first results after ``rst_n`` alone
     - 17,563 / 21,659
     - 1.6 / 1.2
   * - ``test=reset_length``
     - none
     - 9,091 / 9,091
     - 0.8 / 0.5
   * - ``test=coef_resend``
     - none
     - 49,219 / 49,219
     - 4.5 / 2.8
   * - ``test=die_reset``
     - the stale commit cleared, the epoch number through its wrap
     - 41,011 / 110,841
     - 4.4 / 5.5
   * - ``test=solver``
     - none
     - 69,675 / 69,675
     - 7.1 / 3.9
   * - ``test=snapshot``
     - none
     - 8,971 / 8,971
     - 0.8 / 0.5
   * - ``test=workload``
     - lane 8 of the first results after both resets
     - 21,115 / 21,115
     - 1.9 / 1.2
   * - all twelve
     -
     - 335,704 / 409,630
     - 32.9 / 23.0

The workload prints ``FIGURE throughput_msps 1280.0`` and ``FIGURE latency_cycles 5``.

Release 2.1 adds the reset and saturation checks to two runs and keeps the number of runs at
twelve. ``test=reset_alone`` grows from 21,659 to 25,209 cycles for the 86 release trials, and
``test=reset_length`` from 9,099 to 12,501 cycles for the new sweeps and the 36 falls of
``rst_n``. Every run also starts six cycles later, for the power-up. The bench check alone
reported 25.9 s for the twelve runs with the machine's load average at 12 (run B17), against
24.5 s for release 2.0's runs with the corrected model only (run B11).

Release 2.2's patched bench keeps twelve runs, and ``test=reset_length`` grows from 12,501 to
17,531 cycles for the saturation interrupt's checks. Sign-off's bench check on the patched
sources reported 28.1 s for the twelve runs, ``test=reset_length`` taking 1.1 s, with the
machine's load average between 2.5 and 3.8 (run Q12), and 30.7 s on the final patch with the
load average between 3.0 and 4.2 (run Q16). Release 2.1's bench took 27.6 s just after it, at
the same load (run Q17). Inside the mutant check at ``-j 4`` the runs took 30.9 s (run Q4), and
beside the coverage check's build 57 s (run Q15), which sign-off noted as over 40 s.

Parts 19 to 21 add 3,210 cycles, and ``test=reset_length`` grows from 17,531 to 20,741
cycles. Sign-off's bench check was not run on this patch. Scaled by its cycles, the 1.1 s of
``test=reset_length`` in run Q16 becomes about 1.3 s, and the twelve runs about 30.9 s. In
the simulator, with the build of each run included, ``test=reset_length`` took 7.9 to 9.2 s
with the new parts and 8.1 to 9.0 s without them, in three runs of each taken in turn with the
machine's load average between 7 and 11 (run Q24). The difference is within the spread. The
twelve runs of ``make eco_bench`` took 141 s of wall time (run Q27).

The bench check's figure ``rtl_simulation_s`` adds up the processor time of the twelve runs,
which leaves out the time that a run waits for a core. The cores that sign-off is given
(``-j``) decide how many runs and other checks share the machine, and they hardly move the
figure. What raises it is a machine that is busy as a whole, because each run then runs more
slowly on its core. The table gives the bench check alone and the whole runs, with the share
of the machine's processor time in use while the runs ran and the one-minute load average
after them, the measurement's processes included.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 12 12

   * - Measurement
     - Cores, ``-j``
     - Machine in use, load average
     - Seconds
     - Run
   * - bench check alone, idle machine
     - not recorded
     - idle
     - 22.6
     - B1
   * - bench check alone
     - 1 to 3, 1 to 12
     - 13 to 36%, 2.7 to 7.7
     - 24.1 to 28.3
     - B2 to B7
   * - bench check alone, machine busy
     - 1 to 3, 1 to 12
     - 71 to 85%, 9.1 to 13.5
     - 29.6 to 31.7
     - B8 to B10
   * - whole sign-off
     - 15, 12
     - not recorded
     - 23.0
     - R20
   * - ``make signoff`` from a clean clone
     - 15, none given
     - not recorded
     - 57.7
     - C1

The old bench shows the same. It took 24.5 s in the release run REL1.0 and 45.1 s in R19,
both with ``-j 12``. In R19 a run of CI's checks shared the machine, and the twelve runs took
81 s of wall time for their 45 s of processor time.

Because ``make signoff`` runs sign-off without ``-j``, sign-off takes every core that it may
run on (15 on the team's machine) and starts all its checks at once, the twelve runs among
them.
You will see between about 23 s and 58 s. Expect 23 to 28 s when the machine has cores to
spare, about 30 s when it is three-quarters busy, and up to 58 s (run C1) when it is full.
The load beside C1 was not recorded, and it is not known how much of its time came from
sign-off's checks at 15 cores and how much from other work. Above 40 s the bench check
prints a note and still passes. To read the bench's figure, run ``make sim`` on a quiet
machine.

Vectors
=======

``model/cases.py`` writes every file in ``tests/cases`` from the unit models, and each file
says so in its first line. Run ``python3 model/cases.py`` after a change to a model.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``correction_input.hex``, ``correction_expected.hex``
     - 2048 input frames with their valid bits, and the output frames of set A
   * - ``swap_input.hex``, ``swap_expected.hex``
     - 512 frames around a swap from set A to set B at vector 128
   * - ``coefficient_sets.hex``
     - the taps and offsets of die 0 in sets A and B
   * - ``solver_state_a.hex``, ``solver_state_b.hex``
     - the ``u_state_ram`` rows that give sets A and B
