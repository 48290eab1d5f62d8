====
Runs
====

Every run of synthesis and layout that decided something is listed here, failed ones too.
Timing is at the slow corner (1.08 V, 125 C) with the SDC's derates and uncertainty, and
with ideal clocks before the clock tree. A record of each run follows the table. The
figures come from the reports named in each record, on the commit named there.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 9 9 9 9 8 16

   * - Run
     - What
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, area
   * - R01
     - first synthesis, link and epoch units stubbed
     - synthesis
     - -1.03 (estimate)
     - -200.4
     - not run
     - not run
     - not run
     - 85,356 cells, 1.808 mm2
   * - R02
     - R01 placed
     - placement
     - -0.682
     - -10.75
     - not run
     - not run
     - not run
     - 64.8% core
   * - R03
     - reset register in each lane
     - placement
     - -0.573
     - -6.11
     - not run
     - not run
     - not run
     - 64.9% core
   * - R04
     - whole RTL, first synthesis
     - placement
     - -0.874
     - -26.53
     - not run
     - not run
     - not run
     - 92,727 cells, 66% core
   * - R05
     - TAPS trial at 5, 7 and 9
     - synthesis
     - met (estimate)
     - 0
     - not run
     - not run
     - not run
     - 79,208 / 93,359 / 108,258 cells
   * - R06
     - straps registered, link timing fixed
     - placement
     - -0.422
     - -1.057
     - -0.623 (before repair)
     - not run
     - not run
     - 106,061 placed cells, 65.2% core

R01: first cell count
=====================

The first synthesis of the whole top, at 6.25 ns on the slow Liberty, ran while the link,
epoch control and sign correlation were still being written, so small stand-ins took their
place in the build folder. It gave 85,356 cells, 9,854 registers and 1.808 mm2 with the
SRAMs. The synthesis estimate missed the clock by 1.03 ns, on the squaring path of the lane
statistics. In R04, with the lane statistics as committed, the same paths met the estimate.

R02 and R03: the reset release along the strip
==============================================

R02 placed R01's netlist on the planned floorplan in about a minute. Its worst path was a
recovery check, from the second stage of the ``clk`` reset synchronizer to a lane flop at
the east end, through a chain of 40 repair buffers::

   u_rst_clk.stage2_q  ->  g_lane[1].u_correct.g_group[1].u_psum_q_sum...  -0.682 (recovery)

One net cannot carry the release of about 10,000 flops along 4 mm within a period. Each
lane now releases from a reset register of its own, one edge after the synchronizer
(``reset_stage``), so that the long wire reaches eight registers and each lane's fanout
stays inside its column. R03 moved the worst path to the reset port's own bound
(``rst_n`` to the test-mode bypass of lane 7's reset register, -0.573 ns against 2.5 ns),
which is not a functional path in the functional mode. The bound on the reset ports became
one period, with the reason in the SDC. The snapshot SRAM read paths showed -0.12 ns, which
the early SRAM clock of the clock tree is meant to cover.

R04: the whole RTL
==================

With every unit in, synthesis gave 92,727 cells and 12,753 registers. Placement missed by
0.874 ns in the link's frame builder (``u_link.u_frame.lane_q`` to ``crc_q``) and by 0.53 ns
from ``strap_master``, which the SDC times like any other port and which fanned out into
the link before any register. The straps are now taken into registers at the west pins,
and the link's frame builder was restructured before R06, which has no link path among its
worst.

R05: filter length
==================

The requirements allow 3 to 9 taps after trial synthesis, with the plan at 7, and the
block's size is set at about 105,000 placed cells. The same RTL was synthesized with
``TAPS`` at 5, 7 and 9.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Clock gates
     - Area with SRAMs (mm2)
   * - 5
     - 79,208
     - 11,864
     - 1,320
     - 1.830
   * - 7
     - 93,359
     - 12,773
     - 1,451
     - 2.004
   * - 9
     - 108,258
     - 13,581
     - 1,563
     - 2.192

Placement adds about 13% to the synthesized count (port buffers and repair), so 7 taps gives
106,061 placed cells (R06) and 9 taps would give about 122,000. ``TAPS`` stays at 7.

R06: placed timing of the whole design
======================================

Synthesis 93,359 cells; 12,773 flops swapped to scan flops and stitched into 16 chains of
798 or 799 with six lockup latches; 106,061 placed cells; core utilization 62.5% at the
start and 65.2% after placement, lanes 64.2 to 67.7%. Setup at the slow corner::

   wns max -0.422
   tns max -1.057
   g_lane[3].u_correct.u_tree_q_sum...  ->  g_lane[3].u_correct.u_cor_q...   -0.422
   u_snapshot.issued_bank_q             ->  u_snapshot.u_answer...            -0.226
   u_snapshot.u_snap_ram_b0_hi.u_macro  ->  u_snapshot.g_port[0].u_hi_q...    -0.042

The result meets the trial target of -0.31 ns except for one path of lane 3. The stage table
(``scripts/stage_table.py``) reads S2 5.12 ns, S3 5.16 ns, S4 4.99 ns and S5 5.82 ns of
path, so S4 is 1.14 ns behind S5 and misses the 1.0 ns balance rule. Both point at S5, whose
carry-propagate add, rounding and saturation are the longest step; moving part of it into
S4 shortens S5 and lengthens S4. Hold before any repair is -0.623 ns at the SRAM data pins,
which hold repair after the clock tree is expected to cover.
