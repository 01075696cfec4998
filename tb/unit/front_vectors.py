#!/usr/bin/env python3
"""Vectors for the front-end unit bench (tile_sched, node_store, curve_check).

Writes one hex file of 64-bit words with, for each case, the configuration,
the evaluator's answers on the 8-pixel grid, the expected leaf queue records
and the expected order of check-point requests.
"""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODEL = os.path.join(HERE, "..", "..", "model")
sys.path.insert(0, MODEL)

import gdc_model  # noqa: E402

POS_MIN = -(1 << 23)
POS_MAX = (1 << 23) - 1
INVALID = (POS_MIN, POS_MIN)

# Request order: parent C N W E S, then the children with shared midpoints once
PARENT_ORDER = [(2, 2), (2, 0), (0, 2), (4, 2), (2, 4)]
CHILD_ORDER = [
    (1, 1), (1, 0), (0, 1), (2, 1), (1, 2),
    (3, 1), (3, 0), (4, 1), (3, 2),
    (1, 3), (0, 3), (2, 3), (1, 4),
    (3, 3), (4, 3), (3, 4),
]


def saturate(value):
    if value > POS_MAX:
        return POS_MAX
    if value < POS_MIN + 1:
        return POS_MIN + 1
    return value


class StandInLens:
    """Radial warp with a small hashed ripple, in units of 1/256 pixel."""

    def __init__(self, case):
        self.case = case

    def __call__(self, u, v):
        c = self.case
        du = u - c["cu"]
        dv = v - c["cv"]
        r2 = du * du + dv * dv
        if r2 > c["rmax"] ** 2:
            return INVALID
        factor = round(c["scale"] * (1 << 24)) + 16 * c["bend"] * r2
        ripple_x = ((u * 73856093) ^ (v * 19349663)) % (2 * c["ripple"] + 1) - c["ripple"]
        ripple_y = ((u * 83492791) ^ (v * 2654435761)) % (2 * c["ripple"] + 1) - c["ripple"]
        sx = c["src_cx"] * 256 + ((du * factor) >> 16) + ripple_x
        sy = c["src_cy"] * 256 + ((dv * factor) >> 16) + ripple_y
        return saturate(sx), saturate(sy)


def load_model():
    sys.path.insert(0, MODEL)
    import proj  # noqa: E402

    return proj


def registers(case):
    """Register values of a case, in the order of gdc_pkg::cfg_t."""
    if "model" in case:
        return case["model"]
    cfg = {name: 0 for name in load_model().CFG_FIELDS}
    cfg.update(out_width=case["out_w"], out_height=case["out_h"], src_width=case["src_w"],
               src_height=case["src_h"], thresh=case["thresh"])
    return cfg


def lens_for(case):
    if "model" in case:
        proj = load_model()
        return lambda u, v: proj.eval_node(case["model"], u, v)
    return StandInLens(case)


def footprint_fits(points, width, height):
    return gdc_model.footprint(points, width, height).fits()


def misses(grid, c, r, half, limit):
    """Interpolation test of the point (c, r) of a node whose corners are half away."""
    column_mid = (c // half) % 2 == 1
    row_mid = (r // half) % 2 == 1
    p = grid[(c, r)]
    if column_mid and row_mid:
        refs = [(c - half, r - half), (c + half, r - half), (c - half, r + half), (c + half, r + half)]
    elif column_mid:
        refs = [(c - half, r), (c + half, r)] * 2
    else:
        refs = [(c, r - half), (c, r + half)] * 2
    for axis in range(2):
        difference = 4 * p[axis] - sum(grid[ref][axis] for ref in refs)
        if abs(difference) > limit:
            return True
    return False


def tile_record(lens, case, tx, ty, tiles_x, tiles_y):
    grid = {}
    for r in range(5):
        for c in range(5):
            grid[(c, r)] = lens(32 * tx + 8 * c, 32 * ty + 8 * r)
    cfg = registers(case)
    limit = 4 * cfg["thresh"]
    width = cfg["src_width"]
    height = cfg["src_height"]

    corners = [grid[(0, 0)], grid[(4, 0)], grid[(0, 4)], grid[(4, 4)]]
    split32 = any(misses(grid, c, r, 2, limit) for c, r in PARENT_ORDER)
    split32 = split32 or not footprint_fits(corners, width, height)

    split16 = 0
    if split32:
        for k in range(4):
            kx = 2 * (k % 2)
            ky = 2 * (k // 2)
            points = [(kx + 1, ky + 1), (kx + 1, ky), (kx, ky + 1), (kx + 2, ky + 1), (kx + 1, ky + 2)]
            child = any(misses(grid, c, r, 1, limit) for c, r in points)
            child_corners = [grid[(kx, ky)], grid[(kx + 2, ky)], grid[(kx, ky + 2)], grid[(kx + 2, ky + 2)]]
            if child or not footprint_fits(child_corners, width, height):
                split16 |= 1 << k

    valid = 0
    for r in range(5):
        for c in range(5):
            if split32 or (c % 2 == 0 and r % 2 == 0):
                valid |= 1 << (5 * r + c)

    requests = [(32 * tx + 8 * c, 32 * ty + 8 * r) for c, r in PARENT_ORDER]
    if split32:
        requests += [(32 * tx + 8 * c, 32 * ty + 8 * r) for c, r in CHILD_ORDER]

    last = tx == tiles_x - 1 and ty == tiles_y - 1
    header = tx | (ty << 8) | (int(split32) << 16) | (split16 << 20) | (int(last) << 24)
    points = [grid[(p % 5, p // 5)] for p in range(25)]
    return header, valid, points, requests


def pack(pos):
    sx, sy = pos
    return ((sx & 0xFFFFFF) << 24) | (sy & 0xFFFFFF)


CASES = [
    # small frame, unit scale, moderate bend
    dict(out_w=96, out_h=64, src_w=640, src_h=480, cu=48, cv=32, src_cx=320, src_cy=240,
         scale=0.9, bend=4, ripple=110, rmax=4000, thresh=128, latency=40,
         stall=10, fill_pause=6, setup_pause=10, fill_hold=0, setup_hold=0),
    # one tile wide, 1.5 scale so whole tiles overflow a cache half
    dict(out_w=32, out_h=96, src_w=1280, src_h=800, cu=16, cv=48, src_cx=600, src_cy=400,
         scale=1.5, bend=1, ripple=60, rmax=4000, thresh=64, latency=9,
         stall=25, fill_pause=3, setup_pause=3, fill_hold=0, setup_hold=0),
    # one tile row, long latency, corners beyond the field of view
    dict(out_w=160, out_h=32, src_w=640, src_h=480, cu=150, cv=10, src_cx=320, src_cy=240,
         scale=0.9, bend=8, ripple=8, rmax=90, thresh=200, latency=70,
         stall=5, fill_pause=2, setup_pause=2, fill_hold=0, setup_hold=0),
    # leaf queue fills: tile setup holds off, then reads slowly
    dict(out_w=128, out_h=128, src_w=800, src_h=600, cu=64, cv=64, src_cx=400, src_cy=300,
         scale=1.2, bend=2, ripple=70, rmax=4000, thresh=96, latency=33,
         stall=15, fill_pause=4, setup_pause=200, fill_hold=0, setup_hold=4000),
    # small source, zero threshold, clipped and empty footprints
    dict(out_w=256, out_h=64, src_w=100, src_h=80, cu=100, cv=20, src_cx=50, src_cy=40,
         scale=1.25, bend=20, ripple=2, rmax=4000, thresh=0, latency=17,
         stall=30, fill_pause=8, setup_pause=1, fill_hold=0, setup_hold=0),
    # leaf queue fills behind a slow fill while tile setup keeps up
    dict(out_w=192, out_h=96, src_w=1280, src_h=800, cu=40, cv=90, src_cx=640, src_cy=400,
         scale=1.1, bend=3, ripple=90, rmax=4000, thresh=110, latency=25,
         stall=20, fill_pause=150, setup_pause=0, fill_hold=3000, setup_hold=0),
    # wide frame, short latency, many node writes beside the corner reads
    dict(out_w=1024, out_h=96, src_w=2048, src_h=800, cu=500, cv=40, src_cx=1000, src_cy=400,
         scale=1.0, bend=1, ripple=70, rmax=4000, thresh=150, latency=12,
         stall=10, fill_pause=3, setup_pause=3, fill_hold=0, setup_hold=0),
]


def model_cases():
    """Cases on the evaluator's model, valid with the stand-in and the real evaluator."""
    proj = load_model()
    workload = proj.workload_cfg()
    # a small strongly bent view whose corner runs past the field of view
    edge = proj.make_cfg(out_size=(128, 96), src_size=(1280, 800), yaw=70.0, pitch=35.0, roll=10.0,
                         cu=64, cv=48, focal=180.0, k=proj.WORKLOAD_K, src_center=(639.5, 399.5),
                         scale=1.0, theta_max=1.62, thresh=0.25)
    return [
        dict(model=workload, latency=52, stall=12, fill_pause=5, setup_pause=30, fill_hold=0, setup_hold=0),
        dict(model=edge, latency=23, stall=20, fill_pause=4, setup_pause=4, fill_hold=0, setup_hold=5000),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="hex file to write")
    parser.add_argument("--summary", action="store_true", help="print split counts")
    parser.add_argument("--model-only", action="store_true",
                        help="only the cases on the evaluator's model, for a run with the real evaluator")
    args = parser.parse_args()

    proj = load_model()
    cases = model_cases() if args.model_only else CASES + model_cases()
    words = [len(cases)]
    for number, case in enumerate(cases):
        lens = lens_for(case)
        cfg = registers(case)
        tiles_x = cfg["out_width"] // 32
        tiles_y = cfg["out_height"] // 32
        table = []
        for v in range(0, cfg["out_height"] + 1, 8):
            for u in range(0, cfg["out_width"] + 1, 8):
                table.append(pack(lens(u, v)))
        records = []
        requests = []
        for ty in range(tiles_y):
            for tx in range(tiles_x):
                header, valid, points, tile_requests = tile_record(lens, case, tx, ty, tiles_x, tiles_y)
                records.append([header, valid] + [pack(p) for p in points])
                requests += tile_requests
        words += [cfg[name] for name in proj.CFG_FIELDS]
        words += [case["latency"], case["stall"], case["fill_pause"], case["setup_pause"],
                  case["fill_hold"], case["setup_hold"], len(table), len(records), len(requests)]
        words += table
        for record in records:
            words += record
        words += [u | (v << 16) for u, v in requests]
        if args.summary:
            split32 = sum((r[0] >> 16) & 1 for r in records)
            split16 = sum(bin((r[0] >> 20) & 15).count("1") for r in records)
            print(f"case {number}: {len(records)} tiles, {split32} split, {split16} children split, "
                  f"{len(requests)} check requests")

    with open(args.output, "w") as handle:
        for word in words:
            handle.write(f"{word & ((1 << 64) - 1):016x}\n")


if __name__ == "__main__":
    main()
