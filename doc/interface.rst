.. ============================================================================
.. interface.rst : ports, fields, registers and ordering rules
.. ============================================================================

===================================
Curve Intersector: Interface
===================================

1. Overview
===========

The curve intersector (``curve_intersector``) tests one ray against one leaf of
16 triangles every two cycles of ``clk``. A job names a ray and a leaf. The
leaf's four vertex blocks are held in the block buffer, which the L1 writes
over the fill port. Each job returns its nearest hit, or for an any-hit job
every hit in ascending distance followed by an end record. The APB4 port on
``pclk`` holds a stall bit, status and event counters.

Every port is sampled and driven on the rising edge of its clock. A transfer
on a valid/ready port happens at an edge where both valid and ready are high.
The sender must hold valid and the payload stable until the transfer. The
block never waits for valid before it raises ready, and every ready output
comes straight from a register.

In this document "edge N" counts rising edges of ``clk`` from the edge at which
a job transfers (edge 0).

2. Ports
========

The ports of ``curve_intersector`` are listed below. ``NUM_TILES`` is 16.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - ``clk``
     - Compute clock, 1.1 GHz (0.909 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - Compute domain reset, active low (section 6)
   * - ``job_valid``
     - in
     - 1
     - ``clk``
     - Job offered
   * - ``job_ready``
     - out
     - 1
     - ``clk``
     - Job accepted at this edge if ``job_valid`` is high
   * - ``job_data``
     - in
     - 288
     - ``clk``
     - Job fields (section 3.1)
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - Fill offered
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - Fill accepted at this edge if ``fill_valid`` is high
   * - ``fill_addr``
     - in
     - 8
     - ``clk``
     - Block address: leaf slot in [7:2], block in [1:0]
   * - ``fill_data``
     - in
     - 512
     - ``clk``
     - Vertex block (section 3.3)
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Result offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - Result taken at this edge if ``res_valid`` is high
   * - ``res_data``
     - out
     - 112
     - ``clk``
     - Result fields (section 3.2)
   * - ``pclk``
     - in
     - 1
     - ``pclk``
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB domain reset, active low (section 6)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - Byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - Protection type, ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Transfer completes at this edge
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer completes with an error
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - both
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - N
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - N
     - both
     - Scan chain outputs

Either clock may run below its rated frequency, provided ``pclk`` is no
faster than ``clk``. The ``STATUS`` lag of three ``pclk`` cycles and the
figures of a counter read assume it.

The scan chains are stitched in layout. The RTL ties ``scan_out`` low and
leaves ``scan_in`` unread. The chain count N is given in the specification
(Scan).

3. Fields
=========

Every floating-point field is IEEE 754 binary32 (FP32). A denormal input is
read as zero of the same sign. A field marked "ignored" has no effect.

3.1 Job
-------

The job fields are packed into ``job_data`` as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``ray_id``
     - Returned unchanged in every result of the job
   * - [47:16]
     - ``org_x``
     - Ray origin x relative to the leaf anchor, world units, FP32
   * - [79:48]
     - ``org_y``
     - Ray origin y, as ``org_x``
   * - [111:80]
     - ``org_z``
     - Ray origin z, as ``org_x``
   * - [143:112]
     - ``shear_x``
     - Sx = D[kx] / D[kz], FP32
   * - [175:144]
     - ``shear_y``
     - Sy = D[ky] / D[kz], FP32
   * - [207:176]
     - ``shear_z``
     - Sz = 1 / D[kz], FP32
   * - [239:208]
     - ``tmin``
     - Lower end of the distance range, exclusive, FP32
   * - [271:240]
     - ``tmax``
     - Upper end of the distance range, inclusive, FP32
   * - [273:272]
     - ``kz``
     - Major axis of the direction D: 0 = x, 1 = y, 2 = z, 3 = invalid
   * - [274]
     - ``swap``
     - Exchange kx and ky (see below)
   * - [280:275]
     - ``leaf_slot``
     - Leaf slot in the block buffer, 0 to 63
   * - [286:281]
     - ``leaf_scale``
     - Signed power of two: one leaf unit is 2^leaf_scale world units
   * - [287]
     - ``any_hit``
     - 1 = return every hit, 0 = return the nearest hit

The axes follow from ``kz`` and ``swap``. First kx = (kz + 1) mod 3 and
ky = (kz + 2) mod 3. If ``swap`` is 1, kx and ky are then exchanged. Sx and Sy
belong to kx and ky after the exchange, so Sx is always D[kx] / D[kz] for the
final kx. The traversal unit sets ``swap`` when D[kz] is negative, which keeps
the winding of a triangle, but the block reports hits of either winding, so the
bit only selects the axes. A job with ``kz`` = 3 is accepted and every
triangle misses.

The traversal unit chooses kz as the axis of the largest \|D\| component, so
\|Sx\| and \|Sy\| are at most 1. The block converts Sx and Sy to fixed point with a
range of [-2, 2), and saturates values outside it. The origin is converted to
leaf units with three fraction bits and a range of plus or minus 2^17 leaf
units, and saturates outside it. The traversal unit must relocate the origin
along the ray into that range. A job whose origin saturates still completes,
with the result of the saturated origin.

The hit distance t of a point P = O + t D is reported in the units of D, with
O, tmin and tmax as given. A triangle is hit when the ray passes through it or
its edges and tmin < t <= tmax. Note that tmin is exclusive, so a ray continued
with tmin set to the last hit's t does not return that hit again. A range with
tmin >= tmax, or with a NaN end, gives no hit.

3.2 Result
----------

A result is packed into ``res_data`` as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``ray_id``
     - The job's ``ray_id``
   * - [47:16]
     - ``t``
     - Hit distance, FP32, or +infinity for a miss or an end record
   * - [79:48]
     - ``prim``
     - Primitive index: the block's 30-bit segment index in [31:2] and the
       triangle number (0 to 3) in [1:0], or all ones for a miss or an end record
   * - [95:80]
     - ``u``
     - Barycentric weight of the triangle's second vertex, unsigned, 16 fraction bits
   * - [111:96]
     - ``v``
     - Barycentric weight of the triangle's third vertex, as ``u``

The hit point is (1 - u - v) P0 + u P1 + v P2 for the triangle (P0, P1, P2) of
section 3.3. A weight of exactly 1 saturates to 0xFFFF. A miss and an end
record carry u = v = 0.

A nearest-hit job returns exactly one result: its nearest hit, or a miss. An
any-hit job returns one result for each hit of the leaf in ascending t, then
one end record, which has the form of a miss. An any-hit job with no hit
returns the end record alone.

Equal distances are ordered by tile index, lowest first. The tile index of a
triangle is four times its block number plus its triangle number, so it runs
from 0 to 15 across the leaf. The nearest hit of a leaf is the hit with the
smallest t, and among equal t the lowest tile index. Note that +0 and -0 are
equal distances.

Results leave in the order in which their jobs were accepted.

3.3 Vertex block
----------------

A vertex block holds one hair segment as two quads, A and B, which share no
vertex. A vertex is three 16-bit two's complement integers in leaf units,
packed as x in [15:0], y in [31:16] and z in [47:32].

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [47:0]
     - Vertex 0 (quad A)
   * - [95:48]
     - Vertex 1 (quad A)
   * - [143:96]
     - Vertex 2 (quad A)
   * - [191:144]
     - Vertex 3 (quad A)
   * - [221:192]
     - Segment index, 30 bits
   * - [255:222]
     - Reserved, ignored
   * - [303:256]
     - Vertex 4 (quad B)
   * - [351:304]
     - Vertex 5 (quad B)
   * - [399:352]
     - Vertex 6 (quad B)
   * - [447:400]
     - Vertex 7 (quad B)
   * - [511:448]
     - Reserved, ignored

The triangles of a block are numbered as follows. The two triangles of a quad
share the edge from its first to its third vertex.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Triangle
     - Vertices (P0, P1, P2)
     - Quad
   * - 0
     - 0, 1, 2
     - A
   * - 1
     - 0, 2, 3
     - A
   * - 2
     - 4, 5, 6
     - B
   * - 3
     - 4, 6, 7
     - B

A leaf holds four blocks. Block k of leaf slot s is written with
``fill_addr`` = 4 s + k.

4. Transfer Rules
=================

4.1 Job Port
------------

A job is accepted only in the first cycle of a free-running two-cycle slot, so
``job_ready`` is never high in two consecutive cycles. The slot starts on the
first edge after the compute domain leaves reset. ``job_ready`` is low:

- while the compute domain is in reset, and for the cycle before the internal
  reset asserts (section 6),
- while the stall bit ``CTRL.STALL`` is 1, as seen in the ``clk`` domain,
- while the results queued plus the jobs in flight, as they stood two edges
  before the acceptance edge, are 16,
- from the acceptance of an any-hit job until its end record has entered the
  result queue.

Jobs accepted back to back are accepted every two cycles, so the block tests
one leaf every two cycles. With ``res_ready`` held high, the result of a
nearest-hit job is offered on ``res_valid`` after edge 25, which is 25 cycles
after its acceptance, with no fill or any-hit job in the way.

4.2 Fill Port
-------------

A fill writes one whole vertex block, both halves in one edge. A fill accepted
at edge F is written at edge F + 1, unless a leaf read takes its bank at that
edge, in which case it is written at edge F + 2. Leaf reads always win.
``fill_ready`` is low for the cycle after each accepted fill, so fills are
accepted at most every second cycle, and a fill waits at most one extra cycle
whatever the job traffic.

A job accepted at edge J reads its leaf at edge J + 1, all four blocks at
once. It sees every fill accepted at an edge before J, and no fill accepted at
J or later. Each block that it reads is therefore wholly old or wholly new.
The order of a fill and a job that transfer at the same edge is fixed by this
rule: the job sees the old block.

Two fills to the same block are written in the order of their acceptance. The
block buffer is not cleared by a reset, and a leaf slot that was never written
returns undefined vertex data (the result is then defined by the data read).

4.3 Result Port
---------------

``res_valid`` is high while the result queue holds a result. The queue holds
16 results. While ``res_ready`` is low, results wait in the queue, and once it
fills, the job port stops accepting jobs (section 4.1). No result is ever
dropped. An any-hit job moves one record at a time into the queue and waits
for a free entry. With the queue free, the records of an any-hit job with h
hits enter it one per cycle. The first is offered on ``res_valid`` after
edge 42 and the end record after edge 42 + h. While ``res_ready`` is high,
the records of an any-hit job leave at a rate of at least one every two
cycles.

5. Registers
============

The APB4 port has no wait states, except for reads of the counters, which cross
into the ``clk`` domain and complete when their value returns (about 4 ``pclk``
and 4 ``clk`` cycles), and for an access that starts before the end of an APB
domain reset (section 6). ``apb_pslverr`` is raised, with ``apb_prdata`` of 0,
for an unmapped address, a write to a read-only register, and a counter read
while the compute domain is in reset. A write with ``apb_pstrb[0]`` low leaves
``CTRL`` unchanged. ``apb_pprot`` is ignored. Registers are 32 bits wide, and
unlisted bits read 0. Outside an APB domain reset, ``apb_prdata`` and
``apb_pslverr`` change only at the ``pclk`` edge that raises ``apb_pready``.
During the wait states of a counter read, and between transfers, they keep
the values of the last completed transfer.

The registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x43495502
     - Block identifier, with the version in bits 7:0
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``STALL``: 1 stops the acceptance of new jobs. Jobs in flight
       complete, and fills continue.
   * - 0x008
     - ``STATUS``
     - RO
     - (note)
     - Bit 0 ``IDLE``: no job in flight and the result queue empty.
       Bit 1 ``STALLED``: the ``clk`` domain sees ``STALL`` = 1.
       Bit 2 ``COMPUTE_RESET``: the compute domain is in reset.
   * - 0x010
     - ``JOB_COUNT``
     - RO
     - 0
     - Jobs accepted, modulo 2^32 (``clk`` domain)
   * - 0x014
     - ``RESULT_COUNT``
     - RO
     - 0
     - Results transferred on the result port, modulo 2^32 (``clk`` domain)
   * - 0x018
     - ``FILL_COUNT``
     - RO
     - 0
     - Fills accepted, modulo 2^32 (``clk`` domain)
   * - 0x01C
     - ``HIT_COUNT``
     - RO
     - 0
     - Results transferred on the result port that carry a hit, modulo 2^32
       (``clk`` domain). A nearest-hit job's hit and each hit record of an
       any-hit job count. A miss and an end record do not.

``STATUS`` bits 0 and 1 are synchronized from the ``clk`` domain and lag it by
up to three ``pclk`` cycles. Bit 2 rises within three ``pclk`` cycles of the
compute domain's internal reset asserting and falls within three of its
release, counted from the ``clk`` edge at which the domain's flip-flops enter
or leave reset. While bit 2 is 1, ``STATUS`` reads 0x4. The
``STATUS`` bits are not reset by ``presetn``, since they show the state of the
other domain. The counters are reset by ``rst_n`` only. Setting
``STALL`` stops new jobs within four ``clk`` cycles of the APB write's
completion. A job whose transfer is already under way is not affected.

A counter value is sampled in the ``clk`` domain at a single edge, so the
four counters are each exact but may be sampled at different edges. A counter
read during which the ``pclk`` side sees the compute domain in reset, at any
edge of the access up to the one that raises ``apb_pready``, completes with
``apb_pslverr`` and ``apb_prdata`` of 0.
Any other counter read returns the counter's value at one ``clk`` edge at
which the compute domain was out of reset, between the read's setup phase and
its completion.

``HIT_COUNT`` counts a hit at the edge that transfers it. A read whose
sample edge is that edge returns the count without the record, and a read
sampled at any later edge includes it. ``JOB_COUNT``, ``FILL_COUNT`` and
``RESULT_COUNT`` count each transfer one edge after it, so just after a hit
leaves, ``HIT_COUNT`` already includes it and ``RESULT_COUNT`` does not yet.
A hit whose transfer is still pending at a reset of the compute domain is not
counted.

Release 1.2 adds ``HIT_COUNT`` and sets the version in ``ID`` to 2. In
release 1.1 ``ID`` reads 0x43495501 and 0x01C is unmapped.

6. Reset
========

Each domain has its own reset, which asserts and releases through synchronizer
stages on the domain's own clock, so every flip-flop of a domain enters and
leaves reset at the same edge. Neither reset is applied asynchronously to any
flip-flop.

The minimum reset lengths are listed below. Both clocks must run during
either reset.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum length
     - What it must clear
   * - ``rst_n``
     - 24 ``clk`` cycles, and at least 4 ``pclk`` cycles (20 ns)
     - The synchronizer (3 cycles), the pipeline, and the status and counter
       handshake, whose other side needs up to 4 ``pclk`` cycles to see it
   * - ``presetn``
     - 4 ``pclk`` cycles, and at least 8 ``clk`` cycles
     - The synchronizer (3 cycles), the APB registers, and the counter
       handshake, whose ``clk`` side needs up to 4 ``clk`` cycles

A reset of the compute domain alone (``rst_n``) discards every job in flight
and every queued result. The block buffer keeps its contents, and every fill
that was accepted is written, including one accepted at the last edge before
``fill_ready`` falls, because leaf reads stop when the internal reset asserts
and the pending fill does not wait for one. ``job_ready`` and ``fill_ready``
fall one cycle before the internal reset asserts, so no transfer is accepted
while the logic behind it is in reset. A job accepted at the edge at which
``job_ready`` falls is discarded by the reset. The counters return to 0.
``CTRL`` keeps its value, and the stall that it sets holds across the reset,
because the synchronizer stages of a crossing have no reset and carry the
other domain's value at the release. An APB access to a counter during the
reset completes with ``apb_pslverr``.

At the ports, a compute reset is timed in ``clk`` edges counted from the
first that samples ``rst_n`` at its new level (edge 1). After ``rst_n`` falls,
a job or fill can still transfer up to edge 3 and a result up to edge 4, and
``job_ready`` and ``fill_ready`` are low from edge 4. After ``rst_n`` rises,
the first job or fill can transfer at edge 5.

A reset of the APB domain alone (``presetn``) returns ``CTRL`` to 0, so a
stall ends, and abandons a counter read in progress. The compute domain goes
on working. Counting ``pclk`` edges from the first that samples ``presetn``
high (edge 1), an access whose setup phase is sampled before edge 4 completes
at edge 5 with wait states, and one whose setup phase is sampled at edge 4 or
later has none. A counter read takes the wait states of its handshake
instead. The handshake waits for the other side to settle, so the first
counter read after the release also completes normally.

Both resets together leave the block as after power-up, except for the block
buffer, which keeps its contents.

At power-up the outputs of a domain are undefined until its reset has passed
the synchronizer, which takes three edges of the domain's clock with the reset
asserted. From the fourth edge on, every ready output is low.

7. Scan
=======

In shift mode, ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns,
and each chain shifts one bit per edge of its clock. The chains are listed in
the specification (Scan). In functional mode both are 0.

In shift, the fill registers drive the SRAMs' write enables, so a scan can
write the block buffer, which no reset clears. After test mode, both resets
must be applied and the block buffer written again before functional use.
