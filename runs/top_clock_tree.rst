.. ============================================================================
.. top_clock_tree.rst : top clock tree, SRAM clocks and scan enable
.. ============================================================================

===============================
Top: Clock Tree and SRAM Clocks
===============================

The top's tree is built from the ``clk`` pin at the centre of the south edge.
The builder put its root at the spine centre and balanced the 16 tile clock
pins against the top's registers with the tile's insertion delay from its
slow view. The SRAM clock pins are taken off the net before the tree and
hung on it afterwards, about 60 ps ahead of the registers that launch the
SRAM inputs. Runs top_layout_01 to top_layout_04 in ``runs.csv`` belong here; the first
three used timing views written from the tile's tree stage.

1. Scan enable through the tiles
================================

The first tree (top_layout_01) missed setup by 314 ps, all on ``scan_en`` into the
tile pins.

::

   300.0  778.6 ^ input external delay
   ...    1091.6 ^ u_tile_14/scan_en (triangle_tile)
   -323.7  777.1   library setup time
           -314.5  slack (VIOLATED)

The tile's view gives ``scan_en`` a setup of 324 ps, its own distribution to
3,670 flip-flops, and the top spends 300 ps of the cycle outside and 300 ps
on its own tree to the tiles. The flow leaves ``scan_en`` free so that hold
repair sees the shift paths, and so timed it at 909 ps, although it switches
only under the 10 ns shift clock. In the flow it now gets an 11-cycle
multicycle path (and a 10 ns bound into the APB domain, where the crossing's
bound would win). Sign-off reads the constraints without it. Setup after
repair went from -314.5 ps to -12.4 ps (top_layout_02).

2. SRAM clocks
==============

The first attachment took the latest tree node within 150 um that an assumed
15 ps buffer and 0.1 ps/um of wire would leave early enough. The SRAM clock
pin loads 25 fF, so the buffer was slower than assumed, and the leads came
out between -25 and +12 ps. The hook now measures each try, takes the
measured delay for the next, keeps the try nearest the target and adds up to
three buffers where the SRAM is still early. The leads then came out between
40 and 68 ps at SS on the placement, and between 50 and 96 ps (SS) and 25
and 53 ps (FF) on the extracted wires of the final top, where no hold check
at an SRAM input fails.

3. Tile outputs before the tree
===============================

With the routed tile's views, placement read the tile outputs into the bank
nodes 174 ps late: the view counts the tile's own 215 ps of tree into every
arc, and the ideal clock reached the tile pins at the same time as the
registers. Until the tree is built, the tile clock pins now get a latency of
minus the view's insertion delay, which the tree stage takes off again.
Setup after the tree went from -48.2 ps (top_layout_03) to -11.0 ps (top_layout_04).

4. Results
==========

The tree of the last run (top_layout_11) is described below, on the extracted wires
of the final layout at SS.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Register clock pins, mean and latest arrival
     - 540 ps, 574 ps
   * - Registers more than 60 ps early (near the root)
     - 23 of 8,857
   * - Tile clock pins
     - 254 to 292 ps, plus 215 ps inside the tile
   * - Port registers of job, fill and result (940)
     - -30.4 / +28.5 ps about their mean (limit 45)
   * - SRAM lead over their launching registers
     - 50 to 96 ps (SS), 25 to 53 ps (FF)
   * - Trunks with double width and spacing
     - 289 nets
   * - pclk (50 registers)
     - 122 to 125 ps

The builder counts 33 ps of skew in the tree itself. The 23 early registers
and the tile flip-flops, which arrive 35 to 70 ps ahead of the top's mean on
the routed wires, were not looked into further.
