.. ============================================================================
.. top_added_cells.rst : cells the layout adds to both levels, by class
.. ============================================================================

=====================================
Top and Tile: Cells Added by Layout
=====================================

The top's own logic grows from 23,314 cells at synthesis (synth_03, with the
16 tiles and 8 SRAMs besides) to 42,123 in the routed layout of
top_layout_20, which is 81% more. The layout added 20,506 cells and removed
1,697 of the synthesized ones. This record breaks both figures down by class
and by stage, traces the classes that are out of proportion to their cause,
and proposes a fix for each. The flow and the RTL were not changed.

1. Method
=========

``scripts/added_cells.py`` reads the synthesized netlist and a layout DEF,
with the kit's LEF and SS Liberty files for the pin directions. A cell whose
name is missing from the netlist was added. Its class comes from the name
that the layout step gave it (``input``, ``output``, ``rebuffer``,
``load_slew``, ``wire``, ``hold``, ``clkbuf``, ``remap`` and the hooks' own
names), and a cell on the nets of ``clk`` or ``pclk`` is a clock tree cell.
Each repeater and hold cell is traced through the added buffers and
inverters, and through plain logic where those end on it, to the registers,
macro pins or ports at both ends, whose names give its group. Taps, end
caps, fillers and decaps are counted apart and left out. The script stops
with an error, and prints no table, on a missing or unreadable file, a DEF of
another design, a master without a view, a missing clock port or a layout
in which fewer than half of the synthesized cells are found.

The stage DEFs were written from the databases of the same build (2_floorplan
to 5_2_route) with ``read_db`` and ``write_def`` in a session of the layout
tool, into ``build/added_cells/def/``. The top was counted with the command
below, in under a minute and 0.9 GB. The tile takes ``--clocks clk`` and no macro LEFs.

.. code-block:: text

   K=$FLOW_HOME/platforms/asap7 S=build/added_cells/def/curve_intersector
   python3 scripts/added_cells.py \
     --netlist build/flow/curve_intersector/synth/netlist.v \
     --stage floorplan ${S}_2_floorplan.def --stage global_place ${S}_3_3_place_gp.def \
     --stage place_repair ${S}_3_4_place_resized.def --stage placed ${S}_3_place.def \
     --stage tree ${S}_4_cts.def --stage global_route ${S}_5_1_grt.def \
     --stage routed ${S}_5_2_route.def \
     --def build/flow/curve_intersector/results/asap7/curve_intersector/base/6_final.def \
     --lef $K/lef/asap7_tech_1x_201209.lef $K/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
           $K/lef/fakeram7_64x256.lef build/flow/triangle_tile/views/triangle_tile.lef \
     --liberty $K/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib*

The timing figures below were read in sessions of the layout tool on the
same databases, with the FF views, the functional constraints read after the
tree (so that the port budgets follow the mean clock arrival) and propagated
clocks. On 6_final they use ``6_final.spef``, on the earlier stages the
placement or global-route estimate.

2. Added Cells by Class
=======================

The added cells of the signed-off layout are listed below, each under the
stage that first holds it. No tie cell is left. The eight of synthesis, and
the eight that the floorplan's tie repair put in their place, were removed
when the scan outputs were stitched.

.. list-table::
   :header-rows: 1
   :widths: 28 9 11 9 9 9 10 8 7

   * - Class
     - Cells
     - Global place
     - Place repair
     - Placed
     - Tree
     - Global route
     - Routed
     - Share
   * - Input port buffers
     - 793
     - 788
     -
     - 5
     -
     -
     -
     - 3.9%
   * - Output port buffers
     - 201
     - 201
     -
     -
     -
     -
     -
     - 1.0%
   * - Scan output buffers (8 made by the stitch)
     - 6
     - 6
     -
     -
     -
     -
     -
     - 0.0%
   * - Repeaters
     - 10,894
     - 5,688
     - 327
     - 890
     - 1,264
     - 2,725
     -
     - 53.1%
   * - Hold cells
     - 5,944
     -
     -
     - 46
     - 2,514
     - 3,372
     - 12
     - 29.0%
   * - Clock tree (818 ``clk``, 11 ``pclk``, 12 SRAM clock)
     - 841
     -
     -
     -
     - 841
     -
     -
     - 4.1%
   * - Rebuilt logic
     - 1,827
     -
     -
     -
     - 1,021
     - 806
     -
     - 8.9%
   * - All added
     - 20,506
     - 6,683
     - 327
     - 941
     - 5,640
     - 6,903
     - 12
     - 100%

The physical cells, left out above, are 1,278 taps, 14,166 end caps, 31,420
fillers and 106,347 decaps.

The synthesized cells that stayed are listed below by what happened to their
master. The scan swap changes every flop from DFFHQN to SDFH under its own
name and adds no cell, because both have only QN. The two cells of another
function are inverters that became CKINVDCx20.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Synthesized cells
     - Cells
   * - Kept unchanged
     - 6,248
   * - Kept, scan swap
     - 8,883
   * - Kept, Vt only
     - 4,207
   * - Kept, drive changed (726 of them also Vt)
     - 2,277
   * - Kept, other function
     - 2
   * - Removed logic, inverters and ties
     - 929, 760, 8

The rebuilt logic (1,827 cells) took the place of the 929 logic cells and
most of the 760 inverters that were removed, so the two nearly cancel. The
port buffers come to at most one per port bit, and the clock tree has 617 leaves for
8,849 sinks, with a root buffer and leaves of its own behind each of the 104
clock gates. Both are in proportion. The hold cells and three groups of
repeaters are not, and sections 3 to 6 take them in turn.

The stages are listed below with the top's cell count after each. The routed
repair of top_layout_20 added 12 hold cells. The database of top_layout_19,
whose routed repair added 1,091, was replaced by later builds and was not
counted.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - Stage (database)
     - Cells
     - Added here
     - Taken out again
     - Synthesized cells removed
   * - Floorplan (2_floorplan)
     - 23,316
     - 10
     -
     - 8
   * - Global placement (3_3_place_gp)
     - 31,431
     - 8,476
     - 10
     - 359
   * - Placement repair (3_4_place_resized)
     - 31,926
     - 495
     -
     - 359
   * - Placed, after the repair hook (3_place)
     - 32,501
     - 1,707
     - 1,055
     - 436
   * - Clock tree (4_cts)
     - 36,401
     - 6,235
     - 1,395
     - 1,376
   * - Global route (5_1_grt)
     - 42,111
     - 6,903
     - 872
     - 1,697
   * - Detailed route and routed repair (5_2_route, 6_final)
     - 42,123
     - 12
     -
     - 1,697

3. Hold Cells on the Scan Chains
================================

Of the 5,944 hold cells, 4,364 sit in front of SI pins. They come from the
order of the chains, in two ways.

The stitch hook (``flow/common/scan_stitch.tcl``) orders each slice of flops
in 5 um rows, meant as a serpentine, but it sorts by row and then sorts the
result again by x, so the x sort wins and the rows survive only as a
tie-break. Consecutive flops are
therefore stacked in x and spread in y. The hop from one flop to the next
has a median of 0.4 um in x and 8.9 um in y at the top, and of 0.3 um and
21.9 um in the tile. Along the way the chains cross from one clock gate's
branch to another at most hops.

The 8,711 flop-to-flop hops of the top whose SI pin the layout left on the
launch flop's own output, through added cells at most, are listed below by
how their two clocks relate. A hop needs hold cells almost only where the
clocks part at different clock gates (or between a gate and the free clock). There the two
clock paths part well before the flops, often near the root, and the ±5%
derates act on the whole uncommon part, which no common path gives back.

.. list-table::
   :header-rows: 1
   :widths: 40 15 18 12 15

   * - Hop
     - Hops
     - With hold cells
     - Share
     - Cells
   * - Within one leaf buffer
     - 1,645
     - 5
     - 0.3%
     - 5
   * - Same clock gate, other leaf
     - 1,180
     - 26
     - 2%
     - 37
   * - Across clock gates
     - 5,886
     - 2,521
     - 43%
     - 4,304

Second, the cells were placed for estimates that the routed layout does not
bear out. The tree's repair placed 1,581 of them and the repair after global
route 2,781 more, each with the 12 ps margin of ``clock.mk``, and neither
takes out what an earlier stage put in. On the extracted wires the 2,563 SI
endpoints that hold these cells keep a median hold slack of 33 ps at FF, and
2,434 of them more than 20 ps. The worst endpoint at the start of the repair
after global route shows the gap:

.. code-block:: text

   u_result_queue.g_fifo[0].entry_q[62]$_DFF_P_/SI, launch from bank 0's capture_key_q[2][8]
                                      global-route estimate   extracted (6_final)
   capture clock at CLK (late)              385.8 ps             352.9 ps
   hold slack without its 5 cells           -38.0 ps                 -
   hold slack with its 5 cells (89 ps)      +46.1 ps             +75.6 ps

The need was estimated by taking every hold cell out of a copy of each
database and timing the same endpoints again at FF. The cells are counted at
12 ps each (a BUFx2 at FF) and at 17 ps (a BUFx4). On 6_final with the cells
kept, the placement estimate reads these slacks 3.8 ps above the extracted
wires at the median (-5.8 to +12.8 ps from the 10th to the 90th percentile).

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 18 18

   * - SI endpoints, cells taken out
     - Below 0 ps
     - Below 12 ps
     - Cells for 12 ps
     - Cells for 5 ps
   * - 4_cts, placement estimate
     - 285
     - 1,196
     - 1,319 to 1,509
     - 596 to 645
   * - 5_1_grt, global-route estimate
     - 607
     - 1,515
     - 1,976 to 2,360
     - 1,103 to 1,335
   * - 6_final, placement estimate
     - 289
     - 1,209
     - 1,335 to 1,528
     - 615 to 663

Even by the most pessimistic model, the one after global route, the chains as
stitched need about 2,000 to 2,400 cells, and 4,364 stand.

The proposed fix is at the stitch. Sorting each slice by x first and then by
row (``lsort -integer -index 0 [lsort -real -index 1 ...]``) gives the
intended serpentine, and keying each flop by the clock gate that drives it
ahead of its position keeps a chain inside one branch. Both orders were
applied to the chains and flop positions of 6_final, with the results below
for all 8,875 hops.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Order (top)
     - Across gates
     - Median hop
     - 90th percentile
     - Sum of hops
   * - As stitched
     - 5,984
     - 9.3 um
     - 49.1 um
     - 146.7 mm
   * - Serpentine by row
     - 5,031
     - 1.6 um
     - 3.6 um
     - 19.4 mm
   * - By clock gate, then serpentine
     - 210
     - 2.3 um
     - 8.3 um
     - 39.1 mm

At the present rates (0.73 cells a hop across gates and 0.015 within one), the
last order would need about 280 hold cells on the chains instead of 4,364,
so some 4,000 fewer. It would also take about 108 mm of flop-to-flop distance
out of the shift connections, against 1,356 mm of routed signal wire in the
whole top. The stitch runs after global placement and before the tree, where
the clock gate of each flop is the driver of the net on its CLK pin. A lower hold margin at
the tree and after global route (the routed repair already keeps 5 ps on the
extracted wires) would save about another 850 to 1,000 cells on the chains
as they stand, but it would be a second-order change once the order is fixed.

4. Hold Cells on the Job Inputs
===============================

The job intake's registers carry 934 hold cells in front of their D pins,
932 of them on the 290 nets from the job pins (3.2 a net), and without them
288 of the ``u_job_intake.job_q`` endpoints miss hold at FF by up to 38 ps. The port's minimum input delay is 0 from the
register at the mean clock arrival, which the check launches at that
register's early arrival and captures at the job register's late arrival.
The two registers are clocked within 2.3 ps of each other (early arrivals
294.0 and 291.7 ps), but the check gives back no common-path pessimism
across the port (0.0 ps below), so the derates on 300 ps of tree open 42 ps
between them. The path with its four hold cells reads as follows.

.. code-block:: text

    0.0  294.0 v input external delay          (u_block_buffer.fill_data_q[433], early)
   13.3  309.5 v input726/Y (BUFx2_ASAP7_75t_R)
          364.5   data arrival time          (after hold21389 to hold21392)
   36.3  289.8 ^ u_job_intake.u_job_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    1.7  336.2 ^ u_job_intake.job_q[261]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    8.0  344.2   clock uncertainty
    0.0  344.2   clock reconvergence pessimism
    7.0  351.2   library hold time
         13.3   slack (MET)

Without its hold cells the path arrives at about 309.5 ps against 351.2 ps,
about 42 ps short, or three to four cells. The fill inputs have the same
budget but reach their registers over some 140 um of wire from the north
edge, and need 13 cells in all.

The fix is in the port budget. A sending register launches no earlier than
its own clock-to-output, 47 to 49 ps for an SDFH at FF, so a minimum input
delay of 40 ps on ``job_*``, stated for the parent in the Interface and the
Integration Notes, would leave the job inputs with no hold cells, about 930
fewer. The same holds for the tile's inputs (section 7).

5. Repeaters
============

The repeaters are listed below by the group of their net. The span is the
median of the longest distance from a repeater's source to its sinks.

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 10 12 20

   * - Group
     - Cells
     - Source nets
     - Per net
     - Span
     - Main pair
   * - Reduction chain and bank-node links
     - 3,816
     - 1,677
     - 2.3
     - 71 um
     - tile hit outputs into the bank nodes (1,977)
   * - Fill write data
     - 2,988
     - 805
     - 3.7
     - 257 um
     - ``fill_data_q`` to the SRAMs (2,450)
   * - Job and result paths
     - 1,692
     - 501
     - 3.4
     - 342 um
     - job intake to the bank registers (1,078)
   * - Ray constants
     - 1,679
     - 951
     - 1.8
     - 117 um
     - bank registers to the tiles (1,493)
   * - Others
     - 434
     - 146
     - 3.0
     - 298 um
     - scan pins to and from the tiles (391)
   * - Scan enable, resets, fill address and controls, scan shift
     - 285
     - 45
     - 6.3
     -
     -

Where distance decides, a repeater stands about every 65 to 70 um. The fill
write data have 3.7 a net over 257 um, and the 209 ray constants from the job
intake to the four banks' registers have 5.2 a bit over some 340 um. Both
fan one net a bit out to all four banks, so their count follows the
floorplan. The fill registers stand at the spine centre
(x 289 to 350 um), which is as short as that topology allows. The job intake
stands at the west end, so moving the job pins to the centre of an edge
would halve the longest span, at the price of a change to the Interface.

6. Repeaters in the Reduction and on the Ray Constants
======================================================

The tile hit outputs reach their bank node over a median 71 um, yet carry
1,977 repeaters, about two on each of the 1,056 output bits. These are the
setup repair's inverter pairs and buffers on the select nets of the four-way
compare, added mostly at the tree and after global route (995 and 1,184 of
the group's 3,816). The tile gives its output 382 to 397 ps after its clock
pin at SS, and the compare and the record select take most of the rest of
the cycle, as the path below shows.

.. code-block:: text

   382.3  670.1 v u_tile_12/hit_t[26] (triangle_tile)
    14.2 1186.4 v rebuffer9648/Y (INVx6_ASAP7_75t_SL)
   ...     (five more inverters of the select tree)
    22.6 1298.8 ^ rebuffer30302/Y (BUFx12f_ASAP7_75t_SL)
          1307.2   data arrival time  u_hit_reduction.g_bank[3].u_node.node_segment_q[11]$_DFF_P_/D
            39.0   slack (MET)

The latency budget leaves one cycle unused (edge 25 of 26), so the node
could register the four tile results before the compare. That would give
the compare its own cycle, for 16 times 66 flops, and its effect on the cell
count was not estimated.

Each bank register of ``u_ray_broadcast`` drives the same input pin of four
tiles and is fed from the job intake at the west end. The placer pulls the
registers toward that input. The farthest tile pin lies a median 107 to
112 um from the registers of banks 0 to 2 and 165 um from those of bank 3,
whose registers stand between x 386 and 508 um. From the median point of the
four pins it would be 61 to 64 um. Bounding each bank's registers to its own
strip would bring the tile side to about one repeater a net (roughly 700
fewer), and lengthen bank 3's input nets by about 100 um, which gives back
some 300.

7. Tile
=======

The tile grows from 27,669 cells at synthesis (synth_02) to 31,560 in
tile_layout_08, 14% more. The layout added 4,670 cells and removed 779. The
classes are listed below. The 602 rebuilt cells replaced most of the 438
logic cells and 337 inverters that were removed.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Class
     - Cells
     - Stage
   * - Input and output port buffers
     - 359, 66
     - Global placement
   * - Scan output buffers
     - 2
     - Global placement
   * - Repeaters
     - 1,894
     - Placement 1,573, tree 317, global route 4
   * - Hold cells
     - 1,561
     - Tree 1,154, global route 407
   * - Clock tree
     - 186
     - Tree
   * - Rebuilt logic
     - 602
     - Tree

Of the 1,561 hold cells, 873 sit in front of the input registers (the vertex,
tmin, tmax, shear, org and scale registers), whose ports have a minimum input
delay of 0 as at the top. Another 573 sit on the scan chains, on 533 hops,
of which 525 cross from one clock gate's branch to another, and none stays
within a gate. The rest (115) are on internal paths. Of the repeaters, 357
are on SI branches, over a median 71 um, because the chain order stacks flops
in x as at the top. The hops between consecutive flops add up to 107 mm,
against 238 mm of routed wire in the whole tile. Ordered by clock gate and
then by rows, as proposed in section 3, the tile's chains would cross gates
on 64 of 3,666 hops instead of 3,065, and their hops would sum to 11.9 mm.

8. The Chain Order Tried
========================

The chain order of section 3 comes from a fault in the stitch script. Its
serpentine sorted the flops by band and then by x, so the sort by x won.
Sorting by x first and by band last, with the flops of each clock branch
stitched together, was tried on both levels. The hold cells are counted
below on the databases after global route, where a hold cell counts for
the pin at the end of its chain.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - tile_layout_08
     - tile_layout_12
     - top_layout_20
     - top_layout_29
   * - Cells after routing
     - 31,560
     - 30,146
     - 42,123
     - 46,274
   * - Hold cells on scan inputs
     - 573
     - not counted
     - 4,364
     - 391
   * - Hold cells at the tree and after global route
     -
     -
     - 2,514 and 3,372
     - 1,673 and 8,288
   * - Setup at SS, hold at FF (flow, final)
     - +17.7, +5.9
     - +16.5, +7.6
     - +2.9, +5.1
     - -93.8, +5.4

The tile took 1,414 fewer cells and met both slacks. At the top the scan
inputs lost nine tenths of their hold cells, but the repair after global
route then found 1,436 hold misses, down to -111 ps on the capture registers
of the bank nodes behind the tile outputs, and added 8,288 hold cells, 4,209
of them in front of register D pins, and setup missed by 113 ps at global
route and by 94 ps at the end. The tiles' clock insertion in their views
moved by under 16 ps, so that is not the cause, and the cause was not found
in the time given to it. The order was therefore not kept, the committed
flow stitches as before, and the fault stands as a known weakness of the
scan stitch.

9. Not Run
==========

Apart from the chain order of section 8, no fix was tried, so the expected
effects above are estimates. The need
without hold cells comes from estimated parasitics, on one corner (FF), while
the flow's repairs worked at SS and FF together. The other chain orders were
applied to the flop positions of 6_final, and the moves that a placement
after a new stitch would make are not in them. The timing queries and the
removal of the hold cells ran from session scripts in ``build/added_cells/``,
which the project does not keep. The bank register bounds and
the node register stage were not estimated beyond the distances given. The
counts were read from the builds of top_layout_20 and tile_layout_08 as they
stood, and top_layout_19 could not be counted. The planted faults of the
script (a missing DEF, the tile's DEF against the top's netlist, a master
without a view, a missing clock port and a netlist with renamed instances)
each stopped it with an error and exit code 2.
