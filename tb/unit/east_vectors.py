#!/usr/bin/env python3
"""Vectors for the east unit bench: tile records, fill units and output groups.

Each case maps output positions to source positions by a small formula of its
own instead of the projection, so that splits, truncated leaves, border pixels
and invalid nodes all occur on a few tiles. The reference model checks the
tiles, forms the fill units and filters every pixel.
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gdc_model  # noqa: E402

POS_INVALID = gdc_model.POS_INVALID


def fixed(value):
    return gdc_model.saturate_pos(math.floor(256 * value + 0.5))


def quadratic(origin, linear, square, cross=(0.0, 0.0), cube=0.0):
    """sx, sy = origin + A (u, v) + higher terms, in source pixels."""
    (cx, cy), ((a, b), (c, d)), (su, sv), (qx, qy) = origin, linear, square, cross

    def evaluate(u, v):
        return (fixed(cx + a * u + b * v + su * u * u + qx * u * v + cube * u * u * u),
                fixed(cy + c * u + d * v + sv * v * v + qy * u * v))
    return evaluate


def rotated(origin, scale, degrees, bend, cross=(0.0, 0.0)):
    angle = math.radians(degrees)
    cos, sin = scale * math.cos(angle), scale * math.sin(angle)
    return quadratic(origin, ((cos, -sin), (sin, cos)), (bend, bend), cross)


def with_invalid(inner, center, radius):
    def evaluate(u, v):
        if (u - center[0]) ** 2 + (v - center[1]) ** 2 > radius ** 2:
            return POS_INVALID, POS_INVALID
        return inner(u, v)
    return evaluate


CASES = {
    # below unit scale with curvature on one side, so some tiles split
    "plain": dict(out=(96, 64), src=(320, 240), thresh=0x60,
                  evaluate=quadratic((40.3, 30.7), ((0.85, 0.11), (-0.07, 0.78)), (0.0, 0.0), (0.0015, 0.0), 2.5e-5)),
    # minified and turned, so fills split into children and truncated leaves
    "minify": dict(out=(64, 64), src=(640, 480), thresh=0x80,
                   evaluate=rotated((300.2, 40.9), 2.7, 24.0, 0.01)),
    # leaves the source on two sides, with invalid nodes beyond a circle
    "border": dict(out=(96, 96), src=(160, 120), thresh=0x40,
                   evaluate=with_invalid(rotated((-30.6, -20.1), 1.9, -12.0, 0.004), (40, 40), 62)),
    # steep rotation at unit scale
    "steep": dict(out=(64, 96), src=(256, 256), thresh=0x20,
                  evaluate=rotated((150.5, 10.25), 1.0, 38.0, 0.002)),
    # Views turned half around, so x and y both fall along rows and along
    # columns and the cross terms are negative or mixed. The row registers hold
    # x below y in one word, and these two cases fail when a row step carries
    # out of x (turned) or the beat step's shift moves x's sign into y (reversed).
    "turned": dict(out=(64, 64), src=(256, 256), thresh=0x40,
                   evaluate=rotated((200.4, 180.6), 1.3, 165.0, -0.004, (-0.003, -0.002))),
    "reversed": dict(out=(96, 64), src=(320, 240), thresh=0x60,
                     evaluate=rotated((160.3, 150.9), 1.1, 200.0, 0.003, (0.002, -0.003))),
}


def make_cfg(case, border):
    cfg = {name: 0 for name, _, _ in gdc_model.CFG_FIELDS}
    cfg["out_width"], cfg["out_height"] = case["out"]
    cfg["src_width"], cfg["src_height"] = case["src"]
    cfg["thresh"] = case["thresh"]
    cfg["border_y"], cfg["border_u"], cfg["border_v"] = border
    return cfg


def pos_bits(pos):
    sx, sy = pos
    return ((sx & 0xFFFFFF) << 24) | (sy & 0xFFFFFF)


def write_case(name, case, directory):
    border = (0x10, 0x80, 0x7F)
    cfg = make_cfg(case, border)
    evaluate = case["evaluate"]
    frame = gdc_model.run_frame(cfg, lanes=4, evaluate=evaluate)
    os.makedirs(directory, exist_ok=True)

    with open(os.path.join(directory, "tiles.hex"), "w") as out:
        for number, (tx, ty, split32, split16) in enumerate(frame.tiles):
            value = 0
            for r in range(5):
                for c in range(5):
                    point = evaluate(32 * tx + 8 * c, 32 * ty + 8 * r)
                    value |= pos_bits(point) << (48 * (5 * r + c))
            split_bits = sum(int(flag) << q for q, flag in enumerate(split16))
            last = int(number == len(frame.tiles) - 1)
            header = tx | (ty << 7) | (int(split32) << 14) | (split_bits << 15) | (last << 19)
            value |= header << 1200
            out.write(f"{value:0305x}\n")

    with open(os.path.join(directory, "units.hex"), "w") as out:
        for unit in frame.units:
            box = unit.box
            index = ((unit.child or 0) << 2) | (unit.leaf or 0)
            if box.empty:
                r_lo = r_hi = w_lo = w_hi = nwp = 0
            else:
                r_lo, r_hi, w_lo, w_hi, nwp = box.r_lo, box.r_hi, box.w_lo, box.w_hi, box.nwp
            value = (unit.half | (unit.level << 1) | (index << 3) | (int(box.empty) << 7) | (r_lo << 8)
                     | (r_hi << 20) | (w_lo << 32) | (w_hi << 41) | (nwp << 50))
            out.write(f"{value:016x}\n")

    with open(os.path.join(directory, "groups.hex"), "w") as out:
        for pix_x, pix_y, pix_last, data in frame.groups:
            value = data | (pix_x << 64) | (pix_y << 76) | (pix_last << 88)
            out.write(f"{value:023x}\n")

    params = [cfg["src_width"], cfg["src_height"], *border, len(frame.tiles), len(frame.units), len(frame.groups)]
    with open(os.path.join(directory, "params.hex"), "w") as out:
        for value in params:
            out.write(f"{value:08x}\n")

    levels = [sum(1 for u in frame.units if u.level == level) for level in range(3)]
    empty = sum(1 for u in frame.units if u.box.empty)
    truncated = sum(1 for u in frame.units if u.truncated)
    splits = sum(1 for t in frame.tiles if t[2])
    print(f"{name}: {len(frame.tiles)} tiles ({splits} split), units by level {levels}, "
          f"{empty} empty, {truncated} truncated, {len(frame.groups)} groups")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", help="one subfolder per case is written here")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="default: every case")
    args = parser.parse_args()
    os.environ.setdefault("GDC_PROJECTION", "fixed")
    for name in args.case or sorted(CASES):
        write_case(name, CASES[name], os.path.join(args.directory, name))


if __name__ == "__main__":
    main()
