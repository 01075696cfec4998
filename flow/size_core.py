#!/usr/bin/env python3
"""Derive the outline of gdc from the synthesized netlist.

The core is a 1.6:1 rectangle, long axis west to east, sized so that cells
and macros fill 54% of it. Writes the die and core boxes as a make include.
With --frozen the boxes come from that file instead, and only the
utilization of the netlist in them is derived.
"""
import argparse
import math
import re
import sys

UTILIZATION = 0.54
ASPECT = 1.6
ROW = 0.270
SITE = 0.054
MARGIN = 1.08


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def netlist_masters(path):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def frozen_boxes(path):
    boxes = {}
    with open(path) as include:
        for line in include:
            match = re.match(r"\s*export\s+(DIE_AREA|CORE_AREA)\s*=\s*(.*)", line)
            if match:
                boxes[match.group(1)] = [float(value) for value in match.group(2).split()]
    for name in ("DIE_AREA", "CORE_AREA"):
        if len(boxes.get(name, [])) != 4:
            sys.exit(f"size_core: {path} has no {name} with four numbers")
    return boxes


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--frozen", help="make include with the frozen DIE_AREA and CORE_AREA")
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    masters = netlist_masters(args.netlist)
    unknown = sorted(name for name in masters if name not in sizes)
    if unknown:
        sys.exit(f"size_core: no LEF size for {', '.join(unknown)}")

    macro_names = [name for name in masters if name.startswith("fake")]
    cell_area = sum(count * sizes[name][0] * sizes[name][1]
                    for name, count in masters.items() if name not in macro_names)
    macro_area = sum(masters[name] * sizes[name][0] * sizes[name][1] for name in macro_names)
    core_area = (cell_area + macro_area) / UTILIZATION
    height = snap_up(math.sqrt(core_area / ASPECT), ROW)
    width = snap_up(core_area / height, SITE)
    die_width = width + 2 * MARGIN
    die_height = height + 2 * MARGIN
    core_box = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)
    if args.frozen:
        print(f"derived core {width:.3f} x {height:.3f} um, not used")
        boxes = frozen_boxes(args.frozen)
        die_width, die_height = boxes["DIE_AREA"][2], boxes["DIE_AREA"][3]
        core_box = tuple(boxes["CORE_AREA"])
        width = core_box[2] - core_box[0]
        height = core_box[3] - core_box[1]

    print(f"cells {sum(c for n, c in masters.items() if n not in macro_names)}, "
          f"cell area {cell_area:.1f} um2")
    print(f"macros {sum(masters[n] for n in macro_names)}, macro area {macro_area:.1f} um2")
    print(f"core {width:.3f} x {height:.3f} um = {width * height:.1f} um2"
          f"{' (frozen)' if args.frozen else ''}, "
          f"utilization {(cell_area + macro_area) / (width * height) * 100:.1f}%")
    print(f"die {die_width:.3f} x {die_height:.3f} um")

    with open(args.output, "w") as out:
        out.write(f"# cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, at {UTILIZATION:.0%}\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core_box) + "\n")


if __name__ == "__main__":
    main()
