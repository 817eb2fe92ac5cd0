.. ============================================================================
.. release_1_3.rst : the counter read's mend in the ECO of the top
.. ============================================================================

=====================================================
Release 1.3: Counter Read across the Clock Domains
=====================================================

Release 1.3 mends the counter read between ``clk`` and ``pclk``
(Specification, Clocks) inside the ECO of release 1.2, whose RTL patch now
holds both changes. The ECO stage ran again on release 1.1's recovered top,
which make rebuilds unchanged, and the ECO'd top was signed off again. The
locked limits of both levels now plan 28,000 cells for the tile and 23,338
for the top's own logic, which every sign-off run below judged. This record
gives the fault, the mend, the tests, the layout and the figures before
and after.

1. The Fault
============

The crossing of ``u_control.count_value`` into ``u_apb_regs.apb_prdata`` is
signed off as a qualified crossing, on the reason that ``count_value`` is
held while the acknowledge is high and that the read data load only on the
synchronized acknowledge. In release 1.2 the register of ``apb_prdata`` and
``apb_pslverr`` loaded at every ``pclk`` edge of a counter read's wait,
while the ``clk`` side reloaded ``count_value`` at the edge at which the
synchronized request rose. At ``pclk`` of 5 ns, a read of ``FILL_COUNT``
after one of ``JOB_COUNT`` showed the old count in the first wait state and
the new one in the second, less than a ``pclk`` period after it changed.
The 32 flip-flops could thus go metastable and drive the port during the
wait. The completed read was right.

Working the change through edge by edge (Design Review, section 9) showed
two more cases of the same kind:

- A compute reset clears ``count_ack`` at once, while the ``pclk`` side
  sees the synchronized acknowledge for up to two more edges. The ``clk``
  side then sampled the counter again under the stale request, and a read
  that ended on the stale acknowledge loaded a value that changed under it.
  In the zero-delay simulation such a read returned 0 without
  ``apb_pslverr`` where the count before the reset was 4.
- An APB reset cleared ``count_select`` at the edge after the request
  rose, while the ``clk`` side could still sample under it. That value was
  never returned.

2. The Mend
===========

``eco/rtl.patch`` now also changes ``apb_regs`` and ``control``:

- The read data and error flag load from the handshake only when the read
  completes (the synchronized acknowledge with the request high, or the
  synchronized compute reset), the same condition that raises
  ``apb_pready``. Through the wait they keep the last transfer's values.
- The ``clk`` side samples the counter, and raises ``count_ack``, only
  while ``compute_reset`` is 0, so ``count_value`` stands still from the
  first edge of a compute reset until the read that follows its release.
- ``count_select`` has no reset and loads only when a read starts.

The crossing waivers of the sign-off configurations are unchanged, and
their reasons now hold. The mend adds no register.

3. Tests
========

The bench patch ``eco/tb.patch`` adds two checks to the existing runs. The
APB monitor of every run fails a change of ``apb_prdata`` or
``apb_pslverr`` at any edge that does not raise ``apb_pready``. The
``crossing`` run reads ``JOB_COUNT`` after a read of ``FILL_COUNT`` with
another value, with a compute reset of minimum length asserted one ``clk``
cycle later at each step from the setup phase until the read completes
ahead of it, and accepts only ``apb_pslverr`` with 0 or the count from
before the reset. The results on the RTL before and after the mend are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench
     - RTL of release 1.2
     - RTL of release 1.3
   * - Bench patch of release 1.2
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - Bench patch of release 1.3
     - 12 of 12 runs fail (3 to 228 errors each)
     - 12 of 12 runs pass, 12 s in all

The lines below come from the ``crossing`` run on release 1.2's RTL; the
second kind shows with the bench's error limit raised, since the first
fills it.

.. code-block:: text

   ERROR 160.127 ns: apb_prdata 00000000 and apb_pslverr 0 changed with apb_pready 0 to 0, from 00000000 and 1
   ERROR 15036.633 ns: JOB_COUNT read 0 with a compute reset 13 cycles in, expected 4 or an error
   JOB_COUNT over a compute reset at 34 steps: 13 errors, 11 counts from before the reset

On release 1.3's RTL the same sweep gives 13 reads with ``apb_pslverr``
and 21 with the count from before the reset, the last with its reset
after the read.

4. Layout
=========

The machine that made release 1.2 was replaced, so make rebuilt every
level from the committed sources. The rebuilt recovered top matched
release 1.1's figures (35,954 cells, 414.3 uW of leakage at SS in the top's
own logic, the same four rounds of the recovery). The ECO stage then ran
with the new patch (run ``eco_layout_26``), with no change to its scripts
or settings. The patched synthesis has 23,627 cells (release 1.2's patch:
24,050 by the flow's count), and the cone comparison found 152 changed
points against release 1.2's 150 (the same comparison of release 1.2's
patched netlist with this base). The two new ones are the acknowledge
register's data input and the enable of the sample's clock gate. The read
data, error, ready, wait and select registers were changed points already,
and now take the new cones. The layout's own timing after the stage is listed below.

.. code-block:: text

   figure base   slow  wns     2.5  tns       0.0  hold    5.5  hold_tns      0.0
   ECO: 1030 cells added, 209 removed, 152 pins given new cones
   ECO: repaired and routed: overflow 0.0 edges 0 violations 0 setup -2.26 hold 5.45
   figure final  slow  wns    -2.5  tns      -2.5  hold    9.5  hold_tns      0.0
   figure final  fast  wns   115.9  tns       0.0  hold    4.2  hold_tns      0.0
   figure final  cells 36950  buffers 7304  area 6062

The ECO'd netlist is equivalent to the patched RTL (``make
eco-equivalence``), and against release 1.1's recovered top every base
instance outside the change's fan-in and fan-out kept its place and master
(35,265 of 35,265). The frozen check's generated except list gained the two
cells of the old select's reset logic. The scan chains are those of release
1.2, since the same 81 registers stand beside the same neighbours.

5. Before and After
===================

The ECO'd top's figures in release 1.2 (``make_signoff_09``) and release
1.3 (``eco_signoff_02`` and ``eco_checks_03``) are listed below. Slack,
power and drop come from the sign-off command, and leakage and Vt from the
project's Vt report.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Top's own cells; added, removed
     - 36,952; 1,205, 207
     - 36,950; 1,205, 209
   * - Setup slack at SS, hold slack at FF (tiles by their views)
     - +4.8, +2.4 ps
     - +2.1, +3.4 ps
   * - Flat setup at SS, hold at FF, with the 16 recovered tiles
     - +4.9, +3.4 ps
     - +2.2, +3.2 ps
   * - Leakage of the top's own logic at SS, at TT
     - 420.4, 57.4 uW
     - 420.4, 57.4 uW
   * - RVT and SLVT share of the top's own logic
     - 83.6%, 7.2%
     - 83.6%, 7.2%
   * - Workload power at TT
     - 330.6 mW
     - 330.6 mW
   * - Static IR drop, VDD and VSS
     - 1.29%, 1.27%
     - 1.22%, 1.27%
   * - Port registers about their mean
     - -20.6 / +18.9 ps
     - -20.7 / +19.9 ps

The worst setup path at SS is again the job counter's increment, from
``u_job_intake.accept_q`` to ``u_control.job_count_q[31]``, at +2.1 ps,
and the next a tile output into bank 0 (``node_v_q[14]``, +5.1 ps). The
counter registers feed the read mux's copy through taps in both releases,
and the rerouted wires beside the change (2,845 nets counted by sign-off)
moved the path by 2.7 ps. The sign-off of the ECO'd top ended as below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 318 s
           note: placement: frozen.except allows 209 changes
   PASS  crossings    8 of 8 items passed, 207 s
   PASS  slack        36 of 36 items passed, 330 s
   PASS  mutants      2 of 2 items passed, 2599 s
   PASS  drc          3 of 3 items passed, 4279 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS curve_intersector_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

6. Release Run
==============

``make_signoff_10`` ran ``make signoff RECOVERY_SIGNOFF_FLAGS=--release``
from a fresh clone made at 0f23c2b and not moved, from 17:23 to 21:03
(3 h 39 min, beside the checks of this build for its first minutes), and ended with git status clean. It gave SIGNOFF PASS on the
closed tile (28 checks, +27.7 ps setup, +5.3 ps hold) and top (30, +6.1
and +2.7 ps), on the recovered tile (29) and top (31) with ``--release``,
and on the ECO'd top with ``--release`` (31 checks, record and levels
included), all beside the locked limits of 28,000 and 23,338 planned
cells (the top's synthesis counted 23,314 cells, the ECO'd top's 23,627,
the tile's 27,669). All 19 own checks passed on the recovered layouts, and
all 25 on the ECO'd layout, release 1.1's 18 with the recovered tile's
views and the ECO's 7, each with its bad input. The ECO stage's DEF,
netlist and change list equal those of ``eco_layout_26`` byte for byte, so
the figures of section 5 are the release's. In the same tree, ``make
handoff-eco`` built the ECO'd top's hand-off views and read them back
(+2.1 ps setup at SS, +3.4 ps hold at FF), and ``make handoff-faults-eco``
failed each planted fault (run ``handoff_eco_03``). Release 1.3 is
declared at 0f23c2b.

7. Not Checked or Failed
========================

- The checks of the counter read run at the rated clocks (``pclk`` of
  5 ns against ``clk`` of 0.909 ns) and with a reset of minimum length.
  The other ratios that the Interface allows rest on the review of the
  change (Design Review, section 9), which worked them by hand.
- The metastability itself cannot show in a simulation. The bench shows
  the read data moving in a wait state and a sample taken in reset; the
  crossing check of sign-off shows the structure.
- The APB reset's case (``count_select`` under a sample of an abandoned
  read) shows at no port, and no test shows it.
- In ``eco_checks_03`` the checks of the tile views and the ECO's bad
  inputs failed, since they read the recovered top's sign-off report,
  which that build had not made. The release run ran both and they passed.
- The worst setup of the ECO'd top fell from +4.8 to +2.1 ps, on a base
  path next to the change. No repair was tried, since sign-off passes.
