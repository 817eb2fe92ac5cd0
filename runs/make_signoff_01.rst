.. ============================================================================
.. make_signoff_01.rst : make signoff from a clean checkout
.. ============================================================================

====================================================
Run make_signoff_01: make signoff from a Clean Clone
====================================================

``make signoff`` was run in a fresh clone of commit 2a68260, with an empty
build folder, on 8 threads. It synthesized and laid out the tile, wrote its
views, ran the sign-off command whole on the tile, laid out the top on those
views, ran the command whole on the top, and then ran the 16 own checks on
the routed and placed layouts. Every step passed, in 55 minutes.

.. code-block:: text

   PASS signoff-tile
   SIGNOFF PASS triangle_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS signoff-top
   SIGNOFF PASS curve_intersector: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS project-checks

Both layouts came out equal to those of tile_signoff_06 and top_signoff_03
(the same cell counts, areas, slack and IR figures), so the rebuild repeats.
The record check compared the figures with ``runs/signoff.csv`` and passed
at both levels. The lock check was not applicable, because the clone had no
locked copy of the limits beside it. CI compares the limits on every landing.

The main figures of the run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tile
     - Top
   * - Setup slack, SS
     - +23.7 ps
     - +7.8 ps
   * - Hold slack, FF
     - +7.0 ps
     - +4.2 ps
   * - Lines and branches covered
     - 100.0%, 99.2%
     - 99.7%, 99.3%
   * - Mutants caught (all, control)
     - 100%, 100%
     - 100%, 95%
   * - Checks passed
     - 26
     - 29

This was the first whole run of both levels with the bench cases of commit
f049ad9. The one mutant of the top that survived is the inverted bit of
``segment_write_q`` in the bank node, which Curve Intersector: Testbenches,
section 5, shows to be equivalent. Four control mutants hung the bench
and counted as caught.

The own checks passed in this order, each on the routed layouts except the
floorplan checks, which read the placed ones: floorplan of the tile and the
top, scan shift of the tile and the top, four-state run of the top, Vt
report of the tile and the top, clock report of the tile and the top, flat
timing, and the planted fault of each, which each check failed as it must.

The global-route overflow of the top (74 tracks) is not judged by any of
these steps and stays open.
