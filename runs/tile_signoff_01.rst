.. ============================================================================
.. tile_signoff_01.rst : first whole sign-off run of the tile
.. ============================================================================

=========================================
Run tile_signoff_01: Tile Sign-Off
=========================================

The tile's first routed layout (31,455 placed cells, 27,669 at synthesis) was
given to the sign-off command whole, in both modes and at the SS, TT and FF
corners with extracted parasitics. The layout came from the flow's run to GDS
at 01:10 on the RTL of commit 8779ab2. Of 27 checks that apply, 25 passed.

The two that failed are listed below.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for triangle_tile

The scan outputs are stitched after the flow buffers its ports, so the last
flip-flop of chain 1 drives ``scan_out[1]`` straight. The fix is a buffer on
every scan output after stitching, in the scan hook. The record fails until a
run with ``--record`` has written the figures.

The main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS
     - +26.7 ps
     - 0
   * - Hold slack, func, FF
     - +6.9 ps
     - 0
   * - Clock latency, skew at SS
     - 223 ps, 26.7 ps
     -
   * - Clock slew
     - 51.8 ps
     - 60 ps
   * - Port register spread
     - 16.1 ps
     - 30 ps
   * - Static IR drop
     - 0.18%
     - 1.0%
   * - Power at TT on the workload
     - 18.8 mW (leakage 0.08 mW)
     -
   * - Lines, branches covered
     - 100%, 98.4%
     - 90%, 90%
   * - Mutants caught, all and control
     - 90%, 100%
     - 85%, 70%
   * - DRC markers beyond a stock block's
     - 0 (17,339 of stock rules)
     - 0
   * - Utilization (cells and taps over core)
     - 64.0%
     -

The drop was computed with ideal supplies on the tile's 13 power pin shapes
on M5. The drop inside the top's grid is not part of this run.
