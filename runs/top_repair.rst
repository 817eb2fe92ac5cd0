.. ============================================================================
.. top_repair.rst : fill registers, routed repair and the spine's strips
.. ============================================================================

===========================================
Top: Port Hold, Routed Repair and the Strip
===========================================

Runs top_layout_12 to top_layout_20 in ``runs.csv`` belong here. They took
the top from hold misses at its fill and job inputs to a routed layout that
meets setup and hold at both corners in the flow's own final timing, and
tried three ways to remove the global-route overflow beside the SRAM pin
edges.

1. Fill Registers
=================

In top_layout_11 nine fill inputs missed hold at FF by up to 9.5 ps. The
fill address and data registers sat behind a clock gate and were clocked
39 ps after the register at the mean arrival, from which the port budgets
count. The registers now load on the free clock with an enable (commit
5349915, 478 more cells at synthesis), and the block bench passes unchanged.
In top_layout_12 hold at FF was +0.1 ps.

2. Routed Repair
================

With the tile's views after its Vt swap, top_layout_16 missed hold at FF on
269 endpoints, all job inputs. The job registers at the west end stood 53 ps
after the reference register once the clock wires were extracted, while the
repair after the tree had seen them closer. The first lines of the report:

::

   u_job_intake.job_q[261]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  393.1  386.4   -6.7 (VIOLATED)
   u_job_intake.job_q[175]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  395.2  388.8   -6.4 (VIOLATED)
   ...
   323.9  323.9   clock network delay (propagated)       (input reference)
   377.4  377.4   clock network delay (propagated)       (job_q[261])

A hook after detailed route now extracts the wires, reads the constraints
again so that the port budgets follow the extracted clock, and runs the
routed repair with 5 ps of hold and 2 ps of setup in hand, before fill.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - Setup SS before
     - Hold FF before
     - Setup SS after
     - Hold FF after
     - Hold cells
     - DRC
   * - top_layout_17
     - +4.9
     - -6.0
     - +2.1
     - +5.2
     - 69
     - 0
   * - top_layout_19
     - +8.3
     - -4.1
     - +4.3
     - +6.9
     - 1,091
     - 0

The layout of top_layout_17 was judged whole by the sign-off command as
top_signoff_01. There, nine fill inputs met a remapped gate with no buffer
between (``electrical``), because the flow's repair had folded their port
buffers into logic. In top_layout_18 and top_layout_19 every port meets a
buffer or an inverter, but the flow does not guard against the folding.

3. Overflow Beside the SRAM Pin Edges
=====================================

Every run kept a few tracks over the global router's adjusted capacity in
the gcells beside the SRAM pin edges and just above and below the SRAMs.
Each SRAM has 521 pins on M4 at 48 nm pitch, 12 to a gcell, so the gcells
in front of the pins are full on M4 before any other wire passes. All the
edges had free tracks, and detailed route ended with no violation in every
run. The tries are listed below, with the tracks over after the repair at
global route.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Run
     - Change
     - Overflow
     - Kept
   * - top_layout_12
     - None (strip 20 um, M2 0.35, M4 0.20)
     - 28
     -
   * - top_layout_13
     - M4 keeps back 0.05
     - 35
     - no
   * - top_layout_14
     - M2 0.20, M4 0.10
     - 23
     - no
   * - top_layout_15
     - 100 rounds for the router; it stopped at round 26 of its own accord
     - 28
     - no
   * - top_layout_16
     - Tile views after the Vt swap
     - 304
     -
   * - top_layout_18
     - Strip 42 um, so the tiles' vertex pins stand over it
     - 41
     - yes
   * - top_layout_19
     - Denser M6 straps over the tiles and M7 straps across the die
     - 67
     - yes

The same settings gave 28 and 304 tracks from two placements that differed
only in the tile's timing views, so single runs decide little. In
top_layout_16 the worst gcells lay between the SRAMs' top edges and the north
tile row, where the vertex wires turned toward tile pins that stood over the
SRAM. The 42 um strip removed that, and the overflow that is left lies
beside the pin edges of the R0 SRAMs (``u_ram_high``), most at bank 0.
Zero overflow at the SRAM columns was not reached, and the item stays open.
The last run, top_layout_20 with a held buffer at every input, kept 74
tracks over. Its congestion map, drawn from the router's markers after
repair over the placement, is ``doc/images/curve_intersector_congestion.png``.

4. Causes at the SRAM Corners and Three More Tries
==================================================

The nets of each overflowing gcell edge in top_layout_20 were traced to
their pins. Two groups stand out.

- The tile's pin edge is 45.7 um long from its corner, and only its first
  16 um (the vertex group) stand over the 42 um strip. The ray constants,
  the hit outputs and the controls stand over the SRAM beside the strip, so
  some 290 wires for each tile leave the strip through the 9 um gaps between
  the SRAM and the tile row. The placer had also put the bank's broadcast
  registers and their inverters into the mouths of those gaps.
- The fill write data of every bank share one net a bit. Their repeaters
  sit in the strips, and the wires to the banks further west cross each
  SRAM on M6, the only east-west layer over it, and crowd it beside the pin
  edge, where the M5 and M6 straps leave few tracks.

Three changes were tried on the flow of commit 2a68260. None was kept.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - Run
     - Change
     - Overflow
     - Setup SS
     - Hold FF
   * - top_layout_20
     - None (the signed-off layout)
     - 74
     - +2.9
     - +5.1
   * - top_layout_21
     - Soft blockages over the gaps above and below every SRAM, to global
       route only
     - 25
     - -60.8
     - -19.1
   * - top_layout_22
     - As top_layout_21, with the fill write data held to M6 and M7
     - 96
     - -49.3
     - -15.6
   * - top_layout_23
     - As top_layout_21, to GDS
     - 25
     - -19.5
     - -12.6

Slack is the flow's own, at global route for top_layout_21 and 22 and after
the routed repair for top_layout_23. The blockages took two thirds of the
overflow away, and what is left lies on M6 over the SRAMs of bank 1 beside
their pin edges, on fill nets. The broadcast registers, pushed out of the
gaps, moved away from the tile pins that they drive. Setup at SS then
missed by 19.5 ps and hold at FF by 12.6 ps after the routed repair, so the
change would cost the layout its sign-off. Holding the fill nets to M6 and
M7 made the overflow worse, the detailed route ended its passes with 2,968
violations, and extraction refused the 1,072 shorts that were left. The
paths of top_layout_23 were not kept, because the build of the committed
flow that followed replaced its reports. That build gave top_layout_20 again,
with the same DEF and figures.

The cause points to the tile's pin order and to the route of the fill bus,
which the specification puts over the north tile row. A tile whose pins all stand
over the strip would need a shorter pin edge, or a strip wider than the
banks leave room for (about 101 um against 92). Both are changes to the
architecture and need their own review. The item stays open with its best
signed-off figure, 74 tracks.

5. Not Run
==========

Flat timing and sign-off ran on top_layout_20 only (top_signoff_03 and
make_signoff_01). The routed repair was not tried on the tile, which meets
its targets without it.
