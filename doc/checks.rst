.. ============================================================================
.. checks.rst : project checks beyond the sign-off command
.. ============================================================================

==================================
Curve Intersector: Project Checks
==================================

The sign-off command judges timing, layout, function and power. The checks
below cover the targets that it does not measure: the floorplan and scan
plan, the scan chains in simulation, unknown control outputs after reset, the
Vt mix with its leakage, and the clock tree's insertion delay and skew. Each
check reads the databases of the latest layout run, prints its figures and
exits with a non-zero status on any violation. A missing file, a missing
section, a line that cannot be read, a crash or a time-out fails the check
as well. The make targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Check
   * - ``check-floorplan-tile``, ``check-floorplan-top``
     - Floorplan and scan targets of the placed level (section 1)
   * - ``check-floorplan-faults``
     - The floorplan check on planted faults (section 1.4)
   * - ``scan-shift-tile``, ``scan-shift-top``, ``scan-shift-fault``
     - Shift through every chain of the stitched netlist (section 2)
   * - ``xcheck-top``, ``xcheck-top-fault``
     - Control outputs known after reset in the RTL (section 3.1)
   * - ``xcheck-netlist-tile``, ``xcheck-netlist-top``,
       ``xcheck-netlist-fault``
     - The same on the routed netlists (sections 3.2 and 3.3)
   * - ``vt-tile``, ``vt-top``, ``vt-fault``
     - Vt mix and leakage per partition (section 4)
   * - ``clock-report-tile``, ``clock-report-top``, ``clock-report-fault``
     - Insertion delay, skew and port register spread (section 5)
   * - ``flat-timing``, ``flat-timing-fault``
     - Setup and hold of the top with all 16 tiles as plain logic (section 6)

1. Floorplan and Scan Targets
=============================

1.1 Inputs
----------

The check reads the placed DEF of the level, the layout settings of the
level, the synthesized netlist, the cell, SRAM and tile LEF views and the SS
Liberty files. The DEF holds no core box, so the core is taken as the bounding
box of the placement rows, which the floorplan draws over the whole core.
Every pin direction and sequential cell comes from Liberty and LEF, and the
chains are traced through the DEF's nets.

1.2 Rules
---------

The rules and their limits are listed below. Each violation prints a line
that starts with ``violation:`` and the rule's name.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Rule
     - Tile
     - Top
   * - ``utilization``
     - Outline 58 % within 1 point, placed at most 63 %
     - Outline 52 % within 1 point, placed at most 57 %
   * - ``aspect``
     - Core 1:1.5 within 0.03, short edge horizontal
     - Core 2.4:1 within 0.1, long edge east and west
   * - ``keep-out``, ``channel``
     - None
     - Macros placed inside the core without overlap, no cell inside a
       macro's row halo, tile channels at most 10 um, SRAMs inside the spine
   * - ``pin-edge``
     - Every signal pin on the south edge, which is a short edge
     - ``job_*`` and ``res_*`` on the west edge within the spine's height,
       ``fill_*`` on the north edge, the clocks, resets, APB, scan and
       ``test_mode`` on the south edge, both runs centred within 5 % of the
       die width
   * - ``orientation``
     - None
     - Tile i in column i/2, north row for even i, as N (even column) or FN
       (odd column) in the north row and FS or S in the south row, with its
       pin edge towards the spine
   * - ``sram-orientation``
     - None
     - N or FN only, the low SRAM west of the high one, both pin edges facing
       the bank's logic strip
   * - ``routing-layer``
     - Signal pins, routed nets and ``MAX_ROUTING_LAYER`` at M5 or below
     - Signal pins, routed nets and ``MAX_ROUTING_LAYER`` at M7 or below
   * - ``power-layer``
     - Supply pins on M5, supply straps at M5 or below
     - Straps on M8 and M9 for each supply, supply pins on M8 or M9
   * - ``scan-flop``
     - Every flip-flop and latch is an SDFH cell
     - As the tile
   * - ``scan-chains``
     - Four chains from ``scan_in[j]`` to ``scan_out[j]``, each flip-flop on
       one chain, ``SCAN_CHAINS`` as ``clk 0 4``
     - Chain 4i + j from its port to pin j of ``u_tile_i`` and back through
       buffers only, chains 64 to 71 as in the Specification (Scan), each
       flip-flop on one chain, ``SCAN_CHAINS`` as ``clk 64 7 pclk 71 1``
   * - ``scan-balance``
     - Lengths differ by at most 2 flip-flops
     - None
   * - ``scan-domain``
     - Every chain in ``clk``
     - Chains 64 to 70 in ``clk``, chain 71 in ``pclk``
   * - ``scan-length``
     - None
     - At most 2,000 flip-flops a chain, also in ``SCAN_MAX_LENGTH``
   * - ``scan-sync``
     - None
     - The last flip-flop of a chain samples neither a raw reset nor a
       flip-flop of the other clock

1.3 Utilization Limits
----------------------

Utilization counts the standard-cell area of every level, scan flip-flops
included and taps and fill excluded, plus the SRAM area, over the top's core
(Specification, Floorplan). It is checked twice. The outline figure takes the
synthesized netlist, with each DFFHQN at the size of the SDFH that replaces
it, because that is the content from which the floorplan draws the outline.
The outline is rounded to eight sites (0.432 um) and whole rows (0.27 um) in
the tile, and to a column pitch of 0.144 um and whole rows at the top. That
moves the tile's figure by at most 0.5 points and the top's by less, so the
band is 1 point.

The placed figure takes the cells of the placed DEF, with the buffers and
resized cells of timing repair. It may lie up to 5 points above the target.
That covers the repair seen so far (2.9 points in the tile and 1.8 at the
top) with room for the clock tree, and keeps the tile below 65 %, above which
legalisation starts to move cells far enough to cost timing. At the top, each
tile counts at the cell area of its own placed DEF in the placed figure, and
at ``OUTLINE_TILE_AREA`` of the top's settings in the outline figure, since
that area fixed the outline (Specification, Floorplan). The planted fault
``top_outline_area`` sets that area to 5,000 um2 and must fail the band.

1.4 Planted Faults
------------------

``check-floorplan-faults`` copies both placed DEFs into the build folder,
plants one fault in each copy and runs the check on it. It passes only if the
unchanged copies pass and every fault fails with its own message. The faults
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Expected message
   * - SRAM turned to W
     - ``sram-orientation``: the SRAM is W, only N and FN
   * - ``fill_valid`` moved to the south edge
     - ``pin-edge``: on the south edge, not the north
   * - ``res_valid`` moved off the die edge
     - ``pin-edge``: on the inside edge, not the west
   * - ``hit_valid`` of the tile moved to the north edge
     - ``pin-edge``: pins on the north edge
   * - SI of a chain flip-flop moved to its D net, tile and top
     - ``scan-chains``: chain broken, driven by a gate
   * - ``scan_out[71]`` moved to the presetn synchronizer's first stage
     - ``scan-sync``: the chain ends on a flip-flop that samples presetn
   * - A chain flip-flop turned into DFFHQN
     - ``scan-flop``: not a scan flip-flop
   * - Tiles 2 and 3 moved 1 um east
     - ``channel``: over 10 um
   * - Tile 2 turned to N
     - ``orientation``: column 1 of the north row needs FN
   * - A top pin on M8
     - ``routing-layer``: signal pin above M7
   * - M8 straps of VDD moved to M7
     - ``power-layer``: no straps on M8
   * - 5,000 buffers added to the tile
     - ``utilization``: placed figure over 63 %
   * - The last 20 rows of the tile removed
     - ``utilization``: outline figure outside 58 % +/- 1
   * - ``MAX_ROUTING_LAYER`` of the tile set to M6
     - ``routing-layer``: above M5
   * - ``OUTLINE_TILE_AREA`` of the top set to 5,000 um2
     - ``utilization``: outline figure outside 52 % +/- 1
   * - Tile DEF without SPECIALNETS, tile DEF cut short in NETS
     - An error and exit status 2

2. Scan Shift Simulation
========================

The shift run simulates the stitched netlist of the placed level
(``placed.v``, or another netlist given with the DEF written with it) from X,
with the kit's cell models and no timing. ``scan_en`` and ``test_mode`` are 1
and both clocks run at 10 ns, as in shift mode. Each chain's expected length
and inversion are traced from the DEF: every SDFH inverts, and so does every
inverter on the path. At the top, chains 0 to 63 take the tile's chain
through the tile's own netlist.

Every chain shifts a random bit stream for its length plus 300 cycles. A
chain passes when its output first turns known after exactly its length in
shifts, and every later bit equals the bit shifted in that many cycles
before, inverted where the chain inverts. ``scan-shift-fault`` ties the scan
input of one flip-flop low in a copy of the tile's netlist and requires the
run to fail and name the chain.

3. Control Outputs After Reset
==============================

3.1 RTL Run
-----------

``xcheck-top`` simulates the top's RTL in four states from X. Both resets
assert at time 0 and are held for their minimum lengths (Interface, Reset):
``rst_n`` for 24 ``clk`` cycles and ``presetn`` for 4 ``pclk`` cycles, each
released between clock edges. ``pclk`` runs at an unrelated phase. After the
release the testbench fills leaf slot 0, sends six nearest-hit jobs with
``res_ready`` held high three cycles in four, and reads ``ID``, ``STATUS`` and
the counters, for 400 ``clk`` cycles.

From the fourth edge of each domain's clock, ``job_ready``, ``fill_ready`` and
``res_valid`` are sampled at every falling edge of ``clk``, and
``apb_pready`` and ``apb_pslverr`` at every falling edge of ``pclk``. Any X or
Z fails the run, and so does a missing result or an access that is never
accepted. ``xcheck-top-fault`` runs the same testbench on a copy of the RTL in
which ``res_valid`` has no reset, and requires the run to fail on
``res_valid``.

3.2 Routed Netlists
-------------------

In the RTL the simulator reads an unknown condition as false, which the
gates do not. The gates also hold scan flip-flops without reset, ICG clock
gates and logic that synthesis has remapped. ``xcheck-netlist-tile`` and
``xcheck-netlist-top`` therefore repeat the run on the routed netlist of each
level (``6_final.v``, or another netlist given in ``XCHECK_TILE_NETLIST`` and
``XCHECK_TOP_NETLIST``). The cells are the kit's Verilog models without
timing, with the RVT models renamed for LVT and SLVT, and every flip-flop
starts at X. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0. A
netlist that cannot be read, a cell without a model, an error of the
simulator and a run longer than 600 s each fail the check.

The top's run uses the testbench of section 3.1 unchanged, with the routed
tile netlist in all 16 tile instances and the SRAM model of the RTL run, and
holds the same rules.

The tile has a testbench of its own. ``clk`` runs at 909 ps and ``rst_n`` is
held low for 24 cycles, because the tile's reset is the top's internal reset,
which lasts as long as ``rst_n`` at the top. Twelve triangles follow the
release, two to four edges apart. Each input group is driven only for the
edge that samples it (Specification, Tile Ports) and is X at every other
edge, so no control output can depend on a stale operand. The run fails
unless exactly twelve ``hit_valid`` pulses come out, and the rule for each
output is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Output
     - Class
     - Rule
   * - ``hit_valid``, ``hit_found``
     - Control
     - Known at every falling edge from the first rising edge in reset,
       since both are reset synchronously
   * - ``hit_t``, ``hit_u``, ``hit_v``
     - Data
     - Known whenever ``hit_valid`` is 1, and may be X otherwise
   * - ``scan_out``
     - Scan
     - Not checked, since each bit is the last flip-flop of a chain

3.3 Planted Faults
------------------

``xcheck-netlist-fault`` copies both routed netlists and feeds the D pin of
the flip-flop behind one output from its own QN through an added inverter.
That flip-flop then ignores its reset and keeps its unknown start state. The
faults are listed below, and each run must fail with a ``violation:`` line
that names the output as X.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Flip-flop
     - Expected message
   * - Tile
     - ``stage_valid[18]``
     - ``hit_valid is x``
   * - Top
     - ``u_result_queue.res_valid``
     - ``res_valid is x``

3.4 Not Checked
---------------

The netlist runs have no delays, so glitches, clock gate races and hold
faults are not seen. The SRAM model is behavioural and reads an X on
``ce_in`` or ``we_in`` as 0. Each run covers one seed, a few hundred cycles
and nearest-hit jobs only. The any-hit store, a reset of one domain while the
other runs, a reset in the middle of traffic and the shift mode are not
simulated. Only the ports are sampled, so an internal X that reaches no
checked output within the run is not reported.

3.5 Runs on the Routed Layouts
------------------------------

The runs were made on the routed netlists of tile_layout_08 and
top_layout_20 with seed 1 and four threads. Both passed with 0 unknown
samples, and both faults failed as required. Seeds 2 to 8 passed as well,
and so did the sign-off netlists of both levels (``final.v``) with seed 1.
The figures of the seed 1 runs on the routed netlists are listed below, as
ranges over repeated runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tile
     - Top
   * - Standard cells in the netlists
     - 31,560
     - 42,123 and 16 tiles
   * - Cycles simulated
     - 223 ``clk``
     - 423 ``clk``, 77 ``pclk``
   * - Results
     - 12 of 12 triangles
     - 6 of 6 jobs
   * - Run time of the simulator
     - 0.4 to 0.5 s
     - 1.5 to 2.0 s
   * - Peak memory
     - 0.25 GB
     - 0.87 to 1.05 GB

4. Vt Mix and Leakage
=====================

``vt-tile`` and ``vt-top`` count the standard cells of a placed DEF by Vt
flavour, taps and fill excluded, and sum each flavour's leakage from the SS
and TT Liberty. The top's partition is its own logic, without tiles and
SRAMs. Leakage is Liberty's state-independent value where the cell gives
one, or else the mean over its states. The limits are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Limit
     - Value
     - Applies
   * - SLVT share of cells
     - at most 25 %
     - Always
   * - RVT share of cells
     - at least 35 %
     - After recovery, with ``VT_RECOVERED=1``

``vt-fault`` turns every LVT and RVT cell of a copy of the tile's DEF to its
SLVT twin and passes only if the report then fails the SLVT limit at 100 %.
Its report goes to ``vt_fault/vt_tile.log``, so that the tile's own report
stands.

5. Clock Report
===============

``clock-report-tile`` and ``clock-report-top`` read the latest database of the
level that holds a clock tree (final, routed, globally routed or after the
tree, in that order), with the functional constraints, propagated clocks and
placement parasitics, or extracted ones given in ``CLOCK_SPEF``. For each
clock they give the number of register clock pins and the minimum, mean and
largest late arrival, with the SDC's derates, and the spread between them as
skew. A clock whose sinks hang more than 100 to one net has no tree, and
fails. The registers that take data from, or drive, the ``job_*``,
``fill_*`` and ``res_*`` ports must lie within 45 ps of their mean arrival at
the top (Specification, Clocks). The tile reports its port registers without
a limit.

The clock pins of the tiles and SRAMs are left out of the skew, because a
tile's pin arrives a whole tile insertion delay ahead of its registers and an
SRAM is clocked early on purpose. They are listed on lines of their own, with
their lead on the registers' mean. ``clock-report-fault`` runs the report on
the tile's placed database, which has no tree, and on the routed top with a
port register limit of 5 ps. It passes only if both runs fail with those
violations. Its reports go to ``clock_LEVEL_fault.log``, beside the levels'
own.

6. Flat Timing Across the Hierarchy
===================================

The sign-off run of the top times each tile by its Liberty view, so paths
inside the tiles and the tiles' clock trees are seen only through that model.
``flat-timing`` times the routed top with the netlist and parasitics of all 16
tiles in place (``u_tile_0`` to ``u_tile_15``), so that every path from a top
register through a tile port to a tile register, and back, is timed on its
real wires. Inside the flat design the tile is plain logic clocked by the
top's ``clk``, and the tile's own constraints are not read.

6.1 Inputs
----------

The check reads the sign-off outputs of both levels. The files are listed
below, where OUT is ``build/signoff/triangle_tile`` or
``build/signoff/curve_intersector``. Every path can be overridden on the make
command line (``FLAT_TOP_NETLIST``, ``FLAT_TILE_NETLIST``,
``FLAT_TOP_SPEF_SS`` and so on) to time another copy of the layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Source
   * - Netlists
     - ``OUT/layout/final.v`` of the top and of the tile
   * - Parasitics
     - ``OUT/parasitics/SS.spef`` and ``FF.spef`` of each level
   * - Liberty
     - The ASAP7 NLDM cells of the corner in LVT, RVT and SLVT, as for the
       other checks, and the typical view of ``fakeram7_64x256``
   * - Constraints
     - ``constraints/curve_intersector.func.sdc`` and ``.shift.sdc``

Each mode (``func``, ``shift``) and corner (SS, FF) takes two sessions of the
layout tool's timer, and two runs go side by side. The first session loads
the top with the tile's timing view of that corner, as the top's sign-off
does, reads the SDC and writes it out with the reference register that each
port budget chose (section 6.4). The second session loads the flat design and
reads the written constraints. Each session loads the Liberty of its corner
only. The 5 % OCV derates, and the 10 % on the SRAM, come from the SDC. Each
run writes ``build/checks/flat_MODE_CORNER.log``, the written constraints to
``flat_MODE_CORNER.reference.sdc``, and its run time and peak memory to
``flat_MODE_CORNER.time``.

6.2 Parasitics of the Tiles
---------------------------

The top's SPEF is read first and describes the top's nets up to the tile
pins. The tile's SPEF of the same corner is then read once for each of the 16
instances, with the instance as its path, so that every copy of the tile
carries the same extracted wires. A net that crosses a tile port joins the
two files at the pin. The SDC is read after all parasitics, because
``at_mean_arrival`` measures the clock arrival on the extracted clock wires.

A driver without parasitics counts as a fault only if its net has a load.
Outputs that drive nothing have no wire to extract: on the snapshot these are
461 drivers (unused SRAM read bits, unused full-adder carries and four
unloaded buffers). The count of loaded nets without parasitics is printed as
``unannotated_nets``.

6.3 Pass Rule
-------------

Each run ends with a summary line and a verdict, for example::

   flat func SS setup_wns_ps 12.3 tns_ps 0.0 hold_wns_ps -36.0 hold_tns_ps -429.6 unannotated_nets 0 unconstrained_endpoints 0
   flat timing failed: hold slack -36.0 ps

A run passes only if all of the conditions below hold. Otherwise it prints
``flat timing failed:`` with the reasons and exits with status 1.
``flat-timing`` fails if any of its four runs fails.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Condition
     - Rule
   * - Inputs
     - Every file exists, and the netlists link with no cell missing
   * - Setup and hold
     - Worst slack of each at least 0 ps, and some paths timed
   * - Parasitics
     - No loaded net without parasitics, no warning while the SPEF files
       are read
   * - Constraints
     - No warning while the SDC is read, so no object that matches nothing
   * - Coverage
     - ``check_setup`` reports no unconstrained endpoint and nothing else

Input ports that reach no cell are listed by ``check_setup`` as unconstrained
endpoints, but carry no path, so they are counted apart. On the snapshot these
are 39 APB inputs (``apb_paddr[1:0]``, ``apb_pprot``, ``apb_pstrb[3:1]`` and
``apb_pwdata[31:1]``).

``flat-timing-fault`` runs the check on three bad inputs and passes only if
each run fails with its own reason, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Expected reason
   * - The tile SPEF of ``u_tile_3`` left out
     - ``nets without parasitics`` (34,392 on the snapshot)
   * - ``test_mode`` misspelled in a copy of the functional SDC
     - ``warnings in the SDC``
   * - The tile SPEF path names a missing file
     - ``cannot read``

6.4 Port Budgets in the Flat Design
-----------------------------------

The SDC sets the port delays against the register nearest the mean clock
arrival. At the top's sign-off the tiles are macros and stay out of that mean.
In the flat design the 58,720 tile registers would count as well, next to the
top's 8,841, and they are clocked earlier. On the snapshot of section 6.7 the
mean of ``clk`` then fell from 503.4 to 464.3 ps at SS and from 318.0 to
297.4 ps at FF, so that every input's hold would have been judged about 20 to
40 ps harder than at the top's sign-off. The port budgets are therefore set
in the first session, on the top with the tile's view, and the flat session
takes the same reference registers, which belong to the top and sit on the
same clock tree in both sessions.

6.5 Timer Model
---------------

Sign-off times each level in OpenROAD, whose timer takes each input of a gate
on its own. The layout tool's timer by default times the inputs of a gate
that carry one signal as switching together, and adds a delay for it. On the
chains of ``AO21x1`` cells in the tile's depth stage it added 8.0 to 8.6 ps a
gate in the flat design, and nothing on the same cells with the tile alone. Both flat sessions therefore source
``tools/signoff_timer.tcl`` after the parasitics, which turns the penalty
off. A session without it fails.

The two timers were compared in run flat_timer_01, on the closed layouts as
the flow rebuilt them at commit 8f78c1e (the flow's netlists and extracted
wires, functional mode at SS), with the results below. The standalone OpenSTA took 5 min 53 s and 10.1 GB for the
flat design, the layout tool 15 s and 2.1 GB.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - Layout tool, default
     - Layout tool, sign-off model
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

6.6 Not Checked
---------------

The flat run judges slack alone. Slew, capacitance and fanout limits, pulse
width, the TT corner and crosstalk are left to the sign-off command at each
level. The tile's own port budgets are not applied, because the flat design
times the real paths in their place.

6.7 Runs on the Snapshot
------------------------

The check was first run on a frozen copy of an earlier layout of both levels
(the tile's sign-off netlist and SPEF, and the netlist and SS SPEF of run
top_layout_11), with the fill registers still behind their clock gate. These
were test runs of the check, not sign-off figures. The flat design holds
544,296 instances, and each session took about 40 s and 2.4 GB with four
threads. With the SDC read on the flat design alone, every run failed on hold
from ``fill_data`` into ``fill_data_q`` (-36.0 ps at SS), none of it across a
tile. With the reference taken from the top as in section 6.4, the functional
run at SS gave the line below.

::

   flat func SS setup_wns_ps 7.8 tns_ps 0.0 hold_wns_ps 1.1 hold_tns_ps 0.0 unannotated_nets 0 unconstrained_endpoints 0
   flat timing passed

The worst setup path at SS ran from ``u_tile_8`` (``hit_t``) into
``u_hit_reduction``, across the tile boundary. All three faults failed as
expected.

7. Status
=========

The checks gave the following on the layouts of tile_layout_08 and
top_layout_20. The floorplan check reads the placed databases, the others the
routed ones, and flat timing reads the sign-off outputs of tile_signoff_06
and top_signoff_03. Every check passed, and each fault run failed as it must.

Run make_signoff_01 rebuilt both layouts from a clean checkout at commit
2a68260 and gave the same figures, flat timing included.

Run make_signoff_02 (commit 292b362) ran the checks on the Vt-recovered
layouts instead. Every check and every fault run passed but flat timing,
which missed setup at SS in functional mode by 7.6 ps, inside a tile, with
the layout tool's default timer model (section 6.5). Run make_signoff_03
(commit 1e7adbc) ran them on the same recovered layouts with sign-off's
timer model, and every check and every fault run passed. The rows below
that differ on the recovered layouts are listed after the table. Flat
timing of the closed layouts in the table was read with the default model.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Tile
     - Top
   * - Outline utilization
     - 58.0 %
     - 52.0 %
   * - Placed utilization
     - 60.9 %
     - 52.4 %
   * - Core aspect
     - 1.495:1
     - 2.303:1 (623.75 by 270.81 um die)
   * - Widest tile channel, spine
     -
     - 9.864 um, 64.53 um
   * - Chains
     - 917, 918, 917, 918
     - 64 through tiles, 1,261 to 1,262 (64 to 70), 50 (71)
   * - Scan shift
     - 4 chains passed
     - 72 chains passed
   * - Four-state run
     - 0 unknown samples (netlist)
     - 0 unknown samples (RTL and netlist)
   * - SLVT, RVT
     - 24.0 %, 39.5 %
     - 20.4 %, 69.2 %
   * - Cell leakage SS, TT
     - 940 uW, 141 uW
     - 982 uW, 149 uW
   * - Register insertion delay, skew at SS
     - 241.0 ps, 26.7 ps
     - 541.4 ps, 126.3 ps
   * - Port register spread at SS
     - -17.0 / +3.5 ps
     - -15.0 / +27.0 ps (limit 45 ps)
   * - Flat setup, hold (func)
     -
     - +9.3 ps at SS, +4.0 ps at FF

On the recovered layouts the Vt report gave SLVT 13.2% and RVT 60.8% in the
tile (leakage 615 uW at SS, 89 uW at TT) and SLVT 6.4% and RVT 85.2% in the
top's own logic (430 uW and 58 uW). Flat timing gave -7.6 ps of setup at SS
and +4.0 ps of hold at FF in functional mode in make_signoff_02, and
+4.3 ps and +4.1 ps with sign-off's timer model in make_signoff_03, and
passed in shift mode in both. The
port register spread of the top was -15.0 / +27.0 ps, as before, since the
recovery moves no clock cell.

The clock report reads the extracted wires with the late arrivals and the
SDC's derates at SS, so its skew is larger than the sign-off command's. The
tiles' clock pins arrive 240.7 ps ahead of the top's registers, about one
tile insertion delay. The four-state runs of the netlists carry no delays
(section 3.4).

Run make_signoff_04 (commit 85d8cce) ran every check on the recovered
layouts of release 1.1 (tile_layout_15 and top_layout_39 after recovery),
and every check and every fault run passed. The Vt report gave SLVT 13.6%
and RVT 61.2% in the tile and SLVT 6.6% and RVT 85.3% in the top's own
logic, the top's port registers lay within -19.0 and +26.6 ps of their mean,
and flat timing gave +2.4 ps of setup at SS and +1.7 ps of hold at FF in
functional mode. The floorplan check counts the top's outline at the tile
area that fixed it (52.0%) and reads 51.0% placed.

Run make_signoff_06 (commit b832655) ran every check on the recovered
layouts of release 1.1 as released (tile_layout_15 and top_layout_40 after
recovery), and every check and every fault run passed. The Vt report gave
SLVT 13.6% and RVT 61.2% in the tile and SLVT 7.3% and RVT 83.4% in the
top's own logic, the clock report placed the top's port registers within
-20.0 and +18.1 ps of their mean, and flat timing gave +9.3 ps of setup at
SS and +2.7 ps of hold at FF in functional mode, with 516,138 cells and no
unannotated net. Run make_signoff_05 had passed the same checks on the
closed levels and the recovered tile and stopped at the recovered top's
sign-off, so its own checks did not run.

Run eco_checks_01 (commit 9048848) ran every check on the ECO'd top of
release 1.2 (eco_layout_24) with the recovered tile, and the ECO's own
checks of section 8. Every check and every fault run passed, the
four-state fault on the patched RTL copy. The Vt report gave SLVT 7.2% and
RVT 83.6% in the top's own logic, the port registers lay within -20.6 and
+18.9 ps of their mean, and flat timing gave +4.9 ps of setup at SS and
+3.4 ps of hold at FF in functional mode.

The first release run of 1.2 (make_signoff_07) showed that ``make
project-checks-eco`` then ran only the ECO's own checks, and that the
recovered tile's views, given to the checks under the name that the top's
layout rules read, made them rebuild the top. With both mended, run
eco_checks_02 (commit 88ec327) ran all 25 checks, release 1.1's 18 and the
ECO's 7, on the same layout with the recovered stages dated after the
closed ones, as in a fresh build: every check and every bad input passed
and nothing was rebuilt. The release run of 1.2 (make_signoff_09, commit
88ec327, a fresh build) then passed all 19 checks on the recovered layouts
and all 25 on the ECO'd layout, each with its bad input.

Run eco_checks_03 ran the same checks on the ECO'd top of release 1.3
(eco_layout_26). All passed but the tile views' checksums and the ECO's
bad inputs, which read the recovered top's sign-off report that this
build had not made. The release run of 1.3 (make_signoff_10, commit
0f23c2b, a fresh build) passed all 19 checks on the recovered layouts and
all 25 on the ECO'd layout, each with its bad input. The Vt report gave
SLVT 7.2% and RVT 83.6% in the top's own logic, the port registers lay
within -20.7 and +19.9 ps of their mean, and flat timing gave +2.2 ps of
setup at SS and +3.2 ps of hold at FF in functional mode.

8. Checks of the Hit Counter ECO
================================

``make project-checks-eco`` runs the checks above on the ECO'd top with the
recovered tile (four-state fault on the patched RTL copy), and the checks
below, each with a bad input in ``make eco-faults`` on which it must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - What it holds
     - Bad input
   * - ``eco-equivalence``
     - The ECO'd netlist equals the patched RTL, tiles as black boxes,
       SRAMs at their pins, ``scan_en`` and ``test_mode`` at 0
     - Two counter bits with their data inputs swapped
   * - ``eco-changes``
     - Every base instance outside the change's fan-in and fan-out keeps
       place and master, and every net of unchanged base cells its pins;
       counts of what changed
     - One base cell moved by a site
   * - ``eco-tile-views``
     - The frozen sources equal release 1.1's commit with no file beside
       them, and the ECO'd top read the tile views that the recovered top's
       sign-off read, whose stream the recovered tile's sign-off judged
     - A report whose tile abstract has another checksum
   * - ``eco-frozen-check``
     - The committed except list of the frozen check is this build's, and
       its removed cells are those that the layouts show gone
     - The list short of one cell
   * - ``eco-wrap``
     - In a test of the control unit alone, outside the sign-off bench: the
       hit counter wraps from 0xFFFFFFFF and reads 0, and a read whose
       sample edge meets a pending hit pulse counts that hit, right after
       reset and at the wrap
     - A counter that saturates; a read that takes the count alone while a
       pulse is pending (one edge early); the value one above the count
       reset to 0
   * - (netlist change)
     - Changed points lie only in the units that the change touches
     - The units cut to the control unit
