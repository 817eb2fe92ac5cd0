.. ============================================================================
.. make_signoff_02.rst : make signoff with Vt recovery, clean checkout
.. ============================================================================

=========================================================
Run make_signoff_02: Closed and Recovered, Clean Clone
=========================================================

``make signoff`` was run in a fresh clone of commit 292b362, with an empty
build folder, on 8 threads, with ``RECOVERY_SIGNOFF_FLAGS=--record``. It
rebuilt both levels to GDS, ran the sign-off command whole on the closed tile
and top, recovered both to the product's Vt mix, wrote the recovered tile's
views, ran the command whole on the recovered tile and top, and ran the own
checks on the recovered layouts. It took 2 h 52 min. Every level gave
SIGNOFF PASS, and 18 of the 19 own checks passed, but flat timing of the
recovered top with its 16 recovered tiles missed setup at SS by 7.6 ps, so
the target failed and the recovered design is not signed off.

.. code-block:: text

   PASS signoff-tile
   SIGNOFF PASS triangle_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS signoff-top
   SIGNOFF PASS curve_intersector: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS signoff-tile-recovered
   SIGNOFF PASS triangle_tile_recovered: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   PASS signoff-top-recovered
   SIGNOFF PASS curve_intersector_recovered: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   FAIL project-checks
   flat func SS setup_wns_ps -7.6 tns_ps -24.3 hold_wns_ps 13.5 hold_tns_ps 0.0 unannotated_nets 0 unconstrained_endpoints 0
   flat timing failed: setup slack -7.6 ps

The closed layouts came out equal to those of tile_signoff_06 and
top_signoff_03, and the recovered ones to those of tile_recovery_01 and
top_recovery_01 (the same cell counts, slack and leakage). The closed levels'
record check compared their figures with ``runs/signoff.csv`` and passed.
The recovered levels were run with ``--record``, since they had no row yet,
so their record check wrote the rows instead of comparing them, and the rows
were then committed. The lock check was not applicable, because the clone
had no locked copy of the limits beside it. CI compares them on every
landing.

The main figures of the recovered levels are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Recovered tile
     - Recovered top
   * - Setup slack, SS
     - +10.5 ps (closed +23.7)
     - +4.5 ps (closed +7.8)
   * - Hold slack, FF
     - +7.0 ps (closed +7.0)
     - +4.2 ps (closed +4.2)
   * - Power on the workload, TT
     - 18.36 mW (closed 18.79)
     - 363.0 mW (closed 370.2)
   * - Leakage on the workload, TT
     - 0.060 mW (closed 0.089)
     - 1.079 mW (closed 1.148)
   * - Static IR drop
     - 0.20%
     - 1.92%
   * - Cells with another master
     - 8,291
     - 7,958
   * - Checks passed
     - 27 (closed 27)
     - 29 (closed 29)

The frozen check compared each recovered layout with its closed start and
found only changed masters: no cell added, removed or moved and no net
rerouted. The run took about three hours, most of it in the two whole runs
of the top, which also ran beside other work on the machine.

The own checks ran on the recovered layouts, except the floorplan checks,
which read the placed ones. All passed but flat timing: floorplan of both
levels, scan shift of every chain, the four-state runs on the RTL and on
both netlists, the Vt report with its RVT floor, the clock report and the
planted fault of each, which each check failed as it must. Flat timing
passed at FF in both modes (hold +4.0 ps) and in shift mode at SS, and
missed setup in functional mode at SS. The worst path lies inside a tile.

.. code-block:: text

   Startpoint: u_tile_3/u_depth.depth_s9[65]$_DFF_P_
   Endpoint:   u_tile_3/u_depth.depth_lead[1]$_DFF_P_
                         528.5  528.5   clock network delay (propagated)
                         450.0 1359.0   clock network delay (propagated)
                          47.1 1379.1   clock reconvergence pessimism
                                -7.6   slack (VIOLATED)

The same tile path meets setup with the tile alone, where the recovered tile
signs off at +10.5 ps. Flat timing reads paths inside a tile worse than the
tile alone: in the closed design the tile signed off at +23.7 ps and the flat
top at +9.3 ps. The recovery's setup band of 6 ps in the tile covers the
difference between the flow's timing and sign-off's, but not that one, so
the tile's recovery used slack that flat timing needs. The total negative
slack is 24.3 ps. Among the ten worst endpoints, four more lie in tiles (down
to -7.4 ps) and five are registers of bank 2's node behind the tile outputs,
which miss by up to 1.0 ps.

One more try followed the run. The tile was recovered again with a setup
band of 16 ps in place of 6 (run tile_recovery_02, in a separate build),
which kept the tile alone at +21.4 ps of setup in the sign-off command's
timing and its leakage at 644.2 uW at SS. Flat timing of the top with those
tiles still missed by 6.7 ps, on the same path in ``u_tile_3``, and by
1.0 ps at bank 2's node, so that path reads about 25 ps worse flat than in
the tile alone, and the bank node path about 10 ps worse than in the top
alone (+4.5 ps). A band over each level's own timing cannot cover that
without holding back most of the recovery; the recovery must be timed
against flat figures, which was not done in this session.

The global-route overflow of the top (74 tracks) is a routability aim, not
a sign-off criterion, and no step judges it. It stays missed (run record
Top: Spine Tracks at Their Cause).
