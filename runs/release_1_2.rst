.. ============================================================================
.. release_1_2.rst : the hit counter ECO on release 1.1's recovered top
.. ============================================================================

=====================================================
Release 1.2: Hit Counter ECO
=====================================================

Release 1.2 adds the register ``HIT_COUNT`` (Interface, Registers) as a
functional ECO on the routed, Vt-recovered top of release 1.1. Release
1.1's RTL, bench, constraints and flow are unchanged, and make rebuilds its
database, on which the ECO stage runs (Specification, Hit Counter ECO). This
record gives the patch, the runs that shaped the stage, the proofs and
change counts, and the figures before and after.

1. The Patch
============

``eco/rtl.patch`` changes four files of the RTL. ``result_queue`` keeps a
hit flag with each FIFO entry and beside ``res_data``, and registers a hit
pulse at each transfer of a hit. ``control`` counts the pulses in
``hit_count_q`` and keeps ``hit_count_next_q`` one above it, and its read
mux takes the second while a pulse is pending. ``apb_regs`` maps word 7 as a
counter word and reads ``ID`` as 0x43495502. ``curve_intersector`` wires the
pulse. ``eco/tb.patch`` changes the bench where it holds the register map
and adds the tests listed in the bench's README. The patched synthesis has
81 registers more than release 1.1's (8,964 against 8,883) and 24,050 cells
against 23,338.

2. Runs that Shaped the Stage
=============================

The stage was developed on the recovered top of ``make_signoff_06``
(runs ``eco_layout_01`` to ``eco_layout_18``) and then run by make on a
copy of that build (``eco_layout_19`` to ``eco_layout_24``). The runs that
decided something are listed below, with the layout's own timing after the
stage at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Change
     - Result
   * - ``eco_layout_04``
     - Counter beside control's counters, counted at the transfer edge
     - -649 ps: synthesis put the late enable at the start of a 20-level
       carry chain
   * - ``eco_layout_05``
     - Enable as the last mux of the increment
     - -466 ps from ``res_ready`` (arriving 455 ps into the cycle) over
       300 um to the counter, unbuffered fan-out of 45
   * - ``eco_layout_07`` to ``_10``
     - Counter beside the result port; first places by the median of the
       fan-out ends
     - The counter's own increment spread out: -452 to -1,252 ps before
       repair
   * - ``eco_layout_16``, ``_18``
     - Repair after detailed route, then rounds of routed repair
     - +0.6 ps, +2.0 ps hold, 37,011 cells, but the counter hung on
       the port registers' clock leaves (+48.9 ps port spread) and
       ``res_ready`` to ``taken_q[4]`` at -3.1 ps at sign-off (first review)
   * - ``eco_layout_20``
     - Registered hit pulse, counters in the control logic, base nets
       held, constraints read again after the edits
     - -25.4 ps at the result register: the flags' loads on the record's
       found flag and the read pointer
   * - ``eco_layout_21``
     - Tap buffers on every base net that the new logic reads
     - -5.6 ps at ``idle``: new registers loaded control's clock leaves;
       at sign-off a slew miss at an SRAM input driver (``eco_probe_01``)
   * - ``eco_layout_22``
     - ECO clock leaf buffers
     - -0.6 ps setup and +5.6 ps hold in the layout's timing; at sign-off
       a hold miss on new scan hops (``eco_probe_02``)
   * - ``eco_layout_23``
     - Hold cells on the new scan hops, held cells over a slew limit
       released for the last repair
     - -0.8 ps setup and +5.4 ps hold in the layout's timing; sign-off's
       slack, electrical and frozen checks pass (``eco_probe_03``), but the
       second review found repair buffers on tapped base nets
   * - ``eco_layout_24``
     - Every base net held, tapped ones included
     - -4.7 ps setup (``idle``) and +5.4 ps hold in the layout's timing;
       +4.9 ps and +2.4 ps at sign-off (``eco_probe_04``); the released
       layout

The probe runs of sign-off between them showed what the layout's own
timing did not: a hold miss of 10.6 ps at FF on a new scan hop from an ECO
clock leaf into an old register (``eco_probe_02``), which the hold cells
mend, and a slew miss of 29 ps at the driver of an SRAM input whose wire
the rerouting lengthened (``eco_probe_01``), which the release of held
cells over a limit mends.

3. Proofs and Counts
====================

The ECO'd netlist of ``eco_layout_24`` is equivalent to the patched RTL
(``make eco-equivalence``, tiles as black boxes and SRAMs as library cells
compared at their pins, with ``scan_en`` and ``test_mode`` held at 0; 24
boxes). Sign-off's own equivalence and RTL checks judge it again.

The changes against release 1.1's recovered top, from ``make eco-changes``
and the stage's list, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - ``eco_layout_24``
   * - Changed points (register, gate and macro inputs)
     - 150
   * - Instances added: copied cone cells, tap buffers, registers, scan
       hop hold cells, clock leaf buffers, repair buffers
     - 1,205: 632, 219, 81, 81, 22, 170
   * - Instances removed (cells of the replaced cones)
     - 207
   * - Base instances moved or changed in master
     - 0
   * - Base instances in the change's fan-in and fan-out
     - 407
   * - Own instances outside them kept in place and master
     - 35,275 of 35,275 (100%)
   * - Nets of unchanged base cells with other pins
     - 0
   * - Nets added, removed, routed again or reconnected
     - 1,208, 207, 1,423

The scan chains before and after are listed below. Each added flip-flop
inverts its chain once more.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Release 1.1
     - Release 1.2
   * - 64
     - 1,261, inverting
     - 1,263, inverting
   * - 65
     - 1,262
     - 1,274
   * - 66
     - 1,262
     - 1,263, inverting
   * - 67, 68, 70
     - 1,262
     - 1,262
   * - 69
     - 1,262
     - 1,328
   * - 71 (``pclk``)
     - 50
     - 50

4. Before and After
===================

The figures of release 1.1's recovered top (make_signoff_06) and of the
ECO'd top (eco_layout_24, sign-off run ``eco_signoff_01``) are listed below.
Leakage comes from Liberty (``vt-top``), and slack, power and drop from the
sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Top's own cells
     - 35,954
     - 36,952
   * - Setup slack at SS, hold slack at FF (tiles by their views)
     - +6.0, +2.7 ps
     - +4.8, +2.4 ps
   * - Leakage of the top's own logic at SS, at TT
     - 414.3, 56.6 uW
     - 420.4, 57.4 uW
   * - RVT and SLVT share of the top's own logic
     - 83.4%, 7.3%
     - 83.6%, 7.2%
   * - Workload power at TT
     - 330.5 mW
     - 330.6 mW
   * - Static IR drop, VDD and VSS
     - 1.25%, 1.27%
     - 1.29%, 1.27%
   * - Port registers about their mean
     - -20.0 / +18.1 ps
     - -20.6 / +18.9 ps

The ECO'd top's sign-off in its own configuration (``make signoff-top-eco``
with ``--record``, run ``eco_signoff_01``) ended as below, and every
project check on the ECO'd layout, with its bad input, passed
(``eco_checks_01``); flat timing of the ECO'd top with the 16 recovered
tiles gave +4.9 ps setup at SS and +3.4 ps hold at FF.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 138 s
           note: placement: frozen.except allows 207 changes
           note: clock_tree: frozen.except allows 103 changes
   PASS  slack        36 of 36 items passed, 294 s
   PASS  drc          3 of 3 items passed, 3019 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS curve_intersector_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The picture ``doc/images/curve_intersector_eco.png`` (``make picture-eco``)
shows the ECO'd top's cells, with the added cells in red and the places of
the removed ones in yellow: the counters and the read mux at the control
logic, the flags in the result queue at the west end of the spine, and the
APB decoder with its taps down the APB pins' channel at the south.

The change costs 998 cells, 6.1 uW of leakage at SS (1.5% of the top's own
logic) and 1.1 ps of setup and 0.3 ps of hold at the worst endpoints, which
are base paths: the job counter's increment (+4.8 ps), whose registers now
also drive a tap each for the read mux's copy, a tile output into bank 0
(+4.9 ps), and a job-port register's hold (+2.4 ps). Of the added cells, 219 are the taps and 81 the scan
hops' hold cells that the held base calls for, and 96 of the taps feed the
read mux's copy of the other three counters.

5. Extraction Gap
=================

The recovery band of the top, 10 ps, rests on the gap between sign-off's
extraction and the layout's that make_signoff_05 measured. The same
measurement on the ECO'd top (``scripts/endpoint_slacks.tcl`` at SS in the
functional mode on the layout's SPEF and on the sign-off run's, and
``scripts/slack_gap.py``) over the 731 endpoints within 30 ps of failing
reads sign-off's setup from 7.1 ps below to 21.3 ps above the layout's,
with a median 4.7 ps above (layout minus sign-off: median -4.7 ps, 10th
percentile -10.7, 90th +1.4). The worst endpoint below is again a bank
node's key register (``g_bank[3].u_node.node_key_q[24]``, 5.9 against
13.0 ps). Release 1.1 measured 6.4 ps below at worst with a median 2.8 ps
above, so the band keeps 2.9 ps over the larger of the two.

6. Release Runs
===============

``make signoff RECOVERY_SIGNOFF_FLAGS=--release`` judges both levels, closed
and recovered, then the ECO'd top with ``--release`` and the project's
checks on the ECO'd layout (``make project-checks-eco``).

``make_signoff_07`` ran from a fresh clone at 82bb04c, not moved, from
02:30 to 06:09. Every sign-off passed: the closed tile (28 checks, +27.7 ps
setup, +5.3 ps hold), the closed top (30, +6.1 and +2.7 ps), the recovered
tile (29) and top (31) with ``--release`` (+6.0 and +2.7 ps, 330.5 mW), and
the ECO'd top with ``--release`` (31 checks with the record and levels
checks; +4.8 ps setup at SS, +2.4 ps hold at FF, 330.6 mW, 36,952 cells,
1,205 added, 207 removed, none moved or resized). All 19 own checks passed
on the recovered layouts. The ECO stage's DEF, netlist, changes, points and
held cells equalled eco_layout_24's byte for byte, so the rebuilt base is
release 1.1's. The ECO's checks then showed two faults of their make rules:

- The list of release 1.1's checks was expanded where the ECO's rules are
  read, before the Makefile sets it, so ``make project-checks-eco`` ran only
  the ECO's own seven checks. Mended in ece2c3f: the list is the ECO's own,
  and the target stops when it differs from the Makefile's.
- The checks were given the recovered tile's views as ``TILE_VIEWS`` on
  make's command line, the name that the top's layout rules also read. In
  a fresh build those views are newer than the top's layout, so the first
  check whose prerequisites reach the ECO (``eco-frozen-check``) rebuilt the
  top's layout and the ECO on the recovered tile's views (39,436 cells) and
  failed on the frozen list. The copy of make_signoff_06's build, whose
  stages carry one date, had hidden it. Mended in 88ec327: the views are
  set for the checks' own recipes alone; a dry run on that copy, with the
  recovered stages dated after the closed ones, rebuilt nothing, where the
  old rule rebuilt the top.

The run was stopped during that rebuild. ``make_signoff_08`` (ece2c3f) was
stopped after 23 minutes, when the second fault was found.
``make_signoff_09`` ran from a fresh clone made at 88ec327 and not moved,
from 06:12 to 08:52 (2 h 39 min), and ended with git status clean. It gave
SIGNOFF PASS on the closed tile (28 checks) and top (30), on the recovered
tile (29) and top (31) with ``--release``, and on the ECO'd top with
``--release`` (31 checks, record 17 of 17). All 19 own checks passed on the
recovered layouts, and all 25 on the ECO'd layout: release 1.1's 18 with
the recovered tile's views, and the ECO's 7 (the equivalence proof, with
registers free and ``scan_en`` and ``test_mode`` at 0, EQUIVALENT; change
counts with 100% of the base kept; tile view checksums and frozen
sources; frozen list; the control unit test), each with its bad input.
The base and recovered layouts of the top equalled make_signoff_06's byte
for byte, and the ECO's layout eco_layout_24's, so the figures of sections
3 to 5 are the release's: +4.8 ps setup at SS and +2.4 ps hold at FF,
330.6 mW, 420.4 uW of leakage at SS in the top's own logic, RVT 83.6% and
SLVT 7.2%, flat timing +4.9 ps at SS and +3.4 ps hold at FF. In the same
tree, ``make handoff-eco`` built the ECO'd top's hand-off views and read
them back, and ``make handoff-faults-eco`` failed each planted fault (run
``handoff_eco_02``). Release 1.2 is declared at 88ec327.

7. Not Checked or Failed
========================

- The runs that shaped the ECO (eco_layout_19 to eco_layout_25,
  eco_signoff_01, eco_checks_01 and _02, handoff_eco_01) ran on a copy of
  the build of make_signoff_06, whose stages carry one date; that copy
  hid the second fault of section 6, which only a fresh build showed.
- The cone comparison judges points of more than 24 leaves on random
  patterns; the equivalence proof of the whole netlist stands behind it.
- A mutant that samples ``HIT_COUNT`` one edge early (the pending select
  stuck at 0, or ``hit_count_next_q`` reset to 0) survives the sign-off
  bench: no port shows the sample edge, and the interface allows either
  value within an access. The test of ``control`` alone fails on both
  since commit 951fa07 (``make eco-faults``, run ``eco_faults_02``): it
  reads with a hit pulse pending at the sample edge right after reset and
  at the wrap, and the release run judged it so. Bits 14 to 31 of the counter are
  shown by the same test, since the bench's runs reach about 8,250 hits.
- The router moved the wires of 1,022 held nets beside the changed ones
  (second review, eco_layout_23); their timing is judged by sign-off only.
- The flat stage of the recovery did not run on the ECO's cells; flat
  timing of the whole design judges them afterwards.
- The first bad input of the equivalence proof, one copied AND gate
  (``eco_28639``) turned into an OR gate, was proved equivalent, so the
  proof could not fail on it; the bad input is now two counter bits with
  their data inputs swapped, which fails. The gate lies in the next-state
  cone of ``res_found``, the hit flag beside ``res_data``, not in the APB
  decoder as first written. ``make eco-mutant-cone`` (run ``eco_cone_01``)
  evaluated that cone (143 gates) on 200,000 random states of the registers
  and ports that it and ``res_valid``'s cone read, as built and with the
  OR gate: the 994 states where ``res_found``'s
  next value differs all have ``res_valid``'s next value at 0, where the
  flag is not read (``hit_taken`` needs a transfer) and is loaded again on
  the next edge. The change is thus invisible at every port in the
  functional mode, and the proof was right to accept it. Another gate of
  the same cone, ``eco_41896`` made an AND gate, changes the flag in 5,483
  of 20,000 states, 2,752 of them with ``res_valid`` next at 1. The scan
  path would show the flag's value; the proof holds ``scan_en`` at 0.
- The layout's own timing reads the ECO'd top's worst setup at -4.7 ps
  (``idle``), sign-off at +4.8 ps (the job counter); the stage does not stop
  on the layout's figure.
- The ECO's checks of ``eco_checks_01`` ran in four parts on the same
  layout. Release 1.1's four-state fault names the frozen RTL's folder and
  failed to run on the patched copy, so the ECO's checks take it on the
  copy (``eco-xcheck-fault``); the bad-input target failed once, on the
  equivalent gate above, and passed with the swapped counter bits.
