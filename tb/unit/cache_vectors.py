#!/usr/bin/env python3
"""Vectors for the line cache unit bench.

Writes the cache writes of every fill unit and the groups of taps, each with
the tap bytes that the cache must return and its number of read passes, as hex
files for $readmemh. The pass count follows the read window rules of the line
cache. A word-level model of the macro outputs and saved words checks that
every planned capture finds its word, so the rules are tested here as well as
the RTL.
"""

import argparse
import math
import os
import random
import sys
from dataclasses import replace

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import gdc_model  # noqa: E402
import views  # noqa: E402
from gdc_model import Box  # noqa: E402

WIDTH, HEIGHT = views.SOURCE_SIZE
SIDE_W = 64


# Units and groups

class Unit:
    def __init__(self, box, label):
        self.box = box
        self.label = label
        self.pixel_groups = []


def luma_word(row, word):
    return sum(gdc_model.source_y(8 * word + i, row) << (8 * i) for i in range(8))


def chroma_word(row, word):
    value = 0
    for pair in range(4):
        m = 4 * word + pair
        value |= gdc_model.source_u(m, row) << (16 * pair)
        value |= gdc_model.source_v(m, row) << (16 * pair + 8)
    return value


def box_limits(box):
    if box.empty:
        return (0, 0), (0, 0), (0, 0)
    luma = (8 * box.w_lo, min(8 * box.w_hi + 7, WIDTH - 1))
    chroma = (4 * box.w_lo, min(4 * box.w_hi + 3, WIDTH // 2 - 1))
    rows = (box.r_lo, box.r_hi)
    return luma, chroma, rows


def clamp(value, limits):
    return max(limits[0], min(limits[1], value))


def lane_groups(pixel_group, lanes):
    """Split four pixels (x, y, m, border) into the cache groups of the lanes."""
    skip = []
    for k, (_, _, _, border) in enumerate(pixel_group):
        even_border = pixel_group[k & ~1][3]
        skip.append(border if k % 2 == 0 else border and even_border)
    if lanes == 4:
        return [(pixel_group, skip)]
    return [(pixel_group[0:2], skip[0:2]), (pixel_group[2:4], skip[2:4])]


def group_taps(box, pixels, skip):
    """Clamped taps of each lane; odd lanes carry the even lane's chroma taps."""
    luma, chroma, rows = box_limits(box)
    taps = []
    for k, (x, y, _, _) in enumerate(pixels):
        m = pixels[k & ~1][2]
        taps.append({
            "x0": clamp(x, luma), "x1": clamp(x + 1, luma),
            "y0": clamp(y, rows), "y1": clamp(y + 1, rows),
            "m0": clamp(m, chroma), "m1": clamp(m + 1, chroma),
        })
    if box.empty:
        for tap in taps:
            for key in tap:
                tap[key] = 0
    return taps


def expected_bytes(taps, skip):
    want_y, want_c = [], []
    for k, tap in enumerate(taps):
        even = taps[k & ~1]
        if skip[k]:
            want_y.append([0] * 4)
        else:
            want_y.append([gdc_model.source_y(tap["x0"], tap["y0"]), gdc_model.source_y(tap["x1"], tap["y0"]),
                           gdc_model.source_y(tap["x0"], tap["y1"]), gdc_model.source_y(tap["x1"], tap["y1"])])
        if skip[k & ~1]:
            want_c.append([0] * 4)
        else:
            f = gdc_model.source_u if k % 2 == 0 else gdc_model.source_v
            want_c.append([f(even["m0"], even["y0"]), f(even["m1"], even["y0"]),
                           f(even["m0"], even["y1"]), f(even["m1"], even["y1"])])
    return want_y, want_c


# Read windows

def pick(first, second, bit):
    if first & 1 == bit:
        return first
    if second & 1 == bit:
        return second
    return None


def macro_requests(taps, skip):
    """Per macro ("Y" or "C", row bit, word bit) the (row, word) each request needs, or None."""
    requests = {}
    pairs = len(taps) // 2
    for row_bit in (0, 1):
        for word_bit in (0, 1):
            luma = []
            for k, tap in enumerate(taps):
                row = pick(tap["y0"], tap["y1"], row_bit)
                word = pick(tap["x0"] >> 3, tap["x1"] >> 3, word_bit)
                luma.append(None if skip[k] or row is None or word is None else (row, word))
            chroma = []
            for pair in range(pairs):
                tap = taps[2 * pair]
                row = pick(tap["y0"], tap["y1"], row_bit)
                word = pick(tap["m0"] >> 2, tap["m1"] >> 2, word_bit)
                chroma.append(None if skip[2 * pair] or row is None or word is None else (row, word))
            requests[("Y", row_bit, word_bit)] = luma
            requests[("C", row_bit, word_bit)] = chroma
    return requests


class Window:
    """Tags of the macro output (r) and the saved word (s), and the words they really hold."""

    def __init__(self):
        self.r = None
        self.s = None
        self.output = None
        self.saved = None

    def plan(self, requests):
        new = []
        for q in requests:
            if q is not None and q != self.r and q != self.s and q not in new:
                new.append(q)
        any_r = self.r is not None and self.r in requests
        any_s = self.s is not None and self.s in requests
        idle = 1 if any_r and any_s and new else 0
        keep = any_s and not any_r
        reads = [(idle + i, word, not (i == 0 and keep)) for i, word in enumerate(new)]
        captures = []
        for q in requests:
            if q is None:
                captures.append(None)
            elif q == self.s:
                captures.append((0, "saved"))
            elif q == self.r:
                captures.append((0, "saved" if new and not idle else "output"))
            else:
                captures.append((new.index(q) + idle, "output"))
        if len(new) >= 2:
            after = (new[-1], new[-2])
        elif len(new) == 1:
            after = (new[0], self.s if keep else self.r)
        else:
            after = (self.r, self.s)
        cases = {"new": len(new), "idle": idle, "keep": keep and bool(new), "hit_r": any_r, "hit_s": any_s}
        return len(new) + idle, reads, captures, after, cases

    def run(self, passes, reads, captures, requests):
        """Replay the reads on the words held, and check every capture."""
        for p in range(passes):
            for when, word, shift in reads:
                if when == p:
                    if shift:
                        self.saved = self.output
                    self.output = word
            for q, capture in zip(requests, captures):
                if capture is not None and capture[0] == p:
                    seen = self.saved if capture[1] == "saved" else self.output
                    if seen != q:
                        raise AssertionError(f"capture in pass {p} finds {seen}, wants {q}")


class Cache:
    def __init__(self):
        self.windows = {}
        self.coverage = {}

    def group(self, taps, skip, unit_last):
        requests = macro_requests(taps, skip)
        plans = {}
        passes = 1
        for macro, reqs in requests.items():
            window = self.windows.setdefault(macro, Window())
            plans[macro] = window.plan(reqs)
            passes = max(passes, plans[macro][0])
        for macro, reqs in requests.items():
            window = self.windows[macro]
            _, reads, captures, after, cases = plans[macro]
            window.run(passes, reads, captures, reqs)
            window.r, window.s = (None, None) if unit_last else after
            self.count(f"{macro[0]} new words {cases['new']}")
            for name in ("idle", "keep", "hit_r", "hit_s"):
                if cases[name]:
                    self.count(f"{macro[0]} {name}")
        self.count(f"passes {passes}")
        return passes

    def count(self, name):
        self.coverage[name] = self.coverage.get(name, 0) + 1


# Patterns

def fits(box):
    return box.fits() and box.r_hi < HEIGHT and box.w_hi < WIDTH // 8


def footprint_box(positions):
    """Box of rows and words that integer taps (x, y, m) and their neighbours touch."""
    xs = [p[0] for p in positions]
    ys = [p[1] for p in positions]
    ms = [p[2] for p in positions]
    x_lo, x_hi = max(0, min(xs)), min(WIDTH - 1, max(xs) + 1)
    y_lo, y_hi = max(0, min(ys)), min(HEIGHT - 1, max(ys) + 1)
    m_lo, m_hi = max(0, min(ms)), min(WIDTH // 2 - 1, max(ms) + 1)
    return Box(False, y_lo, y_hi, min(x_lo >> 3, m_lo >> 2), max(x_hi >> 3, m_hi >> 2))


def mapped_unit(label, size, origin, matrix):
    """A leaf whose pixel (i, j) sits at origin + matrix (i, j), in source pixels."""
    (a, b), (c, d) = matrix
    groups = []
    positions = []
    for j in range(size):
        for g in range(size // 4):
            group = []
            for k in range(4):
                i = 4 * g + k
                sx = origin[0] + a * i + b * j
                sy = origin[1] + c * i + d * j
                x, y = math.floor(sx), math.floor(sy)
                m = math.floor(sx / 2)
                border = not (0 <= x < WIDTH and 0 <= y < HEIGHT)
                group.append((x, y, m, border))
                if not border:
                    positions.append((x, y, m))
            groups.append(group)
    box = footprint_box(positions)
    if not fits(box):
        raise AssertionError(f"{label}: footprint {box} does not fit a half")
    unit = Unit(box, label)
    unit.pixel_groups = groups
    return unit


def rotation(degrees, scale_x=1.0, scale_y=1.0):
    t = math.radians(degrees)
    return ((scale_x * math.cos(t), -scale_y * math.sin(t)), (scale_x * math.sin(t), scale_y * math.cos(t)))


def shaped_units(rng):
    units = []
    for degrees in (0, 10, 20, 45, 90, 180, 270):
        for size in (16, 8):
            origin = (rng.uniform(40, WIDTH - 80), rng.uniform(40, HEIGHT - 80))
            units.append(mapped_unit(f"slope {degrees} size {size}", size, origin, rotation(degrees)))
    # three rows in one row bank, then four
    units.append(mapped_unit("rotation 90, scale 1", 8, (300.3, 200.6), ((0.0, -1.0), (1.0, 0.0))))
    units.append(mapped_unit("rotation 90, scale 2", 8, (500.5, 100.2), ((0.0, -2.0), (2.0, 0.0))))
    units.append(mapped_unit("rotation 90, scale 1.5", 8, (700.1, 300.8), ((0.0, -1.5), (1.5, 0.0))))
    # words w, w+2, w+4 and w, w+2, w+4, w+6 in one word bank
    units.append(mapped_unit("minify 16", 8, (100.5, 400.25), ((16.0, 0.0), (0.0, 1.0))))
    units.append(mapped_unit("minify 12", 8, (260.0, 50.5), ((12.0, 0.0), (0.0, 0.5))))
    units.append(mapped_unit("minify 8", 8, (900.7, 600.1), ((8.0, 0.0), (0.0, 2.0))))
    units.append(mapped_unit("minify 4, 20 degrees", 8, (400.0, 300.0), rotation(20, 4.0, 4.0)))
    units.append(mapped_unit("minify 2, 10 degrees", 16, (600.0, 500.0), rotation(10, 2.0, 2.0)))
    # corners and edges of the source frame, where second taps clamp
    units.append(mapped_unit("east edge", 8, (WIDTH - 6.5, 300.0), ((1.0, 0.0), (0.0, 1.0))))
    units.append(mapped_unit("south east corner", 8, (WIDTH - 5.0, HEIGHT - 5.0), rotation(10)))
    units.append(mapped_unit("north west corner", 8, (-3.0, -2.5), rotation(5)))
    return units


def random_units(rng, count):
    """Small boxes with taps anywhere in and around them, to stress the windows."""
    units = []
    for n in range(count):
        while True:
            rows = rng.randint(1, 10)
            words = rng.randint(1, 8)
            if rng.random() < 0.2:
                r_lo = HEIGHT - rows if rng.random() < 0.5 else 0
                w_lo = WIDTH // 8 - words if rng.random() < 0.5 else 0
            else:
                r_lo = rng.randint(0, HEIGHT - rows)
                w_lo = rng.randint(0, WIDTH // 8 - words)
            box = Box(False, r_lo, r_lo + rows - 1, w_lo, w_lo + words - 1)
            if fits(box):
                break
        unit = Unit(box, f"random box {n}")
        groups = []
        last = None
        for _ in range(rng.randint(16, 64)):
            if last is not None and rng.random() < 0.25:
                groups.append(last)
                continue
            group = []
            for k in range(4):
                x = rng.randint(8 * box.w_lo - 2, 8 * box.w_hi + 9)
                y = rng.randint(box.r_lo - 1, box.r_hi + 1)
                m = rng.randint(4 * box.w_lo - 1, 4 * box.w_hi + 4) if rng.random() < 0.5 else x >> 1
                border = rng.random() < 0.1
                group.append((x, y, m, border))
            groups.append(group)
            last = group
        unit.pixel_groups = groups
        units.append(unit)
    return units


def view_units(name, view, count):
    """Whole fill units of a frame of the reference model, spread over the frame."""
    cfg = views.registers(view)
    frame = gdc_model.run_frame(cfg, lanes=4)
    filled = [u for u in frame.units if not u.box.empty]
    picks = [filled[round(i * (len(filled) - 1) / max(1, count - 1))] for i in range(count)]
    picks += [u for u in frame.units if u.truncated][:1]
    units = []
    for source in picks:
        unit = Unit(source.box, f"{name} unit {source.number}")
        for leaf in source.leaves:
            gradients = gdc_model.leaf_gradients(leaf.corners, leaf.size)
            for j in range(leaf.size):
                for g in range(leaf.size // 4):
                    group = []
                    for k in range(4):
                        px, py = gdc_model.leaf_position(gradients, 4 * g + k, j)
                        cx, cy = (px + 2048) >> 12, (py + 2048) >> 12
                        x, y = cx >> 6, cy >> 6
                        m = ((px + 4096) >> 13) >> 6
                        border = not (0 <= x < WIDTH and 0 <= y < HEIGHT)
                        group.append((x, y, m, border))
                    unit.pixel_groups.append(group)
        units.append(unit)
    return units


def empty_unit():
    unit = Unit(Box(empty=True), "empty")
    unit.pixel_groups = [[(-50, -50, -25, True)] * 4 for _ in range(8)]
    return unit


# Output

def pack(fields):
    """Fields (value, width), most significant first."""
    value = 0
    width = 0
    for field_value, field_width in fields:
        if field_value < 0 or field_value >> field_width:
            raise ValueError(f"{field_value} does not fit {field_width} bits")
        value = (value << field_width) | field_value
        width += field_width
    return value, width


def hex_line(value, width):
    digits = (width + 3) // 4
    return f"{value:0{digits}x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=4, choices=(2, 4))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--views", type=int, default=3, help="fill units taken from each view")
    parser.add_argument("--random", type=int, default=60, help="random small units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lanes = args.lanes

    units = []
    if args.views:
        base = views.workload(views.WORKLOAD_SHIFT)
        for name, view in (("workload", base), ("slope 20", views.with_slope(base, 20)),
                           ("minify 2", replace(base, focal=base.focal / 2))):
            units += view_units(name, view, args.views)
    shaped = shaped_units(rng)
    randoms = random_units(rng, args.random)
    units += [empty_unit()]
    # interleave, so windows and halves see every kind of neighbour
    mixed = shaped + randoms
    rng.shuffle(mixed)
    units += mixed
    units.insert(len(units) // 2, empty_unit())

    cache = Cache()
    group_lines, write_lines, unit_lines = [], [], []
    group_width = write_width = None
    for number, unit in enumerate(units):
        half = number % 2
        box = unit.box
        writes = 0
        if not box.empty:
            for row in range(box.r_lo, box.r_hi + 1):
                for word in range(box.w_lo, box.w_hi + 1):
                    (row_bit, word_bit), address = gdc_model.cache_location(half, box, row, word)
                    value, write_width = pack([(number, 16), (2 * row_bit + word_bit, 2), (address, 7),
                                               (luma_word(row, word), 64), (chroma_word(row, word), 64)])
                    write_lines.append(hex_line(value, write_width))
                    writes += 1
        unit_lines.append(hex_line(writes, 16))

        cache_groups = [cg for pg in unit.pixel_groups for cg in lane_groups(pg, lanes)]
        for index, (pixels, skip) in enumerate(cache_groups):
            unit_last = index == len(cache_groups) - 1
            taps = group_taps(box, pixels, skip)
            passes = cache.group(taps, skip, unit_last)
            want_y, want_c = expected_bytes(taps, skip)
            side = (rng.getrandbits(32) << 32) | len(group_lines)
            fields = [(number, 16), (half, 1),
                      (0 if box.empty else box.r_lo, 12), (0 if box.empty else box.w_lo, 9),
                      (0 if box.empty else box.nwp, 7), (int(unit_last), 1)]
            fields += [(int(skip[k]), 1) for k in reversed(range(lanes))]
            for key, width in (("y0", 12), ("y1", 12), ("x0", 12), ("x1", 12), ("m0", 11), ("m1", 11)):
                fields += [(taps[k][key], width) for k in reversed(range(lanes))]
            fields.append((side, SIDE_W))
            for want in (want_y, want_c):
                for k in reversed(range(lanes)):
                    fields += [(want[k][t], 8) for t in reversed(range(4))]
            fields.append((passes, 3))
            value, group_width = pack(fields)
            group_lines.append(hex_line(value, group_width))

    os.makedirs(args.out, exist_ok=True)
    for name, lines in (("groups", group_lines), ("writes", write_lines), ("units", unit_lines)):
        with open(os.path.join(args.out, f"cache_{name}.hex"), "w") as f:
            f.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "cache_counts.hex"), "w") as f:
        f.write(f"{len(units):08x}\n{len(group_lines):08x}\n{len(write_lines):08x}\n")

    needed = ["Y new words 3", "Y new words 4", "C new words 2", "Y idle", "Y keep", "C keep",
              "Y hit_r", "Y hit_s", "passes 2", "passes 3", "passes 4"]
    if lanes == 2:
        needed = ["Y new words 2", "Y keep", "C hit_r", "Y hit_s", "passes 2"]
    print(f"{len(units)} units, {len(group_lines)} groups of {group_width} bits, {len(write_lines)} writes, "
          f"{lanes} lanes")
    for name in sorted(cache.coverage):
        print(f"  {name}: {cache.coverage[name]}")
    missing = [name for name in needed if not cache.coverage.get(name)]
    if missing:
        raise SystemExit(f"cases not reached: {', '.join(missing)}")


if __name__ == "__main__":
    main()
