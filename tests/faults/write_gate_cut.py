# deliberate test bug: the stall report must fail on this DEF copy.
# The enable of one line cache memory's write gate is taken off its net, so
# the cache write registers no longer reach every write gate.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
pin = re.compile(r"\(\s*u_line_cache\.u_bank_y11\.u_gate_write\.u_icg\s+ENA\s*\)")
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
    sys.exit(f"write_gate_cut: found the write gate enable on {cut} nets, not 1")
print("write_gate_cut: u_line_cache.u_bank_y11.u_gate_write.u_icg/ENA is open")
