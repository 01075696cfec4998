"""An abstract with the shapes of the first two neighbouring src_* pins on the west edge swapped."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# Port lines of each signal pin
ports = {}
name = None
for index, line in enumerate(lines):
    match = re.match(r"\s*PIN\s+(\S+)\s*$", line)
    if match:
        name, use, start = match.group(1), "SIGNAL", None
        continue
    if name is None:
        continue
    match = re.match(r"\s*USE\s+(\S+)\s*;", line)
    if match:
        use = match.group(1)
    elif re.match(r"\s*PORT\s*$", line):
        start = index + 1
    elif re.match(r"\s*END\s*$", line) and start is not None:
        if use not in ("POWER", "GROUND"):
            ports[name] = (start, index)
    elif re.match(rf"\s*END\s+{re.escape(name)}\s*$", line):
        name = None

# Signal pins on the west edge, by y
west = []
for name, (start, end) in ports.items():
    shapes = [re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line) for line in lines[start:end]]
    shapes = [shape for shape in shapes if shape]
    layers = [line.split()[1] for line in lines[start:end] if re.match(r"\s*LAYER\s", line)]
    if not shapes:
        continue
    x1, y1, x2, y2 = (float(value) for value in shapes[0].groups())
    if min(x1, x2) <= 0:
        single = name.startswith("src_") and len(shapes) == 1 and len(layers) == 1
        west.append(((y1 + y2) / 2, name, layers[0] if single else None))
west.sort()

# First two neighbours that are single-shape src_* pins on one layer
pair = next(((first, second) for first, second in zip(west, west[1:])
             if first[2] is not None and first[2] == second[2]), None)
if pair is None:
    sys.exit(f"lef_pin_swap: {source} has no two neighbouring src_* pins on one layer on the west edge")

# Swap the later block first so that the earlier indices still hold
first, second = (ports[entry[1]] for entry in pair)
first_lines, second_lines = lines[first[0]:first[1]], lines[second[0]:second[1]]
for (start, end), replacement in sorted([(first, second_lines), (second, first_lines)], reverse=True):
    lines[start:end] = replacement
open(target, "w").write("\n".join(lines))
print(f"lef_pin_swap: swapped the shapes of {pair[0][1]} and {pair[1][1]} on the west edge")
