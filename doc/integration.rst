.. ============================================================================
.. integration.rst : hand-off views and notes for chip integration
.. ============================================================================

=======================================
Curve Intersector: Integration Notes
=======================================

1. Deliverables
===============

The block is delivered as the hard macro ``curve_intersector``, which holds
16 hardened ``triangle_tile`` instances (``u_tile_0`` to ``u_tile_15``) and
eight ``fakeram7_64x256`` SRAMs. ``make handoff`` collects or writes every
view that integration takes into ``build/handoff``, from the routed layouts
of both levels and their sign-off runs. The build stops when a source or a
view is missing or empty, when a level's sign-off run did not pass, or when
that run judged another DEF than the one handed off. It ends with a list of
the views and their sizes. ``make handoff-faults`` runs the build and its
checks once on planted faults, each of which must fail.

The views are listed below with the make target that builds each. Files
that an earlier target builds are copied by ``handoff``, and the ones marked
``handoff`` alone are written by it.

.. list-table::
   :header-rows: 1
   :widths: 34 18 14 34

   * - File
     - View
     - Corner, mode
     - Target
   * - ``curve_intersector.gds``
     - Layout, tiles merged
     - 
     - ``gds-top``
   * - ``triangle_tile.gds``
     - Layout
     - 
     - ``gds-tile``
   * - ``curve_intersector.lef``
     - Abstract
     - 
     - ``handoff``
   * - ``triangle_tile.lef``
     - Abstract
     - 
     - ``views-tile``
   * - ``curve_intersector_SS.lib``, ``_FF.lib``
     - Timing model
     - SS, FF
     - ``handoff``
   * - ``triangle_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model
     - SS, TT, FF
     - ``views-tile``
   * - ``curve_intersector.v``
     - Final netlist
     - 
     - ``final-top``
   * - ``triangle_tile.v``
     - Final netlist
     - 
     - ``final-tile``
   * - ``curve_intersector_SS.spef``, ``_FF.spef``
     - Parasitics
     - SS, FF
     - ``signoff-top``
   * - ``triangle_tile_SS.spef``, ``_FF.spef``
     - Parasitics
     - SS, FF
     - ``signoff-tile``
   * - ``curve_intersector.MODE.CORNER.sdc``
     - Constraints
     - SS, FF; func, shift
     - ``handoff``
   * - ``triangle_tile.MODE.CORNER.sdc``
     - Constraints
     - SS, FF; func, shift
     - ``handoff``

The released design is taken from the folders in the make variables below.
By default they name the closed layouts, runs tile_layout_15 and
top_layout_40, signed off in make_signoff_06.
``HANDOFF_VARIANT=recovered`` takes the Vt-recovered layouts, their tile
views and their sign-off runs instead, and each folder can also be given on
its own.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Variable
     - Closed design (default)
     - ``HANDOFF_VARIANT=recovered``
   * - ``HANDOFF_TILE_RESULTS``
     - ``build/flow/triangle_tile/results/asap7/triangle_tile/base``
     - ``.../triangle_tile/recovered``
   * - ``HANDOFF_TOP_RESULTS``
     - ``build/flow/curve_intersector/results/asap7/curve_intersector/base``
     - ``.../curve_intersector/recovered``
   * - ``HANDOFF_TILE_VIEWS``
     - ``build/flow/triangle_tile/views``
     - ``build/flow/triangle_tile/views_recovered``
   * - ``HANDOFF_TILE_SIGNOFF``
     - ``build/signoff/triangle_tile``
     - ``build/signoff/triangle_tile_recovered``
   * - ``HANDOFF_TOP_SIGNOFF``
     - ``build/signoff/curve_intersector``
     - ``build/signoff/curve_intersector_recovered``

The released design is the recovered one. The figures in these notes come
from its views as ``make handoff HANDOFF_VARIANT=recovered`` built and read
them in the tree of run make_signoff_06 (commit b832655, release 1.1),
unless another run is named. Release 1.1 changes only the layout; the
pins, outline and ports stay those of release 1.0.

2. Views
========

2.1 Layout
----------

The top's stream is merged. It defines ``triangle_tile`` once, with the
tile's whole layout, and places it 16 times by reference. The build checks
that the tile cell in the top's stream draws the same geometry as the tile's
own stream, cell by cell. Cells that both streams define (the standard
cells) are merged by name, so their shapes stand twice in the top's stream
with the same geometry. The SRAM cell is placed eight times without layout,
since the kit's ``fakeram7_64x256`` has an abstract only. The chip must
supply the SRAM's layout and views under the same name and footprint.

2.2 Abstracts
-------------

Both abstracts are written from the routed database with every occupied
layer blocked over the whole block (M1 to M9 at the top, M1 to M5 in the
tile), so no wire of the parent may cross the block. The top's
signal pins are on M4 to M7 and its supply pins on M9 (sections 3 and 4).

2.3 Timing Models
-----------------

Each timing model is written in a session of its own, one corner loaded,
from the routed database with extracted parasitics. The constraints lose
their ``set_driving_cell`` lines, which would count the port driver into
every arc, and the layout flow's multicycle paths on ``scan_en`` and
``test_mode``, so that those inputs keep their single-cycle setup. The clock
source latency is 0, so every arc counts from the block's clock pin. The
parent adds its own drivers and its own clock insertion up to that pin.

The layout tool's model leaves out the path exceptions that end at a clock
(``-to``). The top's model is therefore tighter than its constraints on the
paths from ``scan_en`` and ``test_mode`` into the ``pclk`` domain, which the
model's constraints bound at 10 ns. The crossing bounds between ``clk`` and
``pclk`` lie inside the block and take no part in the model.

The build reads every port of the job, fill, result and APB groups in the
top's model. Each input must have a setup and a hold arc and each output a
clock-to-output arc, all to the group's clock and within one period. The
APB inputs that the block never reads (Interface, Registers) may have none.
The slack that the model gives at the port budgets of section 5.3, at the
tables' first point and a 5 fF load, must not fall below -10 ps. The
worst slack of each group from the recovered top's models is listed
below. The hold columns take the worse of the inputs' hold and the
outputs' earliest change.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 12 12 13 13

   * - Group
     - Clock
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Output, SS (ps)
     - Setup, FF (ps)
     - Hold, FF (ps)
     - Output, FF (ps)
   * - Job
     - ``clk``
     - 61.8
     - 28.6
     - 75.9
     - 176.8
     - 14.0
     - 155.8
   * - Fill
     - ``clk``
     - 80.5
     - 36.3
     - 240.7
     - 262.9
     - 14.3
     - 354.9
   * - Result
     - ``clk``
     - 57.4
     - 98.2
     - 83.7
     - 216.3
     - 40.7
     - 225.9
   * - APB
     - ``pclk``
     - 1999.6
     - 40.3
     - 2638.7
     - 2517.5
     - 14.2
     - 2820.0

These slacks check the models' arcs and are no sign-off figures. The top
was signed off with the tile's models, and the flat timing of the top with
all 16 tiles passed on the same layouts (Project Checks, Status).

2.4 Netlists and Parasitics
---------------------------

The netlists are those of the final stage of each level. They hold no fill,
tap or decap cells, and the top's netlist holds the tiles and SRAMs as
instances of their own names.

The parasitics are those of the sign-off runs, extracted from the routed
layouts with the platform's extraction rules. They are handed off rather
than the flow's own extraction because sign-off timing was judged on them,
and the constraints in section 2.5 resolve to the same reference registers
on them. The kit has a single set of extraction rules, so the SS and FF
files are the same. A plain OpenSTA session reads each netlist with its
SPEF without a warning. The drivers that the top's SPEF leaves out (456 in
the recovered top) drive no load.

2.5 Constraints
---------------

The project's constraints take their port budgets from the mean clock
arrival at the block's registers, through the sign-off command's helper,
which no plain timing session has. The build resolves them once for each
level, mode and corner in an OpenROAD session on the routed DEF and the
SPEF above, and writes them out with ``write_sdc``. Each written file names
the register nearest the mean arrival as the ``-reference_pin`` of its port
delays, and names no helper. The reference register differs by corner,
since the mean arrival is taken at each corner, so each corner has its own
file. The functional mode holds ``scan_en`` and ``test_mode`` at 0 and shift
mode holds them at 1.

Each written file is then read by OpenSTA with the final netlist, the SPEF
and the corner's libraries, and any warning fails the build. The worst
slack of that session equals the worst slack of sign-off's timing reports
in every level, mode and corner of the recovered design. Where the worst
path ends at an output port, as in the tile at FF and in shift mode,
sign-off lists it as an output setup item apart from the register paths.
The reference registers equal those that sign-off chose. The layout tool's
session picked other reference registers on the same layout, so OpenROAD
resolves the constraints.

The kit's clock gates (``ICGx*``) condition the falling arc from ``CLK`` to
``GCLK`` on their enables. With ``test_mode`` held at 1, OpenSTA then passes
no clock through the gates, and every register behind a gate goes
unclocked in shift mode. The build reads copies of the kit's sequential
libraries with that condition removed from the ten gate cells of each
library, as sign-off does. The chip must do the same to time the shift
mode.

The reference registers of the recovered design are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 36 36

   * - Level
     - Clock
     - SS
     - FF
   * - Top
     - ``clk``
     - ``u_hit_reduction.g_bank[2].u_node.g_segment[5].entry_q[10]``
     - ``u_hit_reduction.u_store.g_entry[4].record_q[4]``
   * - Top
     - ``pclk``
     - ``u_apb_regs.count_request``
     - ``u_apb_regs.apb_prdata[2]``
   * - Tile
     - ``clk``
     - ``u_normalise.weight_v_magnitude[1]``
     - ``u_normalise.det_norm[18]``

3. Pins
=======

The top's die is 625.482 by 272.970 um, and its pins lie on three edges.
Neighbouring pins alternate between two layers at a 0.096 um pitch. The
runs of the routed top (top_layout_20, placed by the same script in every
layout since) are listed below, with the span of
each run along its edge from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 12 14 40 34

   * - Edge
     - Layers
     - Pins
     - Span (um)
   * - West
     - M4, M6
     - ``job_*`` (290), then ``res_*`` (114)
     - y 117.13 to 144.91, then 144.97 to 155.86
   * - North
     - M5, M7
     - ``fill_*`` (522)
     - x 287.72 to 337.74
   * - South
     - M5, M7
     - ``apb_*`` (88)
     - x 301.36 to 309.71
   * - South
     - M5, M7
     - ``presetn``, ``pclk``, ``clk``, ``rst_n``
     - x 309.80, 309.90, 310.00, 310.10
   * - South
     - M5, M7
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (146)
     - x 310.19 to 324.11

The layer of each pin is given in the abstract. ``clk`` and ``presetn`` are
on M5, and ``pclk`` and ``rst_n`` on M7.

The tile's pins all lie on M5 on the edge that faces the spine. Its
abstract and timing models are handed off for reference and for flat
timing, and the chip makes no connection to a tile.

4. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V at TT (0.63 V
at SS and 0.77 V at FF). Both are pins on M9, 58 straps a rail, 1.6 um wide
and 10.8 um apart, which run north and south over the core's height. M8
lies beneath them. The recovered block draws 330.5 mW at TT on the bench's
workload (make_signoff_06), about 0.47 A. The closed block drew 337.5 mW.

The static IR-drop budget of 3% per rail is shared as 2.0% in the top and
1.0% in the tile (Specification, Power and Vt), so at those limits no part
of it is left to the chip. Both levels were measured with the supply held
at every point of every M9 strap, so the drop of the chip's grid down to the
straps, and along them between the chip's feed points, is the chip's own
and comes on top of the block's. The measured drops of the recovered design
(make_signoff_06), and the part of the 3% that they leave, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - VDD
     - VSS
     - Run
   * - Top, limit 2.0%
     - 1.25%
     - 1.27%
     - curve_intersector_recovered
   * - Tile, limit 1.0%
     - 0.13%
     - 0.16%
     - triangle_tile_recovered
   * - Left of the 3% budget
     - 1.62% (11.3 mV)
     - 1.57% (11.0 mV)
     - 

The chip may take the measured margin only on the measured design. A chip
budget that counts on it must be checked again after any change to either
level.

5. Clocks
=========

5.1 Entry Points
----------------

``clk`` (0.909 ns) and ``pclk`` (5.0 ns) are asynchronous and enter near the
centre of the south edge (section 3). ``clk`` reaches the top's registers,
the 16 tile clock pins and the eight SRAM clock pins through one balanced
tree. ``pclk`` reaches only the APB logic.

Either clock may run below its rated frequency, provided ``pclk`` is no
faster than ``clk`` (Interface, Ports). Outside a reset (section 6),
``pclk`` may stop between APB transfers, and ``clk`` while no job, result or
fill is under way and no counter read is waiting.

5.2 Insertion Delay
-------------------

The insertion delays of the recovered top are listed below. Recovery
changes no clock cell, so they equal those of the closed top. They count from the clock pin with an ideal edge, as the timing
models do, and were read by ``make handoff``. A tile's registers lie the
tile's own insertion behind its clock pin, read from the tile's SS and FF
views (tile_layout_08, not read again for release 1.1). Recovery changes
none of the tile's clock cells or registers.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - Top's ``clk`` registers, mean
     - 436.2
     - 272.8
   * - Tile clock pins (16)
     - 252.2 to 287.7
     - 160.1 to 184.1
   * - Tile registers behind the tile's clock pin
     - 163.5 to 220.3
     - 98.2 to 136.6
   * - SRAM clock pins (8)
     - 368.4 to 415.8
     - 235.9 to 256.4
   * - ``pclk`` registers, mean
     - 88.9
     - 57.7

Sign-off counts the port budgets from the clock port driven by a BUFx4 cell,
and from there the mean arrival at the top's registers is 447.1 ps at SS,
338.0 ps at TT and 277.7 ps at FF for ``clk``, and 122.2, 87.9 and 69.4 ps
for ``pclk``, read from the clock check of the closed top in
make_signoff_06; recovery moves no clock cell. The SRAM clock pins lead the top's
registers on purpose (Specification, Clocks).

5.3 Port Budgets
----------------

The port budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. The parent must deliver ``job_*`` with
590 ps, ``fill_*`` with 410 ps and ``res_*`` with 455 ps of the ``clk``
period outside the block, and ``apb_*`` with 2.0 ns of the ``pclk`` period.
The minimum delay of every port is 0 against the same reference. The SDC of
section 2.5 states these budgets against the reference registers, and the
timing models state them as arcs from the clock pin.

6. Resets
=========

Each reset may be driven from any source, since both of its edges pass
through the block's own synchronizer of three flip-flops. Both clocks must
run during either reset, since each reset clears a handshake whose other
side lies in the other domain. The minimum lengths are listed below
(Interface, Reset).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 24 ``clk`` cycles, and at least 4 ``pclk`` cycles (20 ns)
   * - ``presetn``
     - 4 ``pclk`` cycles, and at least 8 ``clk`` cycles

7. Scan
=======

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. In functional mode both are 0. Every flip-flop is an SDFHx1, which
has only an inverted output, so each flip-flop of a chain inverts the
shifted value. No chain is longer than 2,000 flip-flops. The 72 chains at
the top's ports are listed below (Specification, Scan).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ``scan_in``, ``scan_out`` bits
     - Clock
     - Chains
   * - 0 to 63
     - ``clk``
     - Chain j of tile i on bit 4i + j
   * - 64 to 70
     - ``clk``
     - The top's own compute-domain flip-flops
   * - 71
     - ``pclk``
     - The APB domain's flip-flops

In shift mode the tester has 2.0 ns of the period at ``scan_in`` and
``scan_out``. In functional mode the chains carry no data, and the
constraints leave the tester 50 ps at those ports.

Release 1.2 adds 81 flip-flops to the top's chains (section 9). The chains
that change are listed below, with their length and whether the value
leaves a chain inverted. Test patterns of these chains must be written
anew for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Release 1.1
     - Release 1.2
   * - 64
     - 1,261, inverted
     - 1,263, inverted
   * - 65
     - 1,262, not inverted
     - 1,274, not inverted
   * - 66
     - 1,262, not inverted
     - 1,263, inverted
   * - 69
     - 1,262, not inverted
     - 1,328, not inverted

8. SRAM Paths
=============

The kit's ``fakeram7_64x256`` has a typical view only, which every corner
uses with its cell delays derated by 10% (0.90 early and 1.10 late). Every
path that starts or ends at an SRAM (the fill write, and the leaf read into
the tiles' vertex group) therefore rests on that view, and its slack at
SS and FF is an estimate. The chip must time these paths again with the
SRAM's real views at every corner, and the SRAM must meet the hold of its
inputs (about 50 ps) with the clock skew of section 5.2.

9. Releases 1.2 and 1.3
=======================

Release 1.2 adds the read-only register ``HIT_COUNT`` at 0x01C, which
counts the results transferred on the result port that carry a hit, and
``ID`` reads 0x43495502, whose low byte is the version. In release 1.1
``ID`` reads 0x43495501 and an access to 0x01C ends with ``apb_pslverr``
as an unmapped address. Ports, timing budgets, outline, pins and the tile
are those of release 1.1 (Interface, Registers). The change was made as an
ECO on release 1.1's routed top (Specification, Hit Counter ECO), so the
top's views change and the tile's do not. The top's chains change as
section 7 lists.

Release 1.3 changes the counter read across the clock domains in the
same ECO. ``apb_prdata`` and ``apb_pslverr`` keep their values through a
read's wait states and change only at the edge that raises ``apb_pready``
(Interface, Registers). Registers, ``ID``, ports, budgets, the tile and
the chains are those of release 1.2, so software cannot tell the two
releases apart by ``ID``.
