"""An abstract with the first shape of its first pin moved by one track."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
in_pin = False
for index, line in enumerate(lines):
    if re.match(r"\s*PIN\s", line):
        in_pin = True
    match = re.match(r"(\s*RECT\s+)(\S+)(\s.*)", line)
    if in_pin and match:
        lines[index] = f"{match.group(1)}{float(match.group(2)) + 0.036:.3f}{match.group(3)}"
        break
else:
    sys.exit("lef_pin_moved: no pin shape found")
open(target, "w").write("\n".join(lines))
