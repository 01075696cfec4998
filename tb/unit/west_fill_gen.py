#!/usr/bin/env python3
"""Tile records and the expected fill of them, for the fill unit bench.

Each tile's 5 x 5 points come from a smooth made-up mapping with a chosen
scale and curvature, so that tiles split, overflow a half, leave the frame or
truncate. The reference model checks the tiles and forms the fill units,
requests and cache writes. Output files (hex, one item a line):

  counts.hex    tiles, units, requests, writes, overflow, width, height
  tiles.hex     per tile {split32, split16[3:0]}, then 25 points {sx, sy}
  units.hex     {level 2, index 4, empty 1, r_lo 12, r_hi 12, w_lo 9, w_hi 9, nwp 7}
  requests.hex  {unit 16, row 12, word 9, len 7}
  writes.hex    {unit 16, bank 2, address 7, luma 64, chroma 64, beat 128}
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import gdc_model  # noqa: E402

MASK24 = (1 << 24) - 1


def mapping(rng):
    """A made-up smooth mapping, in 1/256 source pixel."""
    scale = rng.choice([0.7, 1.0, 1.0, 1.3, 2.5, 4.0, 9.0, 22.0])
    angle = rng.uniform(-0.6, 0.6)
    bend = rng.choice([0.0, 0.002, 0.01, 0.04]) * rng.choice([-1, 1])
    wave = rng.choice([0.0, 0.5, 2.0])
    ox = rng.uniform(-200, 1400)
    oy = rng.uniform(-200, 900)
    jitter = rng.choice([0.0, 0.0, 3.0, 12.0])
    salt = rng.randrange(1 << 30)

    def evaluate(u, v):
        x = ox + scale * (u * math.cos(angle) - v * math.sin(angle)) + bend * (u - 64) ** 2
        y = oy + scale * (u * math.sin(angle) + v * math.cos(angle)) + bend * (v - 64) ** 2
        x += wave * math.sin(u / 7.0)
        y += wave * math.cos(v / 5.0)
        # Jitter that depends only on the position, so shared points agree
        noise = random.Random(salt + 7919 * u + v)
        x += jitter * noise.uniform(-1, 1)
        y += jitter * noise.uniform(-1, 1)
        return gdc_model.saturate_pos(round(256 * x)), gdc_model.saturate_pos(round(256 * y))

    return evaluate


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=24)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    width = rng.choice([640, 1280, 1920, 4096])
    height = rng.choice([480, 800, 1080, 4096])
    os.makedirs(args.out, exist_ok=True)

    tiles, units, requests, writes = [], [], [], []
    overflow = False
    while len(tiles) < args.tiles:
        evaluate = mapping(rng)
        limit = 4 * rng.choice([16, 64, 128, 512, 4096])
        for _ in range(rng.randint(1, 4)):
            tx, ty = rng.randint(0, 6), rng.randint(0, 6)

            def point(c, r, tx=tx, ty=ty):
                return evaluate(32 * tx + 8 * c, 32 * ty + 8 * r)

            split32, split16, leaves = gdc_model.check_tile(point, tx, ty, width, height, limit)[:3]
            tiles.append((split32, split16, [point(c, r) for r in range(5) for c in range(5)]))
            for level, child, leaf, box, truncated, _ in gdc_model.fill_units(leaves, width, height):
                number = len(units)
                half = number % 2
                index = 0 if level == 0 else (child << 2) | (leaf or 0)
                units.append((level, index, box))
                overflow |= truncated
                if box.empty:
                    continue
                for row in range(box.r_lo, box.r_hi + 1):
                    requests.append((number, row, box.w_lo, box.words))
                    for word in range(box.w_lo, box.w_hi + 1):
                        (bank_row, bank_word), address = gdc_model.cache_location(half, box, row, word)
                        beat = gdc_model.source_beat(row, word)
                        data = beat.to_bytes(16, "little")
                        luma = int.from_bytes(bytes(data[4 * p + 2 * k] for p in range(4) for k in range(2)), "little")
                        chroma = int.from_bytes(bytes(data[4 * p + 1 + 2 * k] for p in range(4) for k in range(2)), "little")
                        writes.append((number, 2 * bank_row + bank_word, address, luma, chroma, beat))

    def put(name, lines):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    put("counts.hex", ["%x" % value for value in
                       (len(tiles), len(units), len(requests), len(writes), int(overflow), width, height)])
    tile_lines = []
    for split32, split16, points in tiles:
        tile_lines.append("%012x" % ((int(split32) << 4) | sum(int(s) << i for i, s in enumerate(split16))))
        tile_lines.extend("%012x" % (((sx & MASK24) << 24) | (sy & MASK24)) for sx, sy in points)
    put("tiles.hex", tile_lines)
    unit_lines = []
    for level, index, box in units:
        nwp = box.nwp & 127 if not box.empty else 0
        fields = ((level, 2), (index, 4), (int(box.empty), 1), (box.r_lo & 4095, 12), (box.r_hi & 4095, 12),
                  (box.w_lo & 511, 9), (box.w_hi & 511, 9), (nwp, 7))
        value = 0
        for field, bits in fields:
            value = (value << bits) | field
        unit_lines.append("%015x" % value)
    put("units.hex", unit_lines)
    put("requests.hex", ["%011x" % ((n << 28) | (row << 16) | (word << 7) | length)
                         for n, row, word, length in requests])
    put("writes.hex", ["%072x" % ((n << 265) | (bank << 263) | (address << 256) | (luma << 192) | (chroma << 128) | beat)
                       for n, bank, address, luma, chroma, beat in writes])
    levels = [u[0] for u in units]
    print("fill cases: %d tiles, %d units (%d tile, %d child, %d leaf, %d empty), %d requests, %d writes, overflow %d"
          % (len(tiles), len(units), levels.count(0), levels.count(1), levels.count(2),
             sum(u[2].empty for u in units), len(requests), len(writes), overflow))


if __name__ == "__main__":
    main()
