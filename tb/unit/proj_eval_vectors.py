#!/usr/bin/env python3
"""Write the projection evaluator's unit vectors from the reference model.

Usage: proj_eval_vectors.py OUTPUT [SEED]

Lines of the file:
  C <cfg_t as one hex number>      new configuration (the bench drains first)
  N <u> <v> <tag> <sx> <sy>        one request and its expected response, hex
  R                                core reset in the middle of traffic
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import proj  # noqa: E402

FIELD_WIDTHS = (
    ("out_width", 12), ("out_height", 12), ("src_width", 13), ("src_height", 13),
    ("r00", 24), ("r01", 24), ("r02", 24), ("r10", 24), ("r11", 24), ("r12", 24),
    ("r20", 24), ("r21", 24), ("r22", 24),
    ("cu", 20), ("cv", 20), ("focal", 20),
    ("k1", 24), ("k3", 24), ("k5", 24), ("k7", 24), ("k9", 24),
    ("src_cx", 24), ("src_cy", 24), ("scale", 24), ("theta_max", 24),
    ("thresh", 16), ("border_y", 8), ("border_u", 8), ("border_v", 8),
)

CASES = ("flip", "z_negative", "invalid", "theta_at_limit", "ray_saturated",
         "horner_saturated", "position_saturated", "zero_ray", "theta_clamped")


def pack_cfg(cfg):
    bits = 0
    for name, width in FIELD_WIDTHS:
        value = cfg[name]
        assert -(1 << width) < value < (1 << width), name
        bits = (bits << width) | (value & ((1 << width) - 1))
    width = sum(w for _, w in FIELD_WIDTHS)
    return f"{bits:0{(width + 3) // 4}x}"


class Writer:
    def __init__(self, path):
        self.out = open(path, "w")
        self.tag = 0
        self.count = 0
        self.hits = dict.fromkeys(CASES, 0)

    def cfg(self, cfg):
        self.cfg_now = cfg
        self.out.write(f"C {pack_cfg(cfg)}\n")

    def node(self, u, v):
        cfg = self.cfg_now
        t = proj.trace_node(cfg, u, v)
        assert not proj.width_violations(t)
        limit = (1 << 25) - 1
        self.hits["flip"] += t["flip"]
        self.hits["z_negative"] += t["zr"] < 0
        self.hits["invalid"] += not t["valid"]
        self.hits["theta_at_limit"] += t["theta"] == cfg["theta_max"]
        self.hits["ray_saturated"] += max(abs(t["xr"]), abs(t["yr"]), abs(t["zr"])) == limit
        self.hits["horner_saturated"] += abs(t["h"]) == proj.H_MAX
        self.hits["position_saturated"] += t["valid"] and proj.POS_MAX in (abs(t["sx"]), abs(t["sy"]))
        self.hits["zero_ray"] += t["xr"] == 0 and t["yr"] == 0
        self.hits["theta_clamped"] += t["angle"] < 0
        sx = t["sx"] & 0xFFFFFF
        sy = t["sy"] & 0xFFFFFF
        self.out.write(f"N {u:03x} {v:03x} {self.tag:02x} {sx:06x} {sy:06x}\n")
        self.tag = (self.tag + 1) & 0xFF
        self.count += 1

    def reset(self):
        self.out.write("R\n")


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    w = Writer(sys.argv[1])

    # workload grid nodes and check points
    w.cfg(proj.workload_cfg())
    for v in range(0, 257, 16):
        for u in range(0, 257, 16):
            w.node(u, v)
    for _ in range(60):
        w.node(8 * rng.randrange(33), 8 * rng.randrange(33))

    # reset in the middle, then the moved crop
    w.reset()
    w.cfg(proj.workload_cfg(crop_shift=384))
    for _ in range(80):
        w.node(8 * rng.randrange(33), 8 * rng.randrange(33))

    # views across the evaluator's range, all quadrants
    for _ in range(12):
        w.cfg(proj.random_view(rng))
        for _ in range(30):
            w.node(rng.randrange(4096), rng.randrange(4096))

    # any register values: saturation and invalid results
    for _ in range(24):
        w.cfg(proj.random_registers(rng))
        for _ in range(16):
            w.node(rng.choice((0, 4095, rng.randrange(4096))),
                   rng.choice((0, 4095, rng.randrange(4096))))

    # zero ray: focal 0 and the node on the view center
    cfg = proj.workload_cfg()
    cfg["focal"] = 0
    w.cfg(cfg)
    w.node(128, 128)
    w.node(129, 128)
    w.node(128, 0)

    # on the lens axis, where the incidence CORDIC ends slightly below zero
    w.cfg(proj.make_cfg(out_size=(256, 256), src_size=(1280, 800), yaw=0.0,
                        pitch=0.0, roll=0.0, cu=128, cv=128, focal=375.0,
                        k=proj.WORKLOAD_K, src_center=(639.5, 399.5),
                        scale=1.0, theta_max=1.6))
    w.node(128, 128)
    w.node(127, 128)

    # theta exactly at THETA_MAX, then one LSB above it
    base = proj.workload_cfg()
    theta = proj.trace_node(base, 0, 0)["theta"]
    for limit in (theta, theta - 1):
        cfg = dict(base)
        cfg["theta_max"] = limit
        w.cfg(cfg)
        w.node(0, 0)
        w.node(256, 256)

    # positions beyond the 16.8 range
    cfg = proj.workload_cfg()
    cfg["scale"] = (1 << 24) - 1
    cfg["k1"] = (1 << 23) - 1
    cfg["src_cx"] = (1 << 23) - 1
    cfg["src_cy"] = -(1 << 23)
    w.cfg(cfg)
    for _ in range(20):
        w.node(rng.randrange(257), rng.randrange(257))

    w.out.close()
    print(f"{w.count} requests written to {sys.argv[1]}")
    print("cases: " + " ".join(f"{k}={v}" for k, v in w.hits.items()))
    missing = [k for k, v in w.hits.items() if v == 0]
    if missing:
        print("no vector for: " + " ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
