.. ============================================================================
.. vt_recovery.rst : Vt recovery of the closed tile and top
.. ============================================================================

=================================
Run vt_recovery: Vt Recovery ECO
=================================

The closed tile of tile_layout_08 and the closed top of top_layout_20 were
recovered toward the product's Vt mix as an ECO on their routed databases
(Specification, Vt Recovery), with a setup band and a hold band of 6 ps each.
The tile went first. Its views were written again from the recovered tile,
and the top was recovered with them. The closed results were left as they
were. The tile's recovered configuration was run whole, and the top's with
``--only logic,timing,project``.

1. Cause and Fix
================

After closure SLVT still held 742.7 of the tile's 940.5 uW of leakage at SS,
and 812.8 of the top's 981.5 uW, so the standby budget was not served. The
closure's swap only brought SLVT under its limit. The recovery tries every
data cell at a higher Vt, largest saving first, and keeps a move while the
setup slack through the cell stays above the band in both modes and corners.
Registers, clock cells and the tile's port cones keep their Vt.

Moving registers as well, largest saving first, was tried on the tile and
not kept: the SLVT registers went first and used the slack that the logic
after them needed, and the tile ended at 642.3 uW against 615.2 uW. The first
version of the rounds also missed moves on paths through registers whose
names hold brackets, because the database escapes them and the timer does
not, and stopped on an endpoint that fell with no move near it. Moves are
now kept by the timer's names.

.. code-block:: text

   recovery: before func_ss  setup     17.7  hold   13.0
   recovery: before func_ff  setup    169.0  hold    5.9
   recovery: 24628 moves over 31560 standard cells
   recovery: after  func_ss  setup      6.0  hold   13.0
   recovery: after  func_ff  setup    169.0  hold    5.9
   recovery: 22476 moves tried, 13753 undone at once, 432 undone in 5 rounds, 8291 cells kept moved, 137 skipped under 6.0 ps, 465 s
   recovery: leakage SS before LVT    170.2  RVT     27.6  SLVT    742.7  total    940.5 uW
   recovery: leakage SS after  LVT    133.9  RVT     39.8  SLVT    441.6  total    615.2 uW

The moves at each level are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Moves
     - Tile
     - Top
   * - Candidate moves (SLVT cells count twice)
     - 24,628
     - 19,934
   * - Cells held (clock cells, registers, port cones)
     - 5,462 (212, 3,670, 1,580)
     - 9,828 (945, 8,883, none)
   * - Tried
     - 22,476
     - 14,846
   * - Undone at once, setup under the band
     - 13,753
     - 6,432
   * - Undone in the rounds
     - 432 in 5 rounds
     - 456 in 5 rounds
   * - Kept
     - 8,291
     - 7,958

2. Vt Mix and Leakage
=====================

The Vt mix of each partition before and after recovery, from the project's
Vt report on the closed and recovered DEFs, is listed below (leakage from
Liberty, in uW).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Partition, flavour
     - Cells before
     - Cells after
     - SS before
     - SS after
     - TT before
     - TT after
   * - Tile LVT
     - 11,533
     - 8,208
     - 170.2
     - 133.9
     - 17.6
     - 13.8
   * - Tile RVT
     - 12,453 (39.5 %)
     - 19,183 (60.8 %)
     - 27.6
     - 39.8
     - 2.0
     - 2.9
   * - Tile SLVT
     - 7,574 (24.0 %)
     - 4,169 (13.2 %)
     - 742.7
     - 441.6
     - 121.8
     - 72.4
   * - Tile total
     - 31,560
     - 31,560
     - 940.5
     - 615.2
     - 141.4
     - 89.1
   * - Top LVT
     - 4,382
     - 3,561
     - 95.2
     - 83.3
     - 9.9
     - 8.6
   * - Top RVT
     - 29,165 (69.2 %)
     - 35,886 (85.2 %)
     - 73.5
     - 88.0
     - 5.3
     - 6.4
   * - Top SLVT
     - 8,576 (20.4 %)
     - 2,676 (6.4 %)
     - 812.8
     - 258.4
     - 134.2
     - 42.6
   * - Top's own logic total
     - 42,123
     - 42,123
     - 981.5
     - 429.7
     - 149.4
     - 57.6
   * - Block: 16 tiles, top, 8 SRAMs
     -
     -
     - 17,060.7
     - 11,304.1
     - 3,443.2
     - 2,514.9

The SRAMs count 128.9 uW each from their single typical view, at SS and TT
alike, which is 1,031.2 uW of the block's figure. ``make vt-tile vt-top
VT_RECOVERED=1`` on the recovered DEFs passed at both levels.

The logic in front of the tile's register groups after recovery, counted by
the recovery, is listed below. A cell in front of two groups counts in both,
and held cells are left out.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Registers
     - LVT
     - RVT
     - SLVT
   * - Shear (``g_shear*``)
     - 855
     - 2,058
     - 4,585
     - 476
   * - Edge functions (``u_edge``)
     - 403
     - 1,799
     - 1,966
     - 553
   * - Depth (``u_depth``)
     - 253
     - 1,343
     - 2,063
     - 1,586
   * - Normalise (``u_normalise``)
     - 217
     - 123
     - 1,473
     - 41
   * - Division (``u_divide``)
     - 501
     - 1,767
     - 2,928
     - 752
   * - Distance (``u_distance``)
     - 170
     - 395
     - 808
     - 154

The multiplier chains keep most of the LVT and SLVT. The depth's three 43 by
12 products and the edge functions' products end in the tile's worst paths
at closure (``u_depth.depth_s9``, ``u_edge.u_sum_*.partial``), runs of
full adders from the digit registers with 18 to 30 ps to spare. On one of
them (into ``u_edge.u_sum_w.partial[26]``, 21.4 ps at closure), the full
adder ``_44780_`` took 22.3 ps more at SS as LVT and 61.7 ps more as RVT, so
such a path has room for no move or one at most. 740 full adders of the
tile are still SLVT.

3. Timing and Power
===================

The slacks before and after recovery are listed below (ps). The recovery's
own timing uses sign-off's constraints in each mode on the closed layout's
extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - Setup, func, SS, recovery
     - +17.7
     - +6.0
     - +2.9
     - +3.8
   * - Hold, func, FF, recovery
     - +5.9
     - +5.9
     - +5.1
     - +5.1
   * - Setup, func, SS, sign-off
     - +23.7
     - +10.5
     - +7.8
     - +4.5
   * - Hold, func, FF, sign-off
     - +7.0
     - +7.0
     - +4.2
     - +4.2
   * - Setup, shift, SS, sign-off
     - +7,739.7
     - +7,739.7
     - +325.8
     - +325.8
   * - Endpoints under 20 ps of setup, recovery
     - 4
     - 681
     - 160
     - 898
   * - Power on the workload at TT, sign-off
     - 18.79 mW
     - 18.36 mW
     - 370.2 mW
     - not run
   * - Leakage on the workload at TT, sign-off
     - 0.0889 mW
     - 0.0605 mW
     - 1.148 mW
     - not run

Hold mostly gains, but 1,364 of the tile's endpoints lost more than 0.05 ps
of hold at FF, by 1.1 ps at most (2.0 ps at the top). On the worst of them
(``u_divide.u_weight_w.partial[4]``) no cell of the path moved, and the net
loads of the register output and a full adder fell from 5.88 to 5.68 fF and
from 1.72 to 1.58 fF as their loads moved to RVT. No endpoint under the hold
band lost hold.

The top's recovery read its setup 0.9 ps better, and sign-off read it
3.3 ps worse, on ``job_data[83]`` into ``u_job_intake.job_q[83]``. The top's
port cones were not held, so its port paths took moves too. The tile's recovered views differ from the closed ones only
in the clock pin's minimum period (891.3 to 903.1 ps), the reset's setup
and the clock-to-output of ``scan_out[2]``, whose register also drives moved
logic.

4. Sign-Off
===========

The tile's recovered configuration, run whole, ended
``SIGNOFF FAIL triangle_tile_recovered (not signed off): 28 passed; failed:
record``. The only failure is that ``runs/signoff.csv`` has no row for the
new configuration, which a run with ``--record`` writes. ``frozen`` passed
with 8,291 cells resized, none added, removed or moved, and no net rerouted.
The leakage goal was added after this run, and the same command, run again
on the byte-identical layout of the repeated chain (section 6), ended with
the same verdict and passed the goal at 0.0605 mW against 0.064 mW.

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 119 s
   PASS  slack        30 of 30 items passed, 319 s
   figures: ... power_mw=18.362 period_ns=0.909 setup_slack_ns=0.010503 hold_slack_ns=0.007 ...
         fail run: runs/signoff.csv has no row for triangle_tile_recovered: run once with --record, and commit it

The top's recovered configuration was run with ``--only
logic,timing,project`` into ``build/signoff/curve_intersector_recovered.part``
in 23 minutes on 4 jobs, and the whole top run (layout and decks, with power,
drop, DRC and LVS) was not run here. Every check of logic and timing passed,
with setup at +4.5 ps (func, SS) and hold at +4.2 ps (func, FF). The verdict
was ``SIGNOFF FAIL curve_intersector_recovered (not signed off): 15 passed;
failed: levels, goals, record``. ``levels`` fails because the tile's
recovered run says FAIL, for want of its record row, and ``record`` fails
for the same reason at the top. ``goals`` fails only because a run without
the bench and the layout measures none of the goals' figures.

.. code-block:: text

   PASS  frozen       24 of 24 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  rtl          6 of 6 items passed, 175 s
   PASS  slack        36 of 36 items passed, 281 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail triangle_tile: build/signoff/triangle_tile_recovered/report.json says FAIL
   figures: synth_cells=23314 period_ns=0.909 setup_slack_ns=0.00454 hold_slack_ns=0.004171 ...

5. Guard Band Figures
=====================

The bands of the Specification (Vt Recovery) rest on the comparison below.
The recovery's timing (sign-off's constraints in both modes, the closed
layout's SPEF, SS and FF) was written endpoint by endpoint for the closed
tile and top, and compared with the endpoint slacks in the closed levels'
sign-off outputs under ``build/signoff`` (the layouts of tile_signoff_06 and
top_signoff_03). The figures are the recovery's slack minus sign-off's, in
ps. The comparison was made with a one-off script that is not in the
project.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check, func
     - 99th percentile
     - Largest
     - Within 30 ps at sign-off
   * - Tile setup, SS (7,436 endpoints)
     - +0.0
     - +3.5
     - -8.3 to -5.8 (12)
   * - Tile hold, FF
     - +2.9
     - +4.8
     - -3.2 to +3.3 (2,638)
   * - Top setup, SS (25,995 endpoints)
     - +2.7
     -
     - -10.7 to +3.1 (201)
   * - Top hold, FF
     - +14.0
     -
     - -11.4 to +7.3 (5,095)

At the top a few endpoints have a different worst path in the two timers,
and their differences run to over a nanosecond, so no largest figure is
given there.

6. Run Times
============

The run times of the runs reported here are listed below. The tile's
sign-off ran with 4 jobs, and the top's recovery with 2 threads beside it.
``make recover-top`` later ran the whole chain again from the closed
databases, tile, views and top, in 11 min 41 s on 8 threads, and wrote the
same DEFs, views and moves byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Tile
     - Top
   * - Recovery session
     - 7 min 53 s (1.2 GB)
     - 5 min 20 s (2.0 GB)
   * - Final report and stream
     - 17 s
     - 31 s
   * - Views, three corners
     - 9 s
     -
   * - Sign-off
     - 20 min 28 s, whole (28 min 20 s when repeated)
     - 22 min 53 s, logic, timing and project

7. Not Checked
==============

The whole top sign-off, with power, drop, DRC and LVS on the recovered
layout, was not run, so the top's power and leakage on the workload after
recovery are unmeasured and its leakage goal rests on the Liberty estimate.
Flat timing of the recovered top with its recovered tiles was not run. No
planted fault was run against the recovery's own rounds. They stopped the
run twice on real faults while it was written, a new slew miss and the
endpoint that fell with no move near it. Neither level has a row in
``runs/signoff.csv`` yet, so neither recovered run can say PASS until one
run of each is made with ``--record``.

8. Flat Timing
==============

This recovery was not timed flat when it was written. Flat timing of the
recovered top with its 16 recovered tiles, in run make_signoff_02, missed
setup at SS by 7.6 ps on ``u_tile_3/u_depth.depth_lead[1]`` and by 1.0 ps at
bank 2's node. The cause was the flat check's timer model, not the
recovery, and the recovery now also times its moves flat (run record Vt
Recovery Timed Flat).
