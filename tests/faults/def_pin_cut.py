# Takes one pin off its net in a copy of a DEF, for the fault cases
import re
import sys


def cut_pin(source, target, instance, pin, name):
    pattern = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)")
    cut = 0
    section = None
    with open(source) as text, open(target, "w") as out:
        for line in text:
            words = line.split()
            if words[:1] == ["NETS"]:
                section = "nets"
            elif words[:2] == ["END", "NETS"]:
                section = None
            elif section == "nets" and pattern.search(line):
                line = pattern.sub("", line)
                cut += 1
            out.write(line)
    if cut != 1:
        sys.exit(f"{name}: found {instance}/{pin} on {cut} nets, not 1")
    print(f"{name}: {instance}/{pin} is open")
