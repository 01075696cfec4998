"""Bit-exact reference model of gdc: tiles, check, fill, line cache and lanes.

A frame is worked tile by tile in raster order. Each tile is checked against
the exact mapping and split into leaves, its leaves are grouped into fill units
that each fit one cache half, and every output pixel is interpolated from its
leaf's corners and filtered from the source taps clamped into its unit's box.
The source is the test image, drawn by function.
"""

import math
import os
from dataclasses import dataclass, field

POS_INVALID = -(1 << 23)
POS_MAX = (1 << 23) - 1
TILE = 32
HALF_ENTRIES = 64
MAX_BEATS = 127

# cfg_t fields: name, width, signed
CFG_FIELDS = [
    ("out_width", 12, False), ("out_height", 12, False),
    ("src_width", 13, False), ("src_height", 13, False),
    ("r00", 24, True), ("r01", 24, True), ("r02", 24, True),
    ("r10", 24, True), ("r11", 24, True), ("r12", 24, True),
    ("r20", 24, True), ("r21", 24, True), ("r22", 24, True),
    ("cu", 20, True), ("cv", 20, True), ("focal", 20, False),
    ("k1", 24, True), ("k3", 24, True), ("k5", 24, True),
    ("k7", 24, True), ("k9", 24, True),
    ("src_cx", 24, True), ("src_cy", 24, True),
    ("scale", 24, False), ("theta_max", 24, False), ("thresh", 16, False),
    ("border_y", 8, False), ("border_u", 8, False), ("border_v", 8, False),
]


def check_cfg(cfg):
    for name, width, signed in CFG_FIELDS:
        value = cfg[name]
        low, high = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if signed else (0, (1 << width) - 1)
        if not low <= value <= high:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
    if cfg["out_width"] % TILE or cfg["out_height"] % TILE or cfg["out_width"] == 0 or cfg["out_height"] == 0:
        raise ValueError("output sizes must be nonzero multiples of 32")
    if cfg["out_width"] > 4064 or cfg["out_height"] > 4064:
        raise ValueError("output frame above 4064 x 4064")
    if cfg["src_width"] % 2 or not 2 <= cfg["src_width"] <= 4096 or not 1 <= cfg["src_height"] <= 4096:
        raise ValueError("source width must be even, sizes 1 to 4096")


# Test source image
# Each view of a sequence reads its own copy of the image: image n adds
# IMAGE_STEP * n to every byte, so a frame that reads another view's source
# shows in its groups.
IMAGE_STEP = 41


def source_y(x, y, image=0):
    return (37 * x + 91 * y + ((x * y) >> 5) + IMAGE_STEP * image) & 255


def source_u(m, y, image=0):
    return (53 * m + 17 * y + 128 + IMAGE_STEP * image) & 255


def source_v(m, y, image=0):
    return (23 * m + 61 * y + 64 + IMAGE_STEP * image) & 255


def source_beat(row, word, image=0):
    """128-bit beat of eight YUYV pixels, byte 0 in bits 7:0."""
    data = 0
    for p in range(4):
        x = 8 * word + 2 * p
        pair = [source_y(x, row, image), source_u(x >> 1, row, image), source_y(x + 1, row, image),
                source_v(x >> 1, row, image)]
        for b, value in enumerate(pair):
            data |= value << (8 * (4 * p + b))
    return data


# Projection

# The fixed-point evaluator lives in proj.py. GDC_PROJECTION=float selects the
# float stand-in below, which rounds the exact mapping to 16.8; it exists only
# for work done before proj.py and never matches the evaluator bit for bit.
PROJECTION = os.environ.get("GDC_PROJECTION", "fixed")


def round_half_up(value):
    return math.floor(value + 0.5)


def saturate_pos(value):
    return max(POS_INVALID + 1, min(POS_MAX, value))


def float_mapping(cfg, u, v):
    """Exact mapping in floats from register values; None beyond THETA_MAX."""
    rot = [[cfg[f"r{i}{j}"] / 2**22 for j in range(3)] for i in range(3)]
    ray = (u - cfg["cu"] / 16, v - cfg["cv"] / 16, cfg["focal"] / 16)
    xr, yr, zr = (sum(rot[i][j] * ray[j] for j in range(3)) for i in range(3))
    phi = math.atan2(yr, xr)
    theta = math.atan2(math.hypot(xr, yr), zr)
    if theta > cfg["theta_max"] / 2**22:
        return None
    t2 = theta * theta
    k1, k3, k5, k7, k9 = (cfg[name] / 4096 for name in ("k1", "k3", "k5", "k7", "k9"))
    radius = theta * (k1 + t2 * (k3 + t2 * (k5 + t2 * (k7 + t2 * k9))))
    radius *= cfg["scale"] / 2**22
    return (cfg["src_cx"] / 256 + radius * math.cos(phi),
            cfg["src_cy"] / 256 + radius * math.sin(phi))


def float_eval_node(cfg, u, v):
    mapped = float_mapping(cfg, u, v)
    if mapped is None:
        return POS_INVALID, POS_INVALID
    return tuple(saturate_pos(round_half_up(256 * value)) for value in mapped)


def node_evaluator(cfg):
    """Return evaluate(u, v) -> (sx, sy) in signed 16.8 for this frame."""
    if PROJECTION == "float":
        return lambda u, v: float_eval_node(cfg, u, v)
    if PROJECTION != "fixed":
        raise ValueError(f"GDC_PROJECTION must be fixed or float, not {PROJECTION}")
    import proj
    return lambda u, v: tuple(proj.eval_node(cfg, u, v))


# Footprint

@dataclass
class Box:
    empty: bool
    r_lo: int = 0
    r_hi: int = -1
    w_lo: int = 0
    w_hi: int = -1

    @property
    def nrp(self):
        return ((self.r_hi - self.r_lo) >> 1) + 1

    @property
    def nwp(self):
        return ((self.w_hi - self.w_lo) >> 1) + 1

    @property
    def words(self):
        return self.w_hi - self.w_lo + 1

    def fits(self):
        return self.empty or (self.nrp * self.nwp <= HALF_ENTRIES and self.words <= MAX_BEATS)


def footprint(points, width, height):
    """Box of rows and words that the taps of pixels between these corners touch."""
    cx = [(sx + 2) >> 2 for sx, _ in points]
    cy = [(sy + 2) >> 2 for _, sy in points]
    cm = [(sx + 4) >> 3 for sx, _ in points]
    x_lo, x_hi = min(cx) >> 6, (max(cx) >> 6) + 1
    y_lo, y_hi = min(cy) >> 6, (max(cy) >> 6) + 1
    m_lo, m_hi = min(cm) >> 6, (max(cm) >> 6) + 1
    if x_hi < 0 or x_lo > width - 1 or y_hi < 0 or y_lo > height - 1:
        return Box(empty=True)

    def clip(value, top):
        return max(0, min(top, value))

    x_lo, x_hi = clip(x_lo, width - 1), clip(x_hi, width - 1)
    m_lo, m_hi = clip(m_lo, width // 2 - 1), clip(m_hi, width // 2 - 1)
    y_lo, y_hi = clip(y_lo, height - 1), clip(y_hi, height - 1)
    return Box(empty=False, r_lo=y_lo, r_hi=y_hi,
               w_lo=min(x_lo >> 3, m_lo >> 2), w_hi=max(x_hi >> 3, m_hi >> 2))


def truncate(box):
    """Cut an overflowing 8 x 8 leaf's box to 8 row pairs by 8 word pairs."""
    r_hi = min(box.r_hi, box.r_lo + 15)
    w_hi = min(box.w_hi, box.w_lo + 15)
    return Box(empty=False, r_lo=box.r_lo, r_hi=r_hi, w_lo=box.w_lo, w_hi=w_hi)


def cache_location(half, box, row, word):
    """Bank (row bit, word bit) and address of a word of a unit's box."""
    address = (HALF_ENTRIES * half + ((row - box.r_lo) >> 1) * box.nwp
               + ((word - box.w_lo) >> 1))
    return (row & 1, word & 1), address


# Curvature check

def misses(p00, p10, p01, p11, n, w, e, s, c, limit):
    """True when a check point is more than THRESH away from the bilinear value."""
    for axis in (0, 1):
        diffs = (4 * n[axis] - 2 * (p00[axis] + p10[axis]),
                 4 * w[axis] - 2 * (p00[axis] + p01[axis]),
                 4 * e[axis] - 2 * (p10[axis] + p11[axis]),
                 4 * s[axis] - 2 * (p01[axis] + p11[axis]),
                 4 * c[axis] - (p00[axis] + p10[axis] + p01[axis] + p11[axis]))
        if any(abs(d) > limit for d in diffs):
            return True
    return False


@dataclass
class Leaf:
    x: int
    y: int
    size: int
    child: int | None
    leaf: int | None
    grid: tuple              # (c, r, step) on the tile's 5 x 5 point grid
    corners: tuple = ()      # P00, P10, P01, P11


@dataclass
class Unit:
    number: int
    tile: tuple
    level: int               # 0 tile, 1 child, 2 leaf
    child: int | None
    leaf: int | None
    half: int
    box: Box
    truncated: bool
    leaves: list = field(default_factory=list)


@dataclass
class Frame:
    groups: list             # (pix_x, pix_y, pix_last, data)
    requests: list           # (row, word, len)
    tiles: list              # (tx, ty, split32, split16 tuple NW NE SW SE)
    units: list
    overflow: bool
    positions: dict          # every evaluated (u, v)
    reads: list | None       # per group: unit, per pixel clamped luma and chroma taps, border
    lanes: int = 4
    curvature_splits: list = field(default_factory=list)   # per tile, nodes split by the check
    border_pixels: int = 0


def z_offsets(step):
    return [(0, 0), (step, 0), (0, step), (step, step)]


def check_tile(point, tx, ty, width, height, limit):
    """Split flags, leaves and the nodes split for curvature of one tile.

    point(c, r) is the tile's 5 x 5 grid of evaluated points, and a node is
    named by its grid corner and size in grid steps.
    """

    def corners(c, r, k):
        return point(c, r), point(c + k, r), point(c, r + k), point(c + k, r + k)

    def splits(c, r, k):
        h = k // 2
        p00, p10, p01, p11 = corners(c, r, k)
        c_pt = point(c + h, r + h)
        n_pt = point(c + h, r)
        w_pt = point(c, r + h)
        e_pt = point(c + k, r + h)
        s_pt = point(c + h, r + k)
        if misses(p00, p10, p01, p11, n_pt, w_pt, e_pt, s_pt, c_pt, limit):
            curved.add((c, r, k))
            return True
        return not footprint((p00, p10, p01, p11), width, height).fits()

    curved = set()
    x0, y0 = TILE * tx, TILE * ty
    split32 = splits(0, 0, 4)
    split16 = [False] * 4
    leaves = []
    if not split32:
        leaves.append(Leaf(x0, y0, 32, None, None, (0, 0, 4)))
    else:
        # every child is checked once the tile splits
        for child, (dc, dr) in enumerate(z_offsets(2)):
            split16[child] = splits(dc, dr, 2)
        for child, (dc, dr) in enumerate(z_offsets(2)):
            if not split16[child]:
                leaves.append(Leaf(x0 + 8 * dc, y0 + 8 * dr, 16, child, None, (dc, dr, 2)))
                continue
            for leaf, (ec, er) in enumerate(z_offsets(1)):
                leaves.append(Leaf(x0 + 8 * (dc + ec), y0 + 8 * (dr + er), 8, child, leaf,
                                   (dc + ec, dr + er, 1)))
    for leaf in leaves:
        leaf.corners = corners(*leaf.grid)
    return split32, tuple(split16), leaves, curved


def fill_units(leaves, width, height):
    """Group a tile's leaves into fill units: tile, else children, else leaves."""

    def box_of(group):
        return footprint([p for leaf in group for p in leaf.corners], width, height)

    box = box_of(leaves)
    if box.fits():
        return [(0, None, None, box, False, leaves)]
    units = []
    for child in range(4):
        members = [leaf for leaf in leaves if leaf.child == child]
        box = box_of(members)
        if box.fits():
            units.append((1, child, None, box, False, members))
            continue
        for leaf in members:
            # an unsplit child fitted its own check, so only 8 x 8 leaves get here
            assert leaf.size == 8
            box = box_of([leaf])
            if box.fits():
                units.append((2, child, leaf.leaf, box, False, [leaf]))
            else:
                units.append((2, child, leaf.leaf, truncate(box), True, [leaf]))
    return units


# Lanes

def leaf_gradients(corners, size):
    """Origin and gradients per axis in units of 2^-18 pixel."""
    s = size.bit_length() - 1
    p00, p10, p01, p11 = corners
    result = []
    for axis in (0, 1):
        d = p00[axis] << 10
        gx = (p10[axis] - p00[axis]) << (10 - s)
        gy = (p01[axis] - p00[axis]) << (10 - s)
        gxy = (p11[axis] - p10[axis] - p01[axis] + p00[axis]) << (10 - 2 * s)
        result.append((d, gx, gy, gxy))
    return result


def leaf_position(gradients, i, j):
    return tuple(d + i * gx + j * gy + i * j * gxy for d, gx, gy, gxy in gradients)


def bilinear(a, b, c, d, wx, wy):
    return ((64 - wx) * (64 - wy) * a + wx * (64 - wy) * b + (64 - wx) * wy * c
            + wx * wy * d + 2048) >> 12


def clamp(value, low, high):
    return max(low, min(high, value))


def filter_leaf(leaf, unit, cfg, trace):
    """Output groups of one leaf, with each pixel's clamped taps when traced."""
    width, height = cfg["src_width"], cfg["src_height"]
    image = cfg.get("image", 0)
    box = unit.box
    if box.empty:
        x_min = x_max = m_min = m_max = r_min = r_max = 0
    else:
        x_min, x_max = 8 * box.w_lo, min(8 * box.w_hi + 7, width - 1)
        m_min, m_max = 4 * box.w_lo, min(4 * box.w_hi + 3, width // 2 - 1)
        r_min, r_max = box.r_lo, box.r_hi
    gradients = leaf_gradients(leaf.corners, leaf.size)
    groups = []
    reads = []
    borders = 0
    for j in range(leaf.size):
        for g in range(leaf.size // 4):
            luma = []
            chroma = []
            group_reads = []
            for k in range(4):
                px, py = leaf_position(gradients, 4 * g + k, j)
                cx, cy = (px + 2048) >> 12, (py + 2048) >> 12
                x0, y0, wx, wy = cx >> 6, cy >> 6, cx & 63, cy & 63
                border = not (0 <= x0 < width and 0 <= y0 < height)
                if box.empty and not border:
                    raise AssertionError(f"pixel inside the source in an empty unit, leaf at {leaf.x},{leaf.y}")
                xa, xb = clamp(x0, x_min, x_max), clamp(x0 + 1, x_min, x_max)
                ya, yb = clamp(y0, r_min, r_max), clamp(y0 + 1, r_min, r_max)
                if border:
                    borders += 1
                    luma.append(cfg["border_y"])
                else:
                    luma.append(bilinear(source_y(xa, ya, image), source_y(xb, ya, image),
                                         source_y(xa, yb, image), source_y(xb, yb, image), wx, wy))
                if k % 2 == 0:
                    # chroma of the pair at the even pixel's position
                    cm = (px + 4096) >> 13
                    m0, wm = cm >> 6, cm & 63
                    ma, mb = clamp(m0, m_min, m_max), clamp(m0 + 1, m_min, m_max)
                    if border:
                        chroma.append((cfg["border_u"], cfg["border_v"]))
                    else:
                        chroma.append(tuple(
                            bilinear(f(ma, ya, image), f(mb, ya, image), f(ma, yb, image), f(mb, yb, image), wm, wy)
                            for f in (source_u, source_v)))
                if trace and not box.empty:
                    if k % 2 == 0:
                        chroma_taps = (ya, yb, ma, mb)
                    group_reads.append(((ya, yb, xa, xb), chroma_taps, border))
            data_bytes = [luma[0], chroma[0][0], luma[1], chroma[0][1],
                          luma[2], chroma[1][0], luma[3], chroma[1][1]]
            data = sum(value << (8 * b) for b, value in enumerate(data_bytes))
            groups.append([leaf.x + 4 * g, leaf.y + j, 0, data])
            reads.append(group_reads)
    return groups, reads, borders


def run_frame(cfg, lanes=4, evaluate=None, trace=False):
    """Run one frame; evaluate(u, v) overrides the projection (for tests).

    The output does not depend on the lane count, which only sets how the
    traced taps are read (four pixels a step, or two).
    """
    if lanes not in (2, 4):
        raise ValueError("lanes must be 2 or 4")
    check_cfg(cfg)
    width, height = cfg["src_width"], cfg["src_height"]
    if evaluate is None:
        evaluate = node_evaluator(cfg)
    limit = 4 * cfg["thresh"]
    evaluated = {}

    def position(u, v):
        if (u, v) not in evaluated:
            evaluated[(u, v)] = tuple(evaluate(u, v))
        return evaluated[(u, v)]

    groups, requests, tiles, units, reads, curvature_splits = [], [], [], [], [], []
    overflow = False
    border_pixels = 0
    for ty in range(cfg["out_height"] // TILE):
        for tx in range(cfg["out_width"] // TILE):
            def point(c, r, tx=tx, ty=ty):
                return position(TILE * tx + 8 * c, TILE * ty + 8 * r)

            split32, split16, leaves, curved = check_tile(point, tx, ty, width, height, limit)
            tiles.append((tx, ty, split32, split16))
            curvature_splits.append(curved)
            for level, child, leaf_index, box, truncated, members in fill_units(leaves, width, height):
                unit = Unit(len(units), (tx, ty), level, child, leaf_index, len(units) % 2,
                            box, truncated, members)
                units.append(unit)
                overflow |= truncated
                if not box.empty:
                    requests.extend((row, box.w_lo, box.words) for row in range(box.r_lo, box.r_hi + 1))
                for leaf in members:
                    leaf_groups, leaf_reads, leaf_borders = filter_leaf(leaf, unit, cfg, trace)
                    border_pixels += leaf_borders
                    groups.extend(leaf_groups)
                    if trace:
                        reads.extend((unit, r) for r in leaf_reads)
    groups[-1][2] = 1
    return Frame([tuple(g) for g in groups], requests, tiles, units, overflow,
                 evaluated, reads if trace else None, lanes, curvature_splits, border_pixels)


def fill_writes(frame):
    """Every beat in request order: (unit number, row, word, bank, address)."""
    for unit in frame.units:
        if unit.box.empty:
            continue
        for row in range(unit.box.r_lo, unit.box.r_hi + 1):
            for word in range(unit.box.w_lo, unit.box.w_hi + 1):
                bank, address = cache_location(unit.half, unit.box, row, word)
                yield unit.number, row, word, bank, address
