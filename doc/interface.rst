=====================
Radome-ICAL interface
=====================

You control and observe ``radome_ical`` through its ports and its AXI4-Lite register map. A
testbench that drives the ports and reads the registers as described here needs no other
knowledge of the design. The unit sections of the specification define the arithmetic of the
samples, statistics and coefficients, and the link frames. The timing and the rules at the
ports are given here, with the outcome wherever two requests can meet on one register,
coefficient set or SRAM.


Ports
=====

The block has two clocks. ``clk`` runs at 160 MHz (6.25 ns). ``s_axi_aclk`` is ``clk``
divided by 2 outside the block, so that every rising edge of ``s_axi_aclk`` is also a
rising edge of ``clk``. The two clocks are synchronous and must both run whenever either
reset is asserted or released.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - register bus clock, ``clk`` divided by 2 in phase
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``clk`` domain, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - asynchronous
     - reset of the register bus, active low
   * - ``adc_data``
     - in
     - 96
     - ``clk``
     - one frame of samples, lane ``k`` in bits ``12k+11:12k``
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - the frame on ``adc_data`` is valid
   * - ``cor_data``
     - out
     - 112
     - ``clk``
     - one frame of corrected samples, lane ``k`` in bits ``14k+13:14k``
   * - ``cor_valid``
     - out
     - 1
     - ``clk``
     - the frame on ``cor_data`` is valid
   * - ``lnk_tx_data``, ``lnk_tx_valid``, ``lnk_tx_ready``
     - out, out, in
     - 32, 1, 1
     - ``clk``
     - link transmit stream toward die ``d+1`` mod 4
   * - ``lnk_rx_data``, ``lnk_rx_valid``, ``lnk_rx_ready``
     - in, in, out
     - 32, 1, 1
     - ``clk``
     - link receive stream from die ``d-1`` mod 4
   * - ``ref_pulse``
     - in
     - 1
     - ``clk``
     - shared reference pulse, one cycle high, at least 4096 cycles apart
   * - ``strap_master``
     - in
     - 1
     - static
     - high on the master die
   * - ``strap_die``
     - in
     - 2
     - static
     - position of the die in the ring
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 16, 1, 1
     - ``s_axi_aclk``
     - write address channel
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``s_axi_aclk``
     - write data channel
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``s_axi_aclk``
     - write response channel
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 16, 1, 1
     - ``s_axi_aclk``
     - read address channel
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``s_axi_aclk``
     - read data channel
   * - ``irq``
     - out
     - 1
     - ``s_axi_aclk``
     - interrupt, level, high while an enabled interrupt status bit is set
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers for scan test, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``
     - scan chains, used in shift mode only

Samples
-------

A frame on ``adc_data`` in cycle ``c`` leaves on ``cor_data`` in cycle ``c + 5`` on every
lane. ``cor_valid`` of an output frame is low unless ``adc_valid`` was high for that frame
and for the frames before and after it. The first output frame after ``rst_n`` is therefore
invalid. The correction section of the specification gives the value of every output bit,
the first frame that uses a new coefficient set and the first frame that uses new offsets.

Link and reference pulse
------------------------

A word moves on a link stream in a cycle in which its valid and ready are both high. Once
``lnk_tx_valid`` is high it stays high, with ``lnk_tx_data`` unchanged, until the word moves.
While ``lnk_tx_valid`` is low, ``lnk_tx_data`` holds the last word that moved, or 0 if none
has moved since ``rst_n``. The statistics link section of the specification gives the
frames, the CRC and the rules of the ring. The input frame captured in ``in_q`` at the
``clk`` edge that samples ``ref_pulse`` high is frame 0 of a new epoch.


Resets
======

Each reset is asserted asynchronously and released through a two-stage synchronizer in its
domain. The register file also brings each reset into the other domain, so that a reset of
one domain alone does not corrupt an access that the other domain is making.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Clears
   * - ``rst_n``
     - every ``clk``-domain register, the active and shadow sets (to the identity filter),
       the statistics, the link, the solver state and the snapshot state
   * - ``s_axi_aresetn``
     - the AXI slave, ``CTRL``, the four step registers, ``IRQ_STATUS`` and ``SAT_STATUS``

Each reset must stay low for at least its minimum length, ``rst_n`` for 8 cycles of ``clk`` and
``s_axi_aresetn`` for 4 cycles of ``s_axi_aclk`` (50 ns each), and both clocks must run during
the whole low time. A shorter reset
is not supported. After power-up you must assert both resets, together or one after the
other, before the first access.

The SRAMs are not reset. The snapshot banks read as zero until a capture has been written
into them. The solver section gives what the solver SRAMs hold after a reset.

While ``s_axi_aresetn`` is low, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are low. The ready outputs rise at the
fourth rising edge of ``s_axi_aclk`` after ``s_axi_aresetn`` rises, and the slave accepts
its first transfer at the fifth rising edge at the earliest. While ``rst_n`` is low,
``cor_valid``, ``lnk_tx_valid`` and ``lnk_rx_ready`` are low.

.. note::

   In a two-state simulation that starts every register at zero or at random, a reset that
   is already low at time zero gives no falling edge, and a register behind a closed clock
   gate is then never reset. Hold both resets high until each clock has run three cycles,
   then assert them.

The effect of each reset on the register bus is given in `Resets and the register bus`_.


Register bus
============

The register file is an AXI4-Lite slave with 16-bit byte addresses and 32-bit data. It takes
one read and one write at a time. Bits ``[1:0]`` of an address are ignored. The response is
OKAY (``2'b00``) for an access that the register map decodes and SLVERR (``2'b10``) for
every other access. A read answered SLVERR returns zero data.

``s_axi_awready`` is high while the slave holds no write address, ``s_axi_wready`` while
it holds no write data and ``s_axi_arready`` while it holds no read address. The address
and the data of a write can arrive in either order, and the write starts once both are held.
A held address or data word is released when its response is taken. The next write address
is therefore accepted one cycle after ``s_axi_bvalid`` and ``s_axi_bready`` were both high,
and the same holds for reads.

The slave executes one access at a time. When a write and a read are both waiting, the write
is executed first.

A write to a register of the ``s_axi_aclk`` domain (``CTRL``, the steps, ``IRQ_STATUS`` and
``SAT_STATUS``) takes effect at the rising edge of ``s_axi_aclk`` at which ``s_axi_bvalid``
rises. The ``clk`` domain uses a new ``CTRL`` bit or step from the ``clk`` cycle that starts
at that edge.

Response time
-------------

The table gives the number of ``s_axi_aclk`` cycles from the edge at which an access starts
to the edge after which its ``s_axi_bvalid`` or ``s_axi_rvalid`` is high. A read starts at
its address handshake, and a write at the later of its address and data handshakes, unless
the slave is still executing another access. It then starts at the edge at which that
access's ``s_axi_bvalid`` or ``s_axi_rvalid`` rises.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Cycles
   * - register held in the ``s_axi_aclk`` domain (``ID``, ``CTRL``, steps, ``IRQ_STATUS``,
       ``SAT_STATUS``), or an access that the register file answers SLVERR itself, such as
       one outside the register map (``0x3800``-``0x3FFF`` included) or a write to a window
       with a strobe low
     - 1
   * - status register, statistics window or coefficient window
     - 3
   * - snapshot window, including the accesses that the snapshot answers SLVERR (a write with
       all four strobes high, a read of word 3 at offset ``0xC``)
     - 5
   * - solver SRAM window, SRAM free
     - 4 for a write, 5 for a read
   * - solver SRAM window, SRAM busy
     - 3 plus half the solver's answer time in ``clk`` cycles, rounded down. The solver
       section gives that time, at most one update plus four cycles.

Write strobes
-------------

A write to a register changes only the bytes whose ``s_axi_wstrb`` bit is high. A write to
a window (coefficients, snapshot, solver SRAMs) must have all four strobes high. A write to a
window with any strobe low answers SLVERR and changes nothing.


Register map
============

The register file decodes the ranges in the table. Every other address answers SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Addresses
     - Contents
   * - ``0x0000``-``0x00FF``
     - control and status registers
   * - ``0x0400``-``0x063F``
     - statistics results of the last closed epoch, lane ``k`` (0 to 8) at ``0x0400 + 0x40*k``
   * - ``0x0800``-``0x0BFF``
     - coefficients, lane ``k`` (0 to 7) active set at ``0x0800 + 0x80*k``, shadow set at
       ``+0x40``
   * - ``0x1000``-``0x1FFF``
     - snapshot, the readable bank
   * - ``0x2000``-``0x27FF``
     - ``u_coef_ram``, row ``r`` at ``+8*r``, low word at ``+0``, high word at ``+4``
   * - ``0x2800``-``0x2FFF``
     - ``u_state_ram``, same layout
   * - ``0x3000``-``0x37FF``
     - ``u_stats_ram``, same layout

Control and status registers
----------------------------

In the Access column, RO registers answer SLVERR to a write, and W1C bits are cleared by
writing 1. Offsets that the table does not name answer SLVERR. Bits that the tables do not
name read as zero and ignore writes. The Domain column tells which reset clears the register
and whether a read needs the ``clk`` domain (see `Resets and the register bus`_).

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Offset
     - Name
     - Access
     - Domain
     - Contents
   * - ``0x000``
     - ``ID``
     - RO
     - constant
     - ``[31:16]`` ``0x5249``, ``[15:8]`` revision ``0x04``, ``[7:0]`` TAPS
   * - ``0x004``
     - ``CTRL``
     - RW
     - ``s_axi_aclk``
     - control bits, see below
   * - ``0x008``
     - ``STATUS``
     - RO
     - ``clk``
     - epoch and solver status, see below
   * - ``0x00C``
     - ``SETS``
     - RO
     - ``clk``
     - ``[7:0]`` running set id, ``[15:8]`` pending set id, ``[23:16]`` mask of the lanes
       of the pending set held
   * - ``0x010``
     - ``STEP_OFFSET``
     - RW
     - ``s_axi_aclk``
     - ``[11:0]`` offset step of the solver, reset 0
   * - ``0x014``
     - ``STEP_GAIN``
     - RW
     - ``s_axi_aclk``
     - ``[11:0]`` gain step, reset 0
   * - ``0x018``
     - ``STEP_DELAY``
     - RW
     - ``s_axi_aclk``
     - ``[11:0]`` delay step within a die, reset 0
   * - ``0x01C``
     - ``STEP_DIE``
     - RW
     - ``s_axi_aclk``
     - ``[11:0]`` delay step between dies, reset 0
   * - ``0x020``
     - ``CRC_ERRORS``
     - RO
     - ``clk``
     - ``[15:0]`` link frames dropped for a bad CRC, saturating
   * - ``0x024``
     - ``RESYNCS``
     - RO
     - ``clk``
     - ``[15:0]`` link receiver resynchronizations, saturating
   * - ``0x028``
     - ``SOL_UPDATES``
     - RO
     - ``clk``
     - ``[15:0]`` solver updates completed
   * - ``0x030``
     - ``IRQ_STATUS``
     - W1C
     - ``s_axi_aclk``
     - interrupt status, see below
   * - ``0x040``
     - ``SNAP_STATUS``
     - RO
     - ``clk``
     - state of the readable snapshot bank, see below
   * - ``0x044``
     - ``SAT_STATUS``
     - W1C
     - ``s_axi_aclk``
     - lanes whose samples reached full scale, see below

The revision in ``ID`` is ``0x04`` from release 2.3. Revisions ``0x04`` and ``0x03`` (release
2.2) set ``IRQ_STATUS.SATURATION`` only for an event on a ``SAT_STATUS`` bit that read 0 or is
cleared at the same edge. Revision ``0x02`` (releases 1.2 to 2.1) sets it on every event, and
``0x01`` (release 1.1) has no saturation status. Revision ``0x03`` can record a COEF frame in
``SETS`` without loading its lane when a write of ``COEF_SOURCE`` = 1 takes effect in the cycle
of the load, and clears ``CTRL`` and the steps just after the second rising edge of ``clk``
after a fall of ``s_axi_aresetn`` alone. The end of the ``SAT_STATUS`` rules gives what firmware
must do for each.

``CTRL`` fields, all reset to 0 by ``s_axi_aresetn``:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Name
     - Meaning
   * - ``[0]``
     - ``SOL_ENABLE``
     - the solver updates coefficients (master die only)
   * - ``[1]``
     - ``COEF_SOURCE``
     - 0: coefficient frames from the link load the shadow sets, and a register write to a
       shadow set answers SLVERR. 1: the register file loads the shadow sets, and coefficient
       frames for this die are not loaded.
   * - ``[2]``
     - ``SNAP_HOLD``
     - keep the readable snapshot bank, see `Snapshot window`_
   * - ``[13:8]``
     - ``IRQ_ENABLE``
     - one enable for each bit of ``IRQ_STATUS``

``STATUS`` fields:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Name
     - Meaning
   * - ``[15:0]``
     - ``EPOCH``
     - epoch number
   * - ``[16]``
     - ``EPOCH_LOADED``
     - the epoch counter has been loaded from the master since ``rst_n``
   * - ``[17]``
     - ``SWAPPED_LAST``
     - the die swapped at the last committed swap epoch
   * - ``[18]``
     - ``SOL_BUSY``
     - the solver is running an update
   * - ``[19]``
     - ``STRAP_MASTER``
     - value of the ``strap_master`` port
   * - ``[21:20]``
     - ``STRAP_DIE``
     - value of the ``strap_die`` port

``IRQ_STATUS`` bits, reset to 0 by ``s_axi_aresetn``. A bit is set when its event reaches
the register file, about two ``s_axi_aclk`` cycles after the event. After ``s_axi_aresetn``
rises, an event is recorded from the ``clk`` cycle that begins at the third rising edge of
``s_axi_aclk`` after the release, counting the first rising edge after the release as the
first. An earlier one may be lost. If a write of 1 and a new event meet on a bit in one
cycle, the bit stays set. ``irq`` is high from the cycle after
a bit is set with its enable high, until the bit or the enable is cleared, so take it as a
level. ``SATURATION`` is set at the edge where an event meets the rule given with
``SAT_STATUS`` below, so that a lane which stays at full scale raises it once for each of its
two bits that becomes set, not in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bit
     - Name
     - Event
   * - ``[0]``
     - ``SOL_DONE``
     - the solver finished an update
   * - ``[1]``
     - ``CRC_ERROR``
     - ``CRC_ERRORS`` counted a frame
   * - ``[2]``
     - ``RESYNC``
     - ``RESYNCS`` counted a resynchronization
   * - ``[3]``
     - ``SNAP_DONE``
     - a snapshot capture ended
   * - ``[4]``
     - ``EPOCH``
     - a new epoch started (``in_q`` holds its frame 0)
   * - ``[5]``
     - ``SATURATION``
     - an event sets a ``SAT_STATUS`` bit that read 0, or one that a write of 1 clears at the
       same edge

``SNAP_STATUS`` fields:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Name
     - Meaning
   * - ``[15:0]``
     - ``EPOCH``
     - epoch number of the capture in the readable bank
   * - ``[24:16]``
     - ``VALID_FRAMES``
     - number of its 256 frames that had ``adc_valid`` high
   * - ``[28]``
     - ``BANK``
     - index of the readable bank (0 or 1)
   * - ``[29]``
     - ``LOADED``
     - the readable bank holds a capture written since ``rst_n``
   * - ``[30]``
     - ``FRESH``
     - the other bank holds a newer complete capture, kept back by ``SNAP_HOLD``
   * - ``[31]``
     - ``BUSY``
     - a capture is being written into the other bank

``SAT_STATUS`` bits, reset to 0 by ``s_axi_aresetn``. Each bit records that a lane's
sample reached the end of its range at one of the two clamps of the correction, which is the
first sign of an input that is overdriven or of coefficients that diverge. Because a few
clipped samples hardly move the statistics of an epoch, read this register to see them.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Name
     - Event
   * - ``[7:0]``
     - ``COR_FULL``
     - bit ``k``: lane ``k``'s corrected sample is -8192 or +8191 in a frame with
       ``cor_valid`` high
   * - ``[15:8]``
     - ``SRC_FULL``
     - bit ``8+k``: lane ``k``'s sample minus its offset, after the 12-bit clamp, is -2048 or
       +2047 in a frame with ``adc_valid`` high

A bit is set by a sample at full scale, whether or not the clamp changed it. A sample of
-2048 with an offset of 0 sets its ``SRC_FULL`` bit.

Each event lasts one ``clk`` cycle and sets its bit at one rising edge of ``s_axi_aclk``,
whichever of the two ``clk`` phases it falls in. Count rising edges of ``clk`` from the edge
at which the frame is taken:

- ``COR_FULL``: from the edge at which the sample appears on ``cor_data``, the bit reads 1
  from the third or fourth edge after it, whichever is a rising edge of ``s_axi_aclk``.
- ``SRC_FULL``: from the edge at which ``adc_data`` and ``adc_valid`` are taken, the bit
  reads 1 from the fourth or fifth edge after it, whichever is a rising edge of
  ``s_axi_aclk``.

An event sets ``IRQ_STATUS.SATURATION`` at the same edge where its ``SAT_STATUS`` bit read 0
before that edge, or where a write of 1 clears that bit at the same edge, so that an event is
never lost to its own clear. An event on a bit that stays set does not set ``SATURATION``.
``irq`` rises one ``s_axi_aclk`` cycle after ``SATURATION`` is set if ``CTRL`` bit 13 is set.
A lane that stays at full scale gives an event at every edge, and it sets ``SATURATION`` once
for each of its bits that becomes set. To be interrupted again by such a lane, write 1 to its
bit in ``SAT_STATUS``. Clearing ``SAT_STATUS`` does not clear ``SATURATION``, and clearing
``SATURATION`` does not change ``SAT_STATUS``.

A handler must take the steps in this order:

1. Write 1 to ``IRQ_STATUS`` bit 5 to clear ``SATURATION``.
2. Read ``SAT_STATUS``.
3. Write 1 to exactly the bits that it read as 1, and to no other.

An event on a bit that read 0 at step 2 then sets ``SATURATION`` again, whenever it comes, and
a lane that is still at full scale sets its cleared bit and ``SATURATION`` at its next event.
A handler that clears ``SATURATION`` last loses an interrupt: a bit first set between its read
and that clear stays set without ``SATURATION``, and raises nothing until it is cleared. Writing
1 to every bit at step 3 clears bits that were set after the read, without their being seen.
``SATURATION`` is also set while ``CTRL`` bit 13 is 0, so clear it before you set bit 13.

A read of ``SAT_STATUS`` returns the bits as they were just before the rising edge of
``s_axi_aclk`` at which ``s_axi_rvalid`` rises. A bit that is set at that edge is seen by
the next read.

Writing 1 to a bit clears it. Bits ``[7:0]`` are cleared only with ``s_axi_wstrb[0]`` high,
and bits ``[15:8]`` only with ``s_axi_wstrb[1]`` high. If a write of 1 and a new event meet
on a bit at one edge, the bit stays set. Bits ``[31:16]`` read as zero and ignore writes.

The table gives the outcome where requests meet at one rising edge of ``s_axi_aclk``, for a
bit ``b`` of ``SAT_STATUS``. A write of 1 counts only with the strobe of its byte high. The
slave executes one write at a time, so a write to ``SAT_STATUS`` and one to ``IRQ_STATUS``
never meet.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - At one edge
     - ``b`` after it
     - ``SATURATION`` after it
   * - event on ``b``, which read 0
     - 1
     - 1
   * - event on ``b``, which read 1
     - 1
     - unchanged
   * - event on ``b``, which read 0, and a write of 1 to ``b``
     - 1
     - 1
   * - event on ``b``, which read 1, and a write of 1 to ``b``
     - 1
     - 1
   * - event on ``b``, which read 1, and a write of 1 to another bit or to ``b`` without its
       strobe
     - 1
     - unchanged
   * - write of 1 to ``b`` alone
     - 0
     - unchanged
   * - event on ``b``, which read 0, and a write of 1 to ``SATURATION``
     - 1
     - 1
   * - event on ``b``, which read 1, and a write of 1 to ``SATURATION``
     - 1
     - 0
   * - events on several bits, from one lane or several
     - each 1
     - 1 if at least one of them read 0 or is written 1 at that edge, else unchanged

Around a reset:

- ``rst_n`` does not clear ``SAT_STATUS``. The events stop while the ``clk`` domain is in
  reset, because no frame is valid then. An event is lost if ``rst_n`` falls before the second
  edge after its sample appeared on ``cor_data`` (``COR_FULL``), or before the third edge
  after ``adc_data`` was taken (``SRC_FULL``).
- ``s_axi_aresetn`` clears ``SAT_STATUS`` and ``IRQ_STATUS`` at once, and events are lost
  while it is low. Every event whose sample appears on ``cor_data``, or is taken from
  ``adc_data``, at or after the third rising edge of ``s_axi_aclk`` after ``s_axi_aresetn``
  rises is recorded. An earlier one may be lost.

``SATURATION`` follows the same rule around a reset, with the reset's effect on
``SAT_STATUS``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - ``s_axi_aresetn`` low
     - Both registers hold 0 and events are lost.
   * - ``s_axi_aresetn`` rises
     - An event whose sample comes before the third rising edge of ``s_axi_aclk`` after
       ``s_axi_aresetn`` rises may be lost, counting the first rising edge after the release as
       the first. Each event recorded after the
       release finds its bit at 0, so the first one on each bit sets the bit and
       ``SATURATION``. A lane that stays at full scale through the reset therefore sets
       ``SATURATION`` again.
   * - ``rst_n`` low
     - Both registers keep their values, and no frame gives an event. An event in flight is
       lost or recorded as given above. A recorded one sets ``SATURATION`` only if its bit
       read 0.
   * - ``rst_n`` rises
     - The events of the first frames taken after the release set ``SATURATION`` only where
       their bits read 0. A lane that was at full scale before the reset and is again after
       it finds its bits set and does not set ``SATURATION``.

Revision ``0x02`` of the block (releases 1.2 to 2.1) sets ``SATURATION`` at every event,
even one whose ``SAT_STATUS`` bit is already set. With ``CTRL`` bit 13 set, a lane that stays
at full scale there sets it again at every edge, so ``irq`` rises again as soon as the handler
clears it. Firmware for revision ``0x02`` must clear ``CTRL`` bit 13 while a lane is
overdriven. Read the revision in ``ID`` to tell the two apart.

Revision ``0x01`` of the block (release 1.1) has no ``SAT_STATUS``, and an access to
``0x044`` there answers SLVERR. It also has only five bits in ``IRQ_STATUS`` and
``IRQ_ENABLE``, and it ignores writes to ``CTRL`` bit 13. Firmware written for release 1.1
must therefore keep that bit at 0, or handle ``SATURATION``.

Statistics window
-----------------

Lane ``k`` (0 to 8) occupies ``0x0400 + 0x40*k``. Its words at offsets ``0x00`` to
``0x18`` are the payload words 2 to 8 of the statistics frame of that lane, for the last
epoch that was closed. Lane 8 is the boundary sign correlation. The statistics section of
the specification defines every field. The offsets ``0x1C`` to ``0x3C`` of each lane answer
SLVERR, and so does every write.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Offset
     - Lanes 0 to 7 (lane 8 in brackets)
   * - ``0x00``
     - ``sum_y[31:0]`` (lag-0 sum ``[31:0]``)
   * - ``0x04``
     - ``sum_y[47:32]`` sign-extended (lag-0 sum ``[47:32]`` sign-extended)
   * - ``0x08``
     - ``sum_yy[31:0]`` (lag-1 sum ``[31:0]``)
   * - ``0x0C``
     - ``sum_yy[47:32]`` zero-extended (lag-1 sum ``[47:32]`` sign-extended)
   * - ``0x10``
     - ``sum_ylag[31:0]`` (zero)
   * - ``0x14``
     - ``sum_ylag[47:32]`` sign-extended (zero)
   * - ``0x18``
     - ``[20:0]`` valid-frame count, ``[31]`` epoch incomplete (``[8:0]`` frames with both
       signs valid, ``[31]`` incomplete)

Each word is read from the result registers in one ``clk`` cycle. The result registers of
every lane are replaced at the close of each epoch. A sequence of reads that spans the close
of an epoch therefore returns words of two epochs. Read ``STATUS.EPOCH`` before and after the
sequence if you need to know that it did not span a close.

Coefficient window
------------------

Lane ``k`` (0 to 7) has its active set at ``0x0800 + 0x80*k`` and its shadow set at
``0x0840 + 0x80*k``. Within a set, tap ``j`` (0 to TAPS-1) is at offset ``4*j`` and the
offset at ``0x3C``. A read returns the tap sign-extended from 14 bits, or the offset
sign-extended from 12 bits. Other offsets of a set answer SLVERR, and so does the range
``0x0C00`` to ``0x0FFF``.

The active set is read only. A write to the shadow set loads bits ``[13:0]`` of the data
into a tap, or bits ``[11:0]`` into the offset, when ``CTRL.COEF_SOURCE`` is 1, and answers
SLVERR without a change when it is 0. Each write changes one tap or the offset of one lane
in a single ``clk`` cycle.

Snapshot window
---------------

At each capture strobe the snapshot writes the raw samples of 256 consecutive input frames
(frames 0 to 255 of the epoch, as held in ``in_q``) into one bank. The frames are written
whether or not ``adc_valid`` was high for them, and ``SNAP_STATUS.VALID_FRAMES`` tells how
many were valid. The register file reads the other bank, the readable bank.

Frame ``f`` (0 to 255) of the readable bank occupies ``0x1000 + 16*f``. Its three words hold
the 96-bit frame with lane ``k`` in bits ``12k+11:12k``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Offset
     - Contents
   * - ``0x0``
     - frame bits ``[31:0]``: lanes 0 and 1, lane 2 bits ``[7:0]``
   * - ``0x4``
     - frame bits ``[63:32]``: lane 2 bits ``[11:8]``, lanes 3 and 4, lane 5 bits ``[3:0]``
   * - ``0x8``
     - frame bits ``[95:64]``: lane 5 bits ``[11:4]``, lanes 6 and 7
   * - ``0xC``
     - answers SLVERR

The window is read only, and a write answers SLVERR. A read of a bank that holds no capture
since ``rst_n`` returns zero with OKAY.

The banks follow these rules:

1. A capture always writes the bank that is not readable. A capture strobe that comes while
   a capture is still being written is ignored.
2. When a capture ends and ``SNAP_HOLD`` is low, the bank just written becomes the readable
   bank. When ``SNAP_HOLD`` is high, the readable bank stays and ``SNAP_STATUS.FRESH`` is
   set.
3. When ``SNAP_HOLD`` is low, ``FRESH`` is set and no capture is being written, the other
   bank becomes readable and ``FRESH`` is cleared.
4. A read always takes the bank that is readable in the ``clk`` cycle in which it reaches
   the SRAMs. That bank is not the one being written, and a read therefore does not wait
   for a capture.

A capture that starts in cycle ``C`` (capture strobe high, ``in_q`` holding frame 0) writes
frame ``i`` at the end of cycle ``C + i``, and ends at the end of cycle ``C + 255``. The
bank switch of rule 2 happens at that edge. ``SNAP_STATUS.EPOCH`` of the new bank is the
epoch number in cycle ``C``.

To read a whole capture of one epoch, set ``SNAP_HOLD``, read ``SNAP_STATUS``, read the
frames you need, and clear ``SNAP_HOLD``. Because the bank cannot change while the bit is
set, every frame comes from the epoch that ``SNAP_STATUS.EPOCH`` gave. Without the hold, a
sequence of reads that spans the end of a capture returns frames of two epochs.

Solver SRAM windows
-------------------

Row ``r`` (0 to 255) of each solver SRAM occupies eight bytes, with bits ``[31:0]`` at
``+0`` and bits ``[63:32]`` at ``+4``. Every window can be read and written, and a write
changes only the 32-bit half that its address names. The solver section of the
specification gives the contents of each row. The SRAMs are not reset. On the master die the
solver writes the state rows and the identity set after each ``rst_n``, and on the other
dies every row keeps its power-up content until you write it. An access to a solver SRAM
also completes on a die whose ``strap_master`` is low.


Where requests meet
===================

Register read and write
    The slave executes one access at a time, the write first when both wait. A read that
    waits in the same cycle as a write to the same address therefore returns the new value.
    AXI gives no order between the read and write channels otherwise, so wait for
    ``s_axi_bvalid`` before a read that must see a write.

Register writes and coefficient frames on a shadow set
    They do not meet, because ``CTRL.COEF_SOURCE`` lets only one of them load the shadow
    sets. A change of ``COEF_SOURCE`` applies from the ``clk`` cycle given in `Register bus`_.
    A coefficient frame is judged against it once, in the cycle in which its last word is
    delivered, and is then both loaded into its lane and recorded in ``SETS``, or neither.

Coefficient frames across a swap
    A coefficient frame loads one whole lane of the shadow set in one ``clk`` cycle. The
    load is kept out of cycles 1 and 2 of a swap, as for register writes. A frame loaded in
    cycle 0 or before is therefore part of the new active set, and one loaded in cycle 3 or
    later stays in the shadow set for the next swap. The die swaps only if it holds every lane of
    the committed set.

    A frame whose last word arrives in the last cycle of an epoch (the cycle in which
    ``ref_pulse`` is sampled high) is not loaded, and no word is delivered at ``t = 0``. The
    latest load before a swap is therefore at ``t = -1``. A frame of set ``s`` for lane ``k`` sets
    ``SETS`` pending set to ``s`` and the held mask to lane ``k`` alone when ``s`` differs from
    the pending set, and adds lane ``k`` otherwise. At the swap the running set in ``SETS``
    becomes the committed set. The statistics link section gives the die's commit record.

Register writes to a shadow set across a swap
    The swap copies the shadow set into the active set in three parts, at the ends of
    cycles 1, 2 and 3 after the swap strobe (correction section). The register file does not
    load a shadow coefficient in cycles 1 and 2, and delays a write that falls there by
    up to two ``clk`` cycles, which can add one cycle to its response. A write loaded in
    cycle 0 or before is therefore part of the new active set, and one loaded in cycle 3 or
    later stays in the shadow set for the next swap. The swap takes each write whole or not
    at all.

Register reads of the active set across a swap
    A read returns one tap or the offset as held in one ``clk`` cycle, and therefore returns
    either the old or the new value, not a mix. A sequence of reads that spans a swap can return
    taps of both sets.

Full-scale events and writes of 1 to ``SAT_STATUS`` or ``IRQ_STATUS``
    An event that meets a write of 1 to its own ``SAT_STATUS`` bit leaves the bit set and sets
    ``SATURATION``. One that meets a write of 1 to ``SATURATION`` sets it again only if its bit
    read 0. The table with the ``SAT_STATUS`` rules gives every case, around the resets too.

A read of the snapshot bank being captured
    It cannot happen (rule 4 of `Snapshot window`_). With ``SNAP_HOLD`` set, the readable
    bank does not change.

The register file and the solver on a solver SRAM
    The solver has priority on every SRAM port. An access that arrives while a solver
    update runs waits until the update ends (``STATUS.SOL_BUSY`` falls). A read then
    returns the row as the update left it, and a write is not seen by that update. A write
    to a row of ``u_stats_ram`` that a STATS frame writes in the same cycle lands after
    the frame's write. The three rows of one lane that the distribution reads from
    ``u_coef_ram`` are read in consecutive cycles, and an access to ``u_coef_ram`` lands
    before or after all three.


Resets and the register bus
===========================

Registers in the ``s_axi_aclk`` domain (``ID``, ``CTRL``, the steps, ``IRQ_STATUS`` and
``SAT_STATUS``) answer whenever ``s_axi_aresetn`` is high, whatever the state of
``rst_n``. Every other decoded address reaches a resource of the ``clk`` domain, and answers
SLVERR while the register file sees the ``clk`` domain in reset. An access is judged at the
rising edge of ``s_axi_aclk`` after it starts. The register file sees the ``clk`` domain in
reset from the third rising edge of ``s_axi_aclk`` after ``rst_n`` falls, until the first
rising edge of ``s_axi_aclk`` after the ``clk`` domain leaves reset (three rising edges of
``clk`` after ``rst_n`` rises).

``rst_n`` alone
    The ``clk`` domain is reset. ``CTRL``, the steps, ``IRQ_STATUS`` and ``SAT_STATUS``
    keep their values.
    An access to the ``clk`` domain that is in progress ends with SLVERR, except that one
    whose ``s_axi_bvalid`` or ``s_axi_rvalid`` rises at the first or second rising edge of
    ``s_axi_aclk`` after ``rst_n`` falls can still be OKAY. An OKAY read returns the value
    read before the reset. A write answered SLVERR may have been done before the reset.
    After the ``clk`` domain leaves reset, an access waits for up to two ``s_axi_aclk``
    cycles while the crossing is cleared, then completes normally. No access is repeated
    after the reset, and each access gets a single response.

``s_axi_aresetn`` alone
    The AXI slave loses every access in progress and gives no response to it. A write whose
    address and data were both taken before ``s_axi_aresetn`` fell may still be done in the
    ``clk`` domain, and no other write is done. A read taken before the fall may still reach
    the snapshot or the solver, which changes nothing. ``IRQ_STATUS``, ``SAT_STATUS`` and
    ``irq`` clear at once. ``CTRL`` and the steps clear at the third rising edge of
    ``s_axi_aclk`` after the fall. The solver then stops, the link becomes the coefficient source and
    ``SNAP_HOLD`` is released. The ``clk`` domain keeps running.

Both resets
    Every register is cleared. The first access is taken at the fifth rising edge of
    ``s_axi_aclk`` after ``s_axi_aresetn`` rises at the earliest. An access to the ``clk``
    domain answers SLVERR while that domain is still seen in reset, and waits while the
    crossing is cleared.
