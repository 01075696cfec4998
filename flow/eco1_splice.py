"""Copy the routed wires of the ECO's touched nets into the patched DEF."""
import argparse
import re
import sys


def net_entries(path):
    """Header, entries of the NETS section by net name (in order), and trailer."""
    with open(path) as text:
        lines = text.readlines()
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if current is None:
            if not match:
                sys.exit(f"eco1_splice: unparsed line in {path}: {line.strip()}")
            current = match.group(1)
            entries[current] = []
            order.append(current)
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"eco1_splice: net {current} in {path} has no end")
    return lines[:start + 1], entries, order, lines[end:]


def layers(entry):
    text = "".join(entry)
    metals = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d)", text))
    vias = set(re.findall(r"\) (VIA\d\d)", text)) | set(re.findall(r"(?:ROUTED|NEW) M\d \( [^)]*\) (VIA\d\d)", text))
    return metals, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--start", required=True, help="the DEF before the ECO, for the layer report")
    parser.add_argument("--touched", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    touched = [name.strip() for name in open(args.touched) if name.strip()]
    head, patched, order, tail = net_entries(args.patched)
    _, routed, _, _ = net_entries(args.routed)
    _, start, _, _ = net_entries(args.start)

    metals = set()
    vias = set()
    for name in touched:
        key = name.replace("[", "\\[").replace("]", "\\]")
        key = next((k for k in (name, key) if k in patched), None)
        if key is None or key not in routed:
            sys.exit(f"eco1_splice: touched net {name} is missing from the patched or the routed DEF")
        if "ROUTED" not in "".join(routed[key]):
            sys.exit(f"eco1_splice: touched net {name} has no wires in the routed DEF")
        patched[key] = routed[key]
        for entry in (routed[key], start.get(key, [])):
            found = layers(entry)
            metals |= found[0]
            vias |= found[1]

    with open(args.output, "w") as out:
        out.writelines(head)
        for name in order:
            out.writelines(patched[name])
        out.writelines(tail)
    print(f"eco1_splice: {len(touched)} nets routed again")
    print("eco1_splice: layers of their old and new wires: " + " ".join(sorted(metals) + sorted(vias)))


if __name__ == "__main__":
    main()
