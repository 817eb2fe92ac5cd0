.. ============================================================================
.. make_signoff_03.rst : make signoff with the flat recovery, release runs
.. ============================================================================

============================================================
Run make_signoff_03: Closed and Recovered, Released Levels
============================================================

``make signoff RECOVERY_SIGNOFF_FLAGS=--release`` was run in a fresh clone of
commit 1e7adbc, with an empty build folder, on 8 threads. The clone stood
beside the locked limits, so the lock check ran at every level. The target
rebuilt both levels to GDS, ran the sign-off command whole on the closed tile
and top, recovered both levels with the flat stage (run record Vt Recovery
Timed Flat), wrote the recovered tile's views, ran the command with
``--release`` on the recovered tile and top, and ran the project's own
checks on the recovered layouts. It took 2 h 16 min, and the target passed.

.. code-block:: text

   PASS signoff-tile
   SIGNOFF PASS triangle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS signoff-top
   SIGNOFF PASS curve_intersector: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS signoff-tile-recovered
   SIGNOFF PASS triangle_tile_recovered: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS signoff-top-recovered
   SIGNOFF PASS curve_intersector_recovered: 31 passed; not applicable: antenna, rebuilt, faults
   PASS project-checks

The flat stage of the recovery undid no move, so the recovered layouts equal
those of make_signoff_02 (8,291 tile cells and 7,958 top cells with another
master). The record check of each level compared its figures with
``runs/signoff.csv`` and passed. The frozen check of each recovered level
found only changed masters. The release runs list no open item.

All 19 own checks passed, each on its planted fault as well. Flat timing,
now read with sign-off's timer model, passed on the sign-off outputs in
every mode and corner, as below. Each session took about 12 s and 2.0 GB.

.. code-block:: text

   flat func SS setup_wns_ps 4.3 tns_ps 0.0 hold_wns_ps 13.5 hold_tns_ps 0.0 unannotated_nets 0 unconstrained_endpoints 0
   flat func FF setup_wns_ps 121.2 tns_ps 0.0 hold_wns_ps 4.1 hold_tns_ps 0.0 unannotated_nets 0 unconstrained_endpoints 0
   flat shift SS setup_wns_ps 325.7 tns_ps 0.0 hold_wns_ps 13.5 hold_tns_ps 0.0 unannotated_nets 0 unconstrained_endpoints 0
   flat shift FF setup_wns_ps 638.7 tns_ps 0.0 hold_wns_ps 4.1 hold_tns_ps 0.0 unannotated_nets 0 unconstrained_endpoints 0

The main figures are listed below, with those of make_signoff_02 where they
differ.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Closed tile
     - Closed top
     - Recovered tile
     - Recovered top
   * - Setup slack, SS
     - +23.7 ps
     - +7.8 ps
     - +10.5 ps
     - +4.5 ps
   * - Hold slack, FF
     - +7.0 ps
     - +4.2 ps
     - +7.0 ps
     - +4.2 ps
   * - Flat setup SS, hold FF
     -
     -
     -
     - +4.3, +4.1 ps (make_signoff_02: -7.6, +4.0)
   * - Power on the workload, TT
     - 18.79 mW
     - 370.2 mW
     - 18.36 mW
     - 363.0 mW
   * - Static IR drop
     - 0.20%
     - 1.92%
     - 0.20%
     - 1.92%
   * - Port register spread about the mean
     -
     -
     -
     - +27.0 / -15.0 ps
   * - RVT and SLVT share
     -
     -
     - 60.8%, 13.2%
     - 85.2%, 6.4%
   * - Leakage at SS, Liberty
     - 940.5 uW
     - 981.5 uW
     - 615.2 uW
     - 429.7 uW
   * - Checks passed
     - 28
     - 30
     - 29
     - 31

The closed levels pass one check more than in make_signoff_02 (the lock
check, with the limits beside the clone) and the recovered levels two more
(the lock and, under ``--release``, the record check compares instead of
writing). The run was the only load on the machine for most of its length;
a CI run of commit 4021c37 ran beside its first 20 minutes and passed its
nine steps in 1,076 s.
