.. ============================================================================
.. release_1_1.rst : layout recovery of cells, and the top_layout_29 miss
.. ============================================================================

=====================================================
Release 1.1: Cells Taken Out of the Layout
=====================================================

Release 1.1 changes only the layout of both levels. The RTL, the function,
the outlines, the constraints' budgets and the testbench are those of release
1.0. The record of the cells that layout adds (Top and Tile: Cells Added by
Layout) named three sources of cells that the function does not need: hold
cells in front of scan inputs, repeaters on the ray constants, and hold
margins that no later stage takes back. This record first gives the cause of
the miss of top_layout_29, then each change with the runs that judged it,
and then the figures before and after.

1. The Cause of the top_layout_29 Miss
======================================

top_layout_29 was built from a chain order that was never committed in full,
so it was not rebuilt as it stood. The same signature was reproduced twice
with the committed chain order (chains by clock branch, tile_layout_13):
top_layout_30, whose outline was still computed from the smaller tile, and
top_layout_32, whose outline is that of release 1.0. Both took hold cells on
the bank nodes' capture registers, which take the tile outputs with no logic
between (1,300 of them in top_layout_32), and top_layout_30 also missed setup
by 95.7 ps at global route.

The worst hold path of the tile outputs, timed at FF on the global routes
with every hold cell taken out of a copy of the database, is compared below
term by term with the same path of top_layout_20, the layout of release 1.0.
All times are arrivals from the clock port, in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``u_tile_3/hit_v[5]`` to bank 0 ``capture_v_q[3][5]``
     - top_layout_20
     - top_layout_30
     - top_layout_32
   * - Tree buffers to the tile's clock pin
     - 5
     - 4
     - 6
   * - Tile clock pin, early
     - 202.1
     - 150.0
     - 203.1
   * - Tile view, clock to ``hit_v[5]`` (FF)
     - 180.8
     - 172.1
     - 165.3
   * - Tree buffers to the capture register, before and after its gate
     - 9 and 3
     - 8 and 2
     - 9 and 2
   * - Capture register clock, late
     - 344.0
     - 328.4
     - 407.5
   * - Capture less tile pin
     - 141.9
     - 178.4
     - 204.4
   * - Hold slack without hold cells
     - +50.9
     - about -10
     - -31.0

The tile's insertion delay in its views moved by under 6 ps between the
tiles of release 1.0 and 1.1, and its clock-to-output arcs by under 16 ps.
The move of 37 to 63 ps is in the top's clock tree, between the tile's
clock pin and the bank node's gated capture registers. The tree builder
hangs each tile clock pin on a tree level that it picks from the insertion
delay of the tile's view and the register tree as a whole. In top_layout_30
the narrower spine moved the tile pins one level up (u_tile_2's late arrival
at SS fell from 344.9 to 273.8 ps), and in top_layout_32 the tile pin stayed
where it was while the capture gate hung from a slower branch, 63 ps later.
Neither arrival is tied to the other, so hold at the bank nodes moved with
each placement. On the global routes
without hold cells, 112 of the tile-output endpoints of top_layout_32 fell
under 0 ps and 184 under 12 ps, against 2 and 14 in top_layout_20.

.. code-block:: text

   top_layout_32, FF, global routes, hold cells taken out
     203.1 ^ u_tile_3/clk (triangle_tile)
     368.4 v u_tile_3/hit_v[5] (triangle_tile)
     349.6 ^ u_hit_reduction.g_bank[0].u_node.u_capture_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     407.5 ^ u_hit_reduction.g_bank[0].u_node.capture_v_q[3][5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -31.0   slack (VIOLATED)

The setup miss of top_layout_30 had a second cause of its own. Its outline
was computed from the routed tile's cell area, which the new chains had
made smaller, and the spine shrank from 64.53 to 59.40 um. The bank node's
logic spread out, so the tile output ``hit_t[15]`` of ``u_tile_2`` drove
28.9 fF against 7.7 fF in top_layout_20, and its path to the node register
took 1,150 ps against 972 ps.

The fix is at the tree. After the tree is built, each tile's clock pin is
set against the mean arrival of the registers that launch its ray inputs and
capture its hit outputs, by the insertion delay of its slow view, and a pin
more than 8 ps off is fed by a buffer of its own from the node that brings
it nearest (Specification, Clocks). In top_layout_37 the tile-output
endpoints under 0 ps without hold cells fell to none and those under 12 ps
to 18, and the hold cells on the tile outputs to 142. The outline now counts
the tiles at release 1.0's area, so the spine stays 64.53 um.

2. Changes and the Runs that Judged Them
========================================

Each change was judged at global route of the top, with the tile it needs.
The runs are listed below. Cells are the top's own, after global route and,
where the run went on, after routing.

.. list-table::
   :header-rows: 1
   :widths: 14 38 12 12 12 12

   * - Run
     - Change
     - Setup SS at global route
     - Overflow
     - Cells, global route / routed
     - Kept
   * - top_layout_20
     - Release 1.0
     - -29.5
     - 89 / 74
     - 42,111 / 42,123
     - (1.0)
   * - top_layout_31
     - Commit 75af10a rebuilt (chains by band, not by branch; outline from
       its tile)
     - -7.5
     -
     - 44,327 / -
     - no
   * - top_layout_30
     - Chains by clock branch, outline from the new tile
     - -95.7
     -
     - 40,220 / 40,388
     - no
   * - top_layout_32
     - Chains by clock branch, outline of 1.0
     - +1.8
     - 10
     - 39,240 / 39,272
     - yes
   * - top_layout_33
     - Bank registers held to their strip by a region
     - -60.9
     -
     - 39,464 / 39,499
     - no
   * - top_layout_34
     - Region and tile clock pins set by their banks
     - -137.0
     - 2,029
     - 41,261 / -
     - no
   * - top_layout_35
     - Tile clock pins, hold margins 12 ps on the tree and 9 ps after
       global route
     - -16.3
     - 14
     - 38,212 / -
     - yes
   * - top_layout_36
     - As top_layout_35, 5 ps on the tree
     - -14.3
     - 16
     - 39,616 / 39,618
     - yes
   * - top_layout_37
     - Hold buffers in hold repair only
     - -23.6
     - 18
     - 38,179 / 38,265
     - yes
   * - top_layout_38
     - Tile clock pins 25 ps ahead of their banks
     - -27.2
     - 15
     - 37,980 / 38,066
     - no
   * - top_layout_39
     - Each moved clock pin's buffer beside its tree node
     - -34.9
     - 10 / 10
     - 37,978 / 38,005
     - yes

**Chains.** The chains are stitched clock branch by clock branch, each branch
a serpentine of 5 um bands (Specification, Scan). The hold cells in front of
scan inputs fell from 4,364 to about 200 at the top and from 573 to 18 in the
tile.

**Bank registers.** An inclusive region per bank held the 210 registers of
the ray broadcast and their clock gate in the 42 um strip between the bank's
SRAMs. The repeaters on the ray constants fell from 1,542 to 1,380, but the
region packed the registers and their fan-out where the vertex wires rise to
the tiles: global route overflowed by 2,029 tracks (tightest gcell at
x = 254 um, the east edge of bank 1's strip, at 142% of what detailed route
fills), and setup at global route missed by 60.9 ps in the west end, where
the placement had moved. Judged by the repeater count and the slack at
global route, as planned, it was not kept.

**Hold margins.** The gaps between each stage's wire estimate and the
extracted wires (Specification, Hold Repair) set 5 ps on the tree and 9 ps
after global route, in place of 12 ps at both.

**Hold buffers.** Freed for every layout step (tile_layout_14), the kit's
hold buffers became port buffers and repeaters, too weak for either, and the
tile came out 48 cells smaller only. Freed for hold repair alone
(tile_layout_15, top_layout_37), they took 229 cells out of the tile and
1,353 out of the top.

**Tile constant budget.** The derivation from top_layout_37 leaves 2.9 ps at
the worst tile and -17 ps for the mean less the spread, under a margin of
5 ps, so the minimum input delay of the constant group stays 0
(Specification, Tile Ports).

**Buffers of the moved clock pins.** In top_layout_37 the buffers that feed
the moved tile and SRAM clock pins stood beside the pins, so tree nodes as
high as the third level carried up to 150 um of wire to them, and every
register below such a node came later. Sign-off's clock check found the
result queue's registers 62 ps after the mean of the port registers at SS
(385 of 951 over the 45.45 ps allowed), and one job input missed hold by
0.16 ps. With each buffer beside its node's driver (top_layout_39) the port
registers lie within -19.0 and +26.6 ps of their mean on the extracted
wires, and sign-off's slack and clock checks pass.

.. code-block:: text

   top_layout_37  fail port_skew/func/SS/clk: 0.061941 ns (at most 0.04545),
                  u_result_queue.res_data[109]$_DFFE_PP_/CLK at 0.5674, mean 0.5055
   top_layout_39  Port registers: 940 at job_* fill_* res_*, mean arrival 495.8 ps,
                  spread -19.0 / +26.6 ps

**Tile clock lead.** A 25 ps lead of the tile registers ahead of their
banks' registers at SS, which release 1.0 had by chance, took 199 cells out
at global route and left 4.0 ps of hold at FF after routing, under the 5 ps
that the routed repair keeps. It was not kept.

3. Before and After
===================

The figures of both releases are listed below. Release 1.0 is make_signoff_03
(layouts top_layout_20 and tile_layout_08); release 1.1 is the layout of
top_layout_40 and tile_layout_15, with the sign-off figures of
make_signoff_06 (section 6). The cell classes come from
``scripts/added_cells.py`` on the closed top.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Tile cells after routing
     - 31,560
     - 30,010
   * - Top's own cells after routing
     - 42,123
     - 35,954
   * - Tile hold cells: scan inputs, ports, all
     - 573, 873, 1,561
     - 17, 441, 789
   * - Top hold cells: scan inputs, job and fill inputs, all
     - 4,364, 947, 5,944
     - 123, 705, 1,608
   * - Top hold cells on the bank nodes' registers (D)
     - 420
     - 529
   * - Tile repeaters (on scan branches)
     - 1,894 (357)
     - 1,128 (94)
   * - Top repeaters: reduction links, fill write data, job and result
       paths, ray constants, all
     - 3,816, 2,988, 1,692, 1,679, 10,894
     - 3,017, 2,080, 1,550, 1,518, 8,854
   * - Tile routed wire
     - 238.6 mm
     - 137.3 mm
   * - Global route overflow of the top, first and repaired
     - 89 and 74 tracks
     - 880 and 696 tracks (missed)
   * - Leakage at SS, recovered tile, top's own, block
     - 615.2, 429.7, 11,304 uW
     - 554.0, 414.3, 10,309 uW
   * - Workload power at TT, recovered tile and top
     - 18.36, 363.0 mW
     - 16.38, 330.5 mW
   * - Setup and hold slack, recovered tile
     - +10.5, +7.0 ps
     - +9.9, +5.3 ps
   * - Setup and hold slack, recovered top
     - +4.5, +4.2 ps
     - +6.0, +2.7 ps
   * - Flat setup at SS and hold at FF, recovered
     - +4.3, +4.1 ps
     - +9.3, +2.7 ps
   * - Static IR drop of the top, VSS, closed and recovered
     - 1.92% (recovered)
     - 1.30%, 1.27%

The job and fill inputs keep a minimum input delay of 0 from the
Specification, and the registers that capture them are clocked up to 45 ps
after the register at the mean arrival from which that budget counts, with
no common path across the port, so 705 cells remain there. Of the 529 on
the bank nodes' registers, 269 sit on the tile outputs alone, 132 on paths
that join a tile output with a node register, and 128 between node
registers, which hang from two clock gates' branches. The recovery's flat
stage took back no move on this layout.

The layout picture of the recovered top (top_layout_39 after recovery,
written by ``make pictures-recovered``) is
``doc/images/curve_intersector_recovered.png``, and the congestion map of
its global route ``doc/images/curve_intersector_congestion_1_1.png``. The
pictures of the closed tile and top (``*_routed.png``) are those of
tile_layout_15 and top_layout_39.

4. Not Checked or Failed
========================

- The top's own cells (38,005) miss release 1.1's target of 37,500, so the
  top's goal stands open in ``signoff/pending`` and the release is not
  signed off. The repeaters of the floorplan's long nets and the setup
  repair after global route (2,370 repeaters, 686 rebuilt cells in
  top_layout_37) are the
  rest, and were not attacked further.
- top_layout_29 itself was not rebuilt, because its chain order was never
  committed in full. Its signature was reproduced in top_layout_30 and
  top_layout_32.
- The gaps behind the hold margins come from two builds. The tile's margins
  were not derived anew.
- Each run was built once; how far two placements of the same inputs differ
  was not measured, and the cell counts of the runs that were not kept
  differ from the kept ones by about as much as runs differed from each
  other (hold cells on the fill inputs ranged from 13 to 1,674).

5. The First Release Run
========================

``make signoff RECOVERY_SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit 85d8cce beside the locked limits (run make_signoff_04, about 2 h 28
min). The clone was made at f9fd6e1 and fast-forwarded to 85d8cce while the
layouts were still being built; the two commits differ only in the recovered
top's row of ``runs/signoff.csv``, the text of ``signoff/pending`` and the
Specification.

.. code-block:: text

   PASS signoff-tile
   SIGNOFF PASS triangle_tile: 28 passed
   FAIL signoff-top
   SIGNOFF FAIL curve_intersector (not signed off): 28 passed; failed: ir; open: goals
           fail drop/VSS: 2.0117 % (at most 2), 14.1 mV at clkbuf_11_7__f_clk (107.244, 160.92)
   PASS signoff-tile-recovered
   SIGNOFF PASS triangle_tile_recovered: 29 passed
   FAIL signoff-top-recovered
   SIGNOFF FAIL curve_intersector_recovered (not signed off): 30 passed; failed: goals
           fail placed_cells: 38005 (at most 37500)
   PASS project-checks

All 19 own checks and their planted faults passed; flat timing gave
+2.4 ps of setup at SS and +1.7 ps of hold at FF. The record check passed
at every level. The IR hot spot of the closed top lies at a tree buffer just
north of bank 0's high SRAM, in the thin rows between the SRAM and the tile
row, and was not traced further; the recovered top, with the same cells in
other Vt flavours, read 1.99%. Release 1.1 is therefore not signed off, and
its hand-off views were not built.

6. The Second Build
===================

make_signoff_04 left two misses at the top: the closed top's static drop on
VSS (2.0117% against 2.0%) and the top's own cells (38,005 against 37,500).
Both were traced and fixed in the layout, and the top was built again from
placement (top_layout_40). The tile was not rebuilt.

**IR drop.** The hot spot lay on the first row above bank 0's high SRAM:
its VSS rail read 13.1 to 14.1 mV from x = 100 to 111 um, and the next
VSS rail up read 2.1 mV. The core's M5 straps stop at the SRAM grid's
halo, 1 um from the SRAM, and pdngen trimmed them to 161.437 um, above the
first rail at 160.92 um. That rail, and the VDD rail at 112.05 um below
every SRAM, had no via across the SRAM's width, and were fed from 43 um
apart. A query of the grid before and after:

.. code-block:: text

   halo 1.0  bank 0 high  VSS rail y 160.920  vias in span 0
   halo 1.0  bank 0 high  VDD rail y 112.050  vias in span 0
   halo 0.5  bank 0 high  VSS rail y 160.920  vias in span 9
   halo 0.5  bank 0 high  VDD rail y 112.050  vias in span 9

With the SRAM grid's halo at 0.5 um above and below, sign-off's drop of
the closed top reads 1.25% on VDD and 1.30% on VSS (1.75% and 2.01%
before, run make_signoff_05), and the worst VSS drop now lies at the tiles'
pins (9.1 mV at u_tile_9). The longer straps raised global route's overflow from 24 to 880
tracks on the same placement, at the SRAMs' pin edges, and the repaired
figure of the build is 696 tracks; detailed routing still ends with no
violation. Cutting the rows 1.2 um above and below every macro instead
(top_layout_41) kept the overflow at 26 tracks, but that placement's hold
repair after global route took 2,958 hold buffers, 1,249 of them on the
fill data registers, and the top came to 39,222 cells at global route. The
longer straps were kept, and the overflow target is missed. The grid
change adds only the strap ends and one via stack at each of those rails
per strap, three or four per SRAM side, and how they move the global
router's overflow to the pin edges was not found.

**Cells.** The repair after global route kept the tree's setup margin of
20 ps, though the global routes read internal paths 9.9 ps worse than the
extracted wires at the median (Specification, Setup Repair). It inserted
2,314 buffers and removed 804 on top_layout_39, and its hold repair then
took about 1,600 hold buffers. With no margin at that stage, the same tree
ended at 37,584 cells (grt_margin_0) and top_layout_40 at 35,954.

**Recovery.** The top's recovery of top_layout_40 first stopped on a tile
output into bank 2's node that fell to 2.74 ps at SS with no moved cell on
its path or its nets. A moved cell that drives another input of a cell on
the path sets that cell's output slew, so the rounds now undo those moves
at setup endpoints where none lies on the path (Specification, Vt
Recovery).

**Recovery band.** The first release run of this build (make_signoff_05,
commit c9ff8fb) signed off the closed tile, the closed top and the
recovered tile, and failed the recovered top's setup at SS by 0.24 ps:

.. code-block:: text

   fail setup/func/SS: -0.000244 ns (at least 0), u_tile_14/hit_t[1] to
        u_hit_reduction.g_bank[3].u_node.node_key_q[22]$_DFF_P_/D

The closed top had 59.6 ps on that path, and the recovery took it to
6.2 ps on the layout's extracted wires, its band being 6 ps. Sign-off
extracts the wires itself. On its wires the clock reached u_tile_14's pin
6.7 ps later (274.5 against 267.8 ps, most of it at the trunk buffer
clkbuf_1_0_0_clk) and the capture register only 0.4 ps later. Over the 699
endpoints within 30 ps of failing, sign-off read setup from 2.8 ps above
(median) to 6.4 ps below the layout's extraction, against the 3.1 ps that
release 1.0 had measured. The top's recovery now keeps a band of 10 ps; the
tile and the flat rounds keep 6 ps. The run was stopped, and make signoff
ran again from a fresh clone (make_signoff_06).

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 10 12 10

   * - Run
     - Change
     - Setup SS, hold FF after routing
     - Overflow
     - Cells
     - Kept
   * - top_layout_39
     - Release 1.1 as built at 85d8cce
     - +2.6, +5.2
     - 10
     - 38,005
     - (1.1)
   * - grt_margin_0
     - top_layout_39's tree, no setup margin after global route
     - +2.8, +5.0
     - 10
     - 37,584
     - yes
   * - grt_margin_10
     - The same with 10 ps
     - +2.8, +5.1
     - 8
     - 37,797
     - no
   * - top_layout_40
     - No setup margin after global route, SRAM grid halo 0.5 um
     - +3.0, +5.7
     - 696
     - 35,954
     - yes
   * - top_layout_41
     - Rows cut 1.2 um from every macro, grid of release 1.1
     - -52.7 at global route
     - 26
     - 39,222
     - no
   * - hold_floor_20
     - top_layout_41's tree, hold repair with a 20 ps setup floor
     - -47.7 at global route
     -
     - 39,331
     - no

7. The Release Run
==================

``make signoff RECOVERY_SIGNOFF_FLAGS=--release`` ran in a fresh clone beside
the locked limits (run make_signoff_06, 2 h 16 min). The clone was made at
170a7e7 and fast-forwarded to b832655 while the recovered tile was being
judged; the commits between change only the run records, the records of
``runs/signoff.csv`` written by ``--record`` in the same clone, and the
documents.

.. code-block:: text

   PASS signoff-tile
   SIGNOFF PASS triangle_tile: 28 passed
   PASS signoff-top
   SIGNOFF PASS curve_intersector: 30 passed
           drop/VDD 1.2494 %, drop/VSS 1.2984 % (at most 2)
   PASS signoff-tile-recovered
   SIGNOFF PASS triangle_tile_recovered: 29 passed
   PASS signoff-top-recovered
   SIGNOFF PASS curve_intersector_recovered: 31 passed
           setup/func/SS 0.006026 ns, hold/func/FF 0.002653 ns
   PASS project-checks

All 19 own checks and their planted faults passed; flat timing gave
+9.3 ps of setup at SS and +2.7 ps of hold at FF in functional mode. The
recovered top draws 330.5 mW on the workload at TT. ``make handoff
HANDOFF_VARIANT=recovered`` then built the hand-off views in the same tree
and read them back (Integration Notes). Release 1.1 is declared at
b832655. Not met: the global-route overflow of 74 tracks (696), with its
cause inside the router not found (section 6).
