=======================
Radome-ICAL integration
=======================

``radome_ical`` is delivered as one hard macro for the strip between the sub-ADC deserializer
and the output serializer of the die. The outline is a 5:1 rectangle, with a core 7.68 um inside
it east and west and 7.56 um north and south. The outline was frozen at the RTL freeze, with the
die at 4248.96 um by 861.84 um and the core at 4233.60 um by 846.72 um. The block uses Metal1 to
TopMetal1 for signals and supply. TopMetal2 is left free for the chip grid, and everything below
it is obstructed over the whole macro except at the pins.

You place the macro in R0, with its south edge facing the deserializer and its north edge
facing the serializer, because both sample buses follow the sub-ADC order from west to east.


Pins
====

Lane 0 is at the west end and lane 7 at the east end, on both long edges. North and south
pins are on Metal4, west and east pins on Metal3, and the LEF gives the position of every
pin.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins, from west to east or from north to south
   * - South
     - ``adc_valid`` at the west end of lane 0, then ``adc_data`` lane 0 to lane 7, each
       lane's 12 bits under its column (about 334 um wide), with ``clk`` at the centre of
       the edge
   * - North
     - ``cor_valid`` at the west end of lane 0, then ``cor_data`` lane 0 to lane 7, each
       lane's 14 bits over its column
   * - West
     - the register bus by channel (write address, write data, write response, read address,
       read data), ``irq``, ``s_axi_aclk``, ``s_axi_aresetn``, ``lnk_tx_*``, ``lnk_rx_*``,
       ``ref_pulse``, ``strap_master``, ``strap_die``, ``rst_n``, ``scan_en`` and
       ``test_mode``, with ``scan_in[15:0]`` spread over the height
   * - East
     - ``scan_out[15:0]``, spread over the height

Every signal port was timed with an ``sg13g2_buf_4`` driving it and a load of 10 fF. Time
the chip's drivers and loads against the block's Liberty view.


Supply
======

The supply pins are vertical TopMetal1 straps, VSS and VDD alternating, 2.2 um wide and
running the full height of the core, at a pitch of 58.88 um per net (71 VDD and 74 VSS
straps). The SRAM supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) are joined to them inside the
block.

The chip grid is assumed to run TopMetal2 straps east-west across the block, VDD and VSS
alternating, at a pitch of 200 um per net. It must place TopVia2 arrays at every crossing
with a TopMetal1 strap of the same net. The block's drop analysis feeds each net only at those
crossings, at y = 100 + 200k um for VDD and y = 200 + 200k um for VSS from the south edge of
the die (k = 0 to 3). The block's static drop, within 3% of 1.20 V (36 mV) on each net,
counts from the crossings. The drop of the chip grid down to the crossings adds to it and
belongs to the chip's budget.

A coarser grid still works up to 423 um per net, the pitch at which every strap keeps two
crossings of its net wherever the block sits. The estimated drop on a strap then rises from
about 3 mV to about 13 mV during a snapshot capture, and you must run the drop analysis again
with the real crossings.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Clock
     - Period
     - What the chip must provide
   * - ``clk``
     - 6.25 ns
     - the core clock, on the pin at the centre of the south edge
   * - ``s_axi_aclk``
     - 12.5 ns
     - ``clk`` divided by 2 from the same source, each rising edge on a rising edge of
       ``clk``

The block is timed with the rising edges of the two clocks coincident at its pins, and no
synchronizer lies between the domains. An offset between the two pins is therefore not
covered by the block's sign-off, and you must keep it below the hold uncertainty of 50 ps or
time the crossing paths again with the offset. Both clocks must run while either reset is
asserted, because each reset is brought into the other domain synchronously.

The port budgets count from the mean arrival of each clock at the block's port
registers, which is about one insertion delay after the clock pin. Time the chip's paths to
and from the block with its Liberty view, which contains that delay. The table gives the
insertion delays of release 2.3's layout (run Z5 of the run records, ``make clock_taps`` on
sign-off's parasitics), as mean arrivals at the registers. The block expects
the rising edges of both clocks at the same time at its two clock pins, and its ``s_axi_aclk``
chain, sized on the routed wires, matches the two insertion delays inside it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arrival at the registers
     - slow
     - typical
     - fast
   * - ``clk``, all registers
     - 3.027 ns
     - 1.917 ns
     - 1.309 ns
   * - ``s_axi_aclk``, all registers
     - 2.965 ns
     - 1.869 ns
     - 1.282 ns
   * - ``clk`` port registers, from the mean (437 registers)
     - -0.105 to +0.075 ns
     - -0.072 to +0.058 ns
     - -0.058 to +0.038 ns
   * - clock-pin slew at registers, at most
     - 117 ps
     - 74 ps
     - 49 ps

A port register is a register at the end of a path from an input that is timed against a
clock, or a register that drives an output. This is the set that sign-off's port check counts,
437 registers of ``clk`` and 106 of ``s_axi_aclk`` on release 2.3's layout, the scan ports'
registers among them. The port spread and the clock report count the same set and print it
with the registers that they leave out. The paths from ``rst_n`` and ``s_axi_aresetn`` are
bounded by ``set_max_delay`` alone and take no budget from the clock, so a register that only a
reset reaches carries no port budget. In the functional mode that leaves out three registers
of the reset synchronizers:

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Register
     - Clock
     - Port
     - Path
   * - ``u_rst_clk.stage1_q``
     - ``clk``
     - ``rst_n``
     - input buffer, repeaters and the OR with ``test_mode`` to the clear pin
   * - ``u_rst_clk.stage2_q``
     - ``clk``
     - ``rst_n``
     - the same clear net
   * - ``u_rst_axi.stage2_q``
     - ``s_axi_aclk``
     - ``s_axi_aresetn``
     - input buffer and the OR with ``test_mode`` to the clear pin

``u_rst_axi.stage1_q`` shares that clear net but still counts, because it is the head of scan
chain 2 and ``scan_in[2]`` reaches it on a path timed against ``clk``. In the shift mode the
resets reach every register through the test-mode bypass, and the same 437 and 106 registers
count.

On sign-off's parasitics at the slow corner, ``clk`` reaches its registers 0.164 ns earlier
than in release 1.2 (3.386 ns) and ``s_axi_aclk`` 0.144 ns later (2.963 ns), because the tree
is built of buffers and the ``s_axi_aclk`` chain is sized on the routed wires. The table of
release 1.1's notes, from the clock report of that time, timed no wires and read 2.535 ns. A chip
whose tree was balanced to release 1.2's views must be balanced again to release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Ports
     - Clock
     - Budget of the block
   * - ``adc_*``, ``cor_*``
     - ``clk``
     - 2.5 ns
   * - ``lnk_*``
     - ``clk``
     - 3.1 ns
   * - ``ref_pulse``
     - ``clk``
     - 2.8 ns
   * - ``s_axi_*``, ``irq``
     - ``s_axi_aclk``
     - 5.6 ns

In scan shift both clock ports carry the tester clock, 25 MHz and in phase, and every port
gets 10 ns of the 40 ns period.


Resets, straps and reference
============================

``rst_n`` resets the ``clk`` domain and ``s_axi_aresetn`` the ``s_axi_aclk`` domain. Both are
active low and asynchronous, and each is synchronized inside the block. You may assert
either one alone, at any time, or both in any order. ``rst_n`` must stay low for at least 8
cycles of ``clk`` and ``s_axi_aresetn`` for at least 4 cycles of ``s_axi_aclk`` (50 ns each),
with both clocks running, as the Radome-ICAL interface document states under Resets. After
power-up both resets must be asserted before the first access.

``strap_master`` and ``strap_die`` are static. They must be stable before ``rst_n`` is
released and must not change while the block is out of reset. One die of the digitizer, and
only one, has ``strap_master`` high, and the four dies carry different ``strap_die`` values
in ring order.

``ref_pulse`` is high for one ``clk`` cycle and must reach all four dies on the same ``clk``
edge, at least 4096 cycles after the previous pulse.

``lnk_tx_*`` of die ``d`` connect through the die-to-die PHY to ``lnk_rx_*`` of die
``d+1`` mod 4. A word moves on a cycle in which valid and ready are both high.

``test_mode`` and ``scan_en`` must be held low in functional operation. ``test_mode`` high
bypasses both reset synchronizers, and the reset pins then act on the flops directly.


Hand-off views
==============

``make views`` builds every view from a clean checkout into ``build/flow/views/``, and
``make commit_views`` copies the small ones into ``views/`` of the repository, where sign-off
holds them equal to the ones just built. Timing views exist for the slow
(``slow_1p08V_125C``), typical (``typ_1p20V_25C``) and fast (``fast_1p32V_m40C``) corners,
each written in a session of its own and resting on the kit's SRAM Liberty for that corner.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - View
     - Contents
     - Size (run R22)
   * - GDS
     - the routed layout with the SRAMs and cells merged, for DRC and LVS at the chip
     - about 160 MB
   * - LEF
     - outline, pins with their layers, TopMetal1 supply pins, obstruction on Metal1 to
       TopMetal1, nothing on TopMetal2
     - 220 kB, in ``views/``
   * - Liberty
     - a timing model for each corner, from constraints without the driving cells and on
       that corner's SPEF. Its setup, hold and clock-tree arcs include the block's 5% derates,
       and its clock-to-output arcs are nominal, so that your derates apply to them
     - 1.4 MB each, in ``views/``
   * - Netlist
     - the final Verilog netlist with the scan chains stitched and the VDD and VSS pins of
       every cell and SRAM connected
     - about 35 MB
   * - SPEF
     - the parasitics that sign-off times at each corner, one file a corner (see below)
     - about 135 MB each (run V1), and their totals in ``views/``
   * - SDC
     - the block's constraints for ``func`` and ``shift`` as read on the routed layout, each
       port budget naming the register it counts from
     - 230 kB each, in ``views/``

The parasitics are extracted once from the routed layout, with the kit's nominal extraction
rules and the via resistances of the technology LEF, as sign-off's timing extracts them. Because
the kit has no rules for the other corners, the slow and fast files are the nominal one with
every capacitance, couplings included, scaled in the ``*C_UNIT`` line. The resistance is the
same at every corner. Time the block at each corner with that corner's file, and make sure that
your timer reads the value of ``*C_UNIT`` and not only its unit, or it times the slow and fast
corners on nominal capacitance.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - File
     - Corner
     - ``*C_UNIT``
     - Resistance
     - Net capacitance
   * - ``radome_ical_slow.spef``
     - ``slow_1p08V_125C``
     - 1.12 PF
     - nominal
     - 1306.877 pF
   * - ``radome_ical_typ.spef``
     - ``typ_1p20V_25C``
     - 1 PF
     - nominal
     - 1166.855 pF
   * - ``radome_ical_fast.spef``
     - ``fast_1p32V_m40C``
     - 0.88 PF
     - nominal
     - 1026.832 pF

The totals are those of release 2.0 (run R22), which sign-off's timing read as its wire
capacitance at each corner, and ``views/radome_ical_parasitics.txt`` lists them.

``make views_check`` checks them. The LEF check compares the outline, the pins' layers,
edges and order with the tables above, the obstructions and the top layer. The netlist check
finds every supply pin on VDD or VSS. The Liberty check compares each corner's model with the
block's flat timing on that corner's SPEF. Checks and clock-tree arcs must agree within 0.5 ps,
and clock-to-output arcs within 0.25% of the arc. The SPEF check finds each file's ``*C_UNIT``
at its corner's scale, no other line that differs between the files, every loaded net of the
layout annotated and the totals of ``views/`` true.

Scan and test
=============

Sixteen chains run from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge,
each through its east-west band. ``scan_en`` high selects shift, and ``test_mode`` high
bypasses the reset synchronizers and opens the clock gates' test enables. In shift both clock
ports carry the tester clock at 25 MHz, in phase, and the SRAMs are neither read nor written.
The chains pass from ``s_axi_aclk`` flops to ``clk`` flops through one lockup latch each. In
release 2.0 the flops of each chain are linked in the order of the clock tree, so the chain
order differs from release 1.2's; the DEF and the netlist give it.


Power and activity
==================

On the sustained workload of the testbench (every lane correcting, statistics running, the
link busy), the block takes 135.0 mW at the typical corner (run R22), 31.7 mW of it in the
clock. The static drop stays
within the block's share of 3% when the chip feeds the TopMetal1 straps at the crossings
given under Supply.


Release 1.2
===========

Release 1.2 adds the saturation flags: ``SAT_STATUS`` at offset ``0x044``, bit 5
(``SATURATION``) of ``IRQ_STATUS`` with its enable in ``CTRL`` bit 13, and revision ``0x02`` in
``ID``. The Radome-ICAL interface document gives the register and its timing. The change was
made as an ECO on the routed layout of release 1.1, so nothing that you placed or connected
moves.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 1.2 against release 1.1
   * - Outline, pins, supply
     - unchanged. The abstract LEF is ``views/radome_ical.lef`` of release 1.1, byte for byte,
       antenna figures included, because the wires of every pin net are kept.
   * - Placement
     - every cell of release 1.1 in its place and with its master. The new cells sit in free
       sites.
   * - Liberty, SDC, parasitics table
     - new files in ``eco/views/`` of release 1.2's commit, built from the ECO's layout by
       ``make eco_views``, with
       the same arcs and the same checks as the released ones
   * - GDS, DEF, netlist, SPEF
     - built into ``build/eco/flow/views/`` by ``make eco_views`` of that commit
   * - Registers and interrupt
     - ``SAT_STATUS`` answers OKAY where release 1.1 answered SLVERR, and ``irq`` also rises
       for ``SATURATION`` once firmware sets ``CTRL`` bit 13

Firmware written for release 1.1 keeps working if it leaves ``CTRL`` bit 13 at 0, which
release 1.1 ignored. Read ``ID[15:8]`` to tell the releases apart.


Release 2.0
===========

Release 2.0 is a new layout of release 1.2's function, at the same clock, outline and pins, so
it replaces release 1.2 in place. Register map and behaviour are release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 2.0 against release 1.2
   * - Outline, pins, supply
     - unchanged: the abstract LEF has release 1.2's size, pins, pin layers and shapes and
       obstructions. The antenna figures of the pins differ, because the wires behind them
       are new: use release 2.0's LEF for the chip's antenna check.
   * - Placement, netlist, GDS, SPEF
     - new. 114,463 placed cells against 119,101, the same seven SRAM places
   * - Liberty, SDC
     - new, with the same arcs, checks and corners. The clock insertion delays are longer
       (see Clocks), and setup slack inside the block is +0.232 ns, hold +0.137 ns
   * - Scan
     - the same 16 chains with the same flops and ports, in a new order along the clock tree
   * - Power
     - 135.0 mW at the typical corner against 136.3 mW, 31.7 mW of it in the clock
   * - Static drop
     - 0.15% (1.82 mV) at the same feed points

Release 2.1
===========

Release 2.1 is release 2.0's RTL in a new layout that holds spare cells for metal-only fixes,
at the same clock, outline and pins, so it replaces release 2.0 in place. Register map and
behaviour are release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 2.1 against release 2.0
   * - Outline, pins, supply
     - unchanged: the abstract LEF has release 2.0's size, pins, pin layers and shapes. The
       antenna figures of the pins differ, because the wires behind them are new: use release
       2.1's LEF for the chip's antenna check.
   * - Placement, netlist, GDS, SPEF
     - new. 117,529 placed cells, 2,961 of them spares, against 114,463. The netlist holds
       the spares as cells whose inputs are tied and whose outputs are open.
   * - Spare list
     - new: ``views/radome_ical_spares.txt`` gives every spare's instance, group, master, kind,
       place and the net of each pin. A later metal-only ECO marks the spares that it uses.
   * - Liberty, SDC
     - new, with the same arcs, checks and corners. Setup slack inside the block is +0.199 ns
       and hold +0.143 ns. The clock insertion delays are shorter, 2.907 ns for ``clk`` at
       the slow corner against 3.222 ns (see Clocks)
   * - Scan
     - the same 16 chains with the same flops and ports, in the order of the new placement.
       The spare flops are on no chain.
   * - Power
     - 134.4 mW at the typical corner against 135.0 mW, 31.2 mW of it in the clock. The spares
       have no switching power and 0.56 uW of leakage.
   * - Static drop
     - 0.15% (1.81 mV) at the same feed points

Release 2.2
===========

Release 2.2 fixes the saturation interrupt by a metal-only ECO on release 2.1's layout. It
replaces release 2.1 in place, and a chip that has taken release 2.1's base layers takes release
2.2's masks for Via1, Metal2, Via2 and Metal3. Every other mask, the base layers and contacts,
Metal1 and every layer from Via3 up, is release 2.1's.

With ``CTRL`` bit 13 set, revisions ``0x02`` (releases 1.2 to 2.1) set ``IRQ_STATUS.SATURATION``
at every full-scale event, so a lane that stayed at full scale raised ``irq`` again at once after
the handler cleared it. Revision ``0x03`` sets ``SATURATION`` only when a ``SAT_STATUS`` bit goes
from 0 to 1, or is set by an event at the edge where a write of 1 clears it. Read ``ID`` to tell
the two: its bits 15 to 8 read ``0x03``. The interface document gives the rule and the outcome
where requests meet (section ``IRQ_STATUS``).

On revision ``0x03`` the handler must, in this order:

1. write 1 to ``IRQ_STATUS`` bit 5 to clear ``SATURATION``,
2. read ``SAT_STATUS``,
3. write 1 to exactly the ``SAT_STATUS`` bits that it read as 1.

A lane that is still at full scale sets its bit again at its next event and raises
``SATURATION`` once more, so the handler runs once for each time it clears a bit, not in every
cycle. A bit that the handler leaves set raises no interrupt until it is cleared. A handler that
clears ``SATURATION`` last, or writes 1 to every bit, can lose an interrupt, as the interface
document shows. Take ``irq`` as a level, and clear ``SATURATION`` before you set ``CTRL`` bit 13.
On revision ``0x02`` the same handler works, but the interrupt repeats while any lane stays at
full scale, and firmware can only mask it with ``CTRL`` bit 13.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 2.2 against release 2.1
   * - Outline, pins, supply, placement
     - unchanged: every cell, fill cell and pin is where it was, and the abstract LEF equals
       release 2.1's byte for byte
   * - Masks
     - Via1, Metal2, Via2 and Metal3 change, four masks. Metal1 changes only in shapes that lie
       inside the pins, so its merged layer, the mask, is release 2.1's. The project's GDS compare
       finds every other layer equal
   * - Netlist, SPEF
     - 29 spare cells are connected and 59 of their tie pins cut. No cell is added, removed or
       resized
   * - Spare list
     - ``eco/views/radome_ical_spares.txt`` marks the 29 used spares and the cut ties. The other
       2,932 spares stay free for a later fix
   * - Liberty, SDC
     - ``eco/views/``, with the same arcs, checks and corners. Setup slack inside the block is
       unchanged at +0.199 ns and hold at +0.143 ns
   * - Scan
     - the same 16 chains with the same flops, in the same order. The capture response of
       ``irq_status_q[5]`` and read data bit 8 changes, four released NAND4 gates drive nothing
       and 29 spares are now logic, so test patterns made on release 2.1's netlist must be made
       again on release 2.2's. The block ships no patterns.
   * - Register map
     - unchanged but for ``ID``'s revision and the set rule of ``IRQ_STATUS`` bit 5

Release 2.3
===========

Release 2.3 is a new layout of release 2.2's function with two faults mended, at the same clock,
outline and pins, so it replaces release 2.2 in place. Every mask is new, so a chip that has
taken release 2.1's base layers must take release 2.3 whole.

- A COEF frame is judged against ``CTRL.COEF_SOURCE`` once, so a change of the source in the
  cycle of its load no longer records the set in ``SETS`` without its lane.
- ``CTRL`` and the steps clear at the third rising edge of ``s_axi_aclk`` after a fall of
  ``s_axi_aresetn`` alone, against just after the second rising edge of ``clk`` before, and
  on timed paths. The minimum length of ``s_axi_aresetn`` is unchanged.
- ``ID`` reads revision ``0x04``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 2.3 against release 2.2
   * - Outline, pins, supply
     - unchanged: the abstract LEF has the same size, pins, pin layers and shapes. The antenna
       figures of the pins differ, because the wires behind them are new: use release 2.3's LEF
       for the chip's antenna check.
   * - Placement, netlist, GDS, SPEF
     - new. 118,224 placed cells, 2,961 of them spares, all free. The spare list
       (``views/radome_ical_spares.txt``) gives their new places.
   * - Liberty, SDC
     - new, with the same arcs, checks and corners. Setup slack inside the block is +0.122 ns
       and hold +0.139 ns. The clock insertion delays are 3.027 ns for ``clk`` and 2.965 ns for
       ``s_axi_aclk`` at the slow corner (see Clocks).
   * - Scan
     - the same 16 chains and ports, in the order of the new placement. Test patterns must be
       made on release 2.3's netlist. The block ships no patterns.
   * - Power
     - 135.3 mW at the typical corner, 31.6 mW of it in the clock
   * - Static drop
     - 0.12% (1.47 mV) at the same feed points
   * - Register map
     - unchanged but for ``ID``'s revision, the single judgement of a COEF frame and the edge at
       which ``CTRL`` and the steps clear after ``s_axi_aresetn`` alone

What the chip must check
========================

The block's sign-off does not cover the offset between the two clock pins, the chip's drivers
and loads on the ports (the views were timed with an ``sg13g2_buf_4`` and 10 fF), the drop of
the chip grid down to the crossings, antenna effects of the chip's wires at the pins, the
density fill and the reset order of the dies of the digitizer. Run them at the chip level with
the views above. For the antenna check, the LEF gives the gate area behind each of the 226 read
inputs, the diffusion area behind each of the 205 outputs, and the wire areas and ratios that
the block's wires already carry. Two inputs, ``scan_in[8]`` and ``test_mode``, also give a
diffusion area, from the antenna diodes inside. The four unread address bits
(``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``) carry neither.
