.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

=====================================
Curve Intersector: Design Review
=====================================

1. Method
=========

The plan, and each later change to the architecture, was given with the
requirements alone to reviewers who had no part in it. They worked concrete
cases through it and reported only faults that they could show, each with
its failing case. Every fault is listed below with its severity, the fix or
the reason for none, and the test or run that covers it. A run named in the
last column is a run of the top testbench (``curve_intersector_tb``) or the
tile testbench (``tile_tb``) with that ``+test`` argument, unless the column
names a flow run or a check.

2. Plan
=======

The faults found in the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A fill that wins a bank slips a leaf read by one cycle, so vertex data
       and ray constants reach the tiles a cycle apart. A job accepted on an
       odd cycle after an idle gap does the same.
     - high
     - A free-running two-cycle slot. Jobs are accepted only in its first
       cycle, leaf reads follow at a fixed offset and always win, and fills
       write in cycles without a read.
     - ``fills`` (fills at full rate during full-rate jobs, to the slots being
       read), ``phases`` (jobs on both phases after idle gaps)
   * - With 15 results queued, an any-hit job passes the credit test and
       yields 7 records for one free entry, and an any-hit job can yield 17
       records against 16 entries.
     - high
     - The any-hit store moves a record only into a free entry. Credits count
       nearest-hit results, and later jobs are held.
     - ``anyhit`` (0, 1 and 16 hits under long stretches of ``res_ready`` low)
   * - At SS a 17 by 17 multiply needs about 815 ps, so a 14-stage tile cannot
       hold its arithmetic, and the latency reaches 26 to 30 cycles.
     - high
     - The tile has 18 stages, derived in the Specification (Tile Stages).
       The path outside the tile is cut to 7 cycles, for 25 in all.
     - ``workload`` (``FIGURE latency_cycles`` 25, bounded at 26), the tile's
       sign-off timing at SS, +23.7 ps (run tile_signoff_05)
   * - Sz = 1/D[kz] is not bounded, so Sz Az saturates for short directions
       and loses 6 bits for long ones.
     - medium
     - T is computed exactly from the unsheared z, and Sz and the leaf scale
       are applied once when t is rounded to FP32.
     - ``tile_tb`` ``directions`` (lengths from 2^-8 to 2^8) and ``depth``
       (quads one LSB apart in depth)
   * - A ray through a vertex shared by blocks k and k+1 hits triangle 0 of
       both at the same t, and triangle numbers give no order between them.
     - medium
     - Equal distances are ordered by tile index (four times the block plus
       the triangle) everywhere, the model included.
     - ``shared`` (shared vertices and edges between blocks, nearest-hit and
       any-hit)
   * - Over bank 0's SRAM the fill bus, the ray constants and three bank
       links need about 97% of the M6 tracks before power.
     - high
     - The reduction is a chain from bank 3 to the west end, so one link
       crosses each SRAM column, and the fill bus runs over the north tile
       row. The spine needs about 55% of its tracks.
     - The top's global route, runs top_layout_12 to top_layout_23 with
       the congestion picture. In the signed-off layout (top_layout_20)
       74 tracks over the router's adjusted capacity remain beside the SRAM
       pin edges, and the fill bus crosses the SRAMs on M6 instead of the
       north tile row. A change that routes it over the tile rows was
       reviewed (section 5) and run as top_layout_24 to 28, and was not kept
       (missed)
   * - 5:2 at 52% leaves a 42 um spine, below the 46.8 um SRAM, and an SRAM
       turned R90 breaks the V4 cut spacing on its 48 nm pin pitch.
     - medium
     - The SRAMs stay upright (MY and R0) in a spine of about 48 um, and the
       outline is about 2.4:1.
     - The floorplan check in CI (utilization, macro orientation, channel
       widths)
   * - The fill buffer and bank write registers alone held 3,116 flip-flops,
       so the top's own logic is nearer 20,000 cells than 14,000.
     - medium
     - The skid buffer and bank write registers are dropped, the top is sized
       from a register inventory, and SRAM input hold is met by clocking the
       SRAMs about 60 ps early.
     - The cell counts of synthesis at each level (runs synth_02 and
       synth_03)
   * - A clock trunk from the west edge reaches the west end in about 20 ps and
       the spine centre in about 104 ps, so the port registers spread by about
       90 ps against a window of 45 ps.
     - medium
     - ``clk`` enters at the centre of the south edge, and a balanced tree
       from the spine centre reaches every group at matched delay.
     - The ``clocks`` check of the top's sign-off (run top_signoff_01: the
       953 port registers of ``clk`` within 30.6 ps of their mean at SS,
       limit 45.5 ps) and ``clock-report-top`` of the Project Checks

3. Second Review of the Plan
============================

A second reading of the plan gave the cases below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``rst_n`` falls 10 ps before an edge. A reset synchronizer that asserts
       at once resets some flip-flops at that edge and some at the next, so a
       pending fill's write enable can outlive its cleared address, and the
       gated ``job_ready`` falls at an arbitrary time in the cycle.
     - high
     - Assertion and release both pass through three clocked stages, and no
       flip-flop is reset asynchronously. The ready registers fall one cycle
       before the internal reset, and the minimum reset lengths include these
       cycles.
     - ``reset_compute``, ``reset_apb``, ``reset_both`` (each reset in
       mid-traffic at its minimum length, with an access in the first cycle
       after it)
   * - A ray with direction (1, 0, -2) has kz = z and swap set. If kx and ky
       follow from kz alone, Sx = 0 and Sy = -0.5 are applied to the wrong
       axes, and the point (500, 0, -1000) shears to (500, -500) and misses.
     - high
     - The Interface (Job) states that ``swap`` exchanges kx and ky, and that
       Sx and Sy belong to the axes after the exchange. The benches derive the
       job constants from directions, negative major components included.
     - ``tile_tb`` ``directions``
   * - The vertices that u and v weight, and whether t = tmin or t = tmax is
       a hit, were not defined, so a shader could interpolate at the wrong
       vertex and a continued ray could return the same hit forever.
     - medium
     - u and v weight the second and third vertex of the triangle, tmin is
       exclusive and tmax inclusive (Interface, Job and Result).
     - ``tile_tb`` ``range`` (hits at each vertex and at each end of the range)

4. Review of the Interface and Arithmetic
=========================================

The interface, the arithmetic of the triangle test and the reset design were
reviewed as a change to the plan. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - After 27 ps of uncertainty, 5% OCV and the clock-to-output and setup
       of an LVT flip-flop, a stage holds about 733 ps of logic, not 800. At
       the plan's logic depth the tile needs 20 stages, and the latency 27.
     - high
     - The tile's stages are cut for about 730 ps each (Specification, Tile
       Stages), and the latency stays 25. Placed timing of the tile at SS
       decides whether a stage must move.
     - The tile's sign-off timing at SS, +23.7 ps (run tile_signoff_05),
       ``workload`` (``FIGURE latency_cycles`` 25)
   * - With ``STALL`` set, a compute reset clears the stall synchronizer, so
       a job is accepted in the second cycle after the release.
     - high
     - The synchronizer stages of a crossing have no reset and carry the other
       domain's value at the release.
     - ``reset_compute`` (with ``STALL`` set)
   * - A fill accepted at the edge at which ``fill_ready`` falls is written or
       lost depending on whether a job took the next edge.
     - medium
     - Leaf reads stop when the internal reset asserts, and every accepted
       fill is written (Interface, Reset).
     - ``reset_compute`` (fills in flight at the reset)
   * - After ``presetn`` alone, ``STATUS`` reads as if the compute domain were
       in reset, and the first counter read fails with ``apb_pslverr``.
     - medium
     - The ``pclk`` copies of the compute domain's state are not reset by
       ``presetn``.
     - ``reset_apb`` (access in the first cycle after the reset)
   * - A compute reset during a counter read can clear the value register as
       the ``pclk`` side captures it, giving a torn value.
     - medium
     - A counter read that sees the compute reset at any edge ends with
       ``apb_pslverr``, and the value register has no reset.
     - ``reset_compute`` (counter read across the reset)
   * - An edge shared by two leaves of different scale misses a ray on both
       sides, because each leaf rounds the origin to its own grid.
     - medium
     - None in the block. The Specification (Relative and Sheared
       Coordinates) states the conditions under which watertightness holds
       across leaves.
     - None (a property of the traversal unit's leaves)
   * - t is not the correctly rounded value of the exact quotient, up to
       1.86 units in the last place, and the seed offset was truncated.
     - low
     - The seed offset now rounds to nearest even. The exact quotient is
       never formed, so t keeps the defined rounding of each narrowing,
       within 2 units in the last place (Specification, Division).
     - ``tile_tb`` ``random`` (bit-exact against the model)
   * - Before the synchronizer has passed a power-up reset, the ready outputs
       are undefined, and results can still transfer until the internal reset
       asserts.
     - low
     - The Interface (Reset) states both.
     - ``reset_both`` (from a random start state)

5. Review of the Spine Change
=============================

A change aimed at the overflow beside the SRAMs (every tile pin on an M5
track of its own, a 58 um strip, and the fill write data repeated in the
channels over the tile rows) was reviewed with the requirements, the
Specification and the run record Top: Port Hold, Routed Repair and the
Strip. The faults found are listed below. The change was not kept (run
record Top: Spine Tracks at Their Cause), so no fix is in the layout.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With a pin on every M5 track, each 0.54 um gcell under a tile's pin
       run carries 11 or 12 pin wires against about 9 M5 tracks after the
       router's 0.20 adjustment, so every such gcell is over unless the wires
       change layer at once. Vias on neighbouring tracks break the 0.034 um
       cut spacing without a stagger of two tracks.
     - high
     - Proposed: pins on every second track of both M3 and M5, interleaved,
       for a run of about 20.4 um. Not built. In the runs the pin gcells
       did not overflow, since the router took the wires to M7 at once.
     - top_layout_25 and 27 (no overflow under the pin runs)
   * - The first form put 512 repeaters in each north channel, whose outputs
       need 512 vertical tracks down a 9.9 um channel that holds about 280
       on M5 and M7 after straps and adjustment.
     - medium
     - The low half is repeated over the north row and the high half over
       the south row, 256 a channel.
     - top_layout_24 (repeater blocks over capacity), top_layout_25
   * - The alignment of a mirrored copy's pins to the top's M5 tracks was
       said to fail, since the top's die width (625.482 um) is 0.042 um past
       a multiple of the M5 pitch.
     - low
     - None. The condition is on the tile's die width, 69.336 um, which is
       0.024 um past a multiple of the pitch (an odd multiple of 0.024 um),
       with the column pitch on the 0.048 um grid. The top's width does not
       enter it.
     - Detailed route of tile_layout_09 and top_layout_25, clean

6. Review of the Layout Changes of Release 1.1
==============================================

The layout changes of release 1.1 (chains by clock branch, the kept outline,
the tile clock pins set against their banks' registers, the hold margins of
each stage, hold buffers, and the tile's constant-group budget) were
reviewed with the requirements and a description of the changes with their
measured figures. The reviewer worked cases on scan shift and chain rules,
clock alignment at FF and SS, the sign-off clock checks, the hold margins,
the hold buffers at SS and the outline against the utilization band. The
faults found are listed below. The review found no fault in the chain order
and balance (1,261 or 1,262 flip-flops a clk chain, the worst scan-input
hold at global route repaired from -40.5 to +9.0 ps), the vertex and constant
budgets at FF, or the hold margin of 9 ps after global route.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With the hold buffers free for every layout step, port buffering took
       HB1xp67 for all 894 top inputs and the tile's 425 ports, the tile
       view's ``hit_*`` load limit fell from 92.16 to 23.04 fF, the slowest
       top output slew at placement reached 558 ps, and setup after global
       route ended at -58.1 ps.
     - high
     - The hold buffers are free for hold repair only; setup repair runs
       first without them (Specification, Hold Repair).
     - tile_layout_15 and top_layout_37 (port buffers BUFx3 again, setup
       met)
   * - The floorplan check summed the current tile's area into the outline
       utilization: with the kept outline it read 50.6% against 52 +/- 1%.
     - medium
     - The outline figure counts the tiles at OUTLINE_TILE_AREA, the placed
       figure at their real area.
     - Floorplan check on top_layout_37 (52.0% and 51.0%) and its faults
   * - Aligning each tile's registers with its banks' registers takes away
       the 35 to 70 ps by which the tiles led in release 1.0, which the
       tile-output paths into the compare logic used for setup.
     - medium
     - None kept. Setup is met after routing (+2.4 ps, top_layout_37). A
       lead of 25 ps saved 199 cells but left hold at 4.0 ps, under the
       routed repair's 5 ps (top_layout_38).
     - top_layout_37, top_layout_38, flat timing in the release run
   * - The slack script read the constraints before the wires, so the port
       budgets counted from another register than in the flow, and 398 port
       endpoints read under 0 ps where the flow read +5.1 ps.
     - low
     - The script loads the wires first. The gaps were measured again
       (90th percentile 2.4 and 5.5 ps), and the margin of 9 ps stands.
     - ``scripts/endpoint_slacks.tcl`` on top_layout_32 and top_layout_37

7. Review of the Grid, Setup Margin and Recovery Changes
========================================================

Three changes after make_signoff_04 were reviewed with the requirements and
the changes themselves: the SRAM grid's halo cut to 0.5 um above and below,
no setup margin in the
repair after global route, and the recovery's rule for an endpoint that
fell with no move on its path. The review read the layout, sign-off and
recovery outputs of top_layout_40 and the SRAM's LEF and Liberty, and
recomputed the setup gaps of top_layout_39 by endpoint group. The faults
found are listed below. The review found no short or spacing fault at the
SRAM pins with the 0.5 um halo, every rail beside the SRAMs fed by at least
two straps, no loop in the recovery's rounds (undone moves are frozen and
the passes are capped), and no move on a clock path or clock net load.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The hold repair after global route keeps the same setup floor as the
       setup repair, now 0 ps: a hold buffer on a job-port path at 25 ps
       after global route may leave 0 to 5 ps there, and those registers
       read up to 51.7 ps worse on extracted wires.
     - medium
     - A setup floor of 20 ps for the hold repair alone was tried on the
       tree of top_layout_41 and changed nothing (39,331 cells against
       39,222), so it was not kept. Listed as open; the routed repair must
       mend such a path, and sign-off's slack judges it.
     - Sign-off slack of the released top
   * - The pooled setup gap mixed internal paths (90th percentile 3.2 ps)
       with the job-port registers (38.5 ps), so the stated 90th percentile
       of 29.5 ps did not describe either.
     - medium
     - The Specification (Setup Repair) gives the two groups apart and
       derives the margin from the internal one.
     - The table in that section
   * - The side-input rule took every input of every cell on the path,
       registers and macros too: on top_layout_40 seven of 27 undone moves
       drove a tile's ray inputs, which have no arc to its hit outputs.
     - medium
     - Only combinational cells on the path count; registers and macros
       are skipped.
     - Recovery of the released top
   * - For a hold endpoint the timer keeps the smallest slew over a cell's
       inputs, so a slower side input cannot cost hold; the rule undid such
       moves anyway.
     - medium
     - The rule applies to setup endpoints only; a hold endpoint that fell
       with no move near it still stops the run.
     - Recovery of the released top
   * - The rule looks one level back only: a move behind an unmoved cell
       that drives a side input is missed.
     - low
     - None. Such an endpoint stops the run, so nothing passes unseen.
     - Listed as open
   * - The log named the undone moves but not the endpoint or its slack.
     - low
     - The log line gives both.
     - Recovery logs
   * - The grid's text gave the SRAM's width as 35 um (it is 33.25 um, and
       the rail had no via over 43 um), and the IR figure came from
       top_layout_40, which also carried the margin change.
     - low
     - Text corrected; the IR figure is that of the layout that carries
       both changes.
     - Sign-off of the released top

The grid halo of 0.5 um gave each of those rails 9 to 12 vias, and the
closed top read 1.25% on VDD and 0.74% on VSS, but global route then
overflowed by 880 tracks at the SRAMs' pin edges, against 24 with the old
grid on the same placement. Cutting the rows 1.2 um above and below every
macro instead was tried (top_layout_41): overflow stayed at 26 tracks, but
that placement's hold repair after global route took 2,958 hold buffers and
the top came to 39,222 cells. The longer straps stand, and the overflow
target is listed as missed (Specification, Power and Vt).

8. Review of the Hit Counter ECO (Release 1.2)
==============================================

The plan of release 1.2 was reviewed with the requirements, the interface,
the Specification's clock, scan, hold and Vt sections, the control,
register and result-queue RTL and the record of release 1.1, before any
work on it. Five faults were shown, and the plan was fixed first.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The bench lists 0x01C among the unmapped addresses and reads
       ``ID`` as 0x43495501, so with ``HIT_COUNT`` mapped the APB run and
       the reset runs fail on the RTL and on every netlist.
     - high
     - The bench patch changes the map where the bench holds it: the
       unmapped case moves to a free word, 0x01C is mapped and read-only,
       ``ID`` is 0x43495502. Every other test stays.
     - The APB run on the patched RTL and the ECO'd netlist, and a mutant
       that leaves select 3 on the fill counter
   * - The bench holds twelve runs, all used, and never reaches inside the
       design; a deposit names an RTL register that the netlist holds under
       another name, so the wrap from 0xFFFFFFFF cannot be shown there.
     - high
     - The new tests are folded into the existing runs, and the wrap is
       shown by a test of ``control`` alone outside the sign-off bench.
     - The function check on the patched RTL and the ECO'd netlist, the
       test of ``control`` alone, and the mutant list of ``control``
   * - Changing ``rtl/`` in place fails the equivalence and the APB run of
       release 1.1's two top configurations, and a base rebuilt from the
       history cannot be built from an export.
     - high
     - ``rtl/``, ``tb/``, ``model/``, the constraints and the flow stay at
       release 1.1; the changes are patches that make applies to a copy,
       and the ECO has its own configuration and goals.
     - make signoff, judging release 1.1's configurations and the ECO's,
       and the check that those sources equal release 1.1's
   * - Release 1.1's tile views were never committed, so a checksum of the
       tile against release 1.1 compares two builds or nothing.
     - medium
     - No tile source changes, and within one run the ECO'd top reads the
       tile views that the recovered tile's sign-off judged.
     - The source check and the view checksums of the ECO's checks
   * - The record check compares a run's figures with the committed table,
       which has no row for the ECO'd top, so a row recorded in the release
       clone lands only in a later commit.
     - medium
     - The row is recorded in a run on the same design files and committed
       before the release clone is made.
     - The release run

The change itself was reviewed twice. The first review read the RTL patch,
the ECO stage and a run of it (eco_layout_18), timed copies of that layout
with the functional constraints as sign-off does, and ran the clock report
on it. It found the RTL's function right in every case that it simulated
(200,000 cycles against a counting model, bypass and FIFO paths, res_ready
held low, any-hit end records, 1,743 samples on hit edges, each reset
alone, the wrap), and the faults below in the layout, the method and the
documents.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The counter registers sat on the clock leaves of ``res_valid`` and
       ``res_data[61]`` (21 and 22 sinks, 16 more each), which moved
       ``res_valid``'s clock from 479.6 to 517.7 ps, and the port registers
       spread to +48.9 ps against 45 ps.
     - high
     - The counter moved to the control logic behind a registered hit
       pulse (Specification, Hit Counter ECO), and every new register takes
       a leaf buffer of the ECO's own on its neighbour's parent net.
     - The clock report of the ECO'd top, and sign-off's clock check
   * - Repair put four buffers behind ``res_ready``'s port buffer, and
       ``res_ready`` to ``taken_q[4]`` fell to -3.1 ps, which the stage's
       own timing did not see, having read the constraints before the
       edits moved the port registers' mean arrival.
     - high
     - ``res_ready`` now loads one register, and the constraints are read
       again after the edits.
     - Sign-off slack of the ECO'd top
   * - make signoff ran neither the ECO's sign-off nor its checks, and
       1,607 points of more than 24 leaves were judged unchanged on random
       patterns with no proof behind them.
     - high
     - make signoff runs both, and the checks include the equivalence
       proof of the ECO'd netlist against the patched RTL.
     - make signoff
   * - The frozen check's except list lacked the 207 cells that the sweep
       removed, so its placement item fails.
     - medium
     - The list is generated from the stage's changes, committed, and held
       to each new build by a check.
     - Sign-off's frozen check and the list check
   * - Holding the base cells left their nets free: 183 cells went onto
       nets of the base alone, 89 of them hold buffers for misses that the
       layout's timing reads and sign-off does not.
     - medium
     - Every net that joins base cells alone is held too.
     - The change counts of the ECO
   * - The chains' balance of Specification 7.3 no longer holds (chain 69
       grew by 33), chains change polarity, and the scan check takes its
       expected lengths from the same DEF.
     - medium
     - Specification 7.3 states that the balance holds for release 1.1's
       stitching only; the integration notes list the new lengths and
       polarities. The scan check still shifts every chain end to end.
     - The scan shift check and the integration notes
   * - The interface gave ``ID`` as 0x43495501, had no 0x01C row, spoke
       of three counters and did not say how ``HIT_COUNT`` and
       ``RESULT_COUNT`` differ at one sample edge.
     - medium
     - The registers table, the counter text and the sample rule were
       updated.
     - The interface
   * - The finish step cleared dont_touch on every cell, and 32 clock feed
       buffers of the base had it.
     - low
     - Only the cells and nets that the stage held are released.
     - The ECO stage's list of held objects
   * - A rebuilt base is not tied to release 1.1: only the tile's sources
       were compared with it, while the recovered top also depends on the
       recovery's scripts.
     - low
     - The check covers every source of the frozen design.
     - The source check of the ECO

The second review read the final form: the registered hit pulse with its
two counters, the ECO's clock leaf buffers, hold cells and taps, and the
checks. It simulated the result queue and control together for 400,000
cycles, with 44,479 reads, 19,785 of them sampled on a hit edge, resets
with a pulse pending and on a transfer edge, and both counters wrapping;
every sampled value equalled the hits transferred before its edge, and the
counter read never changed while the acknowledge was high. It measured the
new registers 6.5 to 24.2 ps ahead of their neighbours, with at least
23.4 ps of hold into them and 35.9 ps on the hops out of them at FF, and
the port registers within -20.6 / +18.6 ps. The faults found are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A tap left its base net free, and repair put 16 buffers between
       base drivers and loads: ``res_ready`` to ``res_data[97]`` fell from
       11.5 to -1.1 ps, and ``idle`` from 12.4 to 3.8 ps.
     - medium
     - Every net of the base is held, tapped nets included, so repair
       buffers only the ECO's own nets.
     - Sign-off slack of the ECO'd top, and the change check's rule on
       base nets
   * - Held nets are still rerouted: 1,022 nets of unchanged base cells got
       new wires, and a ray constant path fell from 21.2 to 7.9 ps.
     - medium
     - None in the router. The Specification says so, the change count
       lists such nets, and sign-off's extraction times them.
     - Sign-off slack of the ECO'd top
   * - Each ECO leaf buffer loads its parent clock net, so base registers
       below it arrive 1 to 4 ps later, against the Specification's claim
       that the base's arrivals stay.
     - low
     - Specification corrected.
     - Sign-off's clock and slack checks
   * - The change check passed 340 base cells moved to SLVT (99.06%) and
       two base buffers with swapped inputs.
     - medium
     - It asks for every base instance outside the change's fan-in and
       fan-out unchanged, and every net of unchanged base cells to keep its
       pins; its fault is one moved base cell.
     - The change check and its fault
   * - The frozen-source check passed an untracked RTL file, which the
       RTL wildcard would read, and did not cover the check and simulation
       rules.
     - low
     - Untracked files under the frozen sources fail it, and those rules
       are in its list.
     - The source check
   * - The frozen list check read only the stage's own lists, so a live
       cell listed as removed passed.
     - low
     - It also compares the removed cells with those that the two layouts
       show gone.
     - The frozen list check
   * - The Specification gave the chains' growth as up to 32 (chain 69
       grew by 66), and the integration notes gave no lengths.
     - low
     - Both corrected; the integration notes list each changed chain.
     - The scan shift check
   * - There was no hand-off of the ECO'd top.
     - low
     - ``make handoff-eco`` takes the ECO'd top with the recovered tile's
       views and sign-off.
     - The hand-off of release 1.2

9. Review of the Counter Read (Release 1.3)
===========================================

Release 1.3 changes the counter read across the clock domains
(Specification, Clocks). ``apb_prdata`` and ``apb_pslverr`` load from
``count_value`` only at the edge that raises ``apb_pready``, and the
``clk`` side samples a counter and raises the acknowledge only while
``compute_reset`` is 0. The change was reviewed with the requirements, the
changed ``apb_regs`` and ``control`` units, the synchronizers and clock
gate they use, their wiring in the top, the crossing constraints and the
Interface's registers and reset, before any layout. The cases were worked
edge by edge at ``pclk`` of 5 ns, at ``pclk`` equal to ``clk`` and at 1.1
to 1.5 times ``clk``: an ordinary read, two reads of different counters in
a row, a compute reset at each step of the handshake and at its minimum
length, a read started in the first ``pclk`` cycles of a compute reset and
one right after it, an APB reset in each step alone and with a compute
reset, power-up with both resets, and every other crossing of the two
units. No read hangs or returns a value sampled inside a compute reset
without ``apb_pslverr``. Four faults were shown, none of them made by the
change.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A compute reset reaches the ``pclk`` side one edge after the edge
       that raises ``apb_pready`` on the acknowledge, so the read returns
       the count sampled before the reset without ``apb_pslverr``, where
       the Interface said that any edge of the access in reset gives
       ``apb_pslverr``.
     - low
     - The Interface counts the edges of the access up to the one that
       raises ``apb_pready``. The value returned is a sample taken out of
       reset, as the Interface requires.
     - The ``crossing`` run: a counter read with a compute reset of
       minimum length started at each ``clk`` cycle of its wait, which
       accepts either outcome
   * - At ``pclk`` equal to ``clk``, ``STATUS`` bit 2 falls four
       ``pclk`` cycles after the output of the reset synchronizer
       releases.
     - low
     - None needed. The Interface counts the lag from the ``clk`` edge at
       which the domain's flip-flops leave reset, one edge later, and now
       says so.
     - The reset runs of the top bench (at the rated clocks)
   * - A read's request rises, and an APB reset clears it and
       ``count_select`` at the next edge, while the ``clk`` side samples
       under the synchronized request, so ``count_value`` takes a select
       that changes under it. The value is never returned.
     - low
     - ``count_select`` has no reset and loads only when a read starts.
     - No port shows it, since the value is never returned. The
       ``reset_apb`` run abandons counter reads with ``presetn`` and
       passes on the new RTL.
   * - The written reason of the ``pclk`` to ``clk`` maximum delay names
       only the synchronizer inputs, but it also bounds ``count_select``
       into ``count_value``.
     - low
     - The constraints are release 1.1's frozen files and stay as they
       are. The Specification (Clocks) gives the reason for
       ``count_select``, and the crossing check's entry for it states it.
     - The crossing check of the top's sign-off
