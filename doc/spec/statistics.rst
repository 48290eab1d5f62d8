Lane statistics
===============

Each lane has a ``lane_stats`` that reads its ``cor_q`` and that of the lane before it.
Over every epoch it sums the corrected samples, their squares and their products with the
sample before them in time, and at the end of the epoch it moves the sums into result
registers, which the STATS frames and the register file read.

Sums
----

For lane ``k`` and the output frames ``n`` of one epoch:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Result
     - Bits
     - Definition
   * - ``sum_y``
     - 48, signed
     - sum of ``y_k[n]`` over the accumulated frames
   * - ``sum_yy``
     - 48, unsigned
     - sum of ``y_k[n]^2`` over the accumulated frames
   * - ``sum_ylag``
     - 48, signed
     - sum of ``y_k[n] * y_(k-1)[n]`` for ``k`` from 1 to 7, and of ``y_0[n] * y_7[n-1]``
       for lane 0, over the accumulated frames whose earlier sample is valid
   * - ``count``
     - 21
     - number of accumulated frames, at most 2^20
   * - ``incomplete``
     - 1
     - set when some output frame of the epoch had ``cor_valid`` low, or ``count`` reached
       2^20

A frame is accumulated when its ``cor_valid`` is high and fewer than 2^20 frames of the
epoch have been accumulated before it. A later frame of the epoch adds to none of the sums.
The lag product needs both samples valid. On lanes 1 to 7 both belong to one output frame,
and the lag sum has ``count`` terms. On lane 0 the earlier sample is lane 7 of the output
frame before. The first frame after a gap, and output frame 0 of an epoch whose previous
frame was invalid, therefore add no lag product on lane 0.

With ``|y| <= 2^13`` and at most 2^20 frames, ``|sum_y| <= 2^33`` and ``sum_yy`` and
``|sum_ylag|`` are at most 2^46. No sum can wrap, whatever the spacing of the pulses.

Epoch boundary
--------------

``epoch_out`` is high in the cycle in which ``cor_q`` holds output frame 0 of an epoch. The
sums of epoch ``e`` cover the output frames that are in ``cor_q`` from the cycle of
its ``epoch_out`` to the cycle before the next ``epoch_out``, which are output frames 0 to
``L-1`` of an epoch of ``L`` frames. The lag product of lane 0 in output frame 0 uses lane 7
of the last output frame of the epoch before, and belongs to epoch ``e``.

The inputs pass through two register stages before they are added: one beside the
multipliers, since ``y`` and the previous sample come from lanes up to a column apart, and
one that forms the products. The result registers therefore change at the third ``clk`` edge
after the cycle of ``epoch_out`` and then hold until the same point of the next epoch. If
``epoch_out`` is high in cycle ``c``, the results of the epoch that ended are visible from
cycle ``c + 3``.

After ``rst_n`` every result is 0. The first results after reset cover the output frames
from the release of the reset to the first ``epoch_out``, and are incomplete, because the
first output frames after reset are invalid.

The swap epoch runs on two coefficient sets, as the correction section shows, and its sums
mix the old and the new set. The epochs on either side of it each run on one set.

Results
-------

The result registers of lane ``k`` form words 2 to 8 of its STATS frame, which the register
file also shows at ``0x0400 + 0x40*k`` (word 2 at offset 0).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Contents
   * - 2
     - ``sum_y[31:0]``
   * - 3
     - ``sum_y[47:32]`` sign-extended to 32 bits
   * - 4
     - ``sum_yy[31:0]``
   * - 5
     - ``sum_yy[47:32]`` zero-extended
   * - 6
     - ``sum_ylag[31:0]``
   * - 7
     - ``sum_ylag[47:32]`` sign-extended
   * - 8
     - ``count`` in bits 20 to 0, ``incomplete`` in bit 31, the other bits 0

Clock gating
------------

The product registers load only for a valid frame, the sums only when a frame is accumulated
or an epoch closes, and the results only when an epoch closes, each behind clock gates of at
most 8 flops. The delay register of lane 0, which holds lane 7 of the previous frame, loads
only for a valid frame. Every flop is reset by ``rst_n``.

The model
---------

``model/lane_stats.py`` gives every bit. ``epoch_sums`` forms the results of one epoch from
its output frames, ``run`` splits a run of cycles at ``epoch_out`` and gives the results of
each closed epoch with the cycle in which they appear, and ``result_words`` packs a lane's
results into words 2 to 8.
