#!/usr/bin/env python3
"""Compare the signal pins of two abstracts by edge, layer and order along each edge."""
import re
import sys
from decimal import Decimal, InvalidOperation

EDGES = ("west", "east", "south", "north")
SKIPPED_USES = ("POWER", "GROUND")


def fail(message):
    sys.exit(f"lef_pin_order: {message}")


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        fail(f"{where}: '{text}' is not a number")


def read(path):
    """The macro's size and its pins, each with its use and its shapes."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    macros = []
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for count, raw in enumerate(lines, start=1):
        where = f"{path}:{count}"
        line = re.sub(r"(^|\s)#.*", "", raw).strip()
        words = line.split()

        if pin is None:
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macros.append(words[1])
            elif words[0] == "SIZE":
                match = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
                if not match:
                    fail(f"{where}: cannot read the SIZE line")
                size = (number(match.group(1), where), number(match.group(2), where))
            elif words[0] == "ORIGIN":
                match = re.fullmatch(r"ORIGIN\s+(\S+)\s+(\S+)\s*;", line)
                if not match or number(match.group(1), where) or number(match.group(2), where):
                    fail(f"{where}: only ORIGIN 0 0 is handled")
            elif words[0] == "PIN":
                if len(words) != 2:
                    fail(f"{where}: cannot read the PIN line")
                if not macros:
                    fail(f"{where}: pin outside a MACRO")
                pin = words[1]
                if pin in pins:
                    fail(f"{where}: pin {pin} appears twice")
                pins[pin] = {"use": "SIGNAL", "shapes": [], "line": count}
            continue

        # Inside a PIN block every line must be one of the forms below.
        if re.fullmatch(rf"END\s+{re.escape(pin)}", line):
            if in_port:
                fail(f"{where}: pin {pin} ends inside a PORT")
            pin = None
            continue
        if not words:
            continue
        if in_port:
            match = re.fullmatch(r"LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
                continue
            match = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if match:
                if layer is None:
                    fail(f"{where}: RECT of pin {pin} before any LAYER")
                x1, y1, x2, y2 = (number(value, where) for value in match.groups())
                pins[pin]["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                continue
            if line == "END":
                in_port = False
                continue
        else:
            if line == "PORT":
                in_port = True
                layer = None
                continue
            if re.fullmatch(r"DIRECTION\s+(INPUT|OUTPUT|INOUT|OUTPUT\s+TRISTATE|FEEDTHRU)\s*;", line):
                continue
            match = re.fullmatch(r"USE\s+(\S+)\s*;", line)
            if match:
                pins[pin]["use"] = match.group(1)
                continue
        fail(f"{where}: line not understood inside pin {pin}: {raw.strip()}")

    if pin is not None:
        fail(f"{path}: pin {pin} has no END")
    if len(macros) != 1:
        fail(f"{path}: expected exactly one MACRO, found {len(macros)}")
    if size is None:
        fail(f"{path}: macro {macros[0]} has no SIZE")
    for name, entry in pins.items():
        if not entry["shapes"]:
            fail(f"{path}:{entry['line']}: pin {name} has no shape")
    return size, pins


def place(path):
    """Each signal pin's edge, layer and position along that edge."""
    (width, height), pins = read(path)
    placed = {}
    for name, entry in pins.items():
        if entry["use"] in SKIPPED_USES:
            continue
        edges = set()
        layers = set()
        low = high = None
        for layer, x1, y1, x2, y2 in entry["shapes"]:
            touched = [edge for edge, touches in zip(EDGES, (x1 <= 0, x2 >= width, y1 <= 0, y2 >= height)) if touches]
            if len(touched) > 1:
                fail(f"{path}: pin {name} has a shape in a corner ({' and '.join(touched)})")
            if not touched:
                continue
            edges.update(touched)
            layers.add(layer)
            start, end = (y1, y2) if touched[0] in ("west", "east") else (x1, x2)
            low = start if low is None else min(low, start)
            high = end if high is None else max(high, end)
        if not edges:
            fail(f"{path}: pin {name} has no shape on an edge")
        if len(edges) > 1:
            fail(f"{path}: pin {name} has shapes on the {' and '.join(sorted(edges))} edges")
        placed[name] = {"edge": edges.pop(), "layer": "/".join(sorted(layers)), "position": (low + high) / 2}
    if not placed:
        fail(f"{path}: no signal pins")
    return placed


def sequences(placed, path):
    """The pin names along each edge, sorted by position."""
    along = {edge: [] for edge in EDGES}
    for name, entry in placed.items():
        along[entry["edge"]].append((entry["position"], name))
    for edge, pins in along.items():
        pins.sort()
        for (first_position, first), (second_position, second) in zip(pins, pins[1:]):
            if first_position == second_position:
                fail(f"{path}: pins {first} and {second} share position {first_position} on the {edge} edge")
    return along


def summary(edge, pins, placed):
    if not pins:
        return f"{edge:5}   0 pins"
    layers = "/".join(sorted({placed[name]["layer"] for _, name in pins}))
    text = f"{edge:5} {len(pins):3} pins {layers:5} {pins[0][1]} .. {pins[-1][1]}"
    text += f"  span {pins[0][0]:.3f} to {pins[-1][0]:.3f} um"
    if len(pins) > 1:
        pitch = min(second - first for (first, _), (second, _) in zip(pins, pins[1:]))
        text += f", pitch {pitch:.3f} um or more"
    return text


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pin_order.py REFERENCE.lef NEW.lef")
    reference_path, new_path = sys.argv[1], sys.argv[2]
    reference = place(reference_path)
    new = place(new_path)
    reference_along = sequences(reference, reference_path)
    new_along = sequences(new, new_path)

    for edge in EDGES:
        print(summary(edge, new_along[edge], new))

    faults = []
    for name in sorted(set(reference) - set(new)):
        faults.append(f"pin {name} ({reference[name]['edge']}) is missing from the new abstract")
    for name in sorted(set(new) - set(reference)):
        faults.append(f"pin {name} ({new[name]['edge']}) is not in the reference")
    for name in sorted(set(reference) & set(new)):
        before, after = reference[name], new[name]
        if before["edge"] != after["edge"]:
            faults.append(f"pin {name} moved from the {before['edge']} edge to the {after['edge']} edge")
        elif before["layer"] != after["layer"]:
            faults.append(f"pin {name} on the {before['edge']} edge moved from {before['layer']} to {after['layer']}")

    # Order per edge, with the first index where the two differ
    for edge in EDGES:
        before = [name for _, name in reference_along[edge]]
        after = [name for _, name in new_along[edge]]
        if before == after:
            continue
        index = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                     min(len(before), len(after)))
        expected = before[index] if index < len(before) else "(none)"
        found = after[index] if index < len(after) else "(none)"
        faults.append(f"{edge} edge differs at index {index}: the reference has {expected}, the new abstract {found}")

    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        if len(faults) > 20:
            print(f"FAIL and {len(faults) - 20} more")
        sys.exit(1)
    print(f"PASS {len(new)} signal pins on the same edges, layers and order")


if __name__ == "__main__":
    main()
