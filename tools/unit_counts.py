#!/usr/bin/env python3
"""Cells and area of each unit of gdc, from gatesyn's flat netlist.

A cell belongs to the unit named by the first part of its instance name
(u_lane0.x.y is in u_lane0). Also prints the share of SLVT cells and fails
when it is over the specification's 25%.
"""
import argparse
import re
import sys

SLVT_LIMIT = 0.25


def cell_areas(report):
    areas = {}
    for line in open(report):
        words = line.split()
        if len(words) == 3 and words[2].endswith(("_L", "_SL", "_R")) or (len(words) == 3 and words[2].startswith("fake")):
            count, area, name = int(words[0]), float(words[1]), words[2]
            areas[name] = area / count
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("cell_usage")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    areas = cell_areas(args.cell_usage)
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    units = {}
    slvt = 0
    total = 0
    for line in open(args.netlist):
        match = instance.match(line)
        if not match or match.group(1) not in areas:
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(top)"
        count, area = units.get(unit, (0, 0.0))
        units[unit] = (count + 1, area + areas[master])
        if not master.startswith("fake"):
            total += 1
            slvt += master.endswith("_SL")

    with open(args.output, "w") as out:
        out.write(f"{'unit':<24}{'cells':>8}{'area um2':>12}\n")
        for unit, (count, area) in sorted(units.items(), key=lambda item: -item[1][0]):
            out.write(f"{unit:<24}{count:>8}{area:>12.1f}\n")
        cells = sum(count for count, _ in units.values())
        out.write(f"{'total':<24}{cells:>8}{sum(a for _, a in units.values()):>12.1f}\n")
        out.write(f"SLVT {slvt} of {total} standard cells ({slvt / max(total, 1) * 100:.1f}%)\n")
    if slvt > SLVT_LIMIT * total:
        sys.exit(f"unit_counts: SLVT is {slvt / total * 100:.1f}% of the cells, over {SLVT_LIMIT:.0%}")


if __name__ == "__main__":
    main()
