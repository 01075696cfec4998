#!/usr/bin/env python3
"""Sort setup endpoints into classes by unit and cause.

Reads the endpoint list of scripts/timing_classes.tcl (slack, startpoint,
endpoint, cell levels, largest fan-out, its driver, arrival, required) and
prints one row per class: the endpoints below each slack bound, the worst and
median slack, the deepest path and the largest fan-out on a path. A line that
does not parse, or an endpoint that no class takes, is an error.
"""

import argparse
import re
import statistics
import sys

# (class, where the startpoint lies, where the endpoint lies), first match wins
CLASSES = [
    ("west inputs into the fill", r"src_\w+", r"u_fill\."),
    ("east and other ports", r"(pix|apb|scan)_\w+|rst_n|presetn", r".*"),
    ("evaluator CORDIC steps", r".*", r"u_proj_eval\.u_cordic_"),
    ("evaluator multipliers", r".*", r"u_proj_eval\.u_mul_"),
    ("evaluator, other registers", r".*", r"u_proj_eval\."),
    ("curvature check sums", r".*", r"u_curve_check\.sum_"),
    ("footprint checks", r".*", r"u_(curve_check|fill)\.u_footprint\."),
    ("tile setup from the leaf queue", r"u_curve_check\.u_queue\.", r"u_tile_setup\."),
    ("tile setup, own registers", r".*", r"u_tile_setup\."),
    ("lane filter from the line cache", r"u_line_cache\.", r"g_lane\["),
    ("lane broadcast from tile setup", r"u_tile_setup\.", r"g_lane\["),
    ("lane stages", r"g_lane\[", r"g_lane\["),
    ("line cache lookup from the lanes", r"g_lane\[", r"u_line_cache\."),
    ("line cache, own registers", r".*", r"u_line_cache\."),
    ("fill, own registers", r".*", r"u_fill\."),
    ("curvature check, other registers", r".*", r"u_curve_check\."),
    ("front end from the crossing", r"u_cdc\.", r".*"),
    ("other", r".*", r".*"),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.match(start_pattern, start) and re.match(end_pattern, end):
            return name
    raise ValueError(f"no class for {start} -> {end}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("paths", help="endpoint list of scripts/timing_classes.tcl")
    parser.add_argument("--bounds", default="0,-30,-60", help="slack bounds in ps, counted below each")
    args = parser.parse_args()
    bounds = [float(value) for value in args.bounds.split(",")]

    classes = {}
    with open(args.paths) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"timing_classes: line {number} has {len(fields)} fields, not 8: {line.strip()}")
            try:
                slack = float(fields[0])
                levels = int(fields[3])
                fanout = int(fields[4])
            except ValueError:
                sys.exit(f"timing_classes: line {number} does not parse: {line.strip()}")
            classes.setdefault(classify(fields[1], fields[2]), []).append((slack, levels, fanout))
    if not classes:
        sys.exit("timing_classes: no endpoints in the list")

    order = [name for name, _, _ in CLASSES if name in classes]
    order.sort(key=lambda name: min(slack for slack, _, _ in classes[name]))
    header = ["class"] + [f"< {bound:g}" for bound in bounds] + ["worst", "median", "levels", "fan-out"]
    rows = []
    for name in order:
        entries = classes[name]
        slacks = [slack for slack, _, _ in entries]
        rows.append([name] + [str(sum(1 for slack in slacks if slack < bound)) for bound in bounds]
                    + [f"{min(slacks):.1f}", f"{statistics.median(slacks):.1f}",
                       str(max(levels for _, levels, _ in entries)), str(max(fanout for _, _, fanout in entries))])
    total = [slack for entries in classes.values() for slack, _, _ in entries]
    rows.append(["all"] + [str(sum(1 for slack in total if slack < bound)) for bound in bounds]
                + [f"{min(total):.1f}", f"{statistics.median(total):.1f}", "", ""])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
