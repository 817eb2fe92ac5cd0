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

4. Not Run
==========

Flat timing on these layouts waits for their sign-off outputs. The routed
repair was not tried on the tile, which meets its targets without it.
