.. ============================================================================
.. specification.rst : function, arithmetic, pipeline, floorplan and clocking
.. ============================================================================

=======================================
Curve Intersector: Specification
=======================================

1. Function
===========

The curve intersector is the hair unit of a GPU ray-tracing core. Each cubic
hair segment is stored as two perpendicular quads, A and B, in a 64-byte
vertex block, and a leaf holds four blocks, so a leaf is 16 triangles. The
block tests one ray against one leaf every two cycles of ``clk`` at 1.1 GHz.
Sixteen triangle tiles (``triangle_tile``, instances ``u_tile_0`` to
``u_tile_15``) each test one triangle of the leaf. The top holds the job
intake, the block buffer of eight SRAMs, the broadcast of the ray's constants,
the hit reduction, the result queue and the APB4 registers.

The ports, fields, transfer rules and registers are specified in the
Interface document. This document specifies the arithmetic, the pipeline, the
floorplan and the clocking. The reference model (``ci_model_pkg``) implements
sections 2 and 3 bit for bit, and every result of the block must equal the
model's.

The tile index of a triangle is four times its block number plus its triangle
number. Tile ``u_tile_i`` tests tile index i, so it sits in column i/2 and row
i mod 2 of the floorplan (section 6).

2. Job Conversion
=================

The job intake converts the job's FP32 fields once per job. Every conversion
to fixed point multiplies by a power of two, rounds to nearest with ties to
even, and saturates to the signed width. A denormal input reads as zero, NaN
converts to 0, and an infinity saturates.

The converted fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Format
     - Conversion
   * - Origin, each axis
     - s18.3 (21 bits)
     - org x 2^(3 - leaf_scale), leaf units with 3 fraction bits
   * - Sx, Sy
     - s2.20 (22 bits)
     - Sx x 2^20, range [-2, 2)
   * - Sz, tmin, tmax
     - FP32
     - Denormals flushed to zero of the same sign

The origin is then permuted to the axes of the ray (kx, ky, kz), as the
Interface defines them from ``kz`` and ``swap``, so the tiles need no
permutation of the origin. The tile permutes the vertices with the same axes.

3. Triangle Test
================

3.1 Notation
------------

The triangle's vertices are P0, P1 and P2 (Interface, vertex block), each a
16-bit signed integer per axis. rne(x, k) divides x by 2^k and rounds to
nearest with ties to even. sat(x, w) saturates x to w bits, signed where x is
signed. Every intermediate not marked otherwise is exact. The steps below are
the definition; the tile may order and pipeline them freely.

3.2 Relative and Sheared Coordinates
------------------------------------

For each vertex i the relative coordinates, with 3 fraction bits, are

- x_i = 8 P_i[kx] - org_x, y_i = 8 P_i[ky] - org_y, z_i = 8 P_i[kz] - org_z,

which fit 22 bits. The shear rounds once per vertex to 21 bits (s17.3):

- X_i = sat(rne(2^20 x_i - Sx z_i, 20), 21)
- Y_i = sat(rne(2^20 y_i - Sy z_i, 20), 21)

with Sx and Sy the s2.20 values of section 2. Because both tiles of a quad
round the shared vertices alike, their shared edge gives equal and opposite
edge functions, so a ray through the edge hits at least one of them. The same
holds for an edge shared by two blocks of one leaf. Across two leaves it holds
only where both leaves have the same leaf scale, anchors on a common grid of
that scale, and the traversal unit relocates the origin by the same amount,
because the origin is rounded to the leaf's grid once per job.

3.3 Edge Functions, Determinant and Depth
-----------------------------------------

The edge functions (43 bits each), the determinant (45 bits) and the depth
(66 bits) are exact:

- U = X2 Y1 - Y2 X1 (weight of P0)
- V = X0 Y2 - Y0 X2 (weight of P1)
- W = X1 Y0 - Y1 X0 (weight of P2)
- det = U + V + W
- T = U z_0 + V z_1 + W z_2

The ray passes the triangle when U, V and W are all zero or positive, or all
zero or negative. Both windings hit, and a ray through an edge or a vertex
hits every triangle that shares it. The triangle is missed when det = 0.

T uses the unsheared z, so Sz never enters the fixed-point datapath, and its
range is not limited by the formats. The distance is t = Sz 2^(leaf_scale - 3)
T / det.

3.4 Division
------------

The determinant is normalised to a 24-bit mantissa. With D = \|det\| and p the
position of its leading one (0 to 44):

- m = sat(rne(D 2^(44 - p), 21), 24), unsigned, m/2^23 in [1, 2)
- Vn = sat(rne(\|V\| 2^(44 - p), 21), 24) and Wn likewise from W
- with Q = \|T\| and q the position of its leading one, Tn = sat(rne(Q 2^(65 - q), 42), 24)

The reciprocal seed is a chord of 1/x over 64 segments of [1, 2). With
i = m[22:17] and f = rne(m[16:0], 7), which runs from 0 to 1024:

- C0(i) = rne(2^23 / (64 + i)) and C1(i) = rne(2^29 / ((64 + i)(65 + i))),
  each rounded to nearest even from the exact quotient
- r0 = C0(i) - rne(C1(i) f, 16), with 17 fraction bits

The seed is within 2^-13.6 of 1/m. One Goldschmidt step follows:

- e = rne(m r0, 14), with 26 fraction bits
- g = 2^27 - e
- distance quotient: s = rne(rne(Tn r0, 14) g, 27), with 25 fraction bits
- barycentric weights: u = sat(rne(rne(Vn r0, 22) rne(g, 8), 20), 16),
  and v from Wn likewise, unsigned with 16 fraction bits

The distance quotient s is within 2^-22.9 of Tn/m, and u and v are within one
LSB of \|V\|/D and \|W\|/D. A weight of 1 saturates to 0xFFFF.

Every narrowing rounds to nearest even, but the exact quotient T/det is never
formed, so t is not the correctly rounded value of Sz 2^(leaf_scale - 3)
T / det. It differs from that value by less than 3.5 units in the last place
of t (ulp). The relative errors add. m and Tn round by up to 2^-24 each. The
residual 1 - m r0 is under 2^-13.7 for every m, so s lies within
2^-27.4 + 2^-27 + 2 (2^-27 + 2^-26) < 2^-24 of Tn/m, from the residual
squared, the rounding of e, and the roundings of rne(Tn r0, 14) and s, the
last two doubled because Tn/m is above 1/2. A relative error under
3 x 2^-24 is under 3 ulp of a 24-bit mantissa, and the final rounding adds
half an ulp. The bound holds where the exponent rule of section 3.5 neither
saturates nor flushes. A result within the bound of 2^-126 can flush to
zero, and one near the largest finite value can saturate. Correct rounding
would need a remainder check and a second product on the longest chain of
the tile, and the model defines the result bit for bit either way.

3.5 Distance in FP32
--------------------

Sz has sign sz_s, biased exponent sz_e and 24-bit mantissa sz_m (hidden bit
included). A zero, infinite or NaN Sz misses every triangle. The product
P = s sz_m has 48 fraction bits and lies in [0.5, 4). With k the position of
its leading one less 48 (-1, 0 or 1):

- mantissa = rne(P, 48 + k - 23), and a carry into bit 24 halves it and adds
  1 to the exponent
- biased exponent E = sz_e + leaf_scale - 3 + q - p + k
- sign = sign(T) xor sign(det) xor sz_s

E of 255 or more saturates t to the largest finite value of its sign, and E of
0 or less flushes t to zero of its sign. T = 0 gives t = +0.

3.6 Hit
-------

The triangle is hit when all of the following hold: kz is not 3, Sz is finite
and not zero, the edge functions pass (section 3.3), det is not zero, and
tmin < t <= tmax compared as real numbers, with -0 equal to +0 and any compare
with NaN false. A tile reports t = +infinity and u = v = 0 for a triangle that
is not hit.

4. Reduction
============

Each bank node takes the four results of its block and keeps the nearest, by
t and then by lower tile index, and attaches the block's segment index. The
chain takes the nearer of its own and the upstream candidate at each bank,
from bank 3 to bank 0, then to the west node, which forms the result. The
compare is on FP32 values as real numbers.

For an any-hit job every hit of the leaf passes down the chain into the
any-hit store, which returns them in ascending order by (t, tile index), then
the end record.

5. Pipeline
===========

5.1 Latency
-----------

Edge 0 is the edge at which a job transfers. The nearest-hit result is
offered on ``res_valid`` after edge 25, one cycle inside the limit of 26. The
budget is listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 20 15 15

   * - Stage
     - Unit
     - Cycles
     - Edge
   * - Job register
     - ``job_intake``
     - 0
     - 0
   * - Leaf read (address from the job register), conversion register
     - ``block_buffer``, ``job_intake``
     - 1
     - 1
   * - Tile vertex registers, bank registers
     - ``triangle_tile``, ``ray_broadcast``
     - 1
     - 2
   * - Tile constant registers
     - ``triangle_tile``
     - 1
     - 3
   * - Triangle test, 18 stages to the tile output register
     - ``triangle_tile``
     - 18
     - 21
   * - Nearest of four in each bank node
     - ``hit_reduction``
     - 1
     - 22
   * - Chain, two hops a cycle
     - ``hit_reduction``
     - 2
     - 24
   * - Result assembly and output register
     - ``result_queue``
     - 1
     - 25

5.2 Tile Ports
--------------

The ports of ``triangle_tile`` are listed below. The vertex group is sampled
at edge T, the constant group at edge T + 1, and the hit outputs come from the
tile's output register and show the result of that triangle after edge T + 19.
Triangles must arrive at least two edges apart, which the slot of the top
guarantees (section 5.4). The reset is synchronous. The tile's clock gates
take ``scan_en`` as their test enable.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 12 48

   * - Port
     - Dir
     - Width
     - Group
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Compute clock
   * - ``rst_n``
     - in
     - 1
     -
     - Synchronous reset, active low, from the top's reset register
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, and test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     -
     - Four scan chains, stitched in layout (tied low in the RTL)
   * - ``tri_valid``
     - in
     - 1
     - vertex
     - A triangle is offered
   * - ``tri_p0``, ``tri_p1``, ``tri_p2``
     - in
     - 48 each
     - vertex
     - Vertices P0, P1 and P2, packed as in a vertex block
   * - ``ray_kz``, ``ray_swap``
     - in
     - 2, 1
     - vertex
     - Axis selection, as in the job
   * - ``ray_org_x``, ``ray_org_y``, ``ray_org_z``
     - in
     - 21 each
     - constant
     - Origin along kx, ky and kz, signed, 3 fraction bits, leaf units
   * - ``ray_shear_x``, ``ray_shear_y``
     - in
     - 22 each
     - constant
     - Sx and Sy, signed, 20 fraction bits
   * - ``ray_shear_z``
     - in
     - 32
     - constant
     - Sz, FP32 with denormals flushed
   * - ``ray_scale``
     - in
     - 6
     - constant
     - Leaf scale, signed
   * - ``ray_tmin``, ``ray_tmax``
     - in
     - 32 each
     - constant
     - Distance range, FP32 with denormals flushed
   * - ``hit_valid``
     - out
     - 1
     -
     - ``tri_valid`` delayed by 19 cycles
   * - ``hit_found``
     - out
     - 1
     -
     - The triangle is hit within the range
   * - ``hit_t``
     - out
     - 32
     -
     - Hit distance, FP32, or +infinity (0x7F800000) when not found
   * - ``hit_u``, ``hit_v``
     - out
     - 16 each
     -
     - Barycentric weights of P1 and P2, or 0 when not found

The tile's port budgets are listed below, each counted from the mean clock
arrival at the tile's registers. The maximum delays share each cycle between
the top and the tile. The minimum delays are 0, so that the tile alone holds
every input that the top launches with no delay.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 54

   * - Ports
     - Maximum
     - Minimum
     - Basis
   * - Vertex group
     - 320 ps in
     - 0
     - SRAM clock-to-output (218 ps, clocked 60 ps early) and about 160 ps of
       repeated wire from the bank's pin edge
   * - Constant group
     - 260 ps in
     - 0
     - Bank register of the ray broadcast, about 60 ps clock-to-output and
       200 ps of repeated wire
   * - Hit outputs
     - 600 ps out
     - 0
     - The bank node compares four distances in the cycle after the tile's
       output register
   * - ``rst_n``
     - 450 ps in
     - 0
     - The top's reset register fans out to all 16 tiles
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 300 ps
     - 0
     - Wires and the scan enable's buffer tree at the top

The constant group's minimum was derived from the routed top of release 1.1
(run top_layout_37, FF, extracted wires, ``scripts/tile_pin_arrivals.tcl``).
The earliest arrival at a tile's constant pins, less the top's late arrival
at that tile's clock pin, is 116.2 ps at ``u_tile_2`` and 160.5 ps at
``u_tile_14``, with a mean of 140.6 ps and a spread of 44.3 ps over the 16
tiles. The tile's reference register, at its mean clock arrival, is clocked
113.3 ps after the clock pin at FF (early arrival). The mean less the spread
less that arrival is -17 ps, and even the worst tile alone leaves 2.9 ps,
under a margin of 5 ps, so the minimum stays 0. The vertex group is launched
by the SRAM, whose view is typical only, so its minimum stays 0 as well.

5.3 Tile Stages
---------------

The tile's stages are derived at the SS corner. A stage holds about 730 ps of
logic: the period of 909 ps less 27 ps of setup uncertainty and about 40 ps
of setup, derated by 5% for on-chip variation, less about 69 ps of
clock-to-output of an LVT flip-flop. A 22 by 22 bit multiply takes two
stages, while a 45-bit add, a 45-bit leading-one detect with its shift, and a
66-bit add each fit one.

A triangle arrives at most every second edge, so every stage register holds
its triangle for two cycles, and a stage may read the registers of the two
stages before it. Each product wider than 12 by 12 bits uses this to run on
one multiplier for two stages. The first stage multiplies by the low digit
of one operand and registers the partial sum, and the second multiplies by
the high digit and adds the partial sum. The digit comes from a register of
its own, so no select lies in front of the multiplier. The clock gates that
open each stage register for a valid triangle are therefore part of the
function, and the tile needs at least one idle cycle between two triangles,
which an assertion checks.

Stage Sk ends at the register loaded at edge T + 1 + k. The vertex register
still holds the triangle during S1, so the axis permutation is done there
and the cycle before the constant register carries no vertex logic. The
stages and the longest path of each at the SS corner are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 53 40

   * - Stage
     - Function
     - Longest path
   * - S1
     - Axis permutation, relative coordinates x, y and z, compare keys of
       tmin and tmax, sz_e + leaf_scale - 3
     - Axis select, 22-bit subtract
   * - S2
     - 2^20 x - Sx z and 2^20 y - Sy z, low digit of Sx and Sy
     - 22 by 12 product, 33-bit carry
   * - S3
     - The same, high digit and partial sum
     - 22 by 12 product with partial sum and 2^20 x, 33-bit carry
   * - S4
     - X and Y: rounding at bit 20, saturation to s17.3
     - 24-bit increment, saturation
   * - S5
     - X2 Y1 - X1 Y2, X0 Y2 - X2 Y0 and X1 Y0 - X0 Y1, low digit of Y
     - Two 21 by 11 products, 32-bit carry
   * - S6
     - U, V and W: high digit and partial sums
     - Two 21 by 11 products with partial sum, 33-bit carry
   * - S7
     - det = U + V + W, edge test
     - 45-bit three-input add
   * - S8
     - \|det\| and its leading one p, \|V\| and \|W\|. U z0 + V z1 + W z2,
       low digit of z
     - Three 43 by 12 products, 56-bit carry
   * - S9
     - m, Vn and Wn. T: high digit and partial sum
     - Three 43 by 12 products with partial sum, 55-bit carry
   * - S10
     - \|T\| and its leading one q. Seed table C0(i) and C1(i),
       f = rne(m[16:0], 7), C1 f
     - Table, 10-bit increment, 17 by 11 product
   * - S11
     - r0 = C0 - rne(C1 f, 16). Tn. Exponent sz_e + leaf_scale - 3 + q - p
       and sign of t
     - Table, tie detection, 18-bit subtract
   * - S12
     - m r0 (low 28 bits), Tn r0, Vn r0 and Wn r0, low digit of r0
     - 24 by 10 product, 34-bit carry
   * - S13
     - The same, high digit and partial sums, then e - 2^26,
       rne(Tn r0, 14), rne(Vn r0, 22) and rne(Wn r0, 22)
     - 24 by 10 product with partial sum, 32-bit carry, 27-bit increment
   * - S14
     - rne(Tn r0, 14) (e - 2^26), low digit of e. delta = rne(2^26 - e, 8) and
       rne(Vn r0, 22) delta
     - Rounding of delta, 21 by 6 product
   * - S15
     - s = rne(rne(Tn r0, 14) 2^26 - rne(Tn r0, 14) (e - 2^26), 27), high
       digit and partial sum. rne(Wn r0, 22) delta on the same multiplier as
       for u. Weight u
     - 28 by 8 product with partial sum, 46-bit carry, 26-bit increment
   * - S16
     - P = s sz_m, low digit of sz_m. Weight v
     - 26 by 13 product, 39-bit carry
   * - S17
     - P: high digit and partial sum
     - 26 by 13 product with partial sum, 38-bit carry
   * - S18
     - Rounding to 24 bits, exponent, saturation, tmin < t <= tmax, output
       register
     - Fraction select, 24-bit increment, 32-bit compare, output select

5.4 Flow Control
----------------

A free-running two-cycle slot orders the pipeline. A job is accepted only in
the first cycle of a slot, its leaf is read at the next edge, and the tiles
load operands on the same phase, so the vertex data, the ray's constants and
the bank nodes' segment indices stay aligned without a stall. Leaf reads always
win the banks, and a fill writes in a cycle without a read (Interface, Fill
Port).

The credit rule keeps the tiles and the reduction free of stalls. A
nearest-hit job is accepted only while the results queued plus the jobs in
flight are fewer than 16, the depth of the result queue. At full rate with
``res_ready`` high, 13 jobs are in flight (25 cycles at one job per two), so
the credits do not limit throughput. The any-hit store moves a record into the
queue only when the queue has a free entry. Later jobs are held until its end
record is queued, so the store serves one job at a time and can wait.

6. Floorplan
============

6.1 Tile
--------

The tile is a 1:1.5 rectangle at 58% utilization. At the planned 28,000 cells
of about 0.152 um2 each (4,260 um2), its core is about 7,350 um2, so about
70 um wide and 105 um tall. The outline is set from the synthesized area by
the floorplan script. The pins lie on the short edge that faces the spine, on
M3 and M5, grouped by interface (vertex group, constant group, hit outputs,
clock, reset and scan) at the end of that edge nearest the bank's logic strip.
The tile routes on M1 to M5. Its power grid has M1 and M2 rails and M3 and M5
straps, with the power pins on M5.

6.2 Top
-------

The top places the 16 tiles in two mirrored rows of eight columns about an
east-west spine. The north row uses orientations R0 and MY, the south row MX
and R180, so the pins of every tile face the spine and the inner end of its
bank. Tile ``u_tile_i`` sits in column i/2, in the north row for even i and in
the south row for odd i. Channels between tiles are at most 10 um.

Each bank sits in the spine under its two tile columns, with the SRAM of the
low half under the even column and the SRAM of the high half under the odd
one. Both SRAMs are upright (MY and R0) with their pin edges facing the bank's
logic strip between them, which holds the bank node, the bank register of the
ray broadcast and the leaf read control. An SRAM turned R90 would put its 523
M4 pins on a horizontal edge at 48 nm pitch, where vias on adjacent pins
break the V4 cut spacing, so that orientation is not used. The job intake,
the result queue, the any-hit store and the west node sit at the west end of
the spine, and the fill buffer, the APB registers and the control logic at its
centre.

The pins of the top are placed as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - West, within the spine's height
     - ``job_*``, ``res_*``
   * - North, centred
     - ``fill_*``
   * - South, centred
     - ``clk``, ``rst_n``, ``apb_*``, ``pclk``, ``presetn``, ``scan_*``, ``test_mode``

Utilization at the top is the standard-cell area of every level (top and all
tiles, scan flip-flops included, taps and fill excluded) plus the SRAM area,
over the top's core area, and is 52%. The planned sizes are listed below.
The tile's row is its first estimate, and the top's row is the count of
synthesis at the frozen RTL (run synth_03).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Content
     - Planned cells
     - Area (um2)
   * - 16 tiles
     - 448,000
     - 68,200
   * - Top's own logic
     - 23,338
     - 3,765
   * - 8 SRAMs (33.25 by 46.8 um)
     - 
     - 12,450
   * - Total
     - 471,338
     - 84,415

The top's own logic is well above the requirements' estimate of about 14,000
cells because of its registers. Synthesis keeps 8,883 flip-flops in it, most
of them in the result queue (about 1,900), the any-hit store (about 1,600),
the segment-index delays of the bank nodes (about 1,100), the bank registers
of the ray broadcast (about 900) and the fill buffer (about 520), and each
flip-flop comes with its input logic.

At 52% the core is about 161,000 um2. The SRAM is 46.8 um tall, so the spine
is about 48 um and the die about 258 um tall. The width is then about 623 um
with 9 um channels, which gives 2.4:1. Exactly 5:2 would need a 42 um spine,
below the SRAM, so the outline keeps the SRAMs upright and comes out at about
2.4:1.

The outline is frozen with the RTL. The die of the top is at most
171,500 um2 and that of the tile at most 7,200 um2, the outlines that 52% and
58% give at the frozen content (170,738 and 7,151 um2 in run make_signoff_01),
with room for grid rounding only. The top's outline counts each tile at the
4,415.3 um2 of standard cells of release 1.0's routed tile, so that later
savings in the tile's layout leave the spine and channels as they are. With
the tile of release 1.1 (4,267 um2) the placed utilization of the top is
51.0% (run top_layout_37).

6.3 Spine Tracks
----------------

Over an SRAM only M6 runs east and west (M5 and M7 are vertical, and M8 and M9
carry power). The SRAM is 46.8 um tall and M6 has a 64 nm pitch, so about 730
tracks cross each SRAM column, and the power straps take about 15% of them.
The demand at one column is the ray's constants to the banks further east
(about 230 wires), one chain link (about 100) and the read address, which is
about 55% of the tracks. The fill bus (about 520 wires) runs over the north
tile row on M6 instead, where about 1,600 tracks cross the row and the power
straps over the tiles take a third of them, with repeaters in the channels.
Global routing must show no overflow at any SRAM column.

Each bank's logic strip is 42 um wide. A tile's vertex pins end 15.2 um from
its corner at the channel, so every vertex pin stands over the strip, and the
vertex wires rise from the SRAM pin edges to the tiles inside it.

The layout does not meet two parts of this budget, and the aim of no
overflow at the SRAM columns is missed. The router chooses the fill bus's
route, and it crosses the SRAMs on M6 beside their pin edges. The tile's
constants, hit outputs and controls stand over the SRAM beside the strip, so
their wires leave the strip through the gaps between the SRAM and the tile
rows. Global route keeps 74 tracks over its adjusted capacity there after
repair (run top_layout_20), and detailed route ends clean. A change that put
every tile pin on its own M5 track over a 58 um strip and repeated the fill
data in the channels over the tile rows left 19 tracks over before repair,
but 188 or more after it, since the repair's buffers on the long fill nets
and the write data turning inside the strip crowd the spine again (run
record Top: Spine Tracks at Their Cause). It was not kept. Routing is signed
off by the detailed route's own checks, so this aim is not a sign-off
criterion.

7. Clocks, Resets and Scan
==========================

7.1 Clocks
----------

``clk`` enters at the centre of the south edge, runs unloaded over the south
tile row to the spine centre, and from there a balanced tree reaches the west
end, the spine centre, the four banks and the 16 tile clock pins at matched
insertion delay. Its trunks use double width and spacing. The port registers
of ``clk`` (job, result and fill) lie within 45 ps of their mean arrival.
The SRAM clock pins hang on the register tree and are clocked about 60 ps
ahead of the bank's flip-flops, which covers the SRAM's 50 ps input hold by
skew instead of delay cells on some 2,000 SRAM inputs. The fill write path
has the setup margin for it.

Each tile's registers are clocked with the top registers that it exchanges
data with. After the tree is built, the mean late arrival at SS of the
registers that launch the tile's ray inputs and capture its hit outputs is
the tile's reference, and its clock pin aims at the reference less the
insertion delay of the tile's slow view. A pin more than 8 ps off that aim
is taken off its branch and fed by a buffer of its own from the tree node
that brings it nearest, early rather than late, with up to three more
buffers for what is still missing. That buffer stands beside the node's
driver and drives the wire to the tile itself, because a long wire hung on a
node of the upper tree delayed every register below it: with the buffers at
the tile pins the result queue's registers came 62 to 78 ps after the mean
of the port registers (run top_layout_37), and with them at the nodes within
27 ps (run top_layout_39). The SRAM clock pins are fed the same way. The tree builder alone hung the tile
pins one tree level earlier or later from one placement to the next, and
the bank nodes' capture registers, which take the tile outputs with no logic
between, then missed hold by up to 31 ps before repair (runs top_layout_30
and top_layout_32 in the record of release 1.1).

``pclk`` enters beside ``clk`` and reaches only the APB logic. The two clocks
are asynchronous. Levels cross through ``sync_bit`` and counter values through
a request and acknowledge handshake. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` with its hold check removed, and no
clock groups or blanket false paths are used.

The ``pclk`` side loads ``apb_prdata`` and ``apb_pslverr`` from
``count_value`` only at the edge at which the synchronized acknowledge, or
the synchronized compute reset, raises ``apb_pready``. The ``clk`` side
samples the counter and raises the acknowledge only while ``compute_reset``,
the register that ``STATUS`` bit 2 is synchronized from, is 0, and a compute
reset drops the acknowledge before the ``pclk`` side sees it fall. Thus
``count_value`` stands still whenever it may be loaded, even at a read that
ends on the stale synchronized acknowledge in the first ``pclk`` cycles of a
compute reset, and the maximum delay from ``count_value`` to ``apb_prdata``
rests on this. ``count_select`` is loaded when the read starts, at least one
``pclk`` and two ``clk`` edges before the synchronized request enables the
sample, and has no reset, so an APB reset that abandons a read cannot move
it under a sample either.

7.2 Resets
----------

Each reset passes through ``reset_sync``, three flip-flops in series on the
domain's clock with no reset pin, so the raw reset reaches only the first
stage. Assertion and release both take three edges, so every flip-flop of the
domain sees the reset at the same edge and no flip-flop is reset
asynchronously. This lets every flip-flop be a scan flip-flop, because ASAP7
has no scan flip-flop with an asynchronous reset. The second stage resets the
ready registers (``job_ready``, ``fill_ready``), so they fall one cycle before
the internal reset asserts and no port accepts a transfer while the logic
behind it is in reset. The third stage drives the domain's internal
synchronous reset, and its release lets the ready registers rise one cycle
later. The minimum lengths are given in the Interface (Reset).

7.3 Scan
--------

Every flip-flop is a scan flip-flop (SDFHx1, which has only QN, so a chain
inverts at each flip-flop). Clock gates are ICG cells behind ``clock_gate``.
The test enable of the top's gates is ``scan_en`` or ``test_mode`` and that
of the tile's gates is ``scan_en``, so every gate passes the clock in shift.
Each tile has four balanced chains.
The top's chains stay within one clock domain, none ends on a synchronizer's
first stage, and none is longer than 2,000 flip-flops. The ECO of release
1.2 adds its flip-flops to the chains of the registers beside which they
stand (Hit Counter ECO), so those chains are longer than the others and the
rule below, that lengths differ by at most one, holds for the stitched
chains of release 1.1 only.

The chains are stitched after global placement. In each clock domain the
flip-flops are grouped by their clock gate (or the clock port, for those
without one), the groups follow each other west to east by their mean x, and
each group runs as a serpentine of 5 um bands, in x order within a band and
upward and downward by turns. The domain's order is then cut into its chains
with lengths that differ by at most one. A hop within one gate's branch
shares the clock path up to that branch, so the derates act on little
uncommon clock and the hop needs no hold cell. Stitched by position alone,
5,886 of the top's 8,711 hops crossed between branches and took 4,364 hold
cells (release 1.0).

The chains at the top's ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - ``scan_in`` bits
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

7.4 Hold Repair
---------------

Hold is repaired on the tree with the placement's wire estimate, again after
global route with the global routes' estimate, and at the top a last time on
the routed, extracted wires. Nothing takes out what an earlier stage put in,
so each stage keeps only the margin that the gap between its estimate and
the extracted wires calls for. The gaps below were measured with
``scripts/endpoint_slacks.tcl`` and ``scripts/slack_gap.py`` at FF in the
functional mode, over the endpoints whose extracted hold slack is under
40 ps, as the estimate's slack less the extracted slack.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Estimate (stage)
     - Run
     - Median
     - 10th pct.
     - 90th pct.
   * - Placement (tree)
     - top_layout_32
     - -0.3 ps
     - -2.1 ps
     - 4.5 ps
   * - Placement (tree)
     - top_layout_37
     - -0.3 ps
     - -2.0 ps
     - 7.1 ps
   * - Global routes
     - top_layout_32
     - 0.2 ps
     - -0.8 ps
     - 2.4 ps
   * - Global routes
     - top_layout_37
     - 0.2 ps
     - -0.9 ps
     - 5.5 ps

The routed repair keeps 5 ps on the extracted wires. The repair after global
route keeps 9 ps, that is 5 ps and the 90th percentile of its gap rounded to
4 ps, so that about one endpoint in ten is left to the routed repair (86
cells on top_layout_37). The repair on the tree keeps 5 ps, because the
repair after global route judges every endpoint again on a better estimate.
Release 1.0 kept 12 ps at both stages. The tile keeps 6 ps at both, because
hold inside the tile reads 4 to 6 ps worse in flat timing than in the tile
alone, and it has no routed repair.

Hold repair, and no other step, may use the kit's hold buffers HB1xp67 to
HB4xp67 (RVT), which give 13 to 35 ps at FF against 14 ps for a BUFx2, at
0.058 to 0.102 um2 against 0.073 um2. Setup repair runs first without them.
Synthesis and every other layout step keep them out, because the placement
repairs took them as port buffers and repeaters, where their drive is too
weak.

7.5 Setup Repair
----------------

Setup is repaired on the tree with the placement's wire estimate, again
after global route, and at the top a last time on the extracted wires. The
repair on the tree keeps 20 ps, because the placement estimate reads setup
a median 13.9 ps above the extracted wires and 40.2 ps at the 90th
percentile. The gaps of the global routes' estimate fall in two groups, as
the table below gives them. They were measured on top_layout_39 at SS in
the functional mode with ``scripts/endpoint_slacks.tcl`` and
``scripts/slack_gap.py``, over the 255 endpoints whose extracted setup
slack is under 40 ps, as the estimate's slack less the extracted slack.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoints
     - Count
     - Median
     - 10th pct.
     - 90th pct.
   * - Internal paths, most of them in the reduction
     - 133
     - -9.9 ps
     - -17.4 ps
     - 3.2 ps
   * - Registers behind the job port
     - 122
     - 1.1 ps
     - -2.0 ps
     - 38.5 ps

The global routes read internal paths 9.9 ps worse than the extracted
wires at the median, and one endpoint in ten up to about 3 ps better, which
the routed repair with its 2 ps takes up (6 cells on top_layout_40). The
repair after global route therefore keeps no margin of its own. The
registers behind the job port read up to 51.7 ps worse on the extracted
wires than on the global routes. Their input budget counts from the
register at the mean clock arrival, which each stage finds on its own
wires, and the cause of the gap was not traced further. No margin at this
stage would cover it, so those registers rely on their own slack. The
hold repair at this stage keeps the same setup floor of 0 ps, so a hold
buffer there can take a job-port path's setup down to that floor. A floor
of 20 ps for the hold repair alone, tried on the tree of top_layout_41,
left the cells and the setup at global route as they were (39,331 cells,
-47.7 ps). Release 1.1 had kept 20 ps after global route too. That repair
added 1,510 repeaters on top_layout_39, many of them against misses that
the extracted wires did not show, and the hold repair after it took about
1,600 hold buffers.

8. Power and Vt
===============

The top's grid has M8 and M9 straps across the die, M7 straps 5.4 um apart,
M6 straps 4.32 um apart over the spine and 2.88 um apart over the tiles,
where they cross the tile's power pins on M5, and M5 straps over each SRAM
to its M4 pins. The top's own rows get M1 and M2 rails and M5 straps 10.8 um
apart. The rows stop 1 um from each SRAM, and the core's M5 straps reach to
0.5 um from it above and below, so that the first rail above and below each
SRAM meets the straps across the SRAM's width. With the straps stopped at 1
um, the VSS rail above each SRAM and the VDD rail below it had no via over
the SRAM's 33 um width (43 um between the nearest vias) and read up to 14.1
mV (2.01%) on VSS (make_signoff_04). The longer straps raised the top's
global-route overflow from 24 to 880 tracks on the same placement, at the
SRAMs' pin edges, though detailed routing still ends clean. Cutting the rows
1.2 um above and below every macro instead kept the overflow at 26 tracks,
but that layout's hold repair after global route took 2,958 hold buffers,
most of them on the fill data registers, and the top came to 39,222 cells
(top_layout_41), so the longer straps stand. Each tile draws about 27 mA,
which the denser M6 straps over it carry. The static IR-drop limit of 3% per
rail is shared as 2.0% at the top and 1.0% in the tile, since the drops of
the two levels add. Each SRAM counts 3.5 mW.

Synthesis maps to LVT, RVT and SLVT cells, and the layout's repairs add no
SLVT cells in the tile. SLVT must stay at most 25% of the cells, and RVT must
be at least 35% of the tile's cells and of the top's own cells, with every
timing target still met. ASAP7's Vt flavours share footprints, so a swap
needs no new routing. The tile's final stage is that swap: SLVT cells with at
least 80 ps of setup slack move to LVT, each swap timed again on the
extracted wires and undone below 60 ps, until SLVT is at most 24%. RVT then
stands above its floor at both levels without a move to RVT (Project Checks,
Status).

8.1 Vt Recovery
---------------

Each level is closed at 1.1 GHz at SS and then recovered to the product's Vt
mix as an ECO on its routed database. The closed layout is left as it is, and
the recovered one is a variant of it with the same netlist, placement and
wires. A move takes a data cell to a higher Vt of the same footprint (SLVT to
RVT, SLVT to LVT, LVT to RVT). Moves are tried in order of the leakage they
save at SS, from Liberty, and an SLVT cell is tried at RVT first and at LVT
only when that move was undone. After recovery every level must meet the
limits below, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Limit
     - Tile
     - Top's own logic
   * - RVT share of cells
     - at least 35 %
     - at least 35 %
   * - SLVT share of cells
     - at most 25 %
     - at most 25 %
   * - Setup at SS, hold at FF, func and shift
     - met
     - met

The cells that keep their Vt are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Cells
     - Reason
   * - Clock buffers, inverters and gates
     - They set the clock arrivals that the port budgets and the tile's
       views count from.
   * - Registers
     - Their clock pins are 3 to 6% lighter at RVT than at SLVT, which
       would move the arrivals of their leaf.
   * - Tile's port cones, from each input to the first register and from the
       last register to each output
     - The top was closed with the tile's views, so the views must keep
       their arcs.

Each move is timed again on the extracted wires of the closed layout, in
both modes at SS and FF, and undone when the setup slack through the moved
cell falls under the setup band. After every 2,000 kept moves a round finds
every endpoint under the setup or the hold band in each mode and corner. An
endpoint that lies under a band must be no worse than at closure, and the
moves on its path or on a net of its path are undone until none is. Where
no move lies there and the endpoint is a setup endpoint, the moves that
drive another input of a combinational cell on the path are undone,
because for setup the timer gives a cell's output the worst slew over all
its inputs. An endpoint that fell with neither stops the run. A round
also undoes the moves that put a pin over a slew, capacitance or fanout
limit.

A moved cell is slower at every corner, so every path through it gains
hold. Its inputs are about 3% lighter at each step (pin A of NAND2xp5 at SS:
0.494 fF SLVT, 0.477 fF LVT, 0.460 fF RVT), so its driver speeds up, and a
path that passes the driver but not the moved cell can lose hold. Where
several loads of one net move, that loss reaches a picosecond or two. The
rounds therefore check hold at FF in both modes, and the hold band exists
for that reason alone.

The bands come from how far the flow's timing and sign-off's differ on the
closed layouts. The worst slacks of runs tile_layout_08, tile_signoff_05,
top_layout_20 and top_signoff_03, and of flat timing (Project Checks,
Status), are listed below in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Flow
     - Sign-off
     - Flat
   * - Tile setup, func, SS
     - +17.7
     - +23.7
     -
   * - Tile hold, func, FF
     - +5.9
     - +7.0
     -
   * - Top setup, func, SS
     - +2.9
     - +7.8
     - +9.3
   * - Top hold, func, FF
     - +5.1
     - +4.2
     - +4.0

Endpoint by endpoint (run vt_recovery), the recovery's timing read setup at
SS at most 3.5 ps above sign-off's in the tile, and at most 3.1 ps above it
at the top's endpoints within 30 ps of failing. The setup band of 6 ps covers that, with
2.5 ps to spare. On release 1.1's top, sign-off's own extraction read setup
up to 6.4 ps below the layout's at the 699 endpoints within 30 ps
(make_signoff_05; median 2.8 ps above it), where the clock branches to a
tile and to a bank node's registers lay 6.7 and 0.4 ps later than on the
layout's wires, so the top's own rounds keep a setup band of 10 ps. Hold at FF read up to 3.3 ps above sign-off's at the
tile's endpoints within 30 ps and up to 7.3 ps above it at the top's, hold
inside a tile is 4 to 6 ps worse when the top is timed flat, and the top's
worst hold at sign-off is 0.9 ps under the flow's. The hold band is 6 ps,
the largest of the tile's figures. An endpoint under it is held at its
closed slack, and one above it may fall to it and no further. At the top an
endpoint can therefore lose up to the side-load loss where the two timers
disagree most, and the top's sign-off must confirm its hold after every
recovery.

Each level plans its moves on its own timing as above. The top plans with
the closed tile's views. The tile's port cones, registers and clock cells
keep their Vt, so the recovered views differ from them only in the minimum
period and by at most 0.4 ps in any arc (tile_recovery_03), which the flat
timing below reads in full. Both plans are
then timed together on the flat design: the closed netlists and extracted
wires of the top and its 16 tiles, with every tile move made in all 16
copies, in both modes at SS and FF. The same bands and the same rule apply
there. An endpoint under a band must be no worse than in the closed flat
design, and the moves near it are undone, in the tile's case in every copy.
The flat sessions pass their undone moves on, and they run again until a
round undoes nothing. Each level's recovered database is its plan with the
undone moves taken back, so it holds no move that flat timing has not seen.

The flat sessions time the design as sign-off's timer does, which takes
each input of a gate on its own (Project Checks, Timer Model). Timed with
the layout tool's default, which adds a delay where a gate's inputs carry
one signal, paths inside a tile read up to about 25 ps worse flat than
alone. That default accounts for both flat misses of run make_signoff_02,
because the same recovered layouts pass flat timing with sign-off's model
(run record Vt Recovery Timed Flat).

9. Hit Counter ECO
==================

Release 1.2 adds the register ``HIT_COUNT`` (Interface, Registers) as a
functional ECO on release 1.1's routed, Vt-recovered top, and release 1.3
adds the mend of the counter read (Clocks) to the same ECO, whose patch
holds both changes. The RTL, bench,
constraints and flow of release 1.1 stay as they are, so that make rebuilds
the database that the ECO starts from. The RTL and bench changes are patches
that make applies to a copy, and the ECO is a scripted stage on the
database with a sign-off configuration of its own. The tile does not change.

9.1 Logic
---------

A hit is the ``found`` flag of the record that enters the result queue. Each
FIFO entry keeps the flag beside its data on the entry's own gated clock,
and a flag register beside ``res_data`` loads with it, selected as the data
is. The flag is not decoded from ``res_data``, which would load the result
port's output nets, and which cannot tell a hit on segment 0x3FFFFFFF and
triangle 3 from a miss by its primitive field. A hit's distance never
reads +infinity, because it saturates to the largest finite value.

``res_ready`` arrives 455 ps into the 909 ps cycle at the port, and the
control logic stands about 300 um from the result port. The transfer of a
hit therefore sets one register beside ``result_taken``, whose pulse the
counter counts one edge later. A second counter stays one above the first,
and a read takes it while a pulse is pending. The value sampled at an edge
thus counts every hit transferred before that edge, as a counter at the
port would. An earlier form that counted at the port, with the 32 counter
registers beside ``res_valid``, moved the port registers' clock past their
45 ps (eco_layout_18), and one that counted at the control logic missed
setup from ``res_ready`` by 466 ps before repair (eco_layout_05). Word 7 of the APB decoder joins the counter
words, so ``count_select`` takes 3 for ``HIT_COUNT``, and ``ID`` reads
0x43495502.

The change adds 81 flip-flops: 32 for each counter, 15 entry flags, the
output flag and the hit pulse. The counter read's mend adds none. It
changes the load conditions of the read data, the error flag, the ready
flag and ``count_select`` in ``apb_regs``, and the sample enable and the
acknowledge in ``control``.

9.2 Netlist Change
------------------

The patched RTL is synthesized with release 1.1's script and settings, and
registers keep their RTL names. Every input pin of a register, clock gate or
macro, and every output port, is a point. A point is changed when its fan-in
cone, back to register outputs, macro outputs and input ports, differs in
function from that of the netlist that the layout was made from: cones of
the same cells on the same leaves are equal, cones of up to 24 leaves are
compared on every value of their leaves, and larger ones on 16,384 random
patterns. The equivalence proof of the ECO'd netlist against the patched
RTL stands behind that choice. 152 points change, all in ``control``,
``apb_regs`` and ``result_queue``, which the stage checks.

Each changed point takes a copy of its new cone, built back to the leaves,
which the layout holds under the same names. A leaf of the base feeds the
copied logic through one tap buffer placed at its driver, so that the
base's paths see one small load more and the new wiring is a net of the
ECO's own. Without the taps, the flags' loads on the record's flag and the
read pointer slowed the result register's paths by up to 25 ps. Cells of
the base that then drive nothing are removed.

9.3 Placement, Clocks and Scan
------------------------------

Each new register stands beside a register of its own clock branch: the
entry flags beside their entry, the output flag beside ``res_data``, the
hit pulse beside ``result_taken`` and the counters beside the other
counters in the control logic. It takes that register's scan enable, and
its clock comes from a leaf buffer of the ECO's own, a copy of that
register's leaf buffer on the same parent net, so the base's leaves keep
their loads. The ECO adds 22 such buffers. Each loads its parent net, which
delays the base's registers below that net by 1 to 4 ps. New logic starts at
the median place of the cells that its outputs reach through new logic and
is legalized into free sites, with every base cell held in place.

A new register joins the scan chain of the register beside which it
stands, right after it. That register's output feeds the new scan input,
and the hop that left it leaves the new register, with its own buffers.
That hop leaves an ECO clock leaf, which arrives before the base's leaf, so
it starts with a hold cell (HB2xp67). Without it, such hops missed hold by
up to 10.6 ps at FF at sign-off. Chain 69 thus
holds 66 flip-flops more than in release 1.1 (1,328), chain 65 12, chain 64
two and chain 66 one, the longest well within the limit of 2,000. Each
added flip-flop inverts its chain once more, so the expected patterns of a
chain follow its new length (Integration Notes).

9.4 Repair and Vt
-----------------

The new cones come from synthesis unbuffered. The stage places them and
routes the changed nets globally, repairs slew and load, routes them in
detail, repairs setup on the extracted wires and routes again, and ends
with rounds of routed repair. Every base cell and every net of the base,
those that new cells read included, is held throughout, so repair buffers
only the ECO's own nets. With the tapped nets free, repair put buffers
between the base's drivers and loads and took a path from ``res_ready`` to
``res_data`` from 11.5 to -1.1 ps. The router may still move the wires of
held nets beside the changed ones, which sign-off's extraction times. Only the base cells next to the change, the
drivers of the nets that new cells read and the loads of the nets that they
drive, may be sized, and a held cell whose output breaks a slew or load
limit is released for the last repair. Setup repair keeps 10 ps, the top's
recovery band, since sign-off's extraction reads the top's setup up to
6.4 ps under the layout's, and hold repair keeps 5 ps as in release 1.1.
The new cells then take the recovery's rules and band (Vt Recovery) with
every base cell held, and fill closes the rows.

9.5 Proofs and Sign-off
-----------------------

The ECO'd netlist is proved equal to the patched RTL, with the tiles as
black boxes and the SRAMs compared at their pins, and ``scan_en`` and
``test_mode`` held at 0. Against release 1.1's recovered top, every base
instance outside the change's fan-in and fan-out keeps its place and
master, every net of unchanged base cells keeps its pins, and the changed
instances and nets are counted (run record Release 1.2). The frozen sources
of release 1.1, its RTL, bench, constraints, flow and the rules that build
them, must equal commit b832655, with no file beside them, so that make
rebuilds the base. The top level's make file differs from release 1.1 only
in that it reads the ECO's rules and runs them in ``make signoff``.

The ECO'd top has its own sign-off configuration with the locked limits. Its
frozen check starts from release 1.1's recovered layout and keeps ports,
placement, clock tree, pins, pin order and outline, except the ECO's
registers and clock leaf buffers and the cells that it removed, which a
generated list names. Its goals are those of the recovered top of release
1.1 (leakage at TT, the top's own cells under 37,500 and the workload's
power under 362.9 mW) and its own: no base cell moved, at most 359 cells
(1% of release 1.1's own cells) changed in master, and at most 1,300 cells
added. It reads the recovered tile's views and verdict of
the same run, and a check holds their checksums to those that the
recovered top's and tile's sign-off read.
