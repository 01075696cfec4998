#!/usr/bin/env python3
"""Utilization of the gdc floorplan and the SLVT share of its placed cells."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_modules  # noqa: E402
from simulate import fail  # noqa: E402

UTILIZATION = 0.54
TOLERANCE = 0.005
SLVT_LIMIT = 0.25
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_def(path):
    """Units, rows and component masters of a DEF."""
    units = None
    rows = []
    masters = []
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "ROW":
                    rows.append(words)
                elif words[0] == "COMPONENTS":
                    section = "components"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] == "-" and len(statement) >= 3:
                    masters.append(statement[2])
                statement = []
    return units, rows, masters


def core_box(rows, sizes, units):
    """Bounding box of the placement rows in microns."""
    boxes = []
    for words in rows:
        # ROW name site x y orient DO nx BY ny STEP sx sy ;
        site, x, y = words[2], int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]), int(words[12])
        if site not in sizes:
            fail(f"no LEF size for site {site}")
        width, height = sizes[site]
        span_x = (count_x - 1) * step_x / units + width if count_x else 0
        span_y = (count_y - 1) * step_y / units + height if count_y else 0
        boxes.append((x / units, y / units, x / units + span_x, y / units + span_y))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--band", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="utilization band at the floorplan in percent, in place of 54% +- 0.5%")
    args = parser.parse_args()
    if args.band:
        low, high = args.band[0] / 100, args.band[1] / 100
        band_text = f"{args.band[0]:.1f} to {args.band[1]:.1f}%"
    else:
        low, high = UTILIZATION - TOLERANCE, UTILIZATION + TOLERANCE
        band_text = f"{UTILIZATION:.0%} +- {TOLERANCE:.1%}"

    for path in [args.netlist, args.def_path] + args.lef:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    sizes = lef_sizes(args.lef)
    units, rows, masters = read_def(args.def_path)
    if units is None or not rows or not masters:
        fail(f"{args.def_path} has no UNITS, ROW or COMPONENTS")
    try:
        module = read_modules([args.netlist]).get("gdc")
    except NetlistError as error:
        fail(f"{args.netlist}: {error}")
    if module is None:
        fail(f"no module gdc in {args.netlist}")

    # Synthesized area over the core of the floorplan
    synthesized = [master for master, _ in module.instances.values()]
    unknown = sorted({master for master in synthesized if master not in sizes})
    if unknown:
        fail(f"no LEF size for {', '.join(unknown)}")
    cell_area = sum(sizes[m][0] * sizes[m][1] for m in synthesized if STANDARD_CELL.search(m))
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in synthesized if not STANDARD_CELL.search(m))
    left, bottom, right, top = core_box(rows, sizes, units)
    core_area = (right - left) * (top - bottom)
    utilization = (cell_area + macro_area) / core_area

    # Threshold voltage mix of the placed cells, without taps, fillers and decaps
    cells = [m for m in masters if STANDARD_CELL.search(m) and not PHYSICAL_ONLY.match(m)]
    if not cells:
        fail(f"no standard cells in {args.def_path}")
    slvt = sum(1 for m in cells if SLVT.search(m))
    share = slvt / len(cells)
    placed_area = sum(sizes[m][0] * sizes[m][1] for m in masters if m in sizes and not PHYSICAL_ONLY.match(m))

    print(f"synthesized netlist {args.netlist}")
    print(f"layout {args.def_path}")
    print(f"core {right - left:.3f} x {top - bottom:.3f} um = {core_area:.1f} um2")
    print(f"synthesized cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"{'figure':<34} {'value':>8} {'limit':>14}  result")
    faults = []
    result = "ok" if low - 1e-9 <= utilization <= high + 1e-9 else "FAIL"
    if result != "ok":
        faults.append(f"utilization {utilization:.2%} is not within {band_text}")
    print(f"{'utilization at the floorplan':<34} {utilization:>8.2%} {band_text:>14}  {result}")
    result = "ok" if share <= SLVT_LIMIT else "FAIL"
    if result != "ok":
        faults.append(f"{slvt} of {len(cells)} placed cells ({share:.2%}) are SLVT")
    print(f"{'SLVT share of placed cells':<34} {share:>8.2%} {f'<= {SLVT_LIMIT:.0%}':>14}  {result}")
    print(f"{'placed utilization (information)':<34} {placed_area / core_area:>8.2%}")
    print(f"placed cells {len(cells)}, of them SLVT {slvt}")
    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        fail(f"utilization: {len(faults)} faults")
    print("PASS utilization and threshold voltage mix")


if __name__ == "__main__":
    main()
