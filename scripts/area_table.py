#!/usr/bin/env python3
"""Area of a placed or routed gdc by kind of cell and by unit.

Reads the DEF's components (or, for a file ending in .v, the instances of a
synthesized netlist) and the cells' LEF sizes. A cell belongs to the
unit named by the first part of its instance name (u_fill.x is in u_fill,
g_lane[0].u_lane.x in g_lane[0]); cells that the layout tools added carry
no unit and are listed by what added them (the clock tree, hold repair,
other repair, port buffers). Filler and decap cells are left out, as in the
utilization that the floorplan check counts. Fails on a component whose
master has no LEF size, and on a DEF without components.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization_check import lef_sizes  # noqa: E402

KINDS = ("macro", "flop", "clock gate", "logic", "buffer", "inverter", "tap", "spare")
ADDED = (
    (r"clkbuf_|clkload|cts_", "clock tree"),
    (r"hold\d+$", "hold repair"),
    (r"(rebuffer|split|wire|max_cap|max_length|remap|gate_sizing|buffer)\d+$", "timing repair"),
    (r"(input|output)\d+$", "port buffers"),
    (r"(TAP_|PHY_EDGE_|TAPCELL)", "taps"),
    (r"spare_g\d+_", "spare groups"),
)


def components(path):
    inside = False
    found = []
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if inside and len(words) >= 3 and words[0] == "-":
                found.append((words[1].replace("\\", ""), words[2]))
    return found


def netlist_components(path):
    """Instances of a flat Verilog netlist as (name, master) pairs."""
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    found = []
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                found.append((match.group(2).replace("\\", ""), match.group(1)))
    return found


def kind_of(name, master):
    if master.startswith("fake"):
        return "macro"
    if name.startswith("spare_g"):
        return "spare"
    if master.startswith(("TAPCELL", "TAP")) or name.startswith(("TAP_", "PHY_EDGE_")):
        return "tap"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "flop"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    return "logic"


def owner_of(name):
    match = re.match(r"(g_lane\[\d+\]|u_[A-Za-z0-9_]+)[./]", name)
    if match:
        return match.group(1)
    for pattern, owner in ADDED:
        if re.match(pattern, name):
            return owner
    return "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--core", type=float, help="core area in um2, for the share column")
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    sizes = {name: width * height for name, (width, height) in lef_sizes(
        [os.path.join(lef_dir, n) for n in os.listdir(lef_dir) if n.startswith(("asap7sc7p5t_28_", "fake"))]).items()}
    read = netlist_components if args.def_file.endswith(".v") else components
    cells = [(n, m) for n, m in read(args.def_file) if not m.startswith(("FILLER", "DECAP"))]
    if not cells:
        sys.exit(f"area_table: FAIL: no components in {args.def_file}")
    missing = sorted({m for _, m in cells if m not in sizes})
    if missing:
        sys.exit(f"area_table: FAIL: no LEF size for {', '.join(missing[:5])}")

    table = {}
    counts = {}
    for name, master in cells:
        key = (owner_of(name), kind_of(name, master))
        table[key] = table.get(key, 0.0) + sizes[master]
        counts[key] = counts.get(key, 0) + 1
    owners = sorted({o for o, _ in table}, key=lambda o: -sum(v for (p, _), v in table.items() if p == o))
    total = sum(table.values())
    print(f"# area_table.py {os.path.basename(args.def_file)}: {len(cells)} cells and macros, "
          f"{total:.1f} um2" + (f" = {total / args.core * 100:.2f}% of {args.core:.1f} um2" if args.core else ""))
    print(f"{'unit':<16}" + "".join(f"{k:>11}" for k in KINDS) + f"{'total':>11}{'cells':>8}")
    for owner in owners:
        row = [table.get((owner, k), 0.0) for k in KINDS]
        n = sum(counts.get((owner, k), 0) for k in KINDS)
        print(f"{owner:<16}" + "".join(f"{v:>11.1f}" for v in row) + f"{sum(row):>11.1f}{n:>8}")
    column = [sum(v for (o, k), v in table.items() if k == kind) for kind in KINDS]
    print(f"{'total':<16}" + "".join(f"{v:>11.1f}" for v in column) + f"{total:>11.1f}{len(cells):>8}")
    number = [sum(c for (o, k), c in counts.items() if k == kind) for kind in KINDS]
    print(f"{'cells':<16}" + "".join(f"{v:>11d}" for v in number) + f"{'':>11}{len(cells):>8}")


if __name__ == "__main__":
    main()
