#!/usr/bin/env python3
"""Compare two abstracts: the same text, with the PIN blocks taken in any order.

Pins named with --added must be in the second abstract alone.
"""
import argparse
import re
import sys


def split(path):
    """Lines outside PIN blocks in order, and each PIN block by name."""
    outside = []
    pins = {}
    name = None
    with open(path) as text:
        for line in text:
            if name is None:
                match = re.match(r"\s*PIN\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    if name in pins:
                        sys.exit(f"lef_same: {path} has pin {name} twice")
                    pins[name] = [line]
                    outside.append(f"PIN {name}\n")
                else:
                    outside.append(line)
            else:
                pins[name].append(line)
                if re.match(rf"\s*END\s+{re.escape(name)}\s*$", line):
                    name = None
    if name is not None:
        sys.exit(f"lef_same: pin {name} in {path} has no END")
    return outside, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--added", nargs="*", default=[], help="pins that only the second abstract has")
    args = parser.parse_args()
    first_outside, first_pins = split(args.first)
    second_outside, second_pins = split(args.second)
    faults = []
    for name in args.added:
        if name in first_pins:
            faults.append(f"pin {name} is in the first abstract as well")
        if name not in second_pins:
            faults.append(f"pin {name} is missing from the second abstract")
        second_pins.pop(name, None)
        second_outside = [line for line in second_outside if line != f"PIN {name}\n"]
    if sorted(first_pins) != sorted(second_pins):
        faults.append("the pins differ: " + " ".join(sorted(set(first_pins) ^ set(second_pins))))
    for name in sorted(set(first_pins) & set(second_pins)):
        if first_pins[name] != second_pins[name]:
            faults.append(f"pin {name} differs")
    strip = lambda lines: [line for line in lines if not line.startswith("PIN ")]
    if strip(first_outside) != strip(second_outside):
        faults.append("the text outside the pins differs")
    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        sys.exit(1)
    added = f", and {' '.join(args.added)} added" if args.added else ""
    print(f"PASS the abstracts are the same, {len(first_pins)} pins{added}")


if __name__ == "__main__":
    main()
