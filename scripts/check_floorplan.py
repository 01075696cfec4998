#!/usr/bin/env python3
"""Hold the placed gdc and the flow's settings to the floorplan and scan targets.

Reads the placed DEF, the flow's config.mk and the platform's LEF sizes, and
fails on the first missing input or on any broken target.
"""
import argparse
import math
import os
import re
import sys

UTILIZATION = 0.54
ASPECT = 1.6
CHANNEL_UM = 8.0
FLUSH_UM = 0.1
CORE_CHAINS = 8
PIN_STRIP_UM = 6.0
PIN_DENSITY = 0.65
# Spare cells (specification, Floorplan, Spare cells)
SPARE_GRID = (8, 5)
SPARE_MIN_FREE = 0.05
SPARE_SHARE = (0.008, 0.015)
SPARE_DENSER = 1.5
SPARE_KINDS = {
    "inv": "INVx2_", "buf": "BUFx2_", "nand2": "NAND2x1_", "nor2": "NOR2x1_", "aoi21": "AOI21x1_",
    "oai21": "OAI21x1_", "xor2": "XOR2x1_", "flop": "SDFHx1_", "tie": "TIELOx1_",
}
SPARE_OUTPUTS = {"Y", "QN", "L", "H"}
SPARE_INPUTS = {
    "inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "aoi21": ["A1", "A2", "B"],
    "oai21": ["A1", "A2", "B"], "xor2": ["A", "B"], "flop": ["CLK", "D", "SE", "SI"], "tie": [],
}
CONTROL_UNITS = ("u_apb_regs.", "u_cdc.", "u_stall_ctrl.", "u_out_pack.", "u_fill.")
SIDES = {
    "west": ["src_"],
    "east": ["pix_"],
    "south": ["apb_", "irq", "pclk", "presetn", "scan_", "test_mode", "clk", "rst_n"],
}


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        self.blockages = []


def tokens(path):
    with open(path) as text:
        for line in text:
            for word in line.split():
                yield word


def read_def(path):
    design = Design()
    words = list(tokens(path))
    index = 0

    def until_semicolon(start):
        end = start
        while words[end] != ";":
            end += 1
        return words[start:end], end + 1

    while index < len(words):
        word = words[index]
        if word == "UNITS":
            design.units = int(words[index + 3])
            index += 5
        elif word == "DIEAREA":
            statement, index = until_semicolon(index + 1)
            numbers = [int(w) for w in statement if re.fullmatch(r"-?\d+", w)]
            design.die = numbers[:4]
        elif word == "COMPONENTS":
            index += 3
            while words[index] != "END":
                statement, index = until_semicolon(index + 1)
                name, master = statement[0], statement[1]
                place = None
                if "PLACED" in statement or "FIXED" in statement:
                    at = statement.index("PLACED") if "PLACED" in statement else statement.index("FIXED")
                    place = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5],
                             statement[at])
                design.components[name] = (master, place)
            index += 2
        elif word == "PINS":
            index += 3
            while words[index] != "END":
                statement, index = until_semicolon(index + 1)
                name = statement[0]
                layer = statement[statement.index("LAYER") + 1] if "LAYER" in statement else None
                place = None
                for key in ("PLACED", "FIXED"):
                    if key in statement:
                        at = statement.index(key)
                        place = (int(statement[at + 2]), int(statement[at + 3]))
                use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                design.pins[name] = (layer, place, use)
            index += 2
        elif word == "SPECIALNETS":
            index += 3
            while words[index] != "END":
                statement, index = until_semicolon(index + 1)
                layers = {w for i, w in enumerate(statement) if i and statement[i - 1] in ("ROUTED", "NEW")}
                design.special_layers[statement[0]] = layers
            index += 2
        elif word == "NETS":
            index += 3
            while words[index] != "END":
                statement, index = until_semicolon(index + 1)
                connections = []
                position = 1
                while position < len(statement):
                    if statement[position] == "(":
                        connections.append((statement[position + 1], statement[position + 2]))
                        position += 4
                    elif statement[position] == "+":
                        break
                    else:
                        position += 1
                design.nets[statement[0]] = connections
            index += 2
        elif word == "BLOCKAGES":
            index += 3
            while words[index] != "END":
                statement, index = until_semicolon(index + 1)
                design.blockages.append(statement)
            index += 2
        else:
            index += 1
    return design


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def make_variables(path):
    """Exported settings; a grade's file includes the base settings by $(GDC_ROOT)."""
    variables = {}
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for line in open(path):
        include = re.match(r"\s*include\s+\$\(GDC_ROOT\)/(\S+)\s*$", line)
        if include:
            variables.update(make_variables(os.path.join(root, include.group(1))))
            continue
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            variables[match.group(1)] = match.group(2)
    return variables


def hook_sources(setting, config, script):
    """The hook is the script itself, or a script of the flow folder that sources it."""
    if not setting:
        return False
    if os.path.basename(setting) == script:
        return True
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if setting.startswith("$(GDC_ROOT)/"):
        path = os.path.join(root, setting[len("$(GDC_ROOT)/"):])
    else:
        path = os.path.join(os.path.dirname(os.path.abspath(config)), os.path.basename(setting))
    if not os.path.isfile(path):
        return False
    with open(path) as hook:
        return re.search(r"^\s*source\s+\S*" + re.escape(script) + r"\s*$", hook.read(), re.M) is not None


def check_spares(design, sizes, boxes, halo, core, check, pin_of, clock_root, grid=SPARE_GRID):
    """Count, make-up, ties, clocks and spread of the spare groups."""
    unit = design.units
    groups = {}
    for name, (master, place) in design.components.items():
        match = re.fullmatch(r"spare_g(\d+)_(\w+)", name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = (name, master, place)
    logic = [name for name, (master, _) in design.components.items()
             if not master.startswith(("fake", "TAPCELL", "FILLER", "DECAP")) and not name.startswith("spare_")]
    spare_cells = sum(len(kinds) - (1 if "tie" in kinds else 0) for kinds in groups.values())
    share = spare_cells / len(logic) if logic else 0.0
    check(bool(groups) and SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
          f"{len(groups)} spare groups, {spare_cells} spare cells = {share * 100:.2f}% of "
          f"{len(logic)} logic cells (plan {SPARE_SHARE[0] * 100:.1f} to {SPARE_SHARE[1] * 100:.1f}%)")

    # Make-up, ties and clocks
    spare_pins = {}
    for (inst, pin), net in pin_of.items():
        if inst.startswith("spare_"):
            spare_pins.setdefault(inst, []).append((pin, net))
    incomplete = []
    wiring = []
    for index, kinds in sorted(groups.items()):
        wrong = [kind for kind, prefix in SPARE_KINDS.items()
                 if kind not in kinds or not kinds[kind][1].startswith(prefix)]
        if wrong or len(kinds) != len(SPARE_KINDS):
            incomplete.append(f"g{index:02d} ({', '.join(wrong) or 'extra cells'})")
            continue
        tie_net = f"spare_g{index:02d}_low"
        tied = set(design.nets.get(tie_net, []))
        for kind, (name, master, _) in kinds.items():
            pins = spare_pins.get(name, [])
            for pin, net in pins:
                if kind == "tie" and pin == "L":
                    ok = net == tie_net
                elif pin in SPARE_OUTPUTS:
                    ok = False
                elif kind == "flop" and pin == "CLK":
                    ok = clock_root(name) in ("clk", "pclk")
                else:
                    ok = (name, pin) in tied
                if not ok:
                    wiring.append(f"{name}/{pin} on {net}")
            connected = {pin for pin, _ in pins}
            for pin in SPARE_INPUTS[kind]:
                if pin not in connected:
                    wiring.append(f"{name}/{pin} is open")
    check(not incomplete, "every spare group has the whole mix and a tie cell"
          + (f" (not: {'; '.join(incomplete[:4])})" if incomplete else ""))
    check(not wiring, "spare inputs on their group's tie net, flop clocks on clk or pclk, outputs open"
          + (f" (not: {'; '.join(wiring[:4])})" if wiring else ""))

    # Spread over the grid of windows
    columns, rows = grid
    left, bottom, right, top = core
    width, height = (right - left) / columns, (top - bottom) / rows
    blocks = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]

    def window_of(x, y):
        return (min(columns - 1, max(0, int((x - left) / width))),
                min(rows - 1, max(0, int((y - bottom) / height))))

    count = {}
    for index, kinds in groups.items():
        points = []
        for name, master, place in kinds.values():
            if place is not None and master in sizes:
                points.append((place[0] / unit + sizes[master][0] / 2, place[1] / unit + sizes[master][1] / 2))
        if points:
            window = window_of(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            count[window] = count.get(window, 0) + 1
    named = {}
    control = {}
    for name, (master, place) in design.components.items():
        if place is None or master.startswith("fake") or master not in sizes or not name.startswith(("u_", "g_")):
            continue
        window = window_of(place[0] / unit + sizes[master][0] / 2, place[1] / unit + sizes[master][1] / 2)
        named[window] = named.get(window, 0) + 1
        if name.startswith(CONTROL_UNITS):
            control[window] = control.get(window, 0) + 1
    mean_share = sum(control.values()) / max(1, sum(named.values()))
    empty = []
    control_groups, control_windows, other_groups, other_windows = 0, 0, 0, 0
    step = 0.27
    for j in range(rows):
        for i in range(columns):
            x0, y0 = left + i * width, bottom + j * height
            total = free = 0
            y = y0 + step / 2
            while y < y0 + height:
                x = x0 + step / 2
                while x < x0 + width:
                    total += 1
                    if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blocks):
                        free += 1
                    x += step
                y += step
            if free / total < SPARE_MIN_FREE:
                continue
            n = count.get((i, j), 0)
            if n == 0:
                empty.append(f"{i},{j}")
            if named.get((i, j), 0) and control.get((i, j), 0) / named[(i, j)] > mean_share:
                control_groups += n
                control_windows += 1
            else:
                other_groups += n
                other_windows += 1
    check(not empty, f"every window of the {columns} x {rows} grid with cell area holds a spare group"
          + (f" (empty: {' '.join(empty)})" if empty else ""))
    control_density = control_groups / control_windows if control_windows else 0.0
    other_density = other_groups / other_windows if other_windows else 0.0
    check(control_windows > 0 and other_windows > 0 and control_density >= SPARE_DENSER * other_density,
          f"spare groups denser near the control units: {control_groups} in {control_windows} windows "
          f"against {other_groups} in {other_windows} (at least {SPARE_DENSER} times)")


def edge_of(x, y, width, height, margin):
    if x <= margin:
        return "west"
    if x >= width - margin:
        return "east"
    if y <= margin:
        return "south"
    if y >= height - margin:
        return "north"
    return None


def check_pin_order(design, table, frame, check):
    """Every signal pin on the edge it had in the table, in the same order along it."""
    if not frame:
        sys.exit("check_floorplan: FAIL: --pin-order needs --pin-frame")
    die = make_variables(frame).get("DIE_AREA", "").split()
    if len(die) != 4:
        sys.exit(f"check_floorplan: FAIL: {frame} has no DIE_AREA")
    old_width, old_height = float(die[2]), float(die[3])
    pattern = re.compile(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\}")
    reference = {}
    for line in open(table):
        if not line.startswith("place_pin"):
            continue
        match = pattern.match(line)
        if not match:
            sys.exit(f"check_floorplan: FAIL: cannot read '{line.strip()}' in {table}")
        x, y = float(match.group(3)), float(match.group(4))
        edge = edge_of(x, y, old_width, old_height, 0.5)
        reference.setdefault(edge, []).append((x if edge in ("south", "north") else y, match.group(1), match.group(2)))
    if not reference:
        sys.exit(f"check_floorplan: FAIL: no pins in {table}")
    unit = design.units
    width, height = design.die[2] / unit, design.die[3] / unit
    current = {}
    for name, (layer, place, use) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if place is None:
            check(False, f"pin {name} is placed")
            continue
        x, y = place[0] / unit, place[1] / unit
        edge = edge_of(x, y, width, height, 0.5)
        current.setdefault(edge, []).append((x if edge in ("south", "north") else y, name, layer))
    for edge in sorted(set(reference) | set(current), key=str):
        old = [(n, l) for _, n, l in sorted(reference.get(edge, []))]
        new = [(n, l) for _, n, l in sorted(current.get(edge, []))]
        first = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), None)
        if first is None and len(old) != len(new):
            first = min(len(old), len(new))
        detail = "" if first is None else (
            f" (first difference at {first}: {old[first] if first < len(old) else '-'} "
            f"against {new[first] if first < len(new) else '-'})")
        check(first is None, f"{edge} edge: {len(new)} pins in the table's order and layers{detail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--start-band", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="starting utilization band in percent, in place of 54% +- 0.5%")
    parser.add_argument("--placed-band", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="placed utilization band in percent, in place of 54 to 75%")
    parser.add_argument("--pin-order", metavar="TABLE",
                        help="pin table of an earlier release whose edge and order the pins must keep")
    parser.add_argument("--pin-frame", metavar="OUTLINE", help="the outline that the pin table was made in")
    parser.add_argument("--spare-grid", nargs=2, type=int, metavar=("COLUMNS", "ROWS"), default=SPARE_GRID,
                        help="windows of the spare grid, in place of 8 x 5")
    args = parser.parse_args()

    for path in (args.def_file, args.config, args.outline) + tuple(p for p in (args.pin_order, args.pin_frame) if p):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: FAIL: missing input {path}")

    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    design = read_def(args.def_file)
    if design.die is None or not design.components or not design.nets:
        sys.exit("check_floorplan: FAIL: the DEF has no die, components or nets")
    settings = make_variables(args.config)
    outline = make_variables(args.outline)
    unit = design.units
    lef_dir = os.path.join(args.platform, "lef")
    sizes = lef_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                       if name.startswith(("asap7sc7p5t_28_", "fake"))])

    # Outline
    core = [float(v) for v in outline["CORE_AREA"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    check(abs(core_width / core_height - ASPECT) < 0.02,
          f"core {core_width:.2f} x {core_height:.2f} um is {ASPECT}:1, long axis west to east")
    die = [v / unit for v in design.die]
    check(abs(die[2] - float(outline["DIE_AREA"].split()[2])) < 0.01,
          "die of the DEF is the frozen outline")
    header = open(args.outline).readline()
    match = re.search(r"cells ([\d.]+) um2, macros ([\d.]+) um2", header)
    check(match is not None, "outline records the synthesized area")
    if match:
        start = (float(match.group(1)) + float(match.group(2))) / (core_width * core_height)
        if args.start_band:
            check(args.start_band[0] / 100 <= start <= args.start_band[1] / 100,
                  f"starting utilization {start * 100:.1f}% (cells and macros over the core, "
                  f"band {args.start_band[0]:.1f} to {args.start_band[1]:.1f}%)")
        else:
            check(abs(start - UTILIZATION) < 0.005,
                  f"starting utilization {start * 100:.1f}% (cells and macros over the core)")

    # Placed utilization, without taps and fill
    cell_area = 0.0
    macro_area = 0.0
    unplaced = []
    for name, (master, place) in design.components.items():
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        if place is None:
            unplaced.append(name)
        if master.startswith("fake"):
            macro_area += width * height
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += width * height
    check(not unplaced, f"every instance placed ({len(unplaced)} not)")
    placed = (cell_area + macro_area) / (core_width * core_height)
    placed_low, placed_high = (b / 100 for b in args.placed_band) if args.placed_band else (UTILIZATION, 0.75)
    check(placed_low <= placed <= placed_high, f"placed utilization {placed * 100:.1f}% "
          f"(band {placed_low * 100:.1f} to {placed_high * 100:.1f}%)")

    # Macros
    macros = {name: (master, place) for name, (master, place) in design.components.items()
              if master.startswith("fake")}
    cache = {name: value for name, value in macros.items() if value[0] == "fakeregfile_128x64"}
    node = {name: value for name, value in macros.items() if value[0] == "fakeram7_128x64"}
    check(len(cache) == 8 and len(node) == 2, f"{len(cache)} cache and {len(node)} node macros")
    left, bottom, right, top = core[0], core[1], core[2], core[3]
    boxes = {}
    for name, (master, place) in macros.items():
        if place is None:
            continue
        width, height = sizes[master]
        x, y = place[0] / unit, place[1] / unit
        boxes[name] = (x, y, x + width, y + height)
        check(place[3] == "FIXED", f"{name} is fixed")
    third = core_width / 3.0
    for name, (master, place) in cache.items():
        bank = re.search(r"u_bank_([yc])([01])([01])", name)
        if not bank or name not in boxes:
            check(False, f"{name} has a bank name and a place")
            continue
        kind, row = bank.group(1), bank.group(2)
        x0, y0, x1, y1 = boxes[name]
        check(left + third - 0.01 <= x0 and x1 <= left + 2 * third + 0.01, f"{name} in the middle third")
        if row == "0":
            check(top - y1 <= FLUSH_UM and y1 <= top, f"{name} flush with the north edge")
        else:
            check(y0 - bottom <= FLUSH_UM and y0 >= bottom, f"{name} flush with the south edge")
        expected = "FN" if kind == "y" else "N"
        check(place[2] == expected, f"{name} is {place[2]}, pins {'east' if kind == 'y' else 'west'}")
        partner = name.replace(f"u_bank_{kind}", f"u_bank_{'c' if kind == 'y' else 'y'}")
        if kind == "y" and partner in boxes:
            gap = boxes[partner][0] - x1
            check(abs(gap - CHANNEL_UM) < 0.06, f"{name} faces its chroma macro across {gap:.2f} um")
    for name, (master, place) in node.items():
        if name not in boxes:
            continue
        x0, y0, x1, y1 = boxes[name]
        check(x1 <= left + third + 0.01, f"{name} in the west third")
        check(top - y1 <= FLUSH_UM and y1 <= top, f"{name} flush with the north edge")
        check(place[2] == "FN", f"{name} is {place[2]}, pins east")

    # Keep-outs: no standard cell inside a macro's halo
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    check(halo >= 1.0, f"macro halo {halo} um")
    intruders = 0
    for name, (master, place) in design.components.items():
        if place is None or master.startswith("fake") or master not in sizes:
            continue
        width, height = sizes[master]
        x0, y0 = place[0] / unit, place[1] / unit
        for box in boxes.values():
            if (x0 < box[2] + halo - 0.001 and x0 + width > box[0] - halo + 0.001
                    and y0 < box[3] + halo - 0.001 and y0 + height > box[1] - halo + 0.001):
                intruders += 1
                break
    check(intruders == 0, f"no cell inside a macro halo ({intruders} found)")
    check(hook_sources(settings.get("PRE_GLOBAL_PLACE_TCL", ""), args.config, "pin_room.tcl"),
          "global placement keeps room at the macro pins")
    for name, box in sorted(boxes.items()):
        orient = macros[name][1][2]
        if orient == "FN":
            strip = (box[2] + halo, box[1], box[2] + PIN_STRIP_UM, box[3])
        else:
            strip = (box[0] - PIN_STRIP_UM, box[1], box[0] - halo, box[3])
        used = 0.0
        for other, (master, place) in design.components.items():
            if place is None or master.startswith(("fake", "TAPCELL")) or master not in sizes:
                continue
            x0, y0 = place[0] / unit, place[1] / unit
            if strip[0] <= x0 < strip[2] and strip[1] <= y0 < strip[3]:
                used += sizes[master][0] * sizes[master][1]
        density = used / ((strip[2] - strip[0]) * (strip[3] - strip[1]))
        check(density <= PIN_DENSITY, f"{name} pin side {density * 100:.0f}% full")

    # Pin sides
    width_dbu, height_dbu = design.die[2], design.die[3]
    for name, (layer, place, use) in design.pins.items():
        if use in ("POWER", "GROUND"):
            check(layer == "M9", f"supply pin {name} on M9")
            continue
        base = name.split("[")[0]
        side = None
        edge = unit // 2
        if place is not None:
            if place[0] <= edge:
                side = "west"
            elif place[0] >= width_dbu - edge:
                side = "east"
            elif place[1] <= edge:
                side = "south"
            elif place[1] >= height_dbu - edge:
                side = "north"
        wanted = [s for s, prefixes in SIDES.items()
                  if any(base == p or (p.endswith("_") and base.startswith(p)) for p in prefixes)]
        if side not in wanted:
            check(False, f"pin {name} on the {side} edge, expected {wanted}")
        if layer in ("M8", "M9"):
            check(False, f"signal pin {name} on {layer}")
    if args.pin_order:
        check_pin_order(design, args.pin_order, args.pin_frame, check)
    if "clk" in design.pins and design.pins["clk"][1]:
        center = design.pins["clk"][1][0] / unit
        check(abs(center - die[2] / 2) < 1.0, f"clk at {center:.2f} um, the south edge's center")
    print(f"ok    pin sides of {sum(1 for p in design.pins.values() if p[2] == 'SIGNAL')} signal pins checked"
          if not any("pin " in f for f in failures) else "FAIL  pin sides")

    # Routing layers
    check(settings.get("MAX_ROUTING_LAYER") == "M7", "signals route on M7 at most")
    for net, layers in design.special_layers.items():
        if net not in ("VDD", "VSS"):
            check(not layers & {"M8", "M9"}, f"special net {net} stays off M8 and M9")
    for net in ("VDD", "VSS"):
        layers = design.special_layers.get(net, set())
        check({"M1", "M2", "M5", "M6", "M8", "M9"} <= layers,
              f"{net} grid on {' '.join(sorted(layers))}")

    # Scan chains
    loads = {}
    drivers = {}
    port_nets = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_nets.setdefault(pin, []).append(net)
            elif pin in ("QN", "Y", "GCLK", "H", "L", "Q") or pin.startswith(("rd_out", "rdata_out")):
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    pin_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_of[(inst, pin)] = net

    def clock_root(inst):
        net = pin_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for i, pin in design.nets[net] if i == "PIN"]
            if ports:
                return ports[0]
            if net not in drivers:
                return None
            driver, _pin = drivers[net]
            master = design.components[driver][0]
            net = pin_of.get((driver, "CLK")) if master.startswith("ICG") else pin_of.get((driver, "A"))
        return None

    # Walk back from a pin through any buffers and inverters that repair put
    # into a chain's wires, to the flop or port that drives it.
    def source_of(net):
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for inst, pin in design.nets[net] if inst == "PIN"]
            if ports and net not in drivers:
                return ("PIN", ports[0])
            if net not in drivers:
                return None
            inst, pin = drivers[net]
            master = design.components[inst][0]
            if master.startswith(("BUF", "INV", "HB")):
                net = pin_of.get((inst, "A"))
                continue
            return (inst, pin)
        return None

    scan_flops = {name for name, (master, _) in design.components.items()
                  if master.startswith("SDFH") and not name.startswith("spare_")}
    plain = [name for name, (master, _) in design.components.items()
             if master.startswith("DFF") and not master.startswith("DFFASRHQN")]
    check(not plain, f"no plain flop left ({len(plain)} found)")
    successor = {}
    for flop in scan_flops:
        source = source_of(pin_of.get((flop, "SI")))
        key = source[1] if source and source[0] == "PIN" else (source[0] if source else None)
        if key in successor:
            check(False, f"{key} feeds two scan inputs")
        successor[key] = flop
    seen = set()
    for index in range(CORE_CHAINS + 1):
        wanted_clock = "clk" if index < CORE_CHAINS else "pclk"
        end_net = port_nets.get(f"scan_out[{index}]", [None])[0]
        end_source = source_of(end_net)
        chain = []
        flop = successor.get(f"scan_in[{index}]")
        while flop is not None and flop not in seen:
            seen.add(flop)
            chain.append(flop)
            flop = successor.get(flop)
        clocks = {clock_root(flop) for flop in chain}
        check(bool(chain) and end_source is not None and end_source[0] == chain[-1] and end_source[1] == "QN",
              f"chain {index}: scan_in[{index}] through {len(chain)} flops to scan_out[{index}]")
        check(clocks == {wanted_clock}, f"chain {index} on {wanted_clock} alone ({sorted(map(str, clocks))})")
        if chain:
            check(not re.search(r"(^|\.)meta(\$|\\?\[|$)", chain[-1]),
                  f"chain {index} ends on {chain[-1]}, no synchronizer first stage")
    check(seen == scan_flops, f"every scan flop in a chain ({len(seen)} of {len(scan_flops)})")

    check_spares(design, sizes, boxes, halo, core, check, pin_of, clock_root, tuple(args.spare_grid))

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()
