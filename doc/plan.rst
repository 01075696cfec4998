Mousehole-GDC specification
===========================

Mousehole-GDC corrects the geometric distortion of one fisheye camera for one
surround-view output at a time. For every output pixel it computes the source
position that the virtual camera sees, and filters the source image bilinearly
there. The block is a single flat level, ``gdc``, closed on ASAP7 at 941 ps
(1.0625 GHz) at SS, 0.63 V, 100 C, with about 50,000 placed cells and ten
SRAM macros.

The reference model in ``model/`` is the executable form of this document.
Where the two disagree, the disagreement is a defect in one of them and is
fixed in both.

Frame processing
----------------

An output frame is a multiple of 32 pixels on each side, from 32 x 32 up to
4064 x 4064. The source frame is up to 4096 x 4096, with an even width. Both
are YUYV 4:2:2.

The output frame is cut into 32 x 32 tiles, sent in raster order. Grid nodes
are the tile corners, at output positions that are multiples of 32, so a row of
tile corners holds at most 128 nodes. The exact mapping is evaluated at every
grid node and at the curvature check points. Every other pixel takes its
source position by bilinear interpolation of the four corners of its leaf.

A tile is a tree. The 32 x 32 tile may split into four 16 x 16 children, and
each child may split into four 8 x 8 leaves. An 8 x 8 node never splits. The
unsplit nodes are the leaves. Leaves are sent in Z order (NW, NE, SW, SE,
recursively), and inside a leaf the rows go top to bottom, in groups of four
pixels from left to right.

Coordinates
-----------

Output positions are integers. Output pixel (x, y) has the position (x, y), and
the output position of a grid node or check point is its pixel position.

Source positions are signed 16.8 numbers (24 bits, two's complement, units of
1/256 pixel). Source pixel (x, y) is at position (x, y). A position that the
evaluator cannot map, because its incidence angle exceeds ``THETA_MAX``, is the
invalid position, with both coordinates equal to -2^23 (``0x800000``). The
invalid position needs no special handling after the evaluator: it is far
outside every source frame, so the arithmetic below turns it into border
pixels.

Projection
----------

The mapping of output position (u, v) is

1. the ray ``(x, y, z) = (u - CU, v - CV, FOCAL)``;
2. the rotated ray ``(x', y', z') = R (x, y, z)``, with the 3 x 3 matrix R
   stored row by row (``x' = R00 x + R01 y + R02 z``);
3. the azimuth ``phi = atan2(y', x')`` and the radius ``rho = sqrt(x'^2 + y'^2)``;
4. the incidence angle ``theta = atan2(rho, z')``, in 0 to pi;
5. the lens radius ``r = theta (K1 + theta^2 (K3 + theta^2 (K5 + theta^2 (K7 + theta^2 K9))))``;
6. the source position ``sx = SRC_CX + SCALE r cos(phi)``,
   ``sy = SRC_CY + SCALE r sin(phi)``.

When theta exceeds ``THETA_MAX`` the result is the invalid position. A result
outside the signed 16.8 range saturates to the nearest representable value,
except that the value -2^23 is never produced by saturation (it becomes
-2^23 + 1).

Register formats:

============  =========================  ====================================
field         format                     meaning
============  =========================  ====================================
R00 .. R22    signed Q2.22, 24 bits      view rotation
CU, CV        signed 16.4, 20 bits       virtual image center, output pixels
FOCAL         unsigned 16.4, 20 bits     virtual focal length, output pixels
K1 .. K9      signed Q12.12, 24 bits     lens coefficients, pixels per radian^n
SRC_CX, CY    signed 16.8, 24 bits       lens center in the source
SCALE         unsigned Q2.22, 24 bits    source scale
THETA_MAX     unsigned Q2.22, 24 bits    field of view limit, radians
THRESH        unsigned 8.8, 16 bits      curvature threshold, source pixels
============  =========================  ====================================

The evaluator accepts one position every 8 cycles. Three CORDICs do the
trigonometry: a vectoring one on (x', y') for rho and phi, a vectoring one on
(z', rho) for theta, and a rotating one that turns (r, 0) by phi. The iteration
counts, internal word widths, the gain corrections and every rounding point
(round half up, that is, add half an LSB and shift right arithmetically) are
given in `Evaluator arithmetic`_. The model's evaluator follows that section
bit for bit.

Evaluator arithmetic
~~~~~~~~~~~~~~~~~~~~

The evaluator works in two's complement fixed point throughout. Each step
below names its word format, and ``model/proj.py`` (``eval_node``) computes
exactly these steps, so every response of the RTL can be checked bit for bit.

Two operations appear everywhere:

* ``rnd(v, s)`` rounds half up and drops ``s`` fraction bits, that is
  ``(v + 2^(s-1)) >> s`` with an arithmetic shift (``rnd(v, 0) = v``);
* ``sat(v, m)`` clamps ``v`` to ``-m .. m``. Saturation is symmetric, so a
  saturated word can always be negated.

Word formats
^^^^^^^^^^^^

=================  ========  ==========  ================================
value              bits      fraction    range
=================  ========  ==========  ================================
x, y (ray)         21 s      4           ``16 u - CU``, ``16 v - CV``
z (ray)            20 u      4           ``FOCAL``
x', y', z'         26 s      10          saturated to +-(2^25 - 1)
vectoring words    28 s      10          both vectoring CORDICs
rotating words     26 s      10          the rotating CORDIC
phi                24 s      22          radians
incidence angle    25 s      22          radians
theta              24 u      22          radians, as ``THETA_MAX``
rho                27 u      10
t2                 24 u      20          theta^2
h                  28 s      16          Horner sum, saturated to +-(2^27 - 1)
ss                 24 u      22          ``SCALE`` without the CORDIC gain
ts                 24 u      20          theta times ss
r'                 26 s      10          scaled lens radius
sx, sy             24 s      8           saturated to +-(2^23 - 1)
=================  ========  ==========  ================================

Every intermediate fits its width for any register values, not only for
sensible ones, so the RTL needs no saturation beyond the three listed. The
model's self-test checks this on 20,000 evaluations with random and extreme
registers.

Constants
^^^^^^^^^

Each CORDIC runs exactly 16 iterations, ``i = 0 .. 15``. The angle table holds
``ATAN[i] = atan(2^-i)`` in radians with 22 fraction bits, rounded to nearest:

=====  ==========  =====  ==========  =====  ==========  =====  ==========
i      ATAN[i]     i      ATAN[i]     i      ATAN[i]     i      ATAN[i]
=====  ==========  =====  ==========  =====  ==========  =====  ==========
0      3294199     4      261803      8      16384       12     1024
1      1944679     5      131029      9      8192        13     512
2      1027515     6      65531       10     4096        14     256
3      521583      7      32767       11     2048        15     128
=====  ==========  =====  ==========  =====  ==========  =====  ==========

The gain of 16 iterations is 1.6467602578654548. Its inverse is
``INV_GAIN = 10188014`` (Q0.24), and ``HALF_PI = 6588397`` (pi/2 with 22
fraction bits). All three CORDICs use the same table and gain.

CORDIC iterations
^^^^^^^^^^^^^^^^^

Iteration ``i`` updates (x, y, a) with ``dx = rnd(y, i)`` and
``dy = rnd(x, i)``, both computed from the values before the iteration:

* turning left: ``x - dx``, ``y + dy``, ``a - ATAN[i]``;
* turning right: ``x + dx``, ``y - dy``, ``a + ATAN[i]``.

A vectoring CORDIC turns left when ``y < 0`` and right otherwise, so it drives
y toward zero and accumulates the vector's angle in a. A rotating CORDIC turns
left when ``a >= 0`` and right otherwise, so it turns (x, y) by the starting a.
Note that ``y = 0`` counts as positive, so a vectoring CORDIC never stops early.

Steps
^^^^^

1. Ray. ``x = 16 u - CU``, ``y = 16 v - CV``, ``z = FOCAL``.
2. Rotation. Each row is summed at full precision (26 fraction bits) and
   rounded once: ``x' = sat(rnd(R00 x + R01 y + R02 z, 16), 2^25 - 1)``, and
   the same for y' and z'.
3. Azimuth and radius. When ``x' < 0`` the vector is negated and a flip bit
   is kept, so the CORDIC only sees the right half-plane. A vectoring CORDIC
   on (x', y'), or on (-x', -y') when flipped, starts at ``a = 0`` and ends
   with ``rho_raw`` in x and ``phi`` in a. Then
   ``rho = rnd(rho_raw INV_GAIN, 24)``.
4. Incidence angle. When ``z' >= 0`` a vectoring CORDIC runs on (z', rho)
   from ``a = 0``. When ``z' < 0`` it runs on (rho, -z') from
   ``a = HALF_PI``, which turns the vector by -pi/2 into the right half-plane.
   The final angle can be a few LSBs below zero on the lens axis, so
   ``theta = max(a, 0)``.
5. Field of view. ``theta > THETA_MAX`` gives the invalid position. The
   remaining steps still run, and their result is dropped.
6. Lens polynomial. ``t2 = rnd(theta^2, 24)`` and ``h = K9 << 4``, then for
   K7, K5, K3 and K1 in turn ``h = sat(rnd(h t2, 20) + (K << 4), 2^27 - 1)``.
7. Scale. ``ss = rnd(SCALE INV_GAIN, 24)``, ``ts = rnd(theta ss, 24)`` and
   ``r' = rnd(h ts, 26)``. The factor ``INV_GAIN`` removes the gain of the
   rotating CORDIC in advance.
8. Back to the azimuth. A rotating CORDIC turns (r', 0) by phi and ends with
   (X, Y). When the flip bit is set, ``X = -X`` and ``Y = -Y``, which adds the
   pi taken out in step 3.
9. Source position. ``sx = sat(SRC_CX + rnd(X, 2), 2^23 - 1)`` and
   ``sy = sat(SRC_CY + rnd(Y, 2), 2^23 - 1)``.

Because ``K << 24`` is a multiple of ``2^20``, step 6 can add the coefficient
before the rounding shift with the same result, and the RTL does so.

Special cases
^^^^^^^^^^^^^

* phi follows ``atan2(y', x')``: a vector in the left half-plane is handled
  by the flip, and ``x' = 0`` counts as the right half-plane.
* When ``rho = 0`` and ``z' > 0`` (the node is on the lens axis), theta ends
  within 2^-15 radian of zero, and r' is K1 times that residual (0.012 pixel
  for the workload lens). The result is the lens center to that accuracy,
  whatever phi the first CORDIC left.
* A zero ray (``FOCAL = 0`` and the node at (CU, CV)) leaves every word at
  zero, and both vectoring CORDICs turn right in every iteration. theta is
  then the sum of the table, 7311746 (1.7433 radians), and the result is
  invalid unless ``THETA_MAX`` is larger.
* Saturation of x', y' or z' happens only for rays beyond 32768 output
  pixels, and saturation of h only for lens coefficients far outside any real
  lens. Both are specified, but the accuracy below does not hold there.

Accuracy
^^^^^^^^

The self-test of ``model/proj.py`` compares ``eval_node`` with the same
mapping in double precision (``eval_exact``). It leaves out points whose
exact theta lies within 10^-4 radian of ``THETA_MAX``, where the two may
disagree on validity, points outside the source frame, and rays with a
component beyond 2^13 output pixels.

========================================  ==========  ==========  =========
views                                     worst (px)  mean (px)   limit (px)
========================================  ==========  ==========  =========
workload, nodes and check points          0.017       0.007       1/16
workload crop moved 384 pixels right      0.022       0.010       1/16
300 random views, 300 points each         0.119                   1/4
========================================  ==========  ==========  =========

The error is set by the CORDIC residual (at most ``atan(2^-15)``, or
3.1 x 10^-5 radian, in phi and in theta), which the source radius and the
lens slope turn into pixels. Rounding the rotated ray to 2^-10 pixel turns it
by at most 2^-11 radian divided by its length in output pixels, and the Horner
sum adds a few thousandths of a pixel.

The random views draw yaw and roll over the full circle, pitch over
+-90 degrees, ``FOCAL`` from 64 to 4096, ``CU`` and ``CV`` from -2048 to 6144,
``K1`` from 150 to 1400 pixels per radian with proportionally small higher
terms, ``SCALE`` from 0.25 to 2 and ``THETA_MAX`` from 1.0 to 3.1 radians, on
a 4096 x 4096 source.

The accuracy figures of the workload were taken on the central crop of the
workload view (see `Workload`_), with the source center at (639.5, 399.5), and
on the same view with the crop moved 384 pixels along its row.

Schedule and latency
^^^^^^^^^^^^^^^^^^^^

The evaluator runs a fixed schedule of 8 cycles, and ``req_ready`` is high in
its first cycle. Every arithmetic resource is busy in the same cycles of every
round, so evaluations never compete for one. Counting from the edge that takes
the request (cycle 0), an evaluation uses:

===============================  =====================  ===============
resource                         work                   cycles
===============================  =====================  ===============
rotation multiplier              rows x' and y'         2 to 8
shared multiplier                row z'                 5 to 8
vectoring CORDIC                 phi and rho_raw        10 to 17
shared multiplier                rho                    18 to 19
vectoring CORDIC                 theta                  20 to 27
lens multiplier                  t2, h, r'              29 to 45
shared multiplier                ss, ts                 any, 36 to 37
rotating CORDIC                  X and Y                46 to 53
output registers                 rounding, center       54 to 55
===============================  =====================  ===============

Each multiplier takes two cycles (partial products, then their sum with an
addend) and starts one product a cycle. The Horner steps start every third
cycle, so the lens multiplier's six products fall in six different cycles of
the round. The CORDICs do two iterations a cycle.

The latency is 56 cycles: a response is taken exactly 56 unstalled edges after
the edge that took its request, and ``resp_valid`` is high in the cycle before
that edge. Up to seven evaluations are in flight, and a stall holds every
register of the evaluator.

Curvature check
---------------

A node with size S (32 or 16) and corners P00 (north-west), P10 (north-east),
P01 (south-west) and P11 (south-east) gets five evaluations: the center
C = (S/2, S/2) and the edge midpoints N = (S/2, 0), W = (0, S/2),
E = (S, S/2) and S' = (S/2, S), relative to the node's origin, evaluated in the
order C, N, W, E, S'. Each is compared with the bilinear interpolation of the
corners, per axis, in units of 1/1024 pixel so that nothing is rounded:

* N: ``|4 N - 2 (P00 + P10)|``, W: ``|4 W - 2 (P00 + P01)|``,
  E: ``|4 E - 2 (P10 + P11)|``, S': ``|4 S' - 2 (P01 + P11)|``
* C: ``|4 C - (P00 + P10 + P01 + P11)|``

The node splits when any of these ten differences exceeds ``4 THRESH``, or when
the footprint of its four corners does not fit a cache half (see `Footprint`_).
The children of a split node take the parent's corners, midpoints and center
as their corners.

All evaluated points of a tile lie on a 5 x 5 grid with a step of 8 pixels.
Point (c, r), with c and r from 0 to 4, is at output position
(32 tx + 8 c, 32 ty + 8 r) of tile (tx, ty). The four tile corners come from
the grid node rows. A split tile evaluates the five points of each of its four children, where a
midpoint shared by two children is evaluated once, so a fully split tile
costs 21 evaluations, 22 with its share of the grid nodes (see `Check
sequence`_).

Front end
---------

The front end turns the frame into leaf queue records. ``tile_sched`` walks
the tiles and the grid nodes and owns the evaluator's request port,
``node_store`` keeps the corner rows in the two node macros, and
``curve_check`` checks one tile at a time and builds its record in the leaf
queue. All three obey the skid cause (``stall_skid_w``, port ``stall``), the
node macro enables included, and nothing else. A request, response, corner or
record moves only at an edge where ``stall`` is low. The leaf queue's reader
pointers are the one exception, described below.

In this section a tile row has NX = ``out_width / 32`` tiles and the frame has
NY = ``out_height / 32`` tile rows, so there are (NX + 1) (NY + 1) grid nodes.

Scheduling
~~~~~~~~~~

At ``start`` the walk begins at tile (0, 0) and node (0, 0). Nodes are
requested in raster order, each exactly once, at output position (32 c, 32 j)
for node (j, c). A node may be requested only against a credit. The frame
starts with 2 (NX + 1) credits, which cover rows 0 and 1. When the corners of
tile (j, c) have been read, and j + 2 <= NY, the tile earns the credit for node
(j + 2, c), and the last tile of the row (c = NX - 1) earns a second one for
node (j + 2, NX). Node (j + 2, c) replaces node (j, c) at the same address, and
the credit rule ensures that tiles (j, c - 1) and (j, c) have read it first.

Tiles are handed to the check in raster order. Tile (tx, ty) is handed once
node (ty + 1, tx + 1) is written, the check is idle, and the leaf queue has a
free slot. Its four corners are then the nodes (ty, tx), (ty, tx + 1),
(ty + 1, tx) and (ty + 1, tx + 1). The first tile starts as soon as node
(1, 1) is written, so the rest of row 1 is interleaved with its check.

The evaluator takes one request in 8 cycles. Check points always win the slot,
because the lanes wait on them. A node takes a slot only when the check has
no request pending. This cannot starve the nodes, because the check stops
requesting whenever it waits for its responses, for corners or for a queue
slot, and those waits leave the slots to the nodes.

The request tag tells the response's owner:

======  ===============================  =========================
kind    ``req_tag``                      position
======  ===============================  =========================
node    ``{1, c[6:0]}``                  (32 c, 32 j)
check   ``{2'b00, r[2:0], c[2:0]}``      (32 tx + 8 c, 32 ty + 8 r)
======  ===============================  =========================

For a check point, (c, r) is its place on the tile's 5 x 5 grid. Nodes come
back in the order they were asked for, so ``tile_sched`` counts the written
nodes to know the row, and its parity selects the macro.

Node macros
~~~~~~~~~~~

Corner row j is in macro (j mod 2) at address c. A corner fetch reads the
tile's west column from both macros at once, then its east column, and passes
each pair on in the cycle after its read. The north corner comes from the
macro of row ty and the south corner from the other one.

A single-port macro can do one access per edge, so we settle the meeting of an
evaluator write and a corner read as follows:

* The write goes through in the cycle its response is presented (with the skid
  cause low). It never waits, so no write is lost.
* A read that falls in the same cycle waits one cycle, on both macros. Writes
  come at most once in 8 cycles, so a fetch waits at most one cycle.
* A read's data is taken in the first unstalled cycle after the read, before
  any later read can replace it.

No read sees a stale node, because a tile is handed only after the last of its
corners is written, and a node is requested only after every tile that reads
its predecessor at that address has read it.

Both macro enables are ``!stall & (write | read)``, so the macros hold through
the skid cause with the rest of the front end.

Check sequence
~~~~~~~~~~~~~~

For each tile the check fetches the four corners, then requests the tile's
five points in the order C, N, W, E, S, that is (2, 2), (2, 0), (0, 2),
(4, 2), (2, 4), and compares each answer with the interpolation of the corners
as `Curvature check`_ defines it. At the same time the four corners go through
the footprint unit. The tile splits when any difference exceeds 4 THRESH or the
corners' footprint does not fit a cache half.

A split tile then requests the 16 new points of its children, child by child
in Z order and, within a child, in the order C, N, W, E, S:

========  ==========================================  ===================
child     points (c, r)                                left out (asked by)
========  ==========================================  ===================
NW        (1, 1) (1, 0) (0, 1) (2, 1) (1, 2)
NE        (3, 1) (3, 0) (4, 1) (3, 2)                 W (NW)
SW        (1, 3) (0, 3) (2, 3) (1, 4)                 N (NW)
SE        (3, 3) (4, 3) (3, 4)                        N (NE), W (SW)
========  ==========================================  ===================

A midpoint that two children share is evaluated once. Its interpolation is the
mean of the same two endpoints for both children, so one comparison serves
both, and a miss there splits both children. A fully split tile therefore costs
21 evaluations, or 22 with its grid node (176 cycles), rather than the 25 and
26 counted under `Curvature check`_. Each child also splits when the
footprint of its own four corners does not fit. ``split16`` is all zero when
``split32`` is zero.

Each answer is compared while the next one is in flight: four cycles sum the
four interpolation terms from the nine even points of the grid, which the check
keeps, one cycle forms the difference and one applies the threshold. The
comparison needs 7 unstalled cycles, so it relies on the evaluator's spacing of
at least 8 unstalled cycles between responses.

Leaf queue
~~~~~~~~~~

The queue has three slots. The check builds its record in place in the next
free slot, so it starts a tile only when a slot is free. The 16 odd points are
written as their answers return, and the nine even points and the header are
written when the tile is pushed. A pushed record is visible to both readers.

Each reader has its own pointer and count. ``lq_*_valid`` is high while the
reader has a record it has not passed, and ``lq_*_pos`` is a combinational read
of point ``lq_*_point`` (``5 r + c``, 0 to 24) of that record. Points 25 to 31
give an undefined value. A ``lq_*_next`` pulse moves that reader to the next
record. It is taken at any edge, stall or not, and must be given only while
the reader's valid is high. A slot is freed when both readers have passed its
record. Normally tile setup is the later reader, so its next frees the record.

When three records are held, the queue is full. The check then stays idle with
the next tile waiting, and its requests stop, while the nodes already credited
go on. The first next pulse of the later reader frees a slot, and the check
takes the next tile at the following edge.

Only evaluated points are valid in a record:

============  ===========================  ==============================
``split32``   valid points (c, r)          ``lq_*_point``
============  ===========================  ==============================
0             c and r both even (9)        0, 2, 4, 10, 12, 14, 20, 22, 24
1             all 25                       0 to 24
============  ===========================  ==============================

``split16`` does not change which points are valid, because the children's
points are evaluated whether or not the children split. The other points of an
unsplit record hold whatever the slot held before.

Ports between the front-end units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every unit also has ``clk``, ``rst``, ``scan_en`` and ``stall``, and
``tile_sched`` and ``curve_check`` take ``cfg``. ``tile_sched`` alone has
``start``. A valid below is taken at an edge where ``stall`` is low.

==================================  =====  ==========  =============================================
signal                              width  from        meaning
==================================  =====  ==========  =============================================
``node_write``                      1      tile_sched  evaluator answer for a node
``node_write_odd``                  1      tile_sched  the node's row is odd (macro 1)
``node_write_col``                  7      tile_sched  the node's column, the macro address
``node_write_pos``                  48     tile_sched  the node's source position
``fetch``                           1      tile_sched  read the corners of the tile just handed
``fetch_odd``, ``fetch_col``        1, 7   tile_sched  the tile's row parity and column
``fetch_done``                      1      node_store  the east pair is presented (corners read)
``corner_valid``                    1      node_store  a corner pair is presented
``corner_east``                     1      node_store  the pair is the east column
``corner_north``, ``corner_south``  48     node_store  corners of rows ty and ty + 1
``tile_valid``, ``tile_ready``      1      both        tile hand-off
``tile_tx``, ``tile_ty``            7      tile_sched  the tile
``tile_last``                       1      tile_sched  the frame's last tile
``check_valid``                     1      curve_check a check point is requested
``check_c``, ``check_r``            3      curve_check its place on the grid
``check_taken``                     1      tile_sched  the evaluator took it
``point_valid``                     1      tile_sched  evaluator answer for a check point
``point_c``, ``point_r``            3      tile_sched  its place on the grid
``point_pos``                       48     tile_sched  its source position
==================================  =====  ==========  =============================================

``tile_sched`` connects to ``proj_eval`` by the evaluator's own port names.
``curve_check`` carries the leaf queue's reader ports of `Unit interfaces`_.

Verification figures
~~~~~~~~~~~~~~~~~~~~

A bench of the front end checks:

* the node requests, (NX + 1) (NY + 1) in raster order, each once;
* the check requests, 5 for an unsplit tile and 21 for a split one, in the
  orders above, tile by tile;
* every record, in tile order at both readers, with ``tx``, ``ty``,
  ``split32``, ``split16``, ``last`` and every valid point equal to the model,
  whatever the stall pattern and the readers' speeds;
* a full queue, which must hold the check without losing or repeating a
  record.

Footprint
---------

The footprint of a set of corner points is the box of source rows and 8-pixel
words that its pixels' taps touch. For each point, in 1/64 pixel units,

* luma: ``cx = (sx + 2) >> 2``, ``cy = (sy + 2) >> 2``,
* chroma: ``cm = (sx + 4) >> 3``,

with arithmetic right shifts. Then, over the points,

* ``x_lo = min(cx) >> 6``, ``x_hi = (max(cx) >> 6) + 1``,
* ``y_lo = min(cy) >> 6``, ``y_hi = (max(cy) >> 6) + 1``,
* ``m_lo = min(cm) >> 6``, ``m_hi = (max(cm) >> 6) + 1``.

The footprint is empty when ``x_hi < 0``, ``x_lo > W - 1``, ``y_hi < 0`` or
``y_lo > H - 1``, for a source of W x H pixels. Otherwise each range is clipped
to the frame (luma columns to 0 .. W-1, chroma columns to 0 .. W/2-1, rows to
0 .. H-1), and

* rows ``r_lo = y_lo``, ``r_hi = y_hi``,
* words ``w_lo = min(x_lo >> 3, m_lo >> 2)``, ``w_hi = max(x_hi >> 3, m_hi >> 2)``,
* row pairs ``nrp = ((r_hi - r_lo) >> 1) + 1``, word pairs
  ``nwp = ((w_hi - w_lo) >> 1) + 1``, which are ``ceil(rows / 2)`` and
  ``ceil(words / 2)``, the most rows and words that any one bank holds.

A footprint fits a cache half when ``nrp * nwp <= 64`` and
``w_hi - w_lo + 1 <= 127``. An empty footprint fits.

Bilinear interpolation keeps every pixel's position inside the box of its leaf's
corners, so a footprint covers every tap of every pixel inside the frame.

Fill units
----------

A fill unit is the largest node of the tile's tree whose footprint fits: the
tile if the footprint of all its leaf corners fits, else each 16 x 16 child
whose leaf corners fit, else each 8 x 8 leaf. The leaf corners of a node are
the corners of the leaves under it. Fill units are numbered in output order
from the frame's start, and unit n uses cache half n mod 2 (half 0 is entries
0 to 63, half 1 is 64 to 127).

An 8 x 8 leaf whose footprint does not fit is truncated: ``r_hi`` is reduced to
``r_lo + 15`` and ``w_hi`` to ``w_lo + 15`` where they exceed them, so that
``nrp`` and ``nwp`` are at most 8. The frame's overflow status bit is set, and
taps are clamped into the truncated box as described under `Lanes`_.

The fill issues one request per footprint row, from ``r_lo`` to ``r_hi``, each
for ``w_hi - w_lo + 1`` beats starting at word ``w_lo``. Requests for a unit are
issued once its half is free, that is, once every leaf of the unit that last
used that half has passed the cache read. A unit with an empty footprint issues
no requests.

Line cache
----------

Bank (a, b) holds the source rows with ``row mod 2 = a`` and the words with
``word mod 2 = b``. Each bank has a luma macro and a chroma macro, written at the
same address by the same beat. Within a half, row r and word w of the unit are
at

``address = 64 half + ((r - r_lo) >> 1) * nwp + ((w - w_lo) >> 1)``.

Two words of one bank differ by an even number of rows or words, so the
address is unique within the bank, and the unit takes at most ``nrp * nwp``
entries of each bank.

A beat holds eight pixels, byte 0 first: ``Y0 U0 Y1 V0 Y2 U1 Y3 V1 ...``. The
luma word written from it is ``Y0 .. Y7`` (Y_i in byte i), and the chroma word is
``U0 V0 U1 V1 U2 V2 U3 V3`` (U_p in byte 2p, V_p in byte 2p+1). Chroma column m
is in word ``m >> 2``, at pair ``m & 3``.

Each macro keeps the last two words it read in a tagged read window. The lanes
take their taps from the windows and from the words read for the current group.
The address stage reads only the words that no window holds. When a macro needs
more than one new word for a group, the group takes one read pass for each
word, and the conflict stall cause holds the stages before the read until the
last pass is issued.

Lanes
-----

Lane k handles pixel k of each group of four (with two lanes, pixels k and
k+2). Tile setup sends every leaf's corners to all lanes as an origin and
gradients, in units of 2^-18 pixel, for each axis:

* ``D = P00 << 10``
* ``gx = (P10 - P00) << (10 - s)``, ``gy = (P01 - P00) << (10 - s)``
* ``gxy = (P11 - P10 - P01 + P00) << (10 - 2 s)``

where ``S = 2^s`` is the leaf size. Pixel (i, j) of the leaf is at
``P = D + i gx + j gy + i j gxy`` exactly. The lanes step this sum row by row,
and no error accumulates.

From P (each axis), in 1/64 pixel units, ``c = (P + 2^11) >> 12``; the integer tap
is ``c >> 6`` and the weight is ``c & 63``. A pixel is a border pixel when its
luma tap x0 or y0 lies outside the source frame, that is, outside 0 .. W-1 or
0 .. H-1. A border pixel outputs ``BORDER_Y``.

Chroma is sited on the even luma columns, so both chroma samples of an output
pair are filtered at the even pixel's position. For the even pixel's x,
``c = (P + 2^12) >> 13`` gives the chroma tap m0 and its weight, and the row
tap and weight are the even pixel's luma ones. The even lane filters U and the
odd lane filters V. When the even pixel is a border pixel, both output
``BORDER_U`` and ``BORDER_V``.

The second taps are ``x1 = x0 + 1``, ``y1 = y0 + 1`` and ``m1 = m0 + 1``. Every tap is
then clamped into the fill unit's box: luma columns to
``8 w_lo .. min(8 w_hi + 7, W - 1)``, chroma columns to
``4 w_lo .. min(4 w_hi + 3, W/2 - 1)``, rows to ``r_lo .. r_hi``.

The filter, with A at (x0, y0), B at (x1, y0), C at (x0, y1) and D at (x1, y1), is

``((64-wx)(64-wy) A + wx (64-wy) B + (64-wx) wy C + wx wy D + 2048) >> 12``

which needs no saturation.

Output
------

An output group holds four pixels of one row, in YUYV order, at column
``pix_x`` (a multiple of 4) and row ``pix_y``. ``pix_last`` marks the frame's
last group.

Test source image
-----------------

The testbench's source and the reference model draw the same image, so no
image file is needed. For source pixel x of row y, with chroma column
``m = x >> 1``,

* ``Y = (37 x + 91 y + ((x y) >> 5)) mod 256``
* ``U = (53 m + 17 y + 128) mod 256``
* ``V = (23 m + 61 y + 64) mod 256``

Neighbouring pixels differ by large steps, so a wrong tap changes the
filtered value.

Workload
--------

The throughput limit is measured on a 256 x 256 crop of a perspective view
from a 1280 x 800 source. The lens is equidistant-like, with K1 = 386,
K3 = -3.0, K5 = 0.5, K7 = -0.05 and K9 = 0.002 pixels per radian^n, so that the
95 degree field limit lies at a radius of 631 source pixels. Its center is at
(640, 400) and the scale is 1. The view is turned 30 degrees right (yaw) and
then 20 degrees down (pitch), with no roll, so that ``R = R_yaw R_pitch`` maps
a view ray into the lens frame (x right, y down, z forward). The focal length
gives unit scale at the crop's center: there the geometric mean of the lens's
radial and tangential scales, in source pixels per radian, equals the focal
length, so an output pixel covers one source pixel of area. The curvature
threshold is 0.5 source pixel.

At the view's center no tile splits, for curvature or for its footprint, so
the crop moves right along the row in steps of 16 output pixels, with the
focal length solved again at each step, until at least 8 of its 64 tiles
split. At 176 pixels 4 split, and at 192 pixels 19 split (14 of them for
curvature), so the crop stands at CU = -64, CV = 128, with a focal length of
344.125 output pixels. The frame has 79 fill units (59 tiles and 20 children),
2,724 requests and 13,367 beats. The model's estimate is 18,285 cycles at four
lanes, or 0.896 pixels per lane per cycle, which the testbench's figure
replaces.

==========  ==========  ======================
register    value       meaning
==========  ==========  ======================
OUT_SIZE    0x01000100  256 x 256
SRC_SIZE    0x03200500  1280 x 800
R00         0x376CF6    0.86603
R01         0xF50E2C    -0.17101
R02         0x1E11F6    0.46985
R10         0x000000    0
R11         0x3C23ED    0.93969
R12         0x15E3A8    0.34202
R20         0xE00000    -0.5
R21         0xED0B17    -0.29620
R22         0x341543    0.81380
CU          0xFFC00     -64.0
CV          0x00800     128.0
FOCAL       0x01582     344.125
K1          0x182000    386.0
K3          0xFFD000    -3.0
K5          0x000800    0.5
K7          0xFFFF33    -0.05005
K9          0x000008    0.00195
SRC_CX      0x028000    640.0
SRC_CY      0x019000    400.0
SCALE       0x400000    1.0
THETA_MAX   0x6A1DB3    1.658063 (95 degrees)
THRESH      0x0080      0.5
BORDER      0x808010    Y 16, U 128, V 128
==========  ==========  ======================

Test cases
----------

The model writes every case of the testbench from a view like the workload's
(``model/make_cases.py``). Each case holds its register writes, the expected
output groups and the expected source requests, in the formats described
beside the cases. The source of every case is the test source image.

==========  ========  ==========================================================================
case        output    view and what it exercises
==========  ========  ==========================================================================
workload    256x256   the workload, for the throughput figure
random      64x64     yaw, pitch and roll at random (seed 5), scale 1.18, local slope 19 degrees
slope20     128x128   the workload view turned about its axis to a 20 degree local slope, with
                      read conflicts in most leaf rows and tiles filled child by child
curve       64x64     the workload view with a threshold of 1/32 pixel, so that tiles and 13
                      children split for curvature and a split tile can still be one fill unit
rot90       64x64     the workload view turned by 90 degrees, two or three read passes a group
minify      128x128   the workload view downscaled by 1.4, every tile filled child by child
overflow8   64x64     the workload view downscaled by 8, every 8x8 leaf truncated and the
                      overflow status set
border      64x64     yaw 93, pitch -42 degrees, focal 300: positions beyond ``THETA_MAX``, above
                      the source's top row and inside it, with empty and truncated units
tiny        32x32     the workload view, one tile, for the reset length tests
small       64x32     the workload view, two tiles, for the reset, APB and back-pressure tests
==========  ========  ==========================================================================

A case passes when every output group matches, in order, and the requests
match in order. The ``info.txt`` of each case gives the model's split and
unit counts, the overflow bit and the group count, which the testbench can
report beside its own.

Unit interfaces
---------------

The ports below are the contract between units. Every unit also has ``clk``,
``rst`` and ``scan_en``, and the units that use the configuration take
``cfg`` (``gdc_pkg::cfg_t``), which is constant during a frame. ``start`` is a
one-cycle pulse at the first cycle of a frame, after ``cfg`` is captured.

**proj_eval.** ``req_valid``, ``req_ready``, ``req_u`` [11:0], ``req_v`` [11:0],
``req_tag`` [7:0] in; ``resp_valid``, ``resp_pos`` (``pos_t``), ``resp_tag`` out;
``stall`` in (skid cause). A request is taken at an edge where ``req_valid``,
``req_ready`` are high and ``stall`` is low. ``req_ready`` is high in at most one
cycle of every 8. Responses come back in request order after a fixed number of
unstalled cycles, as a one-cycle ``resp_valid`` that is held through stalled
cycles.

**Leaf queue** (in ``curve_check``). Three tile records in tile order, each
with ``tx``, ``ty`` [6:0], ``split32``, ``split16`` [3:0] (child order NW, NE,
SW, SE), ``last`` (the frame's last tile) and the 5 x 5 points. There are two
readers, the fill and tile setup, each with its own pointer:
``lq_fill_valid`` and the record out, ``lq_fill_next`` in (a pulse that moves
the fill's pointer to the next record), ``lq_fill_point`` [4:0] in
(``5 r + c``) and ``lq_fill_pos`` out, a combinational read of that point in the
fill's current record. Tile setup has the same ports named ``lq_setup_*``, and
its ``lq_setup_next`` also frees the record.

**fill.** To the line cache: ``cache_wen``, ``cache_wbank`` [1:0] (row bit,
word bit), ``cache_waddr`` [6:0], ``cache_wdata_y`` [63:0], ``cache_wdata_c``
[63:0]. To tile setup: the unit queue, two entries, one for each half, with
``unit_valid``, ``unit_half``, ``unit_level`` [1:0] (0 tile, 1 child, 2 leaf),
``unit_index`` [3:0] (the child, or the child and leaf, as two 2-bit Z-order
digits), ``unit_empty``, ``unit_r_lo``, ``unit_r_hi`` [11:0], ``unit_w_lo``,
``unit_w_hi`` [8:0], ``unit_nwp`` [6:0], and ``unit_next`` in (tile setup has
taken the entry). ``half_ready`` [1:0] out: every beat of the unit in that half
is written. ``half_free`` [1:0] in, from the line cache: a pulse when the last
group of the unit in that half has passed the read. ``overflow`` out: an 8 x 8
leaf was truncated in this frame.

**tile_setup to lanes and line cache.** One leaf at a time, loaded into shadow
registers during the previous leaf: the leaf's output origin (x, y), size
exponent s, ``D``, ``gx``, ``gy``, ``gxy`` for each axis (40-bit signed, units of
2^-18 pixel), and the unit's half, box, ``nwp``, an ``unit_last`` flag on the
unit's last leaf and a ``frame_last`` flag on the frame's last leaf.
``fill_wait_next`` out to ``stall_ctrl``.

**lane to line_cache.** For each group, a common valid, and for each lane the
clamped taps ``y0``, ``y1`` [11:0], ``x0``, ``x1`` [11:0] (luma columns) and
``m0``, ``m1`` [10:0] (chroma columns), with the unit's half, ``r_lo``, ``w_lo``
and ``nwp``, the ``unit_last`` flag, and a side payload that the cache carries
unchanged with the group (weights, border flags, group position). The cache
returns, for each lane, the luma taps A, B, C, D and the chroma taps A, B, C, D
(8 bits each) with the side payload and a valid, one group per cycle at most,
and gives ``conflict_next`` to ``stall_ctrl`` and ``half_free`` to the fill.

**out_pack.** Per lane the Y and C byte, with the group's ``pix_x``,
``pix_y``, ``pix_last`` and a valid, from the lanes' last stage. It drives the
``pix_*`` ports and gives ``skid_next`` to ``stall_ctrl``, and a ``frame_done``
pulse at the handshake of the last group.

**stall_ctrl.** ``skid_next``, ``fill_wait_next``, ``conflict_next`` in;
out, for each region (``_w`` west, ``_m`` middle, ``_e`` east), the three cause
flops ``stall_skid``, ``stall_fill`` and ``stall_conflict``. The replicas load
the same next state, so they are equal in every cycle.

Conventions shared by every unit:

* One clock, ``clk``. The internal reset ``rst`` is active high, synchronous,
  and comes from the reset synchronizer.
* Registers that hold on a stall are clocked through a ``clock_gate`` instance
  whose enable is ``rst`` or (the stage's valid and not its stall). Each unit
  takes ``scan_en`` for its gates' test enable.
* Between units that obey the same stall causes, a valid is taken only at an
  edge where those causes are low.

Global stall
------------

The stall has three causes, each a flop, built in ``stall_ctrl``:

===========  ======================================================
cause        set when
===========  ======================================================
skid         the output skid register is full
fill         the half of the next leaf is not completely written
conflict     the address stage needs another read pass for its group
===========  ======================================================

Which unit obeys which cause:

================================================  =====  =====  ========
registers                                         skid   fill   conflict
================================================  =====  =====  ========
lane coordinates, tile setup, address stage       yes    yes    yes
cache read stage and its macro read enables       yes    yes    no
tap capture, multiply, sum and round              yes    no     no
evaluator, check, node macros, fill footprint     yes    no     no
fill requests, beat counters, cache writes        no     no     no
east output and skid registers                    own handshake
================================================  =====  =====  ========

Each cause flop has a replica in the west, middle and east regions.

Latency
-------

Counting every clock edge after the lane's coordinate register, with the
macro's own sampling as one edge, a pixel reaches the east output register in 6
unstalled cycles at four lanes. The limit is 9. An RTL assertion checks it.
