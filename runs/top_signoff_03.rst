.. ============================================================================
.. top_signoff_03.rst : top sign-off passes
.. ============================================================================

=======================================
Run top_signoff_03: Top Sign-Off Passes
=======================================

The routed top of top_layout_20 (commit 696707d) was given to the sign-off
command whole, with the tile of tile_signoff_06, in both modes at SS, TT and
FF with extracted parasitics. A copy of the layout was judged. The verdict
was ``SIGNOFF PASS curve_intersector: 29 passed``, and the run wrote the
top's figures to ``runs/signoff.csv`` (``--record``). It took 68 minutes on
8 threads, most of it in DRC.

Run top_signoff_02, on top_layout_19, had passed the drop (the grid over the
tiles made denser after top_signoff_01) but failed ``electrical`` on two fill
inputs whose buffers the repairs had folded into logic. It was stopped in DRC
when top_layout_20 held a buffer at every input:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 425 s
         fail port_buffers: 2 ports meet logic with no buffer or pad between: fill_data[145], fill_data[207]

The main figures of top_signoff_03 are listed below, with those of
top_signoff_01 for comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - top_signoff_01
     - top_signoff_03
     - Limit
   * - Setup slack, func, SS
     - +3.3 ps
     - +7.8 ps (``u_tile_8/hit_t[7]`` into bank 2's node)
     - 0
   * - Hold slack, func, FF
     - +2.6 ps
     - +4.2 ps
     - 0
   * - Setup slack, shift, SS
     - +354 ps
     - +326 ps
     - 0
   * - Port register spread, ``clk``, SS
     - 30.6 ps
     - 25.9 ps
     - 45.5 ps
   * - Clock latency, skew of the top's registers, SS
     - 536 ps, 62.9 ps
     - 500 ps, 51.9 ps
     -
   * - Clock slew, TT
     - 51.8 ps
     - 51.1 ps
     - 60 ps
   * - Static IR drop, VDD and VSS
     - 2.03 %, 2.10 %
     - 1.67 %, 1.94 %
     - 2.0 %
   * - Ports without a buffer
     - 9
     - 0
     - 0
   * - DRC markers beyond a stock block's
     - 0
     - 0 (422,900 of stock rules)
     - 0
   * - Power at TT on the workload
     - 370 mW
     - 370 mW (macros 355 mW)
     -

The worst drop now lies at clock buffers in the spine, not at the tiles.
The tiles are timed by their views here; flat timing with all 16 tiles on
this run's netlist and SPEF passed separately (Project Checks, Status). The
bench of this run is that of commit 696707d. The three cases added later to
the benches (commit f049ad9) passed the bench, coverage and mutant checks
of both levels in partial runs, not in a whole run. The global-route
overflow beside the SRAM pin edges is not a check of the command and stays
open (Top: Port Hold, Routed Repair and the Strip).
