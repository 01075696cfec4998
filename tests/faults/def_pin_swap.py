"""A DEF with the places of its two lowest src_* pins on the west edge swapped."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start, end = text.index("\nPINS "), text.index("\nEND PINS")
pins = re.split(r"(?=\n\s*- )", text[start:end])
west = []
for index, block in enumerate(pins):
    match = re.match(r"\n\s*- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block, re.S)
    if match and match.group(1).startswith("src_") and int(match.group(2)) < 1000:
        west.append((int(match.group(3)), index, match.group(1)))
if len(west) < 2:
    sys.exit(f"def_pin_swap: fewer than two src_* pins on the west edge of {source}")
west.sort()
(y_low, first, name_low), (y_high, second, name_high) = west[0], west[1]


def moved(block, y_from, y_to):
    return re.sub(r"(\+ (?:PLACED|FIXED) \( -?\d+ )" + str(y_from) + r"( \))", r"\g<1>" + str(y_to) + r"\2", block, count=1)


pins[first] = moved(pins[first], y_low, y_high)
pins[second] = moved(pins[second], y_high, y_low)
with open(target, "w") as out:
    out.write(text[:start] + "".join(pins) + text[end:])
print(f"def_pin_swap: {name_low} and {name_high} change places on the west edge")
