# deliberate test bug: the stall report must fail on this DEF copy.
# The read enable of one line cache memory is taken off its net, so the skid
# stall no longer reaches all ten memory enables.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
pin = re.compile(r"\(\s*u_line_cache\.u_bank_c00\.u_macro\s+ren_in\s*\)")
cut = 0
section = None
with open(source) as text, open(target, "w") as out:
    for line in text:
        words = line.split()
        if words[:1] == ["NETS"]:
            section = "nets"
        elif words[:2] == ["END", "NETS"]:
            section = None
        elif section == "nets" and pin.search(line):
            line = pin.sub("", line)
            cut += 1
        out.write(line)
if cut != 1:
    sys.exit(f"memory_enable_cut: found the read enable on {cut} nets, not 1")
print("memory_enable_cut: u_line_cache.u_bank_c00.u_macro/ren_in is open")
