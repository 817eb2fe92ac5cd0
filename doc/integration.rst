.. ============================================================================
.. integration.rst : notes for the integration of the block
.. ============================================================================

=======================================
Curve Intersector: Integration Notes
=======================================

1. Deliverables
===============

The block is delivered as a hard macro with the views listed below. Each view
is built by ``make`` from this repository. The tile's views are built for the
top and are not needed by the integration.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - Use
   * - GDS of ``curve_intersector`` and ``triangle_tile``
     - Merged layout; the top's GDS holds the tiles by reference
   * - LEF abstract
     - Placement and routing of the parent
   * - Liberty at SS, TT and FF
     - Timing of the parent; each corner is written in a session of its own,
       from constraints without a driving cell on the clock
   * - Netlist and SPEF
     - Flat timing and gate-level simulation of the parent
   * - SDC by mode (``func``, ``shift``)
     - Constraints of the block's own ports

2. Clocks and Resets
====================

``clk`` (0.909 ns) and ``pclk`` (5.0 ns) are asynchronous. ``clk`` enters at
the centre of the south edge, beside ``pclk``. Each reset may be driven from
any source, since both its edges pass through the block's own synchronizer.
It must stay asserted for the minimum length given in the Interface (Reset),
with the domain's clock running. Both clocks must run during a reset of the
compute domain, since the APB domain sees the reset through a synchronizer.

The port budgets count from the mean arrival of the clock at the block's port
registers. The parent must deliver ``job_*`` with 590 ps, ``fill_*`` with 410 ps and ``res_*`` with
455 ps of the period outside the block, and ``apb_*`` with 2.0 ns of the
``pclk`` period.

3. Power
========

The block's supply pins are on M9 (VDD and VSS straps across the die), with
M8 beneath. The static IR-drop limit of 3% per rail is shared as 2.0% in the
top and 1.0% in the tile, so the parent's grid must deliver the supply at the
block's M9 pins within its own share. Each SRAM is counted at 3.5 mW.

4. Scan
=======

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. The 72 chains are listed in the Specification (Scan). Chain j of tile i
is on ``scan_in``/``scan_out`` bit 4i + j, the top's compute-domain chains on
bits 64 to 70 and its APB-domain chain on bit 71. Every flip-flop is an
SDFHx1, which has only an inverted output, so each flip-flop of a chain
inverts the shifted value.
