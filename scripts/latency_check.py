#!/usr/bin/env python3
"""Unstalled latency from the lane coordinate register to the east output register, measured on RTL."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulate import fail, run  # noqa: E402

LIMIT = 9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the project")
    parser.add_argument("--root", help="folder that the design's paths start from; default its own")
    parser.add_argument("--models", nargs="+", required=True, help="clock gate and macro models")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect", type=int,
                        help="the longest unstalled latency that the lane count gives (8 at four lanes, 9 at two)")
    args = parser.parse_args()

    root = os.path.abspath(args.root) if args.root else os.path.dirname(os.path.abspath(args.design))
    monitor = os.path.join(os.path.dirname(os.path.abspath(__file__)), "latency_monitor.sv")
    try:
        with open(args.design) as text:
            design = json.load(text)
        sources = [os.path.join(root, path) for path in design["files"] + design["bench"]["files"]]
        bench_top = design["bench"]["top"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the design description {args.design}: {error}")
    for path in args.models + sources + [monitor]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # The bench reads its cases from tests/cases below its working folder.
    os.makedirs(args.work, exist_ok=True)
    cases = os.path.join(args.work, "tests")
    if not os.path.lexists(cases):
        os.symlink(os.path.join(root, "tests"), cases)

    status, text, log_path = run(args.simulator, args.work, args.models + sources + [monitor], bench_top,
                                 f"latency_{args.test}.log", args.timeout, [f"+test={args.test}"])
    summary = re.search(r"^LATENCY groups (\d+) shortest (-?\d+) longest (-?\d+)$", text, re.M)
    histogram = re.findall(r"^LATENCY histogram (\d+) (\d+)$", text, re.M)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    if status != 0 or "BENCH PASS" not in text or summary is None:
        tail = "\n".join(text.splitlines()[-15:])
        fail(f"the bench run {args.test} did not pass with the latency monitor ({log_path})\n{tail}")
    if "LATENCY UNKNOWN" in text:
        fail(f"the latency counters were unknown at a group ({log_path})")

    groups, shortest, longest = (int(value) for value in summary.groups())
    print(f"bench run {args.test} on RTL: {groups} output groups")
    for name, value in figures.items():
        print(f"bench figure {name} {value}")
    print("Unstalled clock edges from each pixel's load into its lane coordinate register to its")
    print("group's load into the east output or skid register, read from the output packer's counters:")
    print(f"{'cycles':>6} {'lane beats':>12}")
    for cycles, count in histogram:
        print(f"{cycles:>6} {count:>12}")
    print(f"longest {longest}, shortest {shortest}, limit {LIMIT}")
    if groups == 0:
        fail("no output group was measured")
    if longest > LIMIT:
        fail(f"unstalled latency {longest} cycles is over the limit of {LIMIT}")
    if args.expect is not None and longest != args.expect:
        fail(f"unstalled latency {longest} cycles at most, expected exactly {args.expect}")
    print(f"PASS latency: {longest} unstalled cycles at most, limit {LIMIT}"
          + (f", exactly {args.expect} as expected" if args.expect is not None else ""))


if __name__ == "__main__":
    main()
