.. ============================================================================
.. vt_recovery_flat.rst : recovery timed flat, and the flat timer model
.. ============================================================================

==================================
Run Record: Vt Recovery Timed Flat
==================================

In run make_signoff_02 both recovered levels gave SIGNOFF PASS, but flat
timing of the recovered top with its 16 recovered tiles missed setup at SS by
7.6 ps on ``u_tile_3/u_depth.depth_lead[1]``, a path that meets setup with
the tile alone, and by 1.0 ps at bank 2's node registers. A 16 ps band in the
tile (tile_recovery_02) left -6.7 ps on the same path. The runs below found
the cause, changed how flat timing is read, and added a flat stage to the
recovery. All of them were made on the closed layouts as the flow rebuilt
them at commit 8f78c1e, which equal those of make_signoff_02 (the same cell
counts, and the tile's sign-off at +23.7 ps and +7.0 ps again).

1. Cause
========

Run flat_timer_01 timed the failing tile path on the closed layouts, once
with the tile alone and once flat, in the layout tool, with the flow's
netlists and extracted wires. Alone it had 99.1 ps of slack through
``rebuffer554``, flat 73.2 ps. The clock paths and their reconvergence
credit were the same in both. The data path was 26 ps slower flat, and the
whole difference lay in three ``AO21x1`` cells of a carry chain, each 8.0 to
8.6 ps slower. The delay calculation of ``u_tile_3/_38617_`` shows why:

.. code-block:: text

   A1 v -> Y v
   Table value = 29.56
   Delay = 29.56
   Inputs that switch together: delay 8.02, slew 2.25

The layout tool by default times the inputs of a gate that carry one signal
as switching together and adds a delay for it. Pin B of each of these cells
is driven by ``rebuffer554``, which lies on the same path, so pins A1 and B
carry one signal from ``depth_s9[65]``. Timed flat, the tool added the delay
on these cells. Timed with the tile alone, it added none on the same cells
and wires. Why it treats the two cases apart was not traced. The sign-off command
times each level in OpenROAD, whose timer adds nothing of the kind. The flat
check, which ran in the layout tool with its default, therefore read tile
paths up to about 25 ps worse than sign-off's timer would.

The three timers were compared on the flat closed design in functional mode
at SS, as below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - Layout tool, default
     - Layout tool, joint inputs off
     - OpenSTA
   * - Worst setup slack
     - +1.62
     - +7.79
     - +7.84
   * - Worst hold slack
     - +12.99
     - +12.99
     - +13.00
   * - ``u_tile_3/u_depth.depth_lead[1]``
     - +73.16
     - +94.39
     - +94.51
   * - Run time, peak memory
     - 15 s, 2.1 GB
     - 15 s, 2.1 GB
     - 5 min 53 s, 10.1 GB

With the penalty off, the layout tool agrees with OpenSTA to 0.12 ps on
these figures. The worst setup path then lies in the top (``job_q[132]``,
then bank 2's node), not in a tile.

2. Fix
======

Flat timing and the recovery's flat sessions now source
``tools/signoff_timer.tcl``, which turns the penalty off, and fail without
it (Project Checks, Timer Model). The flat check keeps the layout tool,
which takes 15 s where OpenSTA takes six minutes.

The recovery was also made to take flat timing into account, since the
bands of each level cannot see a path that only the flat design times
(Specification, Vt Recovery). Each level first plans its moves as before.
Four flat sessions, one for each mode and corner, then load the closed
netlists and extracted wires of the top and its 16 tiles, make every planned
move (each tile move in all 16 copies), and undo the moves near any endpoint
that falls under a band and below its closed flat slack. Rounds repeat until
one undoes nothing, and each plan is then saved with the undone moves taken
back. The top now plans with the closed tile's views. The recovered tile's
views differ from them only in the minimum period and by at most 0.4 ps in
any arc.

3. Runs
=======

Run tile_recovery_03 and top_recovery_03 made the recovery with the flat
stage on the rebuilt closed layouts. The plans equal those of
make_signoff_02: 8,291 tile cells and 7,958 top cells moved, 615.2 and
429.7 uW of leakage at SS. Timed flat with sign-off's model, no endpoint
fell under a band, so the first round undid nothing and the recovered
layouts are those of make_signoff_02.

.. code-block:: text

   recovery flat: closed   func_SS    setup     7.8  hold   13.0
   recovery flat: 16249 moves applied, 0 undone before
   recovery flat: kept     func_SS    setup     6.1  hold   13.0
   recovery flat: closed   func_FF    setup   121.6  hold    5.6
   recovery flat: kept     func_FF    setup   114.5  hold    5.6
   flat recovery: 0 moves undone in 1 rounds

Flat timing of the recovered layouts on the flow's netlists and wires then
passed in both modes and corners, as below.

.. code-block:: text

   flat func SS setup_wns_ps 6.1 tns_ps 0.0 hold_wns_ps 13.0 hold_tns_ps 0.0 unannotated_nets 0 unconstrained_endpoints 0
   flat func FF setup_wns_ps 114.5 tns_ps 0.0 hold_wns_ps 5.6 hold_tns_ps 0.0 unannotated_nets 0 unconstrained_endpoints 0
   flat shift SS setup_wns_ps 305.4 tns_ps 0.0 hold_wns_ps 13.0 hold_tns_ps 0.0 unannotated_nets 0 unconstrained_endpoints 0
   flat shift FF setup_wns_ps 633.8 tns_ps 0.0 hold_wns_ps 5.6 hold_tns_ps 0.0 unannotated_nets 0 unconstrained_endpoints 0

To see the stage act, run recovery_flat_probe_01 ran one flat session
(functional mode at SS) with a setup band of 10 ps in place of 6. It undid
3,117 tile moves and 1,280 top moves in 13 passes, and brought the flat
setup slack from +6.1 back to the closed +7.8 ps, in 25 s and 2.0 GB. It was
not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Flat setup, SS
     - Moves undone
     - Kept
   * - make_signoff_02 (default timer)
     - -7.6 ps
     -
     - no
   * - tile_recovery_02 (16 ps band, default timer)
     - -6.7 ps
     -
     - no
   * - tile_recovery_03, top_recovery_03
     - +6.1 ps
     - 0
     - yes
   * - recovery_flat_probe_01 (10 ps band)
     - +7.8 ps
     - 4,397
     - no

4. Not Checked
==============

The first version of the flat session kept every path of its search and
read them afterwards. The layout tool keeps a limited number of path
handles, and past about a thousand the older ones failed to read, which
stopped the probe run with an error. The session now keeps each endpoint's
pin and searches its path again when it needs it. The flat stage itself
checks neither slew, capacitance nor fanout, since an undone move only
restores a closed master; the level's own rounds checked them when the
moves were planned. The figures above rest on the flow's extraction, not on
sign-off's. Run make_signoff_03 judges the recovered layouts on sign-off's
outputs.
