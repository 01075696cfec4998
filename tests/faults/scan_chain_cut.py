# deliberate test bug: the scan check must fail on this netlist copy.
# The scan input of one flop in the middle of the file is tied low, which cuts
# the chain that runs through it.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = [match for match in re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M)
         if not re.search(r"\.SI\(scan_in", match.group(2))]
if not flops:
    sys.exit("scan_chain_cut: no scan flop to cut")
victim = flops[len(flops) // 2]
body = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", victim.group(2), count=1)
text = text[:victim.start(2)] + body + text[victim.end(2):]
open(target, "w").write(text)
print(f"scan_chain_cut: the scan input of {victim.group(1)} is tied low")
