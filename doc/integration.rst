=======================
Radome-ICAL integration
=======================

``radome_ical`` is delivered as one hard macro for the strip between the sub-ADC
deserializer and the output serializer of the die. The outline is a 5:1 rectangle, with a
core 7.68 um inside it east and west and 7.56 um north and south. The outline was frozen at
the RTL freeze: the die is 4248.96 um by 861.84 um and the core 4233.60 um by 846.72 um. The
block uses Metal1 to
TopMetal1 for signals and supply. TopMetal2 is left free for the chip grid, and everything
below it is obstructed over the whole macro except at the pins.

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
     - ``adc_data`` lane 0 to lane 7, each lane's 12 bits under its own column (about
       334 um wide), with ``clk`` at the centre of the edge and ``adc_valid`` just east of it
   * - North
     - ``cor_valid`` at the west end of lane 0, then ``cor_data`` lane 0 to lane 7, each
       lane's 14 bits over its own column
   * - West
     - ``lnk_tx_*``, ``lnk_rx_*``, ``ref_pulse``, ``strap_master``, ``strap_die``,
       ``s_axi_aclk``, ``s_axi_aresetn``, ``rst_n``, ``scan_en``, ``test_mode``, the
       register bus (``s_axi_*``) and ``irq``, with ``scan_in[15:0]`` spread over the height
   * - East
     - ``scan_out[15:0]``, spread over the height

Every signal port was timed with an ``sg13g2_buf_4`` driving it and a load of 10 fF. Time
the chip's own drivers and loads against the block's Liberty view.


Supply
======

The supply pins are vertical TopMetal1 straps, VSS and VDD alternating, 2.2 um wide and
running the full height of the core, at a pitch of 58.88 um per net (71 VDD and 74 VSS
straps). The SRAM supplies
(``VDD!``, ``VDDARRAY!``, ``VSS!``) are joined to them inside the block.

The chip grid is assumed to run TopMetal2 straps east-west across the block, VDD and VSS
alternating, at a pitch of 200 um per net. It must place TopVia2 arrays at every crossing
with a TopMetal1 strap of the same net. The block's drop analysis feeds each net only at those
crossings, at y = 100 + 200k um for VDD and y = 200 + 200k um for VSS from the south edge of
the die (k = 0 to 3). The block's static drop, within 3% of 1.20 V (36 mV) on each net,
counts from the crossings. The chip's own drop down to the crossings adds to it and belongs
to the chip's budget.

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

The port budgets count from the mean arrival of each clock at the block's own port
registers, which is about one insertion delay after the clock pin. Time the chip's paths to
and from the block with its Liberty view, which contains that delay. On the signed-off
layout (run R16 of the run records) the insertion delay of ``clk`` is 2.51 ns at the slow
corner, 1.60 ns at the typical and 1.10 ns at the fast one, and that of ``s_axi_aclk`` 2.80,
1.78 and 1.23 ns. ``make views`` writes the abstract LEF and a Liberty view for the slow
and the fast corner, each from a session of its own.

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
released and must not change while the block is out of reset. Exactly one die of the
digitizer has ``strap_master`` high, and the four dies carry different ``strap_die`` values
in ring order.

``ref_pulse`` is high for one ``clk`` cycle and must reach all four dies on the same ``clk``
edge, at least 4096 cycles after the previous pulse.

``lnk_tx_*`` of die ``d`` connect through the die-to-die PHY to ``lnk_rx_*`` of die
``d+1`` mod 4. A word moves on a cycle in which valid and ready are both high.

``test_mode`` and ``scan_en`` must be held low in functional operation. ``test_mode`` high
bypasses both reset synchronizers, so the reset pins then act on every flop directly.


Hand-off views
==============

The Makefile builds every view from a clean checkout into ``build/``. Timing views exist
for the slow (``slow_1p08V_125C``), typical (``typ_1p20V_25C``) and fast
(``fast_1p32V_m40C``) corners, and each one rests on the kit's SRAM Liberty for that corner.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the routed layout with the SRAMs and cells merged, for DRC and LVS at the chip
   * - LEF
     - outline, pins with their layers, TopMetal1 supply pins, obstruction on Metal1 to
       TopMetal1
   * - Liberty
     - a timing model for each corner, from constraints without the driving cells, so that
       the chip's own drivers count
   * - Netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - the extracted parasitics for each corner
   * - SDC
     - the block's constraints for ``func`` and ``shift``
