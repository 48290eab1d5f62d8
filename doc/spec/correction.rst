Correction pipeline
===================

Each of the eight lanes has a ``lane_correct`` and a ``coef_bank``. Lane ``k`` subtracts its
offset from the sample of its sub-ADC, sends the corrected sample to each lane whose window
reads it, and filters its window with its taps. All lanes have the same five
stages, and a frame leaves ``cor_q`` four cycles after it was in ``in_q``.

Function
--------

For sample ``m = 8n + k`` (frame ``n``, lane ``k``) the corrected sample is

.. code-block:: none

   x'[i] = sat12(x[i] - offset of the lane that took sample i)
   S[m]  = sum over j = 0 .. TAPS-1 of c_k[j] * x'[m + j - H]
   y[m]  = sat14(round(S[m] / 2^10))

where ``c_k[j]`` are the active taps of lane ``k`` and ``H = (TAPS-1)/2``. ``sat12`` and
``sat14`` clamp to the range of a 12-bit and a 14-bit two's complement number. ``round``
rounds to nearest with ties away from zero, which gives ``y = (S + 512) >> 10`` for ``S >= 0`` and
``y = -((-S + 512) >> 10)`` for ``S < 0``, with ``>>`` a shift of a non-negative number.
The sum is exact, because each product and partial sum is kept in full width.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Value
     - Format
     - Notes
   * - ``x``, ``offset``, ``x'``
     - 12-bit two's complement
     - ``x - offset`` is formed in 13 bits before the saturation
   * - tap ``c``
     - Q2.12, 14 bits
     - 1.0 is 4096, the range is -2.0 to 1.99976
   * - ``S``
     - 29 bits with 7 taps
     - ``|S| <= TAPS * 2^24``
   * - ``y``
     - Q12.2, 14 bits
     - one LSB of ``x`` is 4 LSBs of ``y``, so the identity filter gives ``y = 4 x'``

Tap ``j`` of lane ``k`` reads lane ``(k + j - H) mod 8``. Where ``k + j - H`` is negative
it reads the previous frame (a look-back tap), where it is 8 or more it reads the next frame
(a look-ahead tap), and otherwise the frame of the output (an own-frame tap). A tap does not
change its role. With 7 taps the roles are as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 36

   * - Lane
     - Look-back taps
     - Own-frame taps
     - Look-ahead taps
     - Lanes read
   * - 0
     - 0 to 2
     - 3 to 6
     -
     - 5, 6, 7 of frame n-1 and 0 to 3 of frame n
   * - 1
     - 0, 1
     - 2 to 6
     -
     - 6, 7 of frame n-1 and 0 to 4
   * - 2
     - 0
     - 1 to 6
     -
     - 7 of frame n-1 and 0 to 5
   * - 3, 4
     -
     - 0 to 6
     -
     - ``k-3`` to ``k+3``
   * - 5
     -
     - 0 to 5
     - 6
     - 2 to 7 and 0 of frame n+1
   * - 6
     -
     - 0 to 4
     - 5, 6
     - 3 to 7 and 0, 1 of frame n+1
   * - 7
     -
     - 0 to 3
     - 4 to 6
     - 4 to 7 and 0 to 2 of frame n+1

Stages
------

The filter is in transposed form across frames. A product is formed in the cycle in which
its sample is in ``dist_q``. The look-back products of output frame ``n`` are therefore formed
one cycle before its own-frame products and the look-ahead products one cycle after. Partial
sums are carried from frame to frame, and samples are not.

.. list-table::
   :header-rows: 1
   :widths: 7 22 71

   * - Stage
     - Registers
     - Work
   * - S1
     - ``in_q``
     - Capture of ``adc_data`` and ``adc_valid``, in every cycle.
   * - S2
     - ``dist_q``
     - At the source lane, ``x' = sat12(in_q - offset)``. The sample then runs along the strip
       to each lane that reads it, which recodes it into six radix-4 Booth digits (negative,
       one, two) and holds the digits in its ``dist_q``, one entry for each lane that it
       reads.
   * - S3
     - ``psum_q``
     - Booth selection of the rows of every tap from ``dist_q``. The look-back rows are
       reduced to one carry-save pair, held as ``psum_q_back`` for the next output frame. The
       own-frame rows are reduced in groups of up to four products to carry-save pairs, and
       the first group also takes the ``psum_q_back`` pair of the previous frame.
   * - S4
     - ``tree_q``
     - Booth selection of the look-ahead rows from the next frame, now in ``dist_q``, and
       carry-save reduction of them and all ``psum_q`` pairs to one pair. The low 10 bits of
       the pair are added at once, and only their carry and the two rounding increments are
       held (``tree_q_low``) beside the high bits of the pair.
   * - S5
     - ``cor_q``
     - Two carry-propagate adds of the high bits of the pair, the row constant and the low
       carry, one of them plus 1, ``sat14`` of both, and the choice between them by the
       rounding increment that the sign selects.

Frame ``n`` is in ``in_q`` in cycle ``t``, its samples are in ``dist_q`` in cycle ``t+1``,
output frame ``n`` is in ``psum_q`` in cycle ``t+2``, in ``tree_q`` in cycle ``t+3`` and in
``cor_q`` in cycle ``t+4``. A frame that is on ``adc_data`` in cycle ``c`` is on
``cor_data`` in cycle ``c+5`` on every lane.

Each Booth row is a digit times the tap in 15 bits, at bit ``2i``. A negative digit takes
the inverted multiple and a completion bit of weight ``2^(2i)``, which sits in a free bit of
the next row, or in a word of its own for the top row. The sign bit of every row is inverted
and one constant replaces all sign extensions, ``-TAPS * 1365 * 2^14`` modulo ``2^W``, which
S5 adds (``W`` is 29 with 7 taps). Each carry-save word is therefore unsigned and exact, and a
pair register holds only the bits that can be set, so that with 7 or 9 taps no register bit is
constant.

The constant is a multiple of ``2^10``, so the low 10 bits of ``S`` are those of the pair
alone. S4 adds them and keeps three bits: the carry into bit 10, the increment for
``S >= 0`` (bit 9 of the low sum) and the increment for ``S < 0`` (bit 9 and any of bits 8
to 0). With ``T`` the high bits of ``S``, that is ``S >> 10``, the rounded result is ``T``
plus the increment of the sign of ``T``. S5 forms ``T`` and ``T + 1`` side by side and
saturates both. The choice is then the last step, and no increment follows the add.

The groups follow from the roles. With 7 taps they are as below, and the number of 3:2
levels is that of the widest tree in the stage.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Lane
     - S3 trees (words)
     - S4 tree (words)
     - 3:2 levels in S3, S4
   * - 0
     - look-back 21, pair and 1 product 9, 3 products 21
     - 4
     - 7, 2
   * - 1
     - look-back 14, pair and 2 products 16, 3 products 21
     - 4
     - 7, 2
   * - 2
     - look-back 7, pair and 2 products 16, 4 products 28
     - 4
     - 7, 2
   * - 3, 4
     - 3 products 21, 4 products 28
     - 4
     - 7, 2
   * - 5
     - 3 products 21, 3 products 21
     - 4 and 1 look-ahead product, 11
     - 7, 5
   * - 6
     - 2 products 14, 3 products 21
     - 4 and 2 look-ahead products, 18
     - 7, 6
   * - 7
     - 4 products 28
     - 2 and 3 look-ahead products, 23
     - 7, 7

Stage balance
-------------

Every stage from S2 to S5 must have its worst path within 1.0 ns of the slowest at the slow
corner. S3 and S4 each end at seven 3:2 levels behind a Booth selection, and S2 is a 13-bit
subtraction, the saturation, up to 2.5 mm of wire and the Booth recoding. The recoding sits
at the end of S2 and not in S3 and S4 because that moves about 0.3 ns out of both filter
stages into the stage that has the slack, at the cost of 18 flops in place of 12 for each
sample held.

S5 first held the whole 29-bit add, then a 19-bit increment for the rounding, the choice by
the sign and the saturation. At placement it needed 6.48 ns against 5.35 ns for S4, which
broke the rule and missed the period. The low 10-bit add now ends S4, and S5 adds only the
high 19 bits, once as they are and once plus 1, so that the increment is a choice and not
a second carry chain. S4 of lanes 0 to 4 has more than 1.7 ns of slack, because their
windows do not reach the next frame, and the low add costs lanes 5 to 7 about 0.5 ns. The
rule is kept by the worst path of each stage over all lanes.

The table gives the worst path of each stage over all lanes after placement at the slow
corner, with ideal clocks and the uncertainty of the constraints. "Needed" is the path with
the setup time of its register, as in the layout's per-stage table.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Stage
     - Needed, whole add in S5 (ns)
     - Needed, low add in S4 (ns)
     - Worst lane, low add in S4
   * - S2
     - 5.63
     - 5.84
     - 5
   * - S3
     - 5.51
     - 5.68
     - 4
   * - S4
     - 5.35
     - 5.86
     - 7
   * - S5
     - 6.48
     - 6.02
     - 4

With the low add in S4 every stage is within 0.34 ns of the slowest. The last net of S5
runs to ``cor_q`` at the north edge. On the worst lane it is a long wire whose slew adds to
the setup time, so the S5 figure depends more on placement than on the adder.

Valid frames
------------

``cor_valid`` of output frame ``n`` is the AND of the ``adc_valid`` bits of frames ``n-1``,
``n`` and ``n+1``, on every lane, whichever frames the lane's window reads. Each unit of a
lane (``coef_bank``, ``lane_correct`` and ``lane_stats``) leaves reset from a reset register
of its own, like the other units of the ``clk`` domain, one ``clk`` edge after the
synchronizer, because one net cannot carry the release along the strip within a period. All
units release on the same edge. After ``rst_n`` the frames before the first capture count as
invalid, and output frame 0 after reset is therefore invalid even when ``adc_valid`` is high
from the start. The data registers of a frame that is not valid are held by their clock
gates. ``cor_data`` keeps the value of the last valid output frame while ``cor_valid`` is
low, and is 0 until the first valid one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - Loaded when
   * - ``in_q``
     - in every cycle, and ``raw_sample`` shows the port whatever ``adc_valid`` is
   * - ``dist_q``
     - the frame in ``in_q`` is valid (``dist_valid``, lane 0's copy of the ``in_q`` valid bit)
   * - ``psum_q_back``
     - the frame in ``dist_q`` is valid
   * - ``psum_q`` groups
     - frames ``n-1`` and ``n`` are valid
   * - ``tree_q``, ``tree_q_low``
     - frames ``n-1``, ``n`` and ``n+1`` are valid
   * - ``cor_q``
     - the frame in ``tree_q`` is valid

Full-scale flags
----------------

Each lane gives the register file two flags for ``SAT_STATUS``. Both are decoded from
registers that the pipeline has anyway and registered beside the lane, in ``cor_full_q`` and
``src_full_q``, which the lane's reset clears.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Loaded with 1 when, in the cycle before
   * - ``cor_full_q``
     - ``cor_q_valid`` is high and ``cor_q`` holds -8192 or +8191 (bits 12 to 0 all
       differ from bit 13)
   * - ``src_full_q``
     - ``dist_q_valid`` is high and the lane's own sample in ``dist_q`` is -2048 or +2047

``dist_q_valid`` and ``cor_q_valid`` are the lane's valid bits of the frame in ``dist_q`` and
in ``cor_q``, in the valid chain of every lane. ``dist_q`` holds the sample as Booth digits
``{two, one, negative}``, and the 12-bit value is read back from them. ``booth_recode``
gives the negative bit of digit ``i`` as sample bit ``2i+1``, also for a digit of zero, and
the one bit as the XOR of bits ``2i`` and ``2i-1``. A sample at full scale has each bit below
the sign opposite to the sign. Its digits 0 to 4 therefore have negative bits opposite to that of
digit 5, digit 0 has its one bit opposite to it too, and digits 1 to 5 have their one bits at
zero. ``model/correction.py`` gives the same flags from ``x'`` and ``y``.

Coefficient bank
----------------

``coef_bank`` holds the active set that the filter reads and a shadow set that the link or
the register file loads. After ``rst_n`` both are the identity filter, centre tap ``H`` at
4096 and every other tap and the offset at 0.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Input
     - Effect on the shadow set at the end of the cycle
   * - ``link_load``
     - every tap from ``link_taps`` (tap ``j`` in bits ``14j+13:14j``) and the offset from
       ``link_offset``
   * - ``reg_load``
     - the item ``reg_index`` from ``reg_data``: taps 0 to TAPS-1, or the offset from
       ``reg_data[11:0]`` for index 15 (other indexes change nothing)
   * - both in one cycle
     - the link load alone, and the register load is lost

The register file and the link do not load in the same cycle, because a control bit gives the
shadow set to one of them. The last row only says which wins. ``shadow_taps`` and
``shadow_offset`` show the shadow set, and ``active_taps`` and ``active_offset`` the active
set, to the register file.

Swap
----

At a swap the active set is loaded from the shadow set through clock gates, with no data
multiplexer. The active registers are in three parts by role, and each part loads one cycle
after the part before it, so that each output frame is computed with one set. Count the
cycles from the cycle in which ``swap`` is high, when ``in_q`` holds frame 0 of the swap
epoch.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Part of the active set
     - Strobe high in cycle
     - Loads at the end of that cycle, so that
   * - offset and look-back taps
     - 1
     - input frame 2 is the first corrected with the new offset, and the look-back products
       of output frame 2 use the new taps
   * - own-frame taps
     - 2
     - the own-frame products of output frame 2 use the new taps
   * - look-ahead taps
     - 3
     - the look-ahead products of output frame 2 use the new taps

The first input frame with the new offsets is frame 2, and the first output frame with the
new taps is frame 2, on every lane and every die. Output frame 2 of the swap epoch is in
``cor_q`` in cycle 6, two cycles after ``epoch_out``. Output frames 0 and 1 of the swap
epoch use the old taps and output frame 2 on the new. Because the window spans three frames,
two outputs mix offsets at the boundary. Output frame 1 of the lanes with look-ahead taps
reads lanes 0 to H-1 of input frame 2 with their new offsets, and output frame 2 of the
lanes with look-back taps reads lanes 8-H to 7 of input frame 1 with their old offsets.
All other samples of an output frame are corrected with the offsets of its set.

The epoch before the swap epoch therefore runs wholly on the old set and the epoch after it
wholly on the new set, while the swap epoch runs on both. The three parts of ``active_taps``
change at the ends of cycles 1, 2 and 3, and a read of the active set in cycles 2 and 3
therefore sees some taps of each set.

Each part copies the shadow set as it stands in the cycle of its strobe. A shadow load
requested in cycle 1 reaches the own-frame and look-ahead parts of that swap but not the
offset and look-back taps, and one requested in cycle 2 reaches the look-ahead taps alone.
The sources of ``link_load`` and ``reg_load`` must keep their loads out of cycles 1 and 2 of a
swap. A load in cycle 0 or before is taken by the whole swap, and one in cycle 3 or after
waits in the shadow set for the next swap.

Clock gating
------------

Every register that does not load in each cycle sits behind a ``clock_gate``, with at most 8
flops on a gate. The two or three swap strobe registers of a lane are the enables of the
active set, about 15 gates a lane. The shadow set has two gates for each tap and two for the
offset. Every flop is reset by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Lane
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
   * - 0
     - 9,270
     - 1,006
     - 136
     - 132,872
   * - 1
     - 9,271
     - 991
     - 134
     - 132,305
   * - 2
     - 9,259
     - 983
     - 134
     - 131,968
   * - 3
     - 9,113
     - 937
     - 127
     - 128,728
   * - 4
     - 9,113
     - 937
     - 127
     - 128,728
   * - 5
     - 9,142
     - 937
     - 127
     - 129,042
   * - 6
     - 9,172
     - 938
     - 127
     - 129,099
   * - 7
     - 9,075
     - 888
     - 120
     - 126,092
   * - all 8
     - 73,415
     - 7,617
     - 1,032
     - 1,038,833

The figures are those of the area build, with ``coef_bank``, ``lane_correct`` and
``lane_stats`` of each lane, before the flops become scan flops.

The model
---------

``model/correction.py`` gives every bit of the pipeline. ``Pipeline`` runs the eight lanes
cycle by cycle from the release of ``rst_n`` and returns ``cor_data`` and ``cor_valid`` of
each cycle, and ``CoefBank`` holds the shadow set and the three parts of the active set with
the timing above. ``NEW_OFFSET_FRAME`` and ``NEW_TAPS_FRAME`` are the frames of the swap rule,
and ``filter_frames`` filters a block of frames with one set.
