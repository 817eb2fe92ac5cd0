.. ============================================================================
.. top_routing.rst : top global route, SRAM columns and the first GDS
.. ============================================================================

===================
Top: Routing to GDS
===================

The top was routed with the tile's routed views (runs top_layout_04 to top_layout_11 in
``runs.csv``). Global route first failed outright, then overflowed after its
own repair, and the SRAM columns kept a few tracks of overflow at their pin
edges. The last run reached GDS with no detailed-route violation.

1. The centre channel
=====================

Global route of top_layout_04 stopped with GRT-0232 at 28,483 tracks of overflow.

::

   [WARNING GRT-1285] 1769 nets must cross the edge of the area from
   (307.2, 169.3) to (318.1, 194.4) um, but at these settings the router
   counts 1476 tracks across it. Macros there: u_tile_6, u_tile_8.

The area is the 10 um channel between the two centre columns of the north
row, under the fill pins. It held 3,873 cells: 490 input buffers of the fill
port, 470 cells of the fill buffer, 1,161 hold buffers and 770 repeaters.
Soft placement blockages now cover every channel between tile columns, so
the top's logic stays in the spine and repair may still put repeaters in
the channels. The first route overflowed by 377 tracks (top_layout_05).

2. Buffers against neighbours
=============================

The repair after that route then added 33,142 buffers in 27,103 nets and
left 7,279 tracks over:

::

   [INFO RSZ-0037] Found 15099 long wires.
   [INFO RSZ-9972] Found 21101 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 33142 buffers in 27103 nets.

No limit of the constraints asks for these edges; the layout tool buffers
nets over hardened blocks against switching neighbours of its own accord.
That setting is now off at both levels, ahead of global placement (the
tool's notes in ``tools/``). The same repair then added 68 buffers, and the
top came down from 74,996 to 43,316 cells after global route (top_layout_06).

3. SRAM columns
===============

The remaining overflow lies at the pin edges of the SRAMs, where every M4
track ends on a pin, and in the 9 um between an SRAM and the tile row above
it, where the vertex wires turn to the tile pins over the SRAM. The figures
are tracks over the adjusted capacity after the repairs, all on gcell edges
that still had free tracks.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Run
     - Change
     - Overflow
     - At SRAM columns
   * - top_layout_06
     - Buffers against neighbours off
     - 48
     - most
   * - top_layout_07
     - Constraints read again after global route, M4 kept in full 3 um
       about each pin edge
     - 75
     - most
   * - top_layout_08
     - The same strip 12 um wide, with M2 at 0.3
     - 1,938
     - most
   * - top_layout_09
     - Strips removed
     - 75
     - most
   * - top_layout_10
     - M2 keeps back 0.35 instead of 0.45
     - 41
     - most
   * - top_layout_11
     - Hold margin 12 ps, setup margin 20 ps
     - 25
     - most

The region adjustment takes capacity away on top of the layer's share, so
it cut the capacity it was meant to restore (top_layout_07, top_layout_08), and it was
removed. At the top's cell density M2 needs less kept back than in the tile,
and 0.35 halved the overflow. The router's own check calls the last route
routable (worst spot at 121% of what it fills with ease), and detailed route
closed with no violation in 43 s. Zero overflow at the SRAM columns was not
reached. The congestion picture is ``build/flow/curve_intersector/congestion.png``.

4. Results
==========

The figures of the last run (top_layout_11) are listed below, slack in ps at the
slow (SS) and fast (FF) corners, area in um2 of the top's own cells without
taps and fill.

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
     - +20.6
     - 0
     - +16.4
     - +11.7
     - 
     - 
     - 5810
   * - Global route
     - -2.5
     - -2.5
     - +17.0
     - +12.0
     - 25
     - 
     - 6320
   * - Final
     - +7.6
     - 0
     - +1.3
     - -9.5
     - 
     - 0
     - 6320

On the extracted wires the constraints are read again, and the register at
the mean clock arrival moves. Nine fill inputs then miss hold at FF by up to
9.5 ps (TNS -30 ps): the fill registers sit behind their clock gate and
arrive 39 ps after the new reference. One hold buffer on each, as an ECO,
would mend them; that was not done. In top_layout_10, with margins of 5 and 0 ps,
the final missed setup by 17.4 ps (tile outputs into bank 2's node) and hold
by 5.3 ps.

The stages took 49 s (placement), 20 s (tree), 22 s (global route), 43 s
(detailed route, 2.5 GB at most), 10 s (final) and 16 s (stream) on 8
threads. The final report's static drop is 1.8% on VDD and 1.9% on VSS with
the tool's default activity. Sign-off of the top was not run.
