# deliberate test bug: the utilization check must fail on this DEF copy.
# Every second LVT cell is renamed to its SLVT twin, which puts about half of
# the placed cells on SLVT.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
count = 0
swapped = 0
with open(source) as text, open(target, "w") as out:
    for line in text:
        match = re.match(r"(\s*-\s+\S+\s+)(?!TAPCELL|FILLER|DECAP)(\S+_ASAP7_75t_)L(\s.*)", line, re.S)
        if match:
            count += 1
            if count % 2 == 0:
                line = f"{match.group(1)}{match.group(2)}SL{match.group(3)}"
                swapped += 1
        out.write(line)
if not swapped:
    sys.exit("slvt_swap: no LVT cell found")
print(f"slvt_swap: {swapped} cells renamed to SLVT")
