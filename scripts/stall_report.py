#!/usr/bin/env python3
"""Arrival and slack of the stall and tile-setup broadcast nets at the slow and fast corners."""
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulate import fail  # noqa: E402

CORNERS = ["slow", "fast"]
STALL_GROUPS = [f"stall_{cause}_{region}" for cause in ("skid", "fill", "conflict") for region in "wme"]
BROADCAST_GROUPS = ["row_origin", "row_gradient", "beat_step", "box_", "all_registers"]
# Nothing in the west region obeys the fill or conflict cause, so synthesis
# removes those two replicas as unloaded.
UNLOADED = {"stall_fill_w", "stall_conflict_w"}
MEMORY_ENABLES = 10
WRITE_GROUP = "cache_write"
WRITE_GATE = re.compile(r"^u_line_cache\.u_bank_[a-z0-9]+\.u_gate_write\.")


def run_corner(template, script, work, corner, layout, wires, spef, platform, timeout):
    table = os.path.join(work, f"stall_{corner}.tsv")
    log_path = os.path.join(work, f"stall_{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, GDC_ROOT=os.path.abspath(os.path.join(os.path.dirname(script), "..")),
                       PLATFORM_DIR=platform, GDC_CORNER=corner, GDC_LAYOUT=os.path.abspath(layout),
                       GDC_WIRES=wires, GDC_SPEF=os.path.abspath(spef) if spef else "", GDC_STALL_OUT=table)
    command = template.format(script=os.path.abspath(script))
    print(f"run ({corner}): {command}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(command), cwd=work, env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"the {corner} timing session ran past {timeout} s ({log_path})")
    except OSError as error:
        fail(f"the timer did not start: {error}")
    if result.returncode != 0 or not os.path.isfile(table):
        with open(log_path) as log:
            tail = "\n".join(log.read().splitlines()[-15:])
        fail(f"the {corner} timing session failed with status {result.returncode} ({log_path})\n{tail}")

    rows = {}
    with open(table) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"unparsed line in {table}: {line.strip()}")
            group, drivers, endpoints, latest, endpoint, setup, hold, memories = fields
            try:
                rows[group] = {
                    "drivers": int(drivers), "endpoints": int(endpoints),
                    "latest": None if latest == "-" else float(latest), "endpoint": endpoint,
                    "setup": None if setup == "-" else float(setup),
                    "hold": None if hold == "-" else float(hold),
                    "memories": set() if memories == "-" else set(memories.split(",")),
                }
            except ValueError:
                fail(f"unparsed line in {table}: {line.strip()}")
    missing = [group for group in STALL_GROUPS + [WRITE_GROUP] + BROADCAST_GROUPS if group not in rows]
    if missing:
        fail(f"{table} lacks {', '.join(missing)}")
    return rows


def number(value):
    return "-" if value is None else f"{value:.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True, help="command with {script}")
    parser.add_argument("--script", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--layout", required=True, help="DEF or database of the layout")
    parser.add_argument("--wires", required=True, choices=["placement", "spef", "extracted"],
                        help="placement estimates, the routed SPEF, or extraction of the routed layout")
    parser.add_argument("--spef", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--write-gates", type=int, default=0,
                        help="clock gates on the memories' write clocks that the layout must hold")
    args = parser.parse_args()

    if args.wires == "spef" and not args.spef:
        fail("no SPEF given for the routed layout")
    for path in [args.layout, args.script] + ([args.spef] if args.wires == "spef" else []):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(args.work, exist_ok=True)

    results = {corner: run_corner(args.timer, args.script, args.work, corner, args.layout, args.wires,
                                  args.spef, args.platform, args.timeout) for corner in CORNERS}

    if args.wires == "spef":
        basis = f"routed layout {args.layout}, parasitics from {args.spef}, propagated clocks"
    elif args.wires == "extracted":
        basis = f"routed layout {args.layout}, parasitics extracted from its wires, propagated clocks"
    else:
        basis = (f"PLACEMENT ESTIMATE: placed design {args.layout}, parasitics estimated from placement, "
                 f"ideal clocks")
    lines = [
        "Stall and tile-setup broadcast nets",
        basis,
        "Stall endpoints are clock gate enables and memory enables; broadcast endpoints are lane registers.",
        "Times in ps: latest arrival at the farthest endpoint, worst setup and hold slack.",
        "Where mem is above 0 the figures include memory enables, whose timing view is typical only: estimates.",
        "",
        f"{'driver group':<18} {'regs':>5} {'ends':>5} {'mem':>4} "
        f"{'slow arr':>9} {'setup':>7} {'hold':>6} {'fast arr':>9} {'setup':>7} {'hold':>6}",
    ]
    faults = []
    for group in STALL_GROUPS + [WRITE_GROUP] + BROADCAST_GROUPS:
        slow, fast = results["slow"][group], results["fast"][group]
        if group == WRITE_GROUP and args.write_gates == 0:
            if slow["endpoints"] or fast["endpoints"]:
                faults.append(f"{group} reaches write gates that this layout should not have")
            lines.append(f"{group:<18} {'no memory write gates':>40}")
            continue
        if slow["drivers"] == 0:
            if group in UNLOADED:
                lines.append(f"{group:<18} {'removed by synthesis, no loads':>40}")
                continue
            faults.append(f"no registers for {group}")
        elif slow["endpoints"] == 0 or fast["endpoints"] == 0:
            faults.append(f"{group} reaches no endpoint")
        lines.append(f"{group:<18} {slow['drivers']:>5} {slow['endpoints']:>5} {len(slow['memories']):>4} "
                     f"{number(slow['latest']):>9} {number(slow['setup']):>7} {number(slow['hold']):>6} "
                     f"{number(fast['latest']):>9} {number(fast['setup']):>7} {number(fast['hold']):>6}")

    lines.append("")
    lines.append("Latest endpoint of each group at the slow corner:")
    for group in STALL_GROUPS + [WRITE_GROUP] + BROADCAST_GROUPS:
        row = results["slow"][group]
        if row["drivers"]:
            lines.append(f"  {group:<18} {row['endpoint']}")

    # The skid cause must reach every memory enable through its replicas, and
    # no stall cause may reach a write gate, since cache writes obey no stall.
    reached = set()
    stalled_writes = set()
    for corner in CORNERS:
        for group in STALL_GROUPS:
            stalled_writes |= {pin for pin in results[corner][group]["memories"] if WRITE_GATE.search(pin)}
    for region in "wme":
        reached |= {pin for pin in results["slow"][f"stall_skid_{region}"]["memories"] if not WRITE_GATE.search(pin)}
    lines.append("")
    lines.append(f"memory enables reached by the skid cause: {len(reached)} of {MEMORY_ENABLES}")
    if len(reached) != MEMORY_ENABLES:
        faults.append(f"the skid cause reaches {len(reached)} memory enables, not {MEMORY_ENABLES}")
    lines.append(f"memory write gate enables, exempt from the stall, reached by a stall cause: {len(stalled_writes)}")
    if stalled_writes:
        faults.append(f"a stall cause reaches {len(stalled_writes)} write gate enables")
    if args.write_gates:
        for corner in CORNERS:
            found = results[corner][WRITE_GROUP]["endpoints"]
            if found != args.write_gates:
                faults.append(f"the cache write enables reach {found} write gates at the {corner} corner, "
                              f"not {args.write_gates}")
        lines.append(f"memory write gate enables reached by the cache write registers: "
                     f"{results['slow'][WRITE_GROUP]['endpoints']} of {args.write_gates}")

    report = "\n".join(lines) + "\n"
    with open(args.report, "w") as out:
        out.write(report)
    print(report, end="")
    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        fail(f"stall report: {len(faults)} faults")
    print(f"PASS stall report written to {args.report}")


if __name__ == "__main__":
    main()
