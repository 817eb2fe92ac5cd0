.. ============================================================================
.. tile_signoff_05.rst : tile sign-off after the scan buffers and Vt swap
.. ============================================================================

=========================================
Run tile_signoff_05: Tile Sign-Off Passes
=========================================

The tile's layout of commit 01cc589 was given to the sign-off command whole,
in both modes at SS, TT and FF with extracted parasitics. The verdict was
``SIGNOFF PASS triangle_tile: 27 passed``. Two layout changes led to it, each
checked by a run of its own.

1. Scan Output Buffers
======================

In tile_signoff_02 the port buffer check failed on ``scan_out[1]``, which the
last flip-flop of chain 1 drove straight, together with functional logic. The
scan hook now ends every chain on a buffer of its own at the chain's last
flop (tile_layout_06). In tile_signoff_03 the check passed, and the only
failure was the pending row that no longer covered a miss:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 96 s
         fail pending/port_buffers: nothing fails under the pending row
         triangle_tile:electrical:port_buffers: remove the row

The row was removed. Run tile_signoff_04 was stopped, because the Vt swap
below rewrote the layout under it.

2. SLVT Share
=============

The project's Vt report on the routed tile of tile_layout_06 read 7,897 SLVT
cells of 31,560, 25.02 % against the limit of 25 %. The SLVT cells come from
synthesis, since repair in the layout is barred from SLVT. A hook before the
final report now moves SLVT cells with at least 100 ps of setup slack to
their LVT twins until SLVT is at most 24 %.

The first version ranked the cells once and swapped 323 of them. Cells on one
path added up, and setup at SS fell from +17.7 to -68.2 ps (tile_layout_07).
It also judged slack on the flow's own constraints without the extracted wires
at every corner. The second version reads the extracted wires for each corner
and the constraints as the final figures do, times every swap again and
undoes it when its cell falls under 60 ps of slack (tile_layout_08).

.. code-block:: text

   Vt swap: worst setup slack 17.7 ps before
   Vt swap: 323 of 7897 SLVT cells to LVT, 17 undone, 374 candidates over 100 ps, SLVT 24.00 % of 31560 cells
   Vt swap: worst setup slack 17.7 ps after

The Vt mix of the routed tile before and after the swap, from the project's
Vt report, is listed below (leakage from Liberty, in uW).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Flavour
     - Cells before
     - Cells after
     - Leakage SS before
     - Leakage SS after
   * - LVT
     - 11,210
     - 11,533
     - 165.6
     - 170.2
   * - RVT
     - 12,453
     - 12,453
     - 27.6
     - 27.6
   * - SLVT
     - 7,897 (25.02 %)
     - 7,574 (24.00 %)
     - 771.8
     - 742.7
   * - Total
     - 31,560
     - 31,560
     - 965.0
     - 940.5

RVT stands at 39.5 % of the cells, above the floor of 35 % that applies after
recovery, so no cell was moved to RVT.

3. Figures
==========

The main figures of tile_signoff_05 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS
     - +23.7 ps
     - 0
   * - Hold slack, func, FF
     - +7.0 ps
     - 0
   * - Clock latency, skew at SS
     - 220 ps, 21.7 ps
     -
   * - Clock slew
     - 48.2 ps
     - 60 ps
   * - Port register spread
     - 14.5 ps
     - 30 ps
   * - Static IR drop
     - 0.20 %
     - 1.0 %
   * - Power at TT on the workload
     - 18.8 mW (leakage 0.09 mW)
     -
   * - Lines, branches covered
     - 100 %, 99.2 %
     - 90 %, 90 %
   * - Mutants caught, all and control
     - 100 %, 100 %
     - 85 %, 70 %
   * - DRC markers beyond a stock block's
     - 0 (17,533 of stock rules)
     - 0
   * - Utilization (cells and taps over core)
     - 63.9 %
     -

The drop was computed with ideal supplies on the tile's power pins on M5, so
the drop of the top's grid is not in it. Flat timing with the top is a run of
its own (Project Checks, Flat Timing).
