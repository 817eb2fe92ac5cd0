.. ============================================================================
.. tile_layout.rst : tile runs from placement to GDS and views
.. ============================================================================

======================
Tile: Placement to GDS
======================

The tile was taken from its placement (about 29,700 cells, WNS +24 ps at SS)
through the clock tree, global and detailed routing, fill and the final report
to GDS, and its abstract and its SS, TT and FF timing views were written from
the routed database. Runs tile_layout_01 to tile_layout_05 in ``runs.csv`` belong here.

1. Pins on M5
=============

Mirrored copies (MY and R180) put half of the tile's M3 pins half an M3 pitch
off the top's tracks. No die width puts both the M3 and the M5 tracks of a
mirrored copy on the top's tracks at once, since the two layers' track
offsets (9 and 12 nm) differ by an odd number of 3 nm steps. Every pin is now
on M5, two tracks (0.096 um) apart, and the die width stays 0.024 um past a
multiple of the M5 pitch. The pins take 47 um of the 69 um edge.

2. Global route
===============

The first tree (tile_layout_01) met setup and hold, but global route left 11,002
tracks over the adjusted capacity on 9,380 gcell edges, all on M3 and M5, with
every edge still holding free tracks.

::

   M2   108829   50505   46.41%
   M3   212235  171492   80.80%
   M4   184526   87475   47.41%
   M5   155372  129970   83.65%

The tile is 1:1.5 with its long side vertical and has two routing layers
each way, so its vertical demand is 2.2 times the horizontal one while M2 and
M4 stay half empty. The adjustment of 0.30 on M3 and M5 kept back more than
the detailed router needs: the router's own check found the worst spot at
116% of what it fills with ease, and 19 tracks over 115% in all. M3 and M5
now keep back 0.10, M4 0.20 and M2, which carries the cells' pin access,
0.45.

A lower placement density (0.62 in place of 0.66, tile_layout_02) was tried first,
because the placement picture showed empty holes in the core. Overflow did
not fall (1,058 tracks), and the run drew 1,400 more buffers, so the density
went back to 0.66.

The repair after global route also broke hold. Its last setup steps move
clock tree cells, which undid the hold of 1,243 scan paths (worst -35 ps) and
took 2,064 hold buffers. These steps are left out after global route
(``SKIP_LAST_GASP``), and the hold margin of the tile is 6 ps, the amount by
which flat timing at the top read hold worse than the block alone.

3. Scan enable
==============

The flow leaves ``scan_en`` free so that hold repair sees the shift paths, so
it also timed ``scan_en`` at the 909 ps clock. It switches only under the
10 ns shift clock, so in the flow (``FLOW_SCAN_FREE``) its setup now gets an
11-cycle multicycle path. Sign-off does not see the exception, and the
timing views are written from constraints without it (tile_layout_04).

4. Results
==========

The figures of the last run (tile_layout_05, the same layout as tile_layout_04 with the
constraints read again on the global routes and the extracted wires) are
listed below, slack in ps at the slow (SS) and fast (FF) corners, area in
um2 without taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Stage
     - WNS SS
     - TNS SS
     - Hold SS
     - Hold FF
     - Overflow
     - DRC
     - Area
   * - Tree
     - +17.4
     - 0
     - +10.3
     - +7.5
     - 
     - 
     - 4406
   * - Global route
     - +11.4
     - 0
     - +13.6
     - +8.9
     - 7
     - 
     - 4423
   * - Final
     - +18.7
     - 0
     - +12.5
     - +8.7
     - 
     - 0
     - 4423

Sign-off's slack check (``--only slack,electrical``) on this layout passed
with 26.7 ps of setup and 7.8 ps of hold. Its electrical check left one item
open, ``scan_out[1]`` without a port buffer, which is already listed as
pending.

The stages compare with the first run through global route as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - tile_layout_01
     - tile_layout_05
   * - Global route overflow (tracks)
     - 11,002
     - 7
   * - Buffers after global route
     - 3,270
     - 2,902
   * - Hold at FF after global route (ps)
     - +8.4
     - +8.9
   * - Detailed route violations
     - not run
     - 0

The tree has 280 buffers (BUFx4 to BUFx12f, LVT). On the extracted wires its
latency is 223 to 254 ps at SS (mean 244 ps), 32 ps of skew, and the port
registers lie within 21 ps of the mean. Its insertion delay in the timing
views is 215 ps (SS), 164 ps (TT) and 136 ps (FF). SLVT is 21.6% of the
cells. Placement takes 38 s, and each later stage 5 to 18 s on 8 threads and
about 1 GB.

5. Open
=======

The final report's static drop is 10% of the supply, against 1.0% for the
tile. It assumes the tool's default activity (141 mW for one tile, 89% of it
in logic) and one feed point every 140 um. With every M5 pin fed it is 6.2%.
Sign-off's drop, at the workload's activity, was not run, and neither were
the equivalence of the routed netlist, DRC and LVS.
