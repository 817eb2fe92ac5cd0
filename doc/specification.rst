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
edge functions, so a ray through the edge hits at least one of them.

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

The determinant is normalised to a 24-bit mantissa. With D = |det| and p the
position of its leading one (0 to 44):

- m = sat(rne(D 2^(44 - p), 21), 24), unsigned, m/2^23 in [1, 2)
- Vn = sat(rne(|V| 2^(44 - p), 21), 24) and Wn likewise from W
- with Q = |T| and q the position of its leading one, Tn = sat(rne(Q 2^(65 - q), 42), 24)

The reciprocal seed is a chord of 1/x over 64 segments of [1, 2). With
i = m[22:17] and f = m[16:7]:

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
LSB of |V|/D and |W|/D. A weight of 1 saturates to 0xFFFF.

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
