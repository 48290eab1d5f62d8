Statistics link and epoch control
=================================

The four dies exchange fixed frames of 32-bit words around a ring. Die ``d`` sends on
``lnk_tx_*`` to die ``d+1`` mod 4 and receives on ``lnk_rx_*`` from die ``d-1`` mod 4,
through the die-to-die PHY outside the block. A word moves at a ``clk`` edge at which
valid and ready are both high. ``stat_link`` frames, checks, forwards and delivers the
frames, ``epoch_ctrl`` keeps the epoch number, the strobes and the die's view of the
coefficient sets, and ``sign_corr`` correlates the boundary signs. The master is the die
whose ``strap_master`` is high. ``strap_die`` gives each die its place in the ring, and the
two straps are independent.

In every epoch the master sends one EPOCH frame, which travels the whole ring and returns to
it. Every loaded die sends its statistics of the previous epoch and one STATUS frame to the
master, and the signs of its sign window to the next die. The master sends the coefficient
sets in COEF frames and commits their swap epoch through the EPOCH frames.


Frames
------

Every frame has a header word, an epoch word, a fixed number of payload words and a CRC
word. Its length follows from its type.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Contents
   * - 0, header
     - ``[31:16]`` sync pattern ``16'hC5A3``, ``[15:12]`` type, ``[11:10]`` source die,
       ``[9:8]`` destination die, ``[7:4]`` lane (0 to 8, else 0), ``[3:0]`` zero
   * - 1, epoch
     - ``[31:16]`` epoch field, ``[15:0]`` aux field
   * - 2 to n-2
     - payload
   * - n-1, CRC
     - ``[31:16]`` zero, ``[15:0]`` CRC-16/CCITT over words 0 to n-2

The CRC has polynomial ``0x1021`` and initial value ``0xFFFF``, is not reflected and has no
final XOR. It covers every word before the CRC word, each word MSB first (bit 31 first).
The CRC of the four-word EPOCH frame ``C5A3_1000``, ``0001_0002``, ``0000_0000`` is ``0xCEE7``.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 16 56

   * - Type
     - Words
     - Lane
     - From, to
     - Epoch field, aux field and payload
   * - 1 EPOCH
     - 4
     - 0
     - master, master
     - epoch field: the master's epoch number. Aux: the number of the next pulse. Word 2:
       ``[31]`` swap committed, ``[23:16]`` committed set id, ``[15:0]`` swap epoch, other
       bits zero.
   * - 2 STATS
     - 10
     - 0 to 8
     - die, master
     - epoch field: the epoch measured. Aux: ``[7:0]`` the set that the epoch ran on,
       ``[8]`` it ran on that set from start to end. Words 2 to 8: the lane's results
       (statistics section), lane 8 from ``sign_corr``.
   * - 3 COEF
     - 8
     - 0 to 7
     - master, die
     - epoch field: the master's epoch number. Aux: ``[7:0]`` set id. Word 2 ``{2'b0, tap1,
       2'b0, tap0}``, word 3 ``{2'b0, tap3, 2'b0, tap2}``, word 4 ``{2'b0, tap5, 2'b0,
       tap4}``, word 5 ``{2'b0, tap7, 2'b0, tap6}``, word 6 ``{4'b0, offset, 2'b0, tap8}``.
       Taps at or above ``TAPS`` are zero.
   * - 4 SIGNS
     - 19
     - 0 or 7
     - die ``d``, die ``d+1``
     - epoch field: the epoch of the window. Aux zero. Words 2 to 9: sign bits, words 10 to
       17: valid bits, window frame ``i`` in bit ``i mod 32`` of word ``2 + i/32`` (or
       ``10 + i/32``). Dies 0 to 2 send lane 0, die 3 sends lane 7.
   * - 5 STATUS
     - 4
     - 0
     - die, master
     - epoch field: the die's epoch number. Aux: ``[7:0]`` running set id. Word 2: ``[31]``
       epoch loaded, ``[30]`` swapped at the last committed epoch, ``[23:16]`` pending set
       id, ``[7:0]`` held mask, other bits zero.

Lane 8 of STATS carries the boundary sign correlation: words 2 and 3 the lag-0 sum, words 4
and 5 the lag-1 sum, words 6 and 7 zero, word 8 ``[8:0]`` the count and ``[31]`` the
incomplete flag. A 48-bit sum is sent low word first, with bits ``[47:32]`` in the second
word sign-extended to 32 bits (zero-extended for ``sum_yy``).


Receiving and forwarding
------------------------

The receiver checks every frame before it uses it. It writes the words of a frame into the
forwarding FIFO as they arrive and computes the CRC. A frame is good when its header has the
sync pattern, a type from 1 to 5, ``[3:0]`` zero and a lane within the range of its type,
and its CRC word matches. A good frame is kept, and a bad one is removed from the FIFO,
counted in ``crc_errors`` and not forwarded.

After its reset and after each bad frame, the receiver hunts. It discards words until
one passes the header checks, and takes that word as the start of a frame. If the frame
then fails its CRC, the receiver hunts again from the word after its CRC word. The receiver is back
in step once a frame is good. ``resyncs`` counts the bad frames after which the receiver
hunts. A bad frame found while hunting counts in ``crc_errors`` but not again in
``resyncs``. A word that fails the header checks where a receiver in step expects a header is
one bad frame. It counts once in ``crc_errors`` and once in ``resyncs``, and the receiver
hunts from the next word. Both counters saturate at ``16'hFFFF`` and are cleared only by ``rst_n``.

A good frame is used as follows, where ``d`` is the die's ``strap_die``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame
     - Action
   * - destination ``d``
     - delivered, not forwarded (at the master this includes its returning EPOCH frame)
   * - EPOCH, destination not ``d``
     - delivered and forwarded
   * - source ``d``, destination not ``d``
     - dropped, because it has been round the ring unused
   * - any other
     - forwarded

A frame that a die addresses to itself does not go on the wire. The master's STATS, STATUS
and COEF frames are delivered to its consumers through the same delivery bus.

The FIFO holds 20 words, one frame of the longest type (19 words) and the word that the
registered ``lnk_rx_ready`` can still let in after it falls. ``lnk_rx_ready`` is high in a
cycle if, in the cycle before, the FIFO and the port register together held at most 18
words. A frame that arrives alone therefore fits, and no word is refused by a full FIFO.
The transmitter holds up to two more words of a forwarded frame after they leave the FIFO,
in its port register and a skid register. With ``lnk_tx_ready`` low, the die therefore takes
up to 22 words on ``lnk_rx`` that have not yet moved on ``lnk_tx`` before ``lnk_rx_ready``
falls, and loses none.

The transmitter sends one frame at a time. It chooses the next frame in the cycle after the
last word of the previous frame has entered the transmit registers. With ``lnk_tx_ready``
high that is the cycle in which the word is presented on ``lnk_tx``, and with it low the
choice can come before the word moves. Only frames and requests already waiting in that
cycle take part, and one raised in that cycle, or during a stall after it, waits for the next
boundary. A forwarded frame at the head of the FIFO wins over the die's own frames. A die therefore finishes the
frame that it is sending while it keeps receiving, and holds up the ring for no longer than
one of its frames.

Every frame that reaches the master ends there, and the master's FIFO therefore drains
without the transmitter. No cycle of waiting can form around the ring.

Each frame belongs to one epoch, and no frame crosses a pulse. In the cycle of
``epoch_in``:

* every frame in the FIFO whose header has not been read from it by the end of that cycle is
  dropped
* a frame that is being received is dropped when it ends
* every request for an own frame that has not started is dropped
* a frame that is being sent is finished, so that the next die stays in step
* a delivery in progress is cut, the rest of its words are not delivered, and
  ``rx_dlv_last`` is not given for it.

A frame is therefore used only when its header and CRC words both move on ``lnk_rx`` within one
epoch and its header is read from the FIFO by the end of the cycle of the next ``epoch_in``.
With the transmitter free and nothing ahead of it, a forwarded frame whose CRC word moved on
``lnk_rx`` at ``t = -3`` or earlier is finished, and its header moves on ``lnk_tx`` at
``t = 1``. One whose CRC word moved at ``t = -2`` or later is dropped. Frames cut in this way
are not counted as errors. The schedule below ends all traffic long before the pulse, so they
occur only when pulses come closer than the minimum epoch or the PHY stalls for hundreds of
cycles.

A transmitter that leaves reset starts with a header. A frame cut by a reset of the sender
or of the receiver is lost together with the frame after it at most. The receiver takes the
first header after the cut as a payload word, fails the frame at its CRC word and then
hunts for the next header.

Delivery bus
~~~~~~~~~~~~

``stat_link`` delivers every good frame addressed to the die, every EPOCH frame and every
frame that the die sends to itself, one payload word per cycle, with the header fields held
beside each word. Payload word ``i`` (frame word ``i+2``) has ``rx_dlv_index = i``. The words
of a frame come in order, possibly with gaps, and frames do not interleave. Use a frame only
at its word with ``rx_dlv_last`` high, having seen its word 0 in the same epoch.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Signal
     - Meaning
   * - ``rx_dlv_valid``
     - a payload word is on the bus in this cycle
   * - ``rx_dlv_type[3:0]``, ``rx_dlv_src[1:0]``, ``rx_dlv_lane[3:0]``
     - from the header
   * - ``rx_dlv_epoch[15:0]``, ``rx_dlv_aux[15:0]``
     - from the epoch word
   * - ``rx_dlv_index[4:0]``, ``rx_dlv_data[31:0]``
     - payload word number and contents
   * - ``rx_dlv_last``
     - the last payload word of the frame

With nothing ahead of it, the last payload word of a received frame of ``n`` words is on the
bus ``n + 2`` cycles after its CRC word moved on ``lnk_rx``. It comes later when other frames
are ahead of it in the FIFO or on the bus, and, for an EPOCH frame that is also forwarded,
while the transmitter is stalled.

Words of received frames and of the die's own local frames share the bus, one frame at a
time, received frames first at a frame boundary. A received EPOCH frame on a die other than
the master is delivered as it is forwarded, so its word can wait for the transmitter.


Epoch control
-------------

``epoch_ctrl`` holds the port register of ``ref_pulse``. A pulse is a rising edge of
``ref_pulse`` sampled at edge ``E``. In the cycle after edge ``E``, ``epoch_in`` is high and
every per-epoch register below already holds its new value. This document counts the
cycles of an epoch as ``t``, with ``t = 0`` in the cycle of ``epoch_in``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Behaviour
   * - ``epoch_in``
     - high at ``t = 0``
   * - ``capture``
     - high at ``t = 0`` of every epoch, with ``epoch_in``
   * - ``epoch_out``
     - high at ``t = 4``
   * - ``window_out``
     - high from ``t = 4`` to ``t = 259``, while ``cor_q`` holds output frames 0 to 255;
       a new ``epoch_out`` starts it again
   * - ``swap``
     - high at ``t = 0`` of the epoch in which the die takes a swap
   * - ``epoch_number[15:0]``
     - the number of the current epoch
   * - ``epoch_loaded``
     - the number has been loaded since ``rst_n``

Epoch number
~~~~~~~~~~~~

The master holds the epoch number. It is 0 after ``rst_n`` and counts up by one at every
pulse, modulo 2^16. Its first epoch is therefore 1, and it is loaded from its first pulse
on. A die with ``strap_master`` low loads the aux field of the last EPOCH frame delivered to
it in an epoch at the next pulse, and from then on it is loaded. If no EPOCH frame was
delivered in an epoch, a loaded die counts up by one, and a die that is not loaded stays at
0. The source field of the EPOCH frame tells the die which die is the master, and its STATS
and STATUS frames go there.

A die reports the statistics of an epoch only if it was loaded at the pulse that started the
epoch and the pulse that ended it gave the number one higher, by counting or by loading.
``stats_usable`` is high through the next epoch when that holds. The first epoch after a
load is therefore not reported, and neither is an epoch at whose end the master's number
jumped (the master was reset).

``epoch_one_set`` is high when the previous epoch ran on one set from start to end, that is
when no swap was taken at the pulse that started it. The swap epoch itself runs on both sets
(correction section), and the epoch before it runs wholly on the old one.

Schedule within an epoch
~~~~~~~~~~~~~~~~~~~~~~~~

``epoch_ctrl`` requests the die's frames at fixed cycles of the epoch, and ``stat_link``
sends each as soon as the transmitter is free. Own frames wait in this order of priority:
EPOCH, STATUS, SIGNS, STATS, COEF. They go one at a time, local or on the wire, so on the
master a frame for the wire also waits while a local frame is delivered (at most 8 cycles).

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - ``t``
     - Frame
     - Condition and contents
   * - 16
     - EPOCH
     - master, loaded. Aux ``epoch_number + 1``. Word 2 holds the solver's commit as it
       stands at ``t = 15``, with bit 31 set, when ``sol_commit_epoch - epoch_number - 1``
       modulo 2^16 is below 2^15, and zero otherwise.
   * - 64
     - 9 STATS
     - ``stats_usable``. Lanes 0 to 8 in order, epoch field the previous epoch's number,
       aux ``{epoch_one_set, set that the previous epoch ran on}``.
   * - 260
     - SIGNS
     - loaded, when ``sign_corr`` has the window. Epoch field ``epoch_number``.
   * - 3072
     - STATUS
     - loaded. Aux and word 2 are read as each word is sent, not at the request.
   * - any
     - COEF
     - master, on ``sol_coef_req``. Destination ``sol_coef_dst``, epoch field
       ``epoch_number``.

The STATS results of the previous epoch are stable from ``t = 7`` (statistics section), well
before ``t = 64``. A die that is not loaded sends no frame at all.


Coefficient sets on a die
-------------------------

Each die keeps three set ids and a mask. After ``rst_n`` all are zero, and set 0 is the
identity set that ``coef_bank`` holds after reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Meaning
   * - ``running_set``
     - the set in the active registers
   * - ``pending_set``
     - the set that the shadow registers are being loaded with
   * - ``held_mask[7:0]``
     - bit ``k`` set when lane ``k`` of ``pending_set`` is in the shadow set
   * - ``swapped_last``
     - the die took the swap at the last swap epoch that its commit record named

A COEF frame for the die with set id ``s`` and lane ``k`` loads that whole lane of the shadow
set in one cycle. ``coef_load`` is high, with ``coef_lane``, ``coef_taps`` and
``coef_offset``, in the cycle after its last word is delivered. If ``s`` differs from
``pending_set``, ``pending_set`` becomes ``s`` and ``held_mask`` becomes lane ``k`` alone.
Otherwise lane ``k`` is added. A frame that is sent again loads the same lane again.

``epoch_ctrl`` does not use a frame whose last word is delivered in the last cycle of an
epoch, the cycle in which ``ref_pulse`` is sampled high. Such an EPOCH frame neither loads
the number nor changes the record, and such a COEF frame is not loaded. The latest load of
an epoch is therefore at ``t = -1``, before the swap. Because no word is delivered at
``t = 0`` and a new frame has five payload words, no load falls in cycles 1 and 2 of a swap
(``t = 1`` and ``t = 2``).

While ``coef_source`` (``CTRL.COEF_SOURCE``) is high the register file owns the shadow
sets. COEF frames are then neither loaded nor recorded, a frame being judged in the cycle in
which its last word is delivered, ``held_mask`` is held at zero, and the
die takes a committed swap with whatever the register file has written. This is a bench and
bring-up mode, and a ring in which any die is in it does not commit a set.

The two-step commit
-------------------

A set is distributed first and committed afterwards. One set at most is pending, and a die
swaps to it only at the committed epoch and only if it holds all of it. A swap epoch ``X`` is
ahead of an epoch number ``N`` when ``X - N`` modulo 2^16 is from 1 to 2^15 - 1.

Die rules
~~~~~~~~~

Each die keeps a commit record: bit 31, the set id and the swap epoch of word 2 of the last
EPOCH frame delivered to it. On a die with ``strap_master`` low that is the last EPOCH frame
received. On the master it is the last EPOCH frame that returned round the ring, and its
record therefore shows that every other die received the same commit.

At a pulse that gives the die epoch number ``X``, a record with bit 31 set and swap epoch
``X`` is used and cleared. The die takes the swap (``swap`` at ``t = 0``) if and only if

* it was loaded before this pulse, and
* ``pending_set`` equals the record's set id and ``held_mask`` is ``8'hFF``, or
  ``coef_source`` is high.

``running_set`` then becomes the record's set id, and ``swapped_last`` records whether the
swap was taken. ``pending_set`` and ``held_mask`` keep their values. A record whose swap epoch is not ahead of the new number is cleared without
a swap. An EPOCH frame whose word 2 has bit 31 clear clears the record.

Master rules
~~~~~~~~~~~~

The solver on the master drives ``sol_coef_*`` and ``sol_commit_*`` by the rules below. The
master's die follows the die rules, with its COEF and STATUS frames delivered locally.
``N`` is the master's ``epoch_number``.

1. One set at most is pending. Form a new set only after the swap epoch of the last
   committed set has started, and give it a set id that differs from the previous one
   (count up modulo 256 and skip 0).
2. Send the pending set as 32 COEF frames, one for each lane of each die, your own die's
   included. Send them after ``t = 16`` and, so that they are in that epoch's STATUS frames,
   request the last by ``t = 2560``.
3. Use the STATUS frames delivered in an epoch whose epoch field equals that epoch's
   number. At ``epoch_in`` look at those of the epoch just ended. A die whose STATUS shows
   another pending set, or lanes missing, gets those lanes again in the new epoch (all eight
   if the pending set differs). A die whose STATUS did not arrive gets nothing until it
   reports.
4. Commit once all four STATUS frames of the epoch just ended report bit 31 set, pending set
   ``S`` and held mask ``8'hFF``. Present ``sol_commit_valid``, ``sol_commit_set = S`` and
   ``sol_commit_epoch = N + 4`` by ``t = 15`` of the epoch ``N``, so that the EPOCH frames of
   epochs ``N`` to ``N + 3`` carry it.
5. A commit is confirmed when an EPOCH frame is delivered to the master with word 2 equal to
   ``{1, 7'b0, S, X}`` for the current commit ``(S, X)``. Only a frame delivered before the
   next ``epoch_in`` counts, which the delivery bus ensures.
6. At each ``epoch_in`` of an epoch ``N`` to which ``X`` is ahead, if the commit is not yet
   confirmed, postpone it by presenting ``sol_commit_epoch = N + 4`` by ``t = 15``, with the same set.
7. Once confirmed, keep ``sol_commit_*`` unchanged until epoch ``X`` has started, then lower
   ``sol_commit_valid``.
8. From the STATUS frames of epoch ``X`` take each die's running set (aux ``[7:0]``). Start
   the next update only from the STATS of an epoch of number ``X + 1`` or later in which
   every die reports set ``S`` with aux bit 8 set. A die that reports another running set
   missed the swap, and the next set corrects it.

Rule 1 keeps the pending set single (design review R1). Rules 3 and 4 resend what a die lacks
and commit only what every die holds (R8). Rules 4 to 6 are the fix of the second review's
case 4. The master's die swaps only on a returned frame, and a lost EPOCH frame can
therefore no longer make it swap alone. The postponement keeps every die that has seen an
older swap epoch from using it.

What is guaranteed
~~~~~~~~~~~~~~~~~~

Call the epochs from the commit's first EPOCH frame to its swap epoch the commit window.

* If at most three EPOCH frames are lost or cut in a commit window, every die swaps at the
  same epoch to the committed set, or none does and the commit moves further ahead. Four
  losses can split the dies (the model shows such a case below).
* If every loss falls on one hop (one faulty link, or one die whose receiver drops frames),
  the dies do not split, however many frames are lost. The commit moves ahead each epoch
  until a frame returns.
* A die swaps only to a set of which it holds every lane from the current distribution, and
  its STATUS reports the set that it runs.
* A die that is reset after the STATUS frame on which the commit rests does not swap. It
  reports itself unloaded and then running set 0, and the next set corrects it.
* After a reset of the master the epoch numbers start again from 0. A die that misses every
  EPOCH frame from then until the swap epoch of its old record can still swap at that
  number. The model leaves the master's reset out.


Boundary sign correlation
-------------------------

``sign_corr`` keeps the signs and valid bits of the sign window: lane 0 on every die, for
its correlation, and lane 7 as well, which die 3 sends instead of lane 0. The sign of an
output is bit 13 of ``cor_q`` (1 for a negative value), and its valid bit is the lane's
``cor_valid``. Window frame ``i`` is the output frame in ``cor_q`` at ``t = 4 + i``.

At ``t = 260`` the window is complete and ``tx_ready`` pulses, and ``tx_bits`` holds the
payload of the SIGNS frame (``tx_bits[32i+31:32i]`` is word ``2+i``) until the next window
starts. From the SIGNS frame of die ``d-1`` (received bits ``r``, valid bits ``rv``) and its
lane-0 window (``s``, ``sv``), with a sign counted as +1 for bit 0 and -1 for bit 1, it
forms

.. code-block:: none

   lag0  = sum over i = 0 .. 255 with sv[i] and rv[i]   of s[i] * r[i]
   lag1  = sum over i = 1 .. 255 with sv[i] and rv[i-1] of s[i] * r[i-1]
   count = number of i with sv[i] and rv[i]

and ``incomplete`` is set unless a frame was used and ``count`` is 256. For die 0 the sender
is die 3 and lag 1 pairs each output frame with die 3's lane 7 of the frame before, which is
the sample nearest in time. For dies 1 to 3 lag 0 is the one that matters.

A SIGNS frame counts when it is delivered whole within the epoch of its window, with its
epoch field equal to the die's ``epoch_number``. A second frame in one epoch replaces the
first. At ``epoch_out`` (``t = 4``) of the next epoch the results move to ``lag0``,
``lag1``, ``count`` and ``incomplete``, and form lane 8 of the STATS frames sent at
``t = 64``. The correlation of a frame ends two cycles after its last word, and a frame
delivered up to the cycle before ``epoch_in`` is therefore in time.


Minimum epoch length
--------------------

The budget assumes that the PHY delivers a word at most ``L = 64`` cycles after it moved on
the sender's ``lnk_tx``, and that it does not hold ``lnk_tx_ready`` low for longer than that
in total per frame. Because a die forwards only checked frames, the CRC word of a forwarded
frame of ``n`` words moves on ``lnk_tx`` ``n + P`` cycles after it moved on ``lnk_rx``, with
``P = 3`` when ``lnk_tx_ready`` is high. A frame therefore takes ``n + P + L`` cycles a hop
when nothing is ahead of it, and each word of other traffic on a hop can delay it by one
cycle at most.

Words on each hop in one epoch, with the master at ring position ``m``:

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 12 12 16

   * - Hop
     - EPOCH
     - STATS
     - STATUS
     - SIGNS
     - COEF
     - Total
   * - ``m`` to ``m+1``
     - 4
     - 0
     - 0
     - 19
     - 192
     - 215
   * - ``m+1`` to ``m+2``
     - 4
     - 90
     - 4
     - 19
     - 128
     - 245
   * - ``m+2`` to ``m+3``
     - 4
     - 180
     - 8
     - 19
     - 64
     - 275
   * - ``m+3`` to ``m``
     - 4
     - 270
     - 12
     - 19
     - 0
     - 305

The busiest hop carries 305 words, 7.4% of a 4096-cycle epoch. Bounding each frame by its
hops and all other words on them gives the latest times below. The solver's update
takes at most 1142 cycles (solver section).

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Event
     - Latest ``t``
   * - the EPOCH frame is back at the master
     - 16 + 4 (4 + 3 + 64) + 1040 = 1340
   * - the last STATS frame is at the master
     - 64 + 90 + 3 (10 + 3 + 64) + 555 = 940
   * - the update ends
     - 940 + 4 + 1142 = 2086
   * - the last COEF frame lands (256 words of frames from ``t = 2086``)
     - 2086 + 256 + 3 (8 + 3 + 64) = 2567
   * - the SIGNS frame is at the next die
     - 260 + 19 + 3 + 64 + 305 = 651
   * - the last STATUS frame is at the master
     - 3072 + 3 (4 + 3 + 64) + 24 = 3309

The last event of an epoch is therefore the arrival of STATUS at ``t = 3309``, which leaves
787 cycles before the next pulse of a 4096-cycle epoch for the solver to decide its commit,
and the EPOCH frame returns with 2756 cycles to spare. Pulses closer than 4096 cycles are not
supported. Frames that are still in flight at the pulse are dropped, which the protocol
treats as losses, and the statistics of such an epoch may be missing.


Protocol models
---------------

Two Murphi models check the protocol. Run them with ``make model`` (outside CI), which
fails unless both find no error. Their C is compiled with ``-O2 -mcx16`` and run on four
threads. Each model's constants at its top give the size and switch single rules off, and
``make -C model/murphi cases`` runs every case of the findings below with its constants
changed and fails unless each one finds its error.

``model/murphi/ring_commit.m`` models the messages. It has four dies in a ring with die 0 as
master, two lanes per die, three set ids besides the identity set, and up to three frames in
flight on each hop. Each epoch has three phases: the master's commit decision and EPOCH
frame, the COEF frames with their resends, and the STATUS frames. Frames move, are forwarded
and are delivered one at a time in any order that the hops allow. A frame can be lost at any
hop (a bad CRC), and a die other than the master can be reset, which cuts the frame that it
receives and the one that it sends. Per commit window up to three EPOCH frames are lost or
cut, and per distribution round one COEF or STATUS frame is lost and one die is reset. The
pulse fires once every hop is empty, which stands for the minimum epoch. Set contents are a
generation bit carried in each COEF frame.

A message that the state does not expect stops the check: a COEF frame of a set that is not
pending, a second commit while one is recorded, a commit moved earlier, a returned EPOCH frame
that differs from the one sent, a STATUS frame from a die that is not loaded or twice in one
epoch, and any frame that comes back to its source. The checked properties are:

* One pending set. Every COEF frame in flight carries the pending set and generation.
* Agreement. At every pulse the dies not reset since their last STATUS before the commit
  either all take the swap or none does, the master only after a returned frame, and only at
  the committed epoch.
* Data. A die swaps only to lanes of the committed generation, and runs only set 0, the
  pending set or the one before it.
* Order. A die's commit record does not move to an earlier epoch or name a second set.
* Progress. A commit ends within ``4 + 3`` epochs, and no state is a deadlock.

``model/murphi/link_rx.m`` models one hop of the receive pipeline cycle by cycle: a sender
that holds valid until its word moves, the port register with the registered ready, the
checker with its hunt and its mark of frames that meet a pulse, the FIFO with its kept and
pending words, and the router with the drop at the pulse. Frames are two or three words long
and the FIFO has one word more than the longest, as in the RTL. A word can be corrupted on
the wire (twice per run), the pulse can come in any cycle (twice), and the sender and the
receiver can each be reset once. It checks that the router reads only whole good frames,
word after word, that it forwards no frame that crossed a pulse, that the FIFO does not
overflow and no word is read that is not kept, and that from every state frames are read
again (liveness).

.. list-table::
   :header-rows: 1
   :widths: 40 20 14 26

   * - Model and configuration
     - States
     - Time
     - Result
   * - ``ring_commit``, as committed
     - 4,184,937
     - 13 s
     - no error
   * - ``ring_commit``, losses all on one hop (``BURST``)
     - 5,480,023
     - 17 s
     - no error
   * - ``ring_commit``, two resets per round
     - 21,652,627
     - 82 s
     - no error
   * - ``ring_commit``, two lost COEF or STATUS frames per round
     - 9,930,508
     - 32 s
     - no error
   * - ``link_rx``, as committed
     - 728,770
     - 19 s
     - no error
   * - ``link_rx``, frames up to four words
     - 7,824,998
     - 318 s
     - no error

Findings
~~~~~~~~

Each case below was found by a model, either in the protocol as first drafted or with one of
its rules switched off by a constant of the model, and each is a case for the testbench. The
die numbers are those of the model, with die 0 as master.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Case
     - Scenario
     - Rule that prevents it
   * - L1
     - The master commits one epoch ahead and swaps on its own record. The only EPOCH frame
       that carries the commit is lost on hop 0 to 1, and the master swaps alone
       (``AHEAD = 1``, ``CONFIRM = false``). This is the second review's case 4.
     - the master swaps only on a returned frame, and commits four epochs ahead
   * - L2
     - The commit is made three epochs ahead. Its first frame reaches die 1 and is lost on
       hop 1 to 2, the master postpones, and the next two frames are lost on hop 0 to 1. Die
       1 swaps alone at the old epoch (``AHEAD = 3``).
     - the commit is four epochs ahead, so that four frames carry it
   * - L3
     - The same with four frames. The first reaches dies 1 and 2 and is lost on hop 2 to 3,
       and the three frames of the postponed commit are lost on hop 0 to 1. Die 2 swaps
       alone (``LOSSES = 4``).
     - none, because this is the bound of three losses
   * - L4
     - Without postponement, hop 1 to 2 drops every EPOCH frame. Die 1 holds the commit, the
       master sees no return and does not swap, and die 1 swaps alone
       (``POSTPONE = false``, ``BURST``).
     - postpone while no frame has returned
   * - L5
     - Die 2 is reset while it receives the first frame of a commit. The cut frame counts as
       a loss for dies 3 and 0, so with three more losses die 1 swaps alone. The first
       draft of the model left cut frames out of the count.
     - none, because a cut frame is one of the three losses
   * - L6
     - Two consecutive sets get the same id. All COEF frames of the second set for die 1 are
       lost, its STATUS still reports the first set's lanes as the pending set, the master
       commits and die 1 swaps to the old contents (``SETS = 2``).
     - consecutive sets have different ids
   * - L7
     - A STATUS frame still in flight at the pulse arrives in the next epoch, and the master
       takes it for that epoch's report (``CROSS = true``).
     - no frame crosses a pulse
   * - L8
     - Ready keeps one free word instead of two. A frame arrives while the port register
       holds a word and one more is on the wire, and the third write meets a full FIFO
       (``link_rx``, ``MARGIN = 1``).
     - ready counts the port register and leaves two words
   * - L9
     - The FIFO holds one longest frame and no more. A frame that arrives alone fills it,
       ready falls before its CRC word, and the hop stalls for good (``link_rx``,
       ``DEPTH = MAXLEN``).
     - the FIFO holds one word more than the longest frame
   * - L10
     - Without the mark at the pulse, a frame whose header moved just before the pulse is
       kept and forwarded in the next epoch (``link_rx``, ``SCOPE = false``).
     - the checker marks a frame that meets a pulse and drops it at its end, and the router
       drops what has not started

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

``ring_commit`` leaves out the STATS and SIGNS frames, which carry no protocol state, the
content of the sets beyond a generation bit, and the solver's update, which it replaces by a
new set as soon as the last one has been verified. It abstracts epoch numbers to distances,
so the wrap of the 16-bit number and the master's reset, which starts the numbers again, are
not in it. The loss budget is per commit window, so runs with losses in many consecutive
windows are covered only window by window, and die resets are limited to one per round and
only for dies other than the master. ``link_rx`` has one hop and one sender, so the
arbitration between forwarded and own frames and the delivery bus are not in it. It treats
the CRC as perfect and a corrupted header as always failing the header checks, while the real
CRC misses one error pattern in 2^16 and a corrupted payload word can look like a header,
which at most costs the frames around it.


Ports
-----

``stat_link`` (parameters none):

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - clock, synchronized reset of the ``clk`` domain, clock-gate test enable
   * - ``lnk_tx_data[31:0]``, ``lnk_tx_valid``
     - out
     - transmit stream, from registers
   * - ``lnk_tx_ready``
     - in
     - transmit ready
   * - ``lnk_rx_data[31:0]``, ``lnk_rx_valid``
     - in
     - receive stream, into a port register
   * - ``lnk_rx_ready``
     - out
     - receive ready, from a register, low in reset
   * - ``strap_master``, ``strap_die[1:0]``
     - in
     - straps
   * - ``epoch_in``, ``epoch_number[15:0]``, ``epoch_loaded``, ``master_die[1:0]``
     - in
     - from ``epoch_ctrl``
   * - ``epoch_req``, ``epoch_aux[15:0]``, ``epoch_word[31:0]``
     - in
     - EPOCH frame request and its aux and word 2
   * - ``stats_req``, ``stats_epoch[15:0]``, ``stats_aux[15:0]``
     - in
     - STATS request, epoch field and aux of the nine frames
   * - ``stats_results[2015:0]``
     - in
     - lane ``k`` at bits ``224k+223`` to ``224k``, payload words 2 to 8, word 2 lowest
   * - ``signs_req``, ``signs_bits[511:0]``
     - in
     - SIGNS request and payload, word 2 lowest
   * - ``status_req``, ``status_aux[15:0]``, ``status_word[31:0]``
     - in
     - STATUS request and its aux and word 2
   * - ``sol_coef_req``, ``sol_coef_dst[1:0]``, ``sol_coef_lane[2:0]``, ``sol_coef_set[7:0]``,
       ``sol_coef_payload[159:0]``
     - in
     - COEF frame from the solver, held until acknowledged, word 2 lowest
   * - ``sol_coef_ack``
     - out
     - one-cycle pulse when the frame has been taken, after which the inputs may change
   * - ``rx_dlv_*``
     - out
     - delivery bus, from registers, with ``rx_dlv_valid`` held low while ``epoch_in`` is
       high
   * - ``crc_errors[15:0]``, ``resyncs[15:0]``
     - out
     - saturating error counters

``epoch_ctrl`` (parameter ``TAPS``):

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     -
   * - ``ref_pulse``
     - in
     - raw port
   * - ``strap_master``, ``strap_die[1:0]``, ``coef_source``
     - in
     - straps, ``CTRL.COEF_SOURCE``
   * - ``rx_dlv_*`` except ``rx_dlv_epoch``
     - in
     - delivery bus
   * - ``sol_commit_valid``, ``sol_commit_set[7:0]``, ``sol_commit_epoch[15:0]``
     - in
     - the master's commit
   * - ``epoch_number[15:0]``, ``epoch_loaded``, ``epoch_in``, ``epoch_out``, ``window_out``,
       ``swap``, ``capture``
     - out
     - strobes and number
   * - ``coef_load``, ``coef_lane[2:0]``, ``coef_taps[TAPS*14-1:0]``, ``coef_offset[11:0]``
     - out
     - whole-lane shadow load toward the ``coef_bank`` of lane ``coef_lane``
   * - ``running_set[7:0]``, ``pending_set[7:0]``, ``held_mask[7:0]``, ``swapped_last``
     - out
     - set tracking
   * - ``stats_usable``, ``epoch_one_set``
     - out
     - the previous epoch may be reported, and ran on one set
   * - ``master_die[1:0]``
     - out
     - the master's ring position, from EPOCH frames, ``strap_die`` on the master
   * - ``epoch_req``, ``epoch_aux``, ``epoch_word``, ``stats_req``, ``stats_epoch``,
       ``stats_aux``, ``status_req``, ``status_aux``, ``status_word``
     - out
     - frame requests toward ``stat_link``

``sign_corr`` (parameters none):

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     -
   * - ``lane0_sign``, ``lane0_valid``, ``lane7_sign``, ``lane7_valid``
     - in
     - bit 13 of ``cor_q`` and ``cor_valid`` of lanes 0 and 7
   * - ``window_out``, ``epoch_out``, ``epoch_number[15:0]``, ``strap_die[1:0]``
     - in
     -
   * - ``rx_dlv_valid``, ``rx_dlv_type``, ``rx_dlv_epoch``, ``rx_dlv_index``,
       ``rx_dlv_data``, ``rx_dlv_last``
     - in
     - delivery bus
   * - ``lag0[47:0]``, ``lag1[47:0]``, ``count[8:0]``, ``incomplete``
     - out
     - results of the last closed epoch, sign-extended sums
   * - ``tx_bits[511:0]``, ``tx_ready``
     - out
     - SIGNS payload and its one-cycle request

After ``rst_n`` every output is zero. The reset of the ``clk`` domain clears the FIFO, the
receiver (which then hunts), the transmitter (which then starts with a header) and every
epoch and set register. A die therefore leaves reset unloaded and running set 0, and
``lnk_rx_ready`` is low while ``rst_n`` is asserted.


Model
-----

``model/link.py`` gives every bit of the frames and the behaviour of one die's link and
epoch control. ``crc16`` computes the CRC of a list of words, the ``*_frame`` functions build
each frame type, ``Receiver`` turns a word stream into good frames with the hunt and both
counters, ``route`` gives the action for a good frame, ``EpochControl`` keeps the epoch
number, the commit record, the set tracking and the swap decision pulse by pulse, and
``sign_correlation`` forms ``lag0``, ``lag1``, ``count`` and ``incomplete``. Run it as a
script to check itself.
