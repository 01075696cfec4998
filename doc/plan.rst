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

Written together with ``model/proj.py`` before the evaluator's RTL.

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
the grid node rows. A split tile evaluates five points for each of its four
children (20 evaluations, of which four positions repeat, and the repeats give
equal values), so a fully split tile costs 25 evaluations, 26 with its share of
the grid nodes.

Grid nodes and check scheduling
-------------------------------

Grid node rows are kept in the two node macros. Corner row j of the frame is in
macro (j mod 2) at address c, for node column c. Tile row j reads rows j and
j+1. While tile row j is checked, the evaluator computes row j+2 into macro
(j mod 2). Node (j+2, c) is written only after the checks of tiles (j, c-1) and
(j, c) have read node (j, c). Rows 0 and 1 are computed before the first check.

The check runs ahead of the lanes by up to three tiles, the capacity of the
leaf queue, so that the fill of a split tile overlaps the output of the tiles
before it.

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
* row pairs ``nrp = (r_hi >> 1) - (r_lo >> 1) + 1``, word pairs
  ``nwp = (w_hi >> 1) - (w_lo >> 1) + 1``.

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
the last row with ``(r >> 1) - (r_lo >> 1) < 8`` and ``w_hi`` to the last word
with ``(w >> 1) - (w_lo >> 1) < 8``. The frame's overflow status bit is set, and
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

``address = 64 half + ((r >> 1) - (r_lo >> 1)) * nwp + ((w >> 1) - (w_lo >> 1))``.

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
