.. ============================================================================
.. top_spine.rst : spine tracks attacked at their cause, not kept
.. ============================================================================

=====================================
Top: Spine Tracks at Their Cause
=====================================

The signed-off top (top_layout_20) keeps 74 tracks over the global router's
adjusted capacity after repair. The run record Top: Port Hold, Routed Repair
and the Strip (section 4) traced them to two causes: the tile's constant, hit
and control pins stand over the SRAM beside the 42 um strip, so about 290
wires a tile leave the strip through the gaps over and under the SRAMs, and
the fill write data cross the SRAMs on M6 beside their pin edges. This record
covers one change to the floorplan aimed at both causes, its review, and the
runs that judged it at global route. The change reached far less overflow
before repair but more after it, so the signed-off layout stays.

1. The Change
=============

The change has three parts, all in the layout scripts. The RTL, both
outlines, the SRAM orientation and the clock plan stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Part
     - Change
   * - S1
     - Tile pins on every M5 track (0.048 um) in place of every second one,
       in the same group order, with groups 0.5 um apart. The 434 spine
       pins then end 23.9 um from the corner at the channel, against
       46.8 um.
   * - S2
     - Bank strip 58 um in place of 42 um. Each SRAM moves 8 um away from
       its bank's channel, so 24.1 um of each tile's pin edge stands over
       the strip and every spine pin lies above it. The west end narrows
       from 20.0 to 12.0 um and the gap between the SRAMs of neighbouring
       banks from 49.9 to 33.9 um.
   * - S3
     - A repeater for each write-data bit and bank, fixed in the channel over
       the bank's strip, so the net from each fill register runs over a tile
       row, where the tiles leave M6 and M7 free, and each repeater drops
       through its channel to one SRAM pin. The final form feeds the low
       half over the north row and the high half over the south row, 256
       BUFx4 repeaters a channel within 14 um of the spine.

2. Review
=========

The change was reviewed as the Design Review (Method) describes, with the
requirements, the Specification and the run record named above. Three faults
were reported, and each is a row of the Design Review (Review of the Spine
Change).

- S1 puts a pin wire on every M5 track under the tile edge, against about
  nine tracks a gcell after the router's 0.20 adjustment, so every gcell
  under a pin run is over on M5 unless the wires change layer at once.
- S3 in its first form dropped 512 repeater outputs a channel, against
  about 280 vertical tracks there on M5 and M7.
- The alignment of mirrored pins to the top's M5 tracks was said to fail,
  from the top's die width. The condition is on the tile's die width
  (69.336 um, an odd multiple of 0.024 um), which holds, so this row needed
  no fix.

The reviewer's fill-path timing case passed with about 385 ps of setup slack
at SS and 100 ps of hold slack at FF, and the outline, channel and west-end
cases passed.

3. Runs
=======

Each run went through placement, the clock tree and global route with its
repair. The overflow is given twice: as the first global route leaves it,
and after the repair that follows it, which is what the flow keeps. Slack is
the flow's own at global route, in ps.

.. list-table::
   :header-rows: 1
   :widths: 15 39 16 10 10 10

   * - Run
     - Change
     - Overflow, first / repaired
     - Setup SS
     - Hold FF
     - Cells
   * - top_layout_20
     - None (signed off)
     - 89 / 74
     - -29.5
     - -14.1
     - 42,111
   * - top_layout_24
     - S1, S2, S3 with 512 BUFx2 a channel, north row only, 20 um up
     - 401 edges over after repair
     - -116.6
     - +12.1
     - 47,587
   * - top_layout_25
     - S3 split north and south, 256 BUFx4 a channel within 14 um
     - 26 / 223
     - +11.9
     - +8.9
     - 45,216
   * - top_layout_26
     - As 25, with a driver per bit in the centre channel and the repeaters
       of banks 1 and 2 driving those of banks 0 and 3, nets held from repair
     - 115 / 207
     - +1.6
     - -3.8
     - 41,307
   * - top_layout_27
     - As 25, with scan chains stitched band by band
     - 19 / 188
     - +9.9
     - -1.6
     - 42,926
   * - top_layout_28
     - As 27, with each chain grouped by clock branch
     - 49 / 531
     - +5.7
     - +12.1
     - 40,934

The tile was laid out again for each with S1 (tile_layout_09 to 11). Its own
global route and detailed route stayed clean, and its final slack stayed
between +18.6 and +23.7 ps at SS and +6.4 and +6.7 ps at FF. The SLVT
swap of the closed tile then needed its candidates from 80 ps of slack,
since only 314 cells had the 100 ps that the closed flow asks for.

top_layout_25 went on to GDS. Detailed route ended with no violation,
setup at SS was +5.0 ps and hold at FF +7.1 ps, so the change costs the
layout no timing. It was not taken to sign-off, because its overflow is
three times the signed-off layout's.

4. Where the Overflow Went
==========================

The change did what the budget of the Specification (Spine Tracks) asks of
it: the first global route of top_layout_27 left 19 tracks over, against
89. The repair then made it worse than before. The nets on the overflowing
gcell edges after repair are counted below by group, for the signed-off
layout and for top_layout_25 (a net counts once for each edge that it
crosses).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Net group
     - top_layout_20
     - top_layout_25
   * - Edges over
     - 72
     - 361
   * - Fill register to repeater
     - 2
     - 1,469
   * - Write data into an SRAM
     - 149
     - 420
   * - Ray constants
     - 139
     - 1,063
   * - Vertex data
     - 25
     - 331
   * - Hits and tile controls
     - 13
     - 102
   * - Hold cells, clock
     - 45
     - 424
   * - Other nets of the top's logic
     - 590
     - 3,657

Three things crowd the spine after the change.

- The repair buffers the long nets from the fill registers to the repeaters,
  and the only legal places for those buffers lie in the spine and the
  channels, so the nets return to the spine. Holding those nets from the
  repair (top_layout_26) put 512 wires through the gap over the spine
  centre instead, where the fill inputs also come down.
- The write data now enter the strip from the channel and turn toward the
  pin edges inside it, in the same gcells as the vertex data and the tile
  pins.
- The west end of 12 um does not hold the job intake, the result queue and
  the any-hit store, which spill into bank 0's strip.

Fewer hold cells did not help by themselves: top_layout_28 had 3,086 hold
cells against 5,455 in top_layout_27, and ended with more overflow. As the
record of the strip found, single runs decide little at this level of
crowding.

The congestion map of top_layout_25 after repair, drawn over its placement
as the flow draws the signed-off layout's, is
``doc/images/curve_intersector_congestion_spine_change.png``. The
signed-off layout's map is ``doc/images/curve_intersector_congestion.png``.

5. Result
=========

Zero overflow at the SRAM columns was not reached, and the best figure after
repair is still that of the signed-off layout, 74 tracks. The signed-off
layout stays, and the committed flow rebuilds it. The layout scripts of the
change were not kept.

The runs point to what a next attempt needs: places for repeaters outside
the spine on the fill path (cells over the tiles, or a trunk of fixed
repeaters every channel), a west end that keeps its 20 um, which needs the
pin runs shorter still (pins on M3 as well as M5), and a repair that is kept
off the strip's gcells.

6. Not Run
==========

No run of the change went to sign-off, and none was timed flat. The
detailed route of top_layout_24, 26, 27 and 28 was not run.
