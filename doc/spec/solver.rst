Sign-LMS solver
===============

``lms_solver`` runs on the die whose ``strap_master`` is high. It collects the STATS frames of
all four dies in ``u_stats_ram``. When the 36 frames of one epoch are in and every die ran
that epoch entirely on the last committed set, it makes one sign-LMS update of the offset,
gain and delay of all 32 lanes and of the delay of each die, keeps that state in
``u_state_ram``, and forms from it the next coefficient set of every die in ``u_coef_ram``.
The distribution logic then sends the set in COEF frames and commits its swap epoch.

All arithmetic runs on one shared multiply-accumulate unit, scheduled in fixed control
steps. On a die with ``strap_master`` low the solver's clock is gated off, and it opens
only while the register file accesses a solver SRAM, which lets those accesses complete on
every die.

Update state
------------

Each lane ``k`` of die ``d`` has an offset, a gain and a delay, and each die has a die delay.
The state keeps more fraction bits than the coefficients, so that small steps accumulate
between updates. The applied value is the state shifted right by 8 bits (an arithmetic
shift, which rounds towards minus infinity).

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 18 30

   * - Field
     - Bits
     - Unit of the state
     - Reset value
     - Range and applied value
   * - offset ``o``
     - 20, signed
     - 2^-8 LSB of ``x``
     - 0
     - saturates to 20 bits, ``O = o >> 8`` (12-bit offset)
   * - gain ``g``
     - 24, signed
     - 2^-20
     - 2^20 (1.0)
     - clamped to 0 .. 2^21 - 1, ``G = g >> 8`` (Q2.12, 0 .. 8191)
   * - delay ``t``
     - 20, signed
     - 2^-20 sample
     - 0
     - saturates to 20 bits (-0.5 .. 0.5 sample), ``T = t >> 8``
   * - die delay ``u``
     - 20, signed
     - 2^-20 sample
     - 0
     - saturates to 20 bits, ``U = u >> 8``

Update rules
------------

The update reads the 48-bit sums of the epoch. For lane ``k`` of die ``d``, ``Y`` is
``sum_y``, ``P`` is ``sum_yy`` and ``L`` is ``sum_ylag``, the product of each sample with the
sample before it in the die (lane ``k-1``, and lane 7 of the previous frame for lane 0).
``R(d)`` is the boundary sign correlation of die ``d``, which pairs its lane 0 with the sample
just before it in the digitizer: the lag-0 sum for dies 1 to 3 and the lag-1 sum for die 0.
``sign`` gives 1, 0 or -1, and the sign of zero is zero. The steps ``s_o``, ``s_g``, ``s_t``
and ``s_u`` are the unsigned 12-bit values of ``STEP_OFFSET``, ``STEP_GAIN``, ``STEP_DELAY``
and ``STEP_DIE``, taken when the update starts.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Value
     - Update
     - Reason
   * - offset
     - ``o = sat20(o + s_o * sign(Y))``
     - a positive mean means too little offset is taken off
   * - gain
     - ``g = clamp(g - s_g * sign(32 P - Psum))``, ``Psum`` the sum of ``P`` over all 32 lanes
     - ``32 P - Psum`` compares the lane's power with the mean power exactly
   * - delay
     - ``t = sat20(t - s_t * sign(L(k+1) - L(k)))``, with ``L(8)`` read as ``L(0)`` of the
       same die
     - a late lane is further from the lane before it and nearer to the one after it
   * - die delay
     - ``u = sat20(u - s_u * sign(R(d+1) - R(d)))``, ``d+1`` taken modulo 4
     - the same rule across the boundaries of the die

Three references are not stepped, so that all lanes cannot drift together. They are the gain
of lane 0 of die 0, the delay of lane 0 of every die, and the die delay of die 0. Their rows
are still read and written, and a value that you write into one of them through the register
file is therefore kept and applied, except that the gain reference is clamped to 0 .. 2^21 - 1
like every gain and written back clamped. The delay of lane 0 defines the position of its die, and
the die delays move whole dies against die 0.

Each value depends only on the statistics and on its old state, and the order of the updates
within an epoch therefore does not change a result. The model runs them in the order of the
schedule below.

The delay rules assume that the input's autocorrelation falls across one sample of the die,
which holds for inputs below about a quarter of the die's sample rate. Because gain errors
bias the lag products, the delays settle after the gains.

Coefficients
------------

Lane ``k`` of die ``d`` gets the taps ``c[j]`` of a gain times a unit centre tap plus a delay
times a fixed fractional-delay kernel ``h``. With ``rnd(v)`` the division of ``v`` by 2^12,
rounded to nearest with ties away from zero:

* ``D = T + U``, the total delay in Q1.12 (13 bits, -4096 .. 4094),
* ``W = rnd(G * D)``, the gain times the delay (14 bits),
* ``c[H] = G`` at the centre tap ``H = (TAPS-1)/2``,
* ``c[j] = rnd(W * h[j])`` at every other tap,
* the offset of the set is ``O``.

No tap saturates. ``|W|`` is at most 8191 and ``|h[j]|`` at most 3705. A side tap is
therefore at most 7409, and the centre tap is at most 8191. Taps at or above ``TAPS`` are
zero in the COEF frame. The reset state gives the identity filter.

The kernel is a windowed derivative, ``h[H+n] = (-1)^(n+1) cos^2(pi n / (2H+2)) / n`` and
``h[H-n] = -h[H+n]``, rounded to Q2.12. Its slope at zero frequency is 1.0 (1.0005 at 9 taps
after rounding), and ``D`` therefore moves the output by ``D`` samples to first order. A
positive ``D`` gives a sample taken later.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - TAPS
     - ``h[0]`` to ``h[TAPS-1]``
   * - 3
     - -2048, 0, 2048
   * - 5
     - 512, -3072, 0, 3072, -512
   * - 7
     - -200, 1024, -3496, 0, 3496, -1024, 200
   * - 9
     - 98, -472, 1340, -3705, 0, 3705, -1340, 472, -98

When an update runs
-------------------

The solver stores every STATS frame that it receives and keeps one record per die: the epoch
of the frames being collected, the lanes received, the set id of the first frame, and a flag
that is set when a frame has the incomplete bit, has the one-set bit (aux bit 8) low, or
names another set than the first. A frame of another epoch than the record's starts the
record again. The epoch is complete when all four records hold all nine lanes of the same
epoch. A complete record of an older epoch stays until its die sends a frame of a newer one.

When an epoch is complete the records are cleared, and if all of the following hold, the
update starts and ``sol_busy`` is high from the fourth cycle after the one in which the last
word of the last frame was delivered. Otherwise the epoch is discarded.

* No record has its flag set, and every record names the last committed set.
* ``CTRL.SOL_ENABLE`` is high.
* No update is running, and no set is pending (the distribution phase is IDLE).

A STATS frame that arrives while ``sol_busy`` is high is not stored and does not count, and
its epoch cannot complete. By the budget below this only happens when the pulses are closer
than the minimum epoch.

Clearing ``SOL_ENABLE``, also by ``s_axi_aresetn``, stops new updates. An update that has
started runs to its end, with the steps that it took at its start.

Hardware and schedule
---------------------

The solver follows the hardware model of the reference on low-power DSP architectures by
scheduling and assignment (hearing-aid example), section 2.1: functional units, memories,
interconnect and a controller. It has one functional unit, the multiply-accumulate unit. Its
operands sit in clock-gated registers, which hold them between operations without a hold
multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Contents
   * - Functional unit
     - ``acc = base + (C or -C) + A * B``, with a 14 x 13 signed multiplier into a product
       register, then a 54-bit adder into the accumulator. ``base`` is 0 or the accumulator.
       An operation issued in step ``s`` loads A and B at the end of ``s``, the product and C at
       the end of ``s+1`` and the accumulator at the end of ``s+2``. Its result is read in
       step ``s+3``.
   * - Memories
     - the three SRAMs, each with a capture register at its pins, and the result
       registers: the four error signs, the new lane state, the die delay, the power sum
       ``Psum`` and the taps of the lane being formed
   * - Interconnect
     - A from the steps, ``U``, ``G`` or ``W``. B from the signs, 1, ``D`` or the kernel. C
       from the statistics capture (signed, unsigned, or unsigned times 32), ``Psum``, the state
       capture, ``T`` or the rounding constant 2^11 (2^11 - 1 for a negative product).
   * - Controller
     - a step counter that runs fixed programs: the power sum, then for each die the die
       delay and its eight lanes

The schedule follows section 3.1 of the same reference. The number of control steps is fixed,
and the resources are the fewest that meet it, here one unit. A read issued in step ``s`` is
in its capture register in step ``s+3``, which the programs allow for. The lane program, for
lane ``k`` of die ``d``:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Step
     - SRAM
     - Operation (result read in the step given)
   * - 0
     - read ``Y`` and the lane's state row
     -
   * - 2
     - read ``P``
     - ``acc = Y``, sign of ``Y`` (5)
   * - 3
     - read ``L(k+1)``
     - ``acc = -Psum``
   * - 4
     - read ``L(k)``
     - ``acc += 32 P``, sign of ``32 P - Psum`` (7)
   * - 5, 6
     -
     - ``acc = L(k+1)``, ``acc -= L(k)``, sign (9)
   * - 7, 8, 10
     -
     - new ``o``, ``g`` and ``t`` (10, 11, 13)
   * - 13
     -
     - ``acc = T + U`` (16)
   * - 14
     - write the state row
     -
   * - 16
     -
     - ``acc = rnd + G * D``, which gives ``W`` (19); load ``c[H] = G`` and ``O``
   * - 19 to 17 + TAPS
     -
     - ``acc = rnd + W * h[j]`` for each ``j`` other than ``H``, in rising order (22 on)
   * - 21 + TAPS to 23 + TAPS
     - write coefficient rows 0, 1 and 2
     -

The power-sum program reads the 32 ``sum_yy`` rows in steps 0 to 31, accumulates them in
steps 2 to 33 and holds ``Psum`` from step 37. The die program reads ``R(d+1)``, ``R(d)`` and
the die's state row in steps 0 and 1, forms the sign in steps 2 and 3, the new ``u`` in step
7, and writes the row in step 11. The reference lanes run the same programs with their sign
forced to zero.

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 25

   * - Program
     - Steps
     - Runs
     - Cycles at TAPS = 7
   * - power sum
     - 37
     - 1
     - 37
   * - die delay
     - 12
     - 4
     - 48
   * - lane update and taps
     - 24 + TAPS
     - 32
     - 992
   * - end
     - 1
     - 1
     - 1
   * - update (``sol_busy`` high)
     - 38 + 4 (12 + 8 (24 + TAPS))
     -
     - 1078

An update takes 950, 1014, 1078 and 1142 cycles at 3, 5, 7 and 9 taps.

Distribution and commit
-----------------------

``lms_dist`` carries out the master rules of the link section's two-step commit. It holds
the state below and acts at ``epoch_in``, on delivered STATUS and EPOCH frames, and on the
end of a pass of the programs. ``N`` is the master's ``epoch_number``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - State
     - Meaning
   * - phase
     - IDLE (no set pending, the solver may form a set), DIST (a set is pending and being
       sent) or COMMIT (the set is committed and its swap epoch is ahead)
   * - set id ``S``
     - the id of the last set formed, 0 after reset. A new set gets ``S + 1``, with 255
       followed by 1.
   * - committed set
     - the id that STATS frames must name for an update, 0 after reset. It becomes ``S``
       when the commit is made.
   * - committed slot
     - the ``u_coef_ram`` slot of the committed set, 0 after reset. The pending set is in
       the other one.
   * - swap epoch ``X``, confirmed
     - the commit presented on ``sol_commit_*``, and whether an EPOCH frame carrying it has
       come back
   * - need
     - 32 bits, one for each lane of each die that must still get a COEF frame
   * - STATUS records
     - for each die, whether a STATUS frame came in this epoch, and its loaded bit, running
       set, pending set and held mask

The solver takes a STATUS frame only if its epoch field equals ``N``, and keeps the last one
of each die in the epoch. At every ``epoch_in`` it acts on the records of the epoch that
ends and then clears them.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Phase
     - Event
     - Action
   * - IDLE
     - an update or a repeated set ends
     - DIST, ``S = S + 1``, every need bit set
   * - IDLE
     - ``epoch_in``, and a loaded die reported a running set other than the committed set
     - ask for a repeated set (below)
   * - DIST
     - ``epoch_in``, and all four dies reported loaded, pending set ``S`` and held mask
       ``8'hFF``
     - COMMIT: committed set ``S``, ``X = N + 4``, need cleared, ``sol_commit_valid`` high
       with ``sol_commit_set = S`` and ``sol_commit_epoch = X``
   * - DIST
     - ``epoch_in`` otherwise
     - for each die that reported, set the need bits of its lanes missing from ``S``, or all
       eight if it reported another pending set
   * - COMMIT
     - an EPOCH frame delivered with word 2 equal to ``{1'b1, 7'b0, S, X}``
     - confirmed
   * - COMMIT
     - ``epoch_in`` before confirmation
     - postpone, ``X = N + 4``
   * - COMMIT
     - ``epoch_in`` with ``N = X`` after confirmation
     - IDLE, ``sol_commit_valid`` low, the pending slot becomes the committed slot

The commit outputs change only in the cycle after ``epoch_in`` (``t = 1``), well before the
EPOCH frame takes them at ``t = 16``.

A pending set is sent lane by lane, the lowest need bit first (bit ``8 d + k``, die 0 lane 0
to die 3 lane 7). While one frame is with the link, the sender reads the three rows of the
next lane of the pending slot into a second buffer. When ``sol_coef_ack`` comes, it clears
the need bit of the frame just sent and presents the next frame in the following cycle. The
link can therefore send the frames with one idle cycle between them. ``sol_coef_req`` rises only
while ``epoch_loaded`` is high and the phase is DIST, from ``t = 18`` to ``t = 2560``.

At ``epoch_in`` a request that has not been acknowledged is withdrawn, the prefetched lane is
dropped, and both need bits stay set. The link still finishes a remote frame that it was
sending at the pulse and reads the payload as it goes. The sender therefore holds the payload
until that frame's acknowledge or ``t = 128``, whichever comes first. The frame's 8 words and at
most 64 cycles of stall end by ``t = 72``. Such a frame counts as not sent, and its lane is
sent again, which the dies accept.

Repeated sets
~~~~~~~~~~~~~

A die that missed a swap runs an older set. Its STATS then do not name the committed set, and
no update can start. The master then forms a repeated set in one pass of the die and lane
programs with every sign at zero, which writes the coefficients of the unchanged state into
the pending slot under a new id. It is distributed and committed like any set, and the die that
was behind swaps to it with the others. The pass takes as long as the one after reset and is
not counted in ``SOL_UPDATES``. The solver asks for it at ``epoch_in`` in IDLE when a loaded
die reported another running set, and runs it when ``SOL_ENABLE`` is high and no update
starts in the same cycle. A die reset after a swap reports running set 0, which is
corrected in the same way.

Budget
~~~~~~

In an epoch of 4096 cycles the link section gives the last STATS frame at the master by
``t = 940``. The update is running from ``t = 944`` and ends by ``t = 2086`` at the longest
filter, 2022 at 7 taps. The first request is raised 10 cycles after the last cycle of the
update. With the transmitter free, a remote frame takes 9 cycles from request to request and
a frame of the master's own die 7, and the last of the 32 requests is therefore raised by
``t = 2086 + 10 + 8 x 7 + 23 x 9 = 2359``, 201 cycles before the limit of ``t = 2560``.
The STATUS frames that report the whole set reach the master by ``t = 3309``, and the commit
is made at the next ``epoch_in``.

With no losses a set therefore goes through these epochs: the update in epoch ``N``, the
commit at ``N + 1`` with ``X = N + 5``, the swap at ``X``, and the next update from the
STATS of ``X + 1``, which arrive in ``X + 2``. One update is made every 7 epochs, 179 us at
the minimum epoch. A lane that could not be sent by ``t = 2560`` goes in the next epoch and
delays the commit by one epoch. Frames lost on the link delay it in the same way, and within
the losses that the link section bounds they change no result.

Statistics SRAM
---------------

``u_stats_ram`` holds the last STATS frame of each die and lane, four rows a frame, at row
``36 d + 4 k + i`` for die ``d`` and lane ``k`` (0 to 8). Rows 144 to 255 are not used.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Row ``i``
     - Bits ``[63:32]`` and ``[31:0]``
   * - 0
     - words 3 and 2 (``sum_y``, or the lag-0 sum of lane 8)
   * - 1
     - words 5 and 4 (``sum_yy``, or the lag-1 sum)
   * - 2
     - words 7 and 6 (``sum_ylag``, or zero)
   * - 3
     - ``[63:48]`` the frame's epoch field, ``[47:32]`` its aux field, ``[31:0]`` word 8

The solver reads bits ``[47:0]`` of rows 0 to 2, signed for rows 0 and 2, unsigned for row 1
of lanes 0 to 7 and signed for row 1 of lane 8, the lag-1 sign correlation. A row is written when its second word arrives.

State SRAM
----------

``u_state_ram`` row ``8 d + k`` holds the state of lane ``k`` of die ``d``: ``t`` in
``[63:44]``, ``g`` in ``[43:20]`` and ``o`` in ``[19:0]``. Row ``32 + d`` holds ``u`` of die
``d`` in ``[19:0]``, and its other bits are written as zero. Rows 36 to 255 are not used. A
value that you write here is used by the next update, which reads the 24-bit gain field as
signed and clamps the result.

Coefficient SRAM
----------------

``u_coef_ram`` has two slots of 96 rows, at rows 0 to 95 and 96 to 191. Slot ``s`` holds a
whole set, lane ``k`` of die ``d`` in rows ``96 s + 24 d + 3 k`` to ``+2``, laid out as the
COEF frame's payload: row 0 holds words 3 and 2, row 1 words 5 and 4, and row 2 holds word 6
in ``[31:0]`` and zero above. Rows 192 to 255 are not used. Each pass writes its set into the
slot that does not hold the last committed set (slot 0 after reset), so that the two slots
hold every die's running set and the pending set.

After reset
-----------

The SRAMs are not reset. After ``rst_n`` the master runs one pass of the die and lane programs
with the reset state in place of the state rows and every sign at zero. It writes the reset
state into rows 0 to 35 of ``u_state_ram`` and the identity set (set 0) into slot 0 of
``u_coef_ram``, and ``sol_busy`` is high for its ``4 (12 + 8 (24 + TAPS)) + 1`` cycles (1041
at 7 taps). ``SOL_UPDATES`` does not count it. On a die with ``strap_master`` low nothing is
written, and every solver SRAM keeps its power-up content until you write it.

Register access to the solver SRAMs
-----------------------------------

The register file reaches the SRAMs through the ``sol`` target. Each SRAM port takes one
access per cycle, in this order of priority: the update, then the statistics intake (on
``u_stats_ram``) or the distribution's row reads (on ``u_coef_ram``), then the register
file. A pass of the programs (an update, a repeated set or the pass after reset) holds all
three SRAMs while ``sol_busy`` is high.

* An access that arrives while ``sol_busy`` is high is done after the pass. A read returns
  the row as the pass left it, and a write is not seen by that pass.
* An access to ``u_stats_ram`` waits for any row write of the intake in the same cycle. A
  write of yours to a row that a frame writes at once therefore lands after the frame's write.
* A distribution read of the three rows of one lane takes three consecutive cycles, and an
  access to ``u_coef_ram`` lands before or after all three.
* Every window can be written. A write changes the 32-bit half that its address names.
* An address from ``0x3800`` to ``0x3FFF`` lies outside the register map. The register file
  answers it SLVERR in one cycle, and it never reaches the solver.

With the SRAM free, ``sol_ack`` is high two cycles after ``sol_req`` for a write and five
cycles after it for a read. An access can wait up to one update (1142 cycles at the longest
filter) plus four cycles.

Ports
-----

``lms_solver`` (parameter ``TAPS``). Every output comes from a register, except ``sol_busy``,
which is decoded from the control step register.

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - clock, synchronized ``clk``-domain reset, clock-gate test enable
   * - ``strap_master``
     - in
     - the die runs the solver
   * - ``epoch_number[15:0]``, ``epoch_in``, ``epoch_loaded``
     - in
     - from ``epoch_ctrl``
   * - ``rx_dlv_*``
     - in
     - delivery bus, from which the solver takes STATS, STATUS and EPOCH frames
   * - ``sol_coef_req``, ``sol_coef_dst[1:0]``, ``sol_coef_lane[2:0]``,
       ``sol_coef_set[7:0]``, ``sol_coef_payload[159:0]``
     - out
     - COEF frame, held until ``sol_coef_ack``, word 2 in bits ``[31:0]``
   * - ``sol_coef_ack``
     - in
     - the link has taken the frame
   * - ``sol_commit_valid``, ``sol_commit_set[7:0]``, ``sol_commit_epoch[15:0]``
     - out
     - the commit for the EPOCH frames
   * - ``sol_enable``, ``step_offset``, ``step_gain``, ``step_delay``, ``step_die``
     - in
     - ``CTRL.SOL_ENABLE`` and the four 12-bit steps
   * - ``sol_req``, ``cfg_we``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``
     - in
     - register access, ``sol_req`` one cycle high, the rest held until ``sol_ack``
   * - ``sol_ack``, ``sol_rdata[31:0]``, ``sol_err``
     - out
     - its answer, ``sol_ack`` one cycle high
   * - ``sol_updates[15:0]``
     - out
     - updates completed since ``rst_n``, modulo 2^16
   * - ``sol_busy``
     - out
     - a pass of the programs is running (after reset, an update or a repeated set)
   * - ``sol_done_pulse``
     - out
     - one cycle high in the cycle after an update ends, with ``sol_updates`` already
       counted

Model
-----

``model/solver.py`` gives every bit. ``update`` makes one update from the statistics of all
four dies, ``form_set`` forms the coefficients of every lane, ``coef_payload`` and the
``*_rows`` and ``*_image`` functions give the payloads and the SRAM rows, ``StatsIntake``
keeps the per-die records and names the epoch to solve, and ``Master`` makes the
distribution and commit decisions epoch by epoch. ``update_cycles`` and ``init_cycles`` give
the length of the passes. Run it as a script to check the kernels and the tap bound.
