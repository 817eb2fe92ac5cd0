.. ============================================================================
.. top_signoff_01.rst : first whole sign-off run of the top
.. ============================================================================

=======================================
Run top_signoff_01: First Top Sign-Off
=======================================

The routed top of top_layout_17 (commit 0634765, 43,095 placed cells of its
own, 16 tiles of tile_signoff_05 and 8 SRAMs) was given to the sign-off
command whole, in both modes at SS, TT and FF with extracted parasitics. A
copy of the layout was judged, so that the flow could go on. The run took
71 minutes on 8 threads, 53 of them in DRC over 353 windows. The verdict was
``SIGNOFF FAIL``: 25 checks passed and five failed.

1. Failures
===========

The failing checks are listed below as the report gave them.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 39 unread inputs not listed under [[allow]] what = "unread_input":
         apb_paddr[0], apb_paddr[1], apb_pprot[0], apb_pprot[1], apb_pprot[2] and 34 more
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 9 ports meet logic with no buffer or pad between: fill_data[147],
         fill_data[213], fill_data[219], fill_data[244], fill_data[344] and 4 more
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.029 % (at most 2), 14.2 mV at u_tile_5 (192.696, 52.65)
         fail drop/VSS: 2.1021 % (at most 2), 14.7 mV at u_tile_14 (591.36, 220.32)
   FAIL  levels       1 of 2 items passed
         fail pending/*: nothing fails under the pending row curve_intersector:levels
   ERROR record       run: runs/signoff.csv has no row for curve_intersector

The causes and fixes were as follows.

* The unread inputs are the parts of the APB4 port that the register map
  never reads (byte address bits, upper byte lanes, protection). They are now
  listed under ``[[allow]]`` with their reason.
* The nine fill inputs met ``remap`` gates that the flow's repair had built
  by folding their port buffers into the fill registers' enable logic. The
  later layouts top_layout_18 and top_layout_19 have a buffer or inverter on
  every port (Top: Port Hold, Routed Repair and the Strip).
* The drop was largest at the tiles, each of which draws about 27 mA, while
  the average drop was 0.4 mV. The grid over the tiles was made denser
  (top_layout_19).
* The pending rows for the top described the state before this run and no
  longer covered a miss, so they were removed. The next run writes the
  record.

2. Figures
==========

The main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS (``job_data[263]`` into ``job_q``)
     - +3.3 ps
     - 0
   * - Hold slack, func, FF (``job_data[193]`` into ``job_q``)
     - +2.6 ps
     - 0
   * - Setup slack, shift, SS
     - +354 ps
     - 0
   * - Clock latency, skew of the top's registers at SS
     - 536 ps, 62.9 ps
     -
   * - Port register spread, ``clk``, at SS
     - 30.6 ps
     - 45.5 ps
   * - Clock slew at TT
     - 51.8 ps
     - 60 ps
   * - Static IR drop, worst rail
     - 2.10 %
     - 2.0 %
   * - Power at TT on the workload (tiles' and SRAMs' own included)
     - 370 mW (macros 355 mW)
     -
   * - Cells of all levels
     - 465,946
     -
   * - Lines, branches covered
     - 99.7 %, 99.3 %
     - 90 %, 90 %
   * - Mutants caught, all and control
     - 93.3 %, 90.0 %
     - 85 %, 70 %
   * - DRC markers beyond a stock block's
     - 0 (283,692 of stock rules)
     - 0
   * - LVS shorts, opens
     - 0, 0 of 47,223 nets
     - 0

The crossings, equivalence, gate-level simulation, clocks, timing corners,
SDC, exceptions and routing checks passed. The tiles are timed by their
Liberty views here, so paths inside them are not in these slacks (Project
Checks, Flat Timing). The drop was computed with ideal supplies on the 58
M9 straps of each rail, not on bumps.
