Register file and snapshot
==========================

The register file ``axil_regs`` is the AXI4-Lite slave of the block. It runs at
``s_axi_aclk`` and reaches the ``clk`` domain through a toggle handshake with held address
and data. The interface document gives its register map, its response times and what you
see at the ports when two requests or a reset meet an access.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Module
     - Clock
     - Contents
   * - ``axil_regs``
     - ``s_axi_aclk``
     - AXI channels, the access engine, ``ID``, ``CTRL``, the steps, ``IRQ_STATUS``,
       ``SAT_STATUS`` and ``irq``
   * - ``axil_reset``
     - both
     - four ``reset_sync`` instances that carry each reset into the other domain
   * - ``axil_cross``
     - both
     - the request and reply toggle pairs with their held words, and the event stretchers
   * - ``axil_access``
     - ``clk``
     - one access at a time in the ``clk`` domain: status registers, the statistics and
       coefficient windows, shadow writes, and the ``snap`` and ``sol`` targets

The access engine
-----------------

The slave holds one write address, one write data word and one read address, each in a
gated register loaded by its handshake. The engine executes one access per cycle, the write
first when both wait. It decodes the address against the access type, the write strobes and
``CTRL.COEF_SOURCE``. An access to a register of its own domain, or one that it refuses, is
answered at the next edge. An access to the ``clk`` domain is launched into the crossing,
and the engine waits for the reply or for the ``clk`` domain to be seen in reset.

The crossing
------------

Because every edge of ``s_axi_aclk`` is an edge of ``clk``, every path between the domains
is timed as a synchronous path of one ``clk`` period, and no synchronizer is used on data.
A launch toggles ``request_toggle_q`` and loads the held request (write flag, word address
and write data). ``axil_access`` sees the toggle differ from ``request_seen_q``, copies the
request into ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, and keeps them until the next
request. A target may therefore read them until it answers. The reply toggles ``reply_toggle_q``
and loads the held reply (error flag and read data). The engine takes it when it differs
from ``reply_seen_q``.

A read of a status register or window takes two ``clk`` cycles in ``axil_access``. In the
select cycle each of nine lane registers (``u_lane_word``, one for each statistics unit, the
first eight also for their lane's coefficients) takes the addressed word of its lane, and
``u_status`` takes the addressed status register. In the reply cycle one of these words goes
to the crossing. Because the statistics and coefficient buses come from all eight lanes along
the 4.2 mm strip, the lane registers are placed beside their lanes, and each cycle carries the
wire across the strip only once.

A shadow write drives ``reg_coef_load`` for one cycle, with ``reg_coef_lane``,
``reg_coef_index`` and ``reg_coef_data`` taken from the held request. It waits while the cycle
is the first or second after ``swap``, because the active set copies the shadow set by tap
role over three edges, and a load between them would reach some roles and not others.
Requests to ``snap`` and ``sol`` are one ``clk`` cycle pulses, and the target answers with a
pulse on its ``_ack``.

Interrupt events come from the ``clk`` domain as single-cycle pulses: ``sol_done_pulse``,
a change of the lowest bit of ``crc_errors`` or ``resyncs``, ``snap_done`` and
``epoch_in``. Each is stretched to two ``clk`` cycles, which always cover exactly one
``s_axi_aclk`` edge, and sets its bit of ``IRQ_STATUS`` there. A counter that has saturated
gives no more events.

The 16 full-scale flags of the lanes (``full_scale``, the correction section gives their
logic) are events 5 to 20 of the same stretchers, ``event_now_q`` and ``event_last_q`` in
``axil_cross``. Each stretched flag sets its bit of ``SAT_STATUS``, and any of them sets
``IRQ_STATUS`` bit 5. Each flag is registered beside its lane and reaches the stretchers at
the west end of the strip over a path of one ``clk`` period.

Resets
------

A reset asserts asynchronously in its domain. Its assertion must not reach the other
domain asynchronously, because that domain samples the crossing registers every cycle and
would see them change at any time. The register file therefore follows three rules.

1. Every register that one domain writes and the other reads is cleared only by a reset that
   both domains see change on a clock edge, ``cross_rst_n`` or ``config_rst_n``. ``CTRL`` and
   the steps, which the ``clk`` domain reads every cycle, take ``config_rst_n`` as a synchronous
   clear at ``s_axi_aclk`` and have no clear pin, so that the cleared value leaves them at a
   clock edge on a timed path.
2. Each domain watches the reset of the other through a ``reset_sync`` whose input is the
   inverted reset. The watched assertion is therefore the synchronized edge and arrives two
   edges late, while the release clears the watch at once, right after the edge at which the
   watched domain left reset. The watches are ``clk_down`` (in ``s_axi_aclk``) and
   ``axi_down`` (in ``clk``).
3. The crossing registers clear only after a watch has risen. The surviving domain stops
   taking toggles from the edge at which it sees its watch. It therefore samples the crossing
   registers before they clear and ignores them afterwards.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Reset
     - Asserted
     - Clears
   * - ``rst_axi_n``
     - at once by ``s_axi_aresetn``
     - AXI channel registers, the engine, ``IRQ_STATUS``, ``SAT_STATUS``, ``irq``
   * - ``config_rst_n``
     - two ``clk`` edges after ``axi_down`` rises, released two ``clk`` edges after it falls,
       from two registers that follow ``axi_down`` and have no clear pin
     - ``CTRL`` and the steps, at the next rising edge of ``s_axi_aclk``
   * - ``cross_rst_n``
     - right after ``clk_down`` or ``axi_down`` rises, released two ``clk`` edges after both
       have fallen
     - both toggle pairs, the held request and reply, the event stretchers
   * - ``rst_clk_n``
     - at once by ``rst_n``
     - ``axil_access``, its held request and target pulses, and every ``clk``-domain unit

``rst_n`` alone goes through these steps. Edges are counted from the fall of ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - When
     - What
   * - at the fall
     - ``rst_clk_n`` asserts, ``axil_access`` and every ``clk``-domain unit are reset, and
       the crossing registers keep their values
   * - second ``s_axi_aclk`` edge
     - ``clk_down`` rises, then ``cross_rst_n`` asserts and clears both ends of the crossing
   * - third ``s_axi_aclk`` edge
     - the engine sees ``clk_down``, ends a waiting access with SLVERR and refuses new
       accesses to the ``clk`` domain
   * - third ``clk`` edge after the rise
     - the units' reset registers release (``rst_clk_n`` one edge before) and ``clk_down``
       falls
   * - two ``clk`` edges later
     - ``cross_rst_n`` releases and the engine launches accesses again

``s_axi_aresetn`` alone goes through these steps. Edges are counted from the fall of
``s_axi_aresetn``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - When
     - What
   * - at the fall
     - ``rst_axi_n`` asserts, the AXI channels and the engine are reset and every ready and
       valid output is low, while the crossing and control registers keep their values
   * - second ``clk`` edge
     - ``axi_down`` rises, then ``cross_rst_n`` asserts and clears the crossing
   * - third ``clk`` edge
     - ``axil_access`` sees ``axi_down``, takes no new request, and lets an access in
       progress finish at its target without a reply
   * - fourth ``clk`` edge
     - ``config_rst_n`` asserts
   * - next ``s_axi_aclk`` edge
     - ``CTRL`` and the steps clear
   * - second ``s_axi_aclk`` edge after the rise
     - ``rst_axi_n`` releases and ``axi_down`` falls
   * - two ``clk`` edges later
     - ``cross_rst_n`` and ``config_rst_n`` release
   * - fourth ``s_axi_aclk`` edge after the rise
     - the engine has seen ``config_rst_n`` released, and the ready outputs rise

An access that ``axil_access`` had taken before it saw ``axi_down`` is marked as an orphan.
It still completes at its target, because a target must not be left with half a transfer,
but it gives no reply and cannot be taken for the answer to a later access. A new request
is taken only when the access unit is idle again.

Minimum reset lengths
---------------------

A reset must last until the other domain has seen it, or the crossing is not cleared and
an access can be lost in the reset domain while the other waits for its reply. In silicon
the first stage of a watch can miss the first edge after the fall, so the watch rises at the
third edge at the latest.

``rst_n`` must be low for at least 8 ``clk`` cycles (50 ns). ``clk_down`` rises within
three ``s_axi_aclk`` cycles (37.5 ns) of the fall, and the engine sees it one cycle later,
within 50 ns. The ``clk`` domain leaves reset at the third ``clk`` edge after the rise, at
least 12.5 ns after it, because the synchronizer releases at the second edge and every unit
then releases from a reset register of its own. ``clk_down`` is therefore still high when
the engine samples it. In simulation a pulse of 19 ns left an access waiting until the next
``s_axi_aresetn``.

``s_axi_aresetn`` must be low for at least 4 ``s_axi_aclk`` cycles (50 ns), so that the
minimum matches the chip's reset generator. ``axi_down`` rises within three ``clk`` cycles
(18.75 ns) of the fall and ``axil_access`` sees it one cycle later, within 25 ns.
``config_rst_n`` asserts two ``clk`` cycles after ``axi_down``, and ``CTRL`` and the steps
clear at the next ``s_axi_aclk`` edge, within seven ``clk`` cycles (43.75 ns) of the fall. ``rst_axi_n`` releases at the second ``s_axi_aclk`` edge after
the rise, at least 12.5 ns after it, and ``axi_down`` is still high at that point.

Both clocks must run during each reset, because the watches and the crossing reset are
registers. Other units may need a longer ``rst_n``, and their sections say so.

Late clears of the crossing registers
-------------------------------------

``cross_rst_n`` clears the crossing registers through their clear pins, so their cleared
values leave them on clear-to-output arcs that static timing does not follow, and a clear
may reach a reader late. Rule 3 holds against such a late clear when each register that the
cleared values reach either stays in reset until they have settled or takes them within its
own clock's timing checks. A watch stays high through its whole reset, so it is held at its
high value at every gate that reads it, except the gates that make ``cross_rst_n``, and the
readers that it masks then take nothing from the crossing. The other ends fall into two kinds.

* An end whose clear pin is held low throughout: a crossing register itself, or, when the
  watch is ``clk_down``, a register that ``rst_n`` clears through its synchronizers, and when
  it is ``axi_down``, one that ``s_axi_aresetn`` clears. The cleared value must arrive within
  25 ns of the watch's edge. ``clk_down`` rises at most 37.5 ns after ``rst_n`` falls, and
  the ``clk`` domain leaves reset at least 62.5 ns after the fall (Minimum reset lengths). On
  the bus side ``axi_down`` rises at most 18.75 ns after the fall and ``rst_axi_n`` releases
  at least 62.5 ns after it, and ``cross_rst_n`` releases later than either domain. A register
  takes its input first at the edge after its release, which covers its setup time.
* Every other end, such as a register of the domain that runs on, or a clock gate, which has
  no clear. It must meet setup and hold at its own clock.

Scan inputs and the lockup latches that feed only them are left out, since the functional
mode holds ``scan_en`` low. ``make crossing_clear`` times these paths with clear arcs, on
sign-off's parasitics at the slow, typical and fast corners, and fails on an end that misses.

Test mode
---------

With ``test_mode`` high every ``reset_sync`` passes its input straight through and holds
its two stages out of reset, so that scan shift passes through them. The watches then
follow the reset pins and ``cross_rst_n`` is ``rst_n`` AND ``s_axi_aresetn``.
``config_rst_n`` stays the output of its two registers, which scan reaches like any other. The
first stage of every ``reset_sync`` is ``stage1_q`` and the second ``stage2_q``.

Snapshot
========

``snapshot`` keeps two banks of raw samples. Each bank is two ``sram_256x48`` macros, the
``lo`` one for lanes 0 to 3 (``raw_samples[47:0]``) and the ``hi`` one for lanes 4 to 7
(``raw_samples[95:48]``), with one row per frame. The instances are
``u_snap_ram_b0_lo``, ``u_snap_ram_b0_hi``, ``u_snap_ram_b1_lo`` and
``u_snap_ram_b1_hi``. The bank rules and the read timing that you see at the register bus
are given in the interface document, and ``model/snapshot.py`` gives them cycle by cycle.

Capture
-------

A ``capture`` strobe that comes while no capture runs starts one in the bank that is not
readable. In the strobe cycle the strobe itself enables the write of row 0, and a row
counter then drives rows 1 to 255. ``raw_samples`` goes from ``in_q`` of the lanes straight
to the SRAM inputs, with no register between. Because the capture bus spans at most four
lanes and the path has no logic, it fits the cycle even with the SRAM clock pins 0.5 ns early.

A row holds the four 12-bit samples of its lanes as ``in_q`` held them, also in a frame
with ``raw_valid`` low. The 48 bits of a row leave no spare bit for the valid bits, which
are not stored. Each bank instead keeps the number of its frames that were valid, and the epoch
number of the strobe cycle. Both are gated registers loaded only while their bank is
written.

Read
----

A read of the window takes four ``clk`` cycles from ``snap_req`` to ``snap_ack``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work
   * - 1
     - ``snap_req`` is high. Row, word and error (a write, or word 3) are registered.
   * - 2
     - The macros of the readable bank that hold the word are read. A bank with no capture
       since ``rst_n`` is not read.
   * - 3
     - Each macro output is registered at its pins (the access takes about 5.3 ns at the
       slow corner). These 192 flops are gated and load only for the macros read. The
       selects of the ``hi`` half of the answer are registered at the same edge.
   * - 4
     - The word is selected and registered, zero for an empty bank or an error. The ``hi``
       macros are at the far end of the strip, so their bits are selected beside them and
       only the chosen bits cross the strip.
   * - 5
     - ``snap_ack`` is high with ``snap_rdata`` and ``snap_err``.

A capture always writes the bank that is not readable, and the readable bank changes only at
the end of a capture or while none runs. A read therefore does not meet a write on one macro,
whichever cycle it reaches the SRAMs in.

After ``rst_n`` every bank is empty and bank 0 is readable. The SRAM contents stay, but
they are not returned until a new capture has been written over them. While ``scan_en``
is high the wrapper holds the macro enable low.

SRAM wrapper
------------

``sram_256x48`` wraps ``RM_IHPSG13_1P_256x48_c2_bm_bist``. It ties the BIST inputs low,
``A_DLY`` high and every bit of the write mask high, and a write therefore stores a whole row.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - macro clock
   * - ``scan_en``
     - in
     - forces the macro enable low
   * - ``men``, ``wen``, ``ren``
     - in
     - memory, write and read enables, sampled at the rising edge
   * - ``addr``
     - in
     - row, 8 bits
   * - ``din``, ``dout``
     - in, out
     - row data, 48 bits. ``dout`` holds the last row read until the next read.

Reference models
----------------

``model/registers.py`` decodes every address as the register file does, for each access
type, strobe pattern and coefficient source, and packs the status fields.
``model/snapshot.py`` steps the two banks, the hold rule and the valid counts one cycle at a
time. It returns the word that a read gets in the cycle in which it reaches the SRAMs, and
the value of ``SNAP_STATUS``.
