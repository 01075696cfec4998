# deliberate test bug: the floorplan check must fail on this DEF copy.
# The spare groups of the west column of the grid (x below 21 um) are taken
# out, components and connections, so those windows hold no spare.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

west = set()
for match in re.finditer(r"^\s*-\s+spare_g(\d+)_flop\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(\d+)", text, re.M):
    if int(match.group(2)) / units < 21.0:
        west.add(match.group(1))
if not west:
    sys.exit("spares_west_gone: no spare group in the west column")

group = "|".join(sorted(west))
text = re.sub(rf"^\s*-\s+spare_g({group})_\w+\s[^;]*;\n", "", text, flags=re.M)
text = re.sub(rf"\(\s*spare_g({group})_\w+\s+\w+\s*\)", "", text)
open(target, "w").write(text)
print(f"spares_west_gone: {len(west)} spare groups taken out")
