#!/usr/bin/env python3
# Placement picture by unit

import argparse
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# Units by instance name, in legend order
LANE_COLOURS = [0x4E79A7, 0xF28E2B, 0x59A14F, 0xE15759, 0x76B7B2, 0xEDC948, 0xB07AA1, 0xFF9DA7]
UNITS = [(f"lane {lane}", rf"g_lane\[{lane}\]\.", colour) for lane, colour in enumerate(LANE_COLOURS)]
UNITS += [
    ("snapshot", r"u_snapshot\.", 0x8C564B),
    ("statistics link", r"u_link\.", 0x1F3A93),
    ("sign correlator", r"u_sign_corr\.", 0x6B8E23),
    ("solver", r"u_solver\.", 0x8B1E3F),
    ("register file", r"u_regs\.", 0x7B2CBF),
    ("epoch control", r"u_epoch\.", 0x00897B),
]
OTHER = ("clock tree and top level", 0xC4C4C4)
CLOCK_TREE = r"clkbuf_|s_axi_aclk_pad"
CELL_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")

# Port groups by port name, the last one taking the rest
PORT_GROUPS = [
    ("samples", r"adc_", 0xD62728),
    ("corrected samples", r"cor_", 0x1F77B4),
    ("register bus", r"s_axi_|irq$", 0x9467BD),
    ("link", r"lnk_", 0x2CA02C),
    ("clocks, resets, straps, scan", r"", 0x7F7F7F),
]
EDGES = ["north", "south", "west", "east"]

# Groups of an ECO's cells, drawn over the released cells in grey, the last group taking the rest
ECO_GROUPS = [
    ("flag repeaters", r"eco_flag_", 0xE15759),
    ("lane flags", r"eco_l\d_|g_lane", 0x4E79A7),
    ("clock, reset, scan", r"eco_(leaf|reset|enable|room|scan)_", 0x59A14F),
    ("register file", r"", 0x7B2CBF),
]
RELEASED = ("released cells", 0xD9D9D9)
ECO_MARK = 8.0

# Kinds of an ECO's nets, whose routed wires are drawn over the placement in this order
WIRE_KINDS = [
    ("freed", "released nets rerouted", 0xB8D8E8),
    ("lost_pin", "nets that lost a pin", 0xF28E2B),
    ("gained_pin", "nets that gained a pin", 0x2166AC),
    ("added", "new nets", 0xD62728),
]
USED_SPARE = ("used spares", 0xFF00CC)
FREE_SPARE = ("free spares", 0x303030)
PALE = 0.6

# Spare cell groups, drawn as one mark a group over the units
SPARE = re.compile(r"^spare_(.+)_(sdfrbpq_1|sdfbbp_1|mux2_1|nand2_1|nor2_1|inv_2|a21oi_1|o21ai_1|xor2_1|buf_4|"
                   r"dlygate4sd3_1|antennanp|tielo|tiehi)_\d+$")
SPARE_MARK = 30.0
SPARE_COLOUR = 0x000000

# Sizes in micrometres
TEXT = 36.0
PIN_TICK = 24.0
LEGEND_ROW = 70.0
LEGEND_COLUMNS = 5
UM = 1000


def log(message):
    print(f"picture: {message}", flush=True)


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return masters


def statements(lines, end):
    text = []
    for line in lines:
        if line.startswith(end):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_nets(lines, wanted, routes):
    # Keep only the connections ahead of the first option, since routing points are bracketed too
    # The whole statement of a wanted net is kept, for its routing.
    connection = re.compile(r"\( (\S+) (\S+) \)")
    nets = []
    head = None
    statement = None
    for line in lines:
        if line.startswith("END NETS"):
            return nets
        stripped = line.strip()
        if stripped.startswith("- "):
            head = []
            name = stripped.split()[1].replace("\\", "")
            statement = [] if name in wanted else None
        if statement is not None:
            statement.append(stripped)
            if stripped.endswith(";"):
                routes[name] = wire_shapes(" ".join(statement))
                statement = None
        if head is None:
            continue
        before, plus, _ = stripped.partition("+")
        head.append(before)
        if plus or stripped.endswith(";"):
            members = [name.replace("\\", "") for name, _ in connection.findall(" ".join(head)) if name != "PIN"]
            nets.append((members, "USE CLOCK" in stripped))
            head = None
    sys.exit("picture: the DEF ends inside its NETS section")


def wire_shapes(statement):
    """Return the lines and via points of a net's regular routing, in database units."""
    lines, vias = [], []
    for option in statement.rstrip(";").split(" + ")[1:]:
        words = option.split()
        if not words or words[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            continue
        for segment in re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b", option)[1:]:
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment.split("RECT")[0]):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            lines.extend(zip(points, points[1:]))
            if points and re.search(r"\)\s+(?!RECT|MASK)[A-Za-z]\w*\s*$", segment):
                vias.append(points[-1])
    return lines, vias


def read_def(path, wanted=()):
    design = {"components": [], "pins": [], "nets": None, "routes": {}}
    placed = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(word) for word in words if word.lstrip("-").isdigit()]
            elif words[0] == "COMPONENTS":
                for statement in statements(lines, "END COMPONENTS"):
                    found = placed.search(statement)
                    if found:
                        name, master = statement.split()[1:3]
                        x, y, orient = found.groups()
                        design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif words[0] == "PINS":
                for statement in statements(lines, "END PINS"):
                    found = placed.search(statement)
                    if found and "+ SPECIAL" not in statement:
                        design["pins"].append((statement.split()[1], int(found.group(1)), int(found.group(2))))
            elif words[0] == "NETS":
                design["nets"] = read_nets(lines, set(wanted), design["routes"])
    for key in ("units", "die", "nets"):
        if design.get(key) is None:
            sys.exit(f"picture: {path} has no {key.upper()}")
    return design


def assign_units(cells, nets):
    index = {name: position for position, name in enumerate(cells)}
    unit = [None] * len(cells)
    clock_tree = [False] * len(cells)
    for position, name in enumerate(cells):
        number = next((n for n, (_, pattern, _) in enumerate(UNITS) if re.match(pattern, name)), None)
        unit[position] = number
        clock_tree[position] = number is None and re.match(CLOCK_TREE, name) is not None

    # List the signal nets of each cell
    touching = [[] for _ in cells]
    signal_nets = []
    for members, clock in nets:
        if clock:
            continue
        positions = [index[member] for member in members if member in index]
        for position in positions:
            touching[position].append(len(signal_nets))
        signal_nets.append(positions)

    # Spread the named cells' units over the nets, one cell deeper each round
    # An unnamed cell takes the unit that most of its nearest named neighbours share. The clock
    # tree takes none, so that it carries no unit from one register to the next.
    frontier = [position for position, number in enumerate(unit) if number is not None]
    rounds = 0
    while frontier:
        votes = {}
        for position in frontier:
            for net in touching[position]:
                for member in signal_nets[net]:
                    if unit[member] is None and not clock_tree[member]:
                        votes.setdefault(member, Counter())[unit[position]] += 1
        for member, count in votes.items():
            unit[member] = count.most_common(1)[0][0]
        frontier = list(votes)
        rounds += 1
    log(f"units spread over the nets in {rounds} rounds")
    return [len(UNITS) if number is None else number for number in unit]


def cell_box(component, masters, scale):
    _, master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = round(x * scale), round(y * scale)
    return db.Box(x, y, x + round(width * UM), y + round(height * UM))


def text(string, height, upright=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, 1.0 / UM, height / generator.dheight())
    if upright:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    return region.moved(-box.left, -box.bottom)


def place(region, x, y, anchor):
    # Move a region so that its bounding box's anchor point, such as "centre" or "right", lies at x, y
    box = region.bbox()
    dx = {"left": 0, "centre": box.width() // 2, "right": box.width()}[anchor]
    return region.moved(round(x) - dx, round(y) - box.height() // 2)


def pale(colour):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * PALE) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="placement picture by unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--highlight", help="list of an ECO's cells, one name first on each line")
    parser.add_argument("--used", help="list of the spares that an ECO used, one name first on each line")
    parser.add_argument("--wires", help="list of nets whose routed wires are drawn, name and kind on each line")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    args = parser.parse_args()
    eco = bool(args.used or args.wires)

    # Read the nets to draw and their kinds
    kinds = {}
    if args.wires:
        for line in open(args.wires):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[1] not in [kind for kind, _, _ in WIRE_KINDS]:
                sys.exit(f"picture: cannot read '{line.strip()}' in {args.wires}")
            kinds[words[0].replace("\\", "")] = words[1]
        log(f"{len(kinds)} nets to draw from {args.wires}")

    # Read the masters and the layout
    masters = read_lef(args.lef)
    log(f"read {len(masters)} masters from {len(args.lef)} LEF files")
    design = read_def(args.def_file, kinds)
    scale = UM / design["units"]
    die = [round(number * scale) for number in design["die"]]
    log(f"read {len(design['components'])} components, {len(design['pins'])} pins and "
        f"{len(design['nets'])} nets from {args.def_file}")
    missing = sorted(set(kinds) - set(design["routes"]))
    if missing:
        sys.exit(f"picture: {len(missing)} listed nets are not in the DEF, such as {', '.join(missing[:3])}")

    # Draw the whole die or a window of it, with sizes in proportion
    area = db.Box(*die)
    if args.window:
        area = db.Box(*[round(number * UM) for number in args.window]) & db.Box(*die)
        if area.empty() or area.width() == 0 or area.height() == 0:
            sys.exit(f"picture: the window {args.window} misses the die")
    size = area.width() / (die[2] - die[0])
    missing = sorted({component[1] for component in design["components"]} - set(masters))
    if missing:
        sys.exit(f"picture: no LEF gives the masters {', '.join(missing[:5])}")

    # Find the standard cells and the macros, leaving out fill and antenna diodes
    cells = [c for c in design["components"] if masters[c[1]]["class"] in CELL_CLASSES]

    # Take the spare cells out of the units and find each group's centre
    spare_groups = {}
    for cell in cells:
        match = SPARE.match(cell[0])
        if match:
            spare_groups.setdefault(match.group(1), []).append(cell)
    cells = [cell for cell in cells if not SPARE.match(cell[0])]
    log(f"{sum(len(group) for group in spare_groups.values())} spare cells in {len(spare_groups)} groups")
    macros = [c for c in design["components"] if masters[c[1]]["class"].startswith("BLOCK")]
    log(f"{len(cells)} standard cells and {len(macros)} macros")
    if not cells or not macros:
        sys.exit("picture: the layout has no standard cells or no macros")

    # Find the spares that an ECO used
    used = set()
    if args.used:
        used = {line.split()[0].replace("\\", "") for line in open(args.used) if line.strip()}
        spare_names = {cell[0] for group in spare_groups.values() for cell in group}
        log(f"{len(used & spare_names)} of the {len(used)} used spares found")
        if not used <= spare_names:
            sys.exit(f"picture: {', '.join(sorted(used - spare_names)[:3])} are no spare cells of the layout")

    # Give every standard cell a unit, or with a list of an ECO's cells a group of the ECO
    # The ECO's cells are drawn as marks of ECO_MARK um, since most are a few um wide.
    if args.highlight:
        names = {line.split()[0].replace("\\", "") for line in open(args.highlight) if line.strip()}
        groups = ECO_GROUPS
        other = RELEASED
        unit = []
        for cell in cells:
            if cell[0].replace("\\", "") in names:
                unit.append(next(n for n, (_, pattern, _) in enumerate(groups) if re.match(pattern, cell[0])))
            else:
                unit.append(len(groups))
        found = sum(1 for number in unit if number < len(groups))
        log(f"{found} of the {len(names)} listed cells found")
        if found != len(names):
            sys.exit("picture: some listed cells are not in the layout")
    else:
        groups = [(label, pattern, colour) for label, pattern, colour in UNITS]
        other = OTHER
        unit = assign_units([cell[0] for cell in cells], design["nets"])
    counts = Counter(unit)
    for number, (label, _, _) in enumerate(groups):
        log(f"{label}: {counts[number]} cells")
        if counts[number] == 0:
            sys.exit(f"picture: no cell of {label} found")
    log(f"{other[0]}: {counts[len(groups)]} cells")

    layout = db.Layout()
    layout.dbu = 1.0 / UM
    top = layout.create_cell("picture")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    label_layer = layout.layer(3, 0)
    unit_layers = [layout.layer(10 + number, 0) for number in range(len(groups) + 1)]
    group_layers = [layout.layer(40 + number, 0) for number in range(len(PORT_GROUPS))]

    # Draw the die and the cells of each unit, in a window only what lies in it
    def insert(layer, box):
        box = box & area if args.window else box
        if not box.empty():
            top.shapes(layer).insert(box)
        return not box.empty()

    insert(die_layer, db.Box(*die))
    mark = round(ECO_MARK * size * UM / 2)
    shown = set()
    for cell, number in sorted(zip(cells, unit), key=lambda item: -item[1]):
        box = cell_box(cell, masters, scale)
        if args.highlight and number < len(groups):
            box = db.Box(box.center().x - mark, box.center().y - mark, box.center().x + mark, box.center().y + mark)
        if insert(unit_layers[number], box):
            shown.add(number)

    # Mark each spare group at the centre of its cells, except in a window, which shows the cells
    spare_layer = layout.layer(60, 0)
    mark = round(SPARE_MARK * size * UM / 2)
    centres = {}
    for name, group in spare_groups.items():
        boxes = [cell_box(cell, masters, scale) for cell in group]
        centres[name] = (sum(box.center().x for box in boxes) // len(boxes),
                         sum(box.center().y for box in boxes) // len(boxes))
        if not args.window:
            x, y = centres[name]
            top.shapes(spare_layer).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

    # Draw the spare cells, over the whole die each used one as an ECO mark
    free_layer = layout.layer(61, 0)
    used_layer = layout.layer(62, 0)
    mark = round(ECO_MARK * UM / 2)
    for group in spare_groups.values() if eco else ():
        for cell in group:
            box = cell_box(cell, masters, scale)
            if cell[0] in used and not args.window:
                box = db.Box(box.center().x - mark, box.center().y - mark, box.center().x + mark,
                             box.center().y + mark)
            insert(used_layer if cell[0] in used else free_layer, box)

    # Name the groups that hold used spares above their cells, in a window only
    name_layer = layout.layer(63, 0)
    for name in sorted({match.group(1) for match in map(SPARE.match, used)}) if args.window else ():
        boxes = [cell_box(cell, masters, scale) for cell in spare_groups[name]]
        label = text(name, TEXT * size)
        label = place(label, centres[name][0], max(box.top for box in boxes) + label.bbox().height(), "centre")
        if area.contains(label.bbox().center()):
            top.shapes(name_layer).insert(label)

    # Outline the macros and name them by instance
    for macro in macros:
        box = cell_box(macro, masters, scale)
        insert(macro_layer, box)
        box = box & area
        if box.empty():
            continue
        name = next((part for part in macro[0].split(".") if "ram" in part), macro[0])
        label = text(name, TEXT * size * 0.8, upright=box.height() > box.width())
        top.shapes(label_layer).insert(place(label, box.center().x, box.center().y, "centre"))

    # Draw the routed wires of the listed nets as lines, with a square at each via
    # The lines are about two pixels wide whatever the zoom, since real wires would vanish.
    wire_layers = [layout.layer(70 + number, 0) for number in range(len(WIRE_KINDS))]
    half = max(1, round(area.width() / args.width))
    drawn = Counter()
    for name, kind in kinds.items():
        layer = wire_layers[[entry[0] for entry in WIRE_KINDS].index(kind)]
        lines, vias = design["routes"][name]
        for (x0, y0), (x1, y1) in lines:
            x0, y0, x1, y1 = (round(value * scale) for value in (x0, y0, x1, y1))
            insert(layer, db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        for x, y in vias:
            x, y = round(x * scale), round(y * scale)
            insert(layer, db.Box(x - 2 * half, y - 2 * half, x + 2 * half, y + 2 * half))
        if lines or vias:
            drawn[kind] += 1
    for kind, label, _ in WIRE_KINDS if kinds else ():
        listed = sum(1 for value in kinds.values() if value == kind)
        log(f"{label}: {drawn[kind]} of {listed} nets have wires")

    # Mark every pin on its edge, in the colour of its group
    edges = [{} for _ in PORT_GROUPS]
    tick = round(PIN_TICK * UM)
    half = round(1.5 * UM)
    for name, x, y in design["pins"]:
        x, y = round(x * scale), round(y * scale)
        number = next(n for n, (_, pattern, _) in enumerate(PORT_GROUPS) if re.match(pattern, name))
        edge = edge_of(x, y, die)
        edges[number].setdefault(edge, []).append((x, y))
        mark = {
            "west": db.Box(die[0] - tick, y - half, die[0], y + half),
            "east": db.Box(die[2], y - half, die[2] + tick, y + half),
            "south": db.Box(x - half, die[1] - tick, x + half, die[1]),
            "north": db.Box(x - half, die[3], x + half, die[3] + tick),
        }[edge]
        if not args.window:
            top.shapes(group_layers[number]).insert(mark)
    for number, (label, _, _) in enumerate(PORT_GROUPS):
        found = ", ".join(f"{len(edges[number][edge])} {edge}" for edge in EDGES if edge in edges[number])
        log(f"{label} pins: {found or 'none'}")
        if not found:
            sys.exit(f"picture: no pin of the group {label} found")

    # Name each group beside the edge that holds most of its pins, except the last group
    gap = round((PIN_TICK + 10) * UM)
    lift = round(TEXT * UM / 2)
    for number, (label, _, _) in enumerate(PORT_GROUPS[:-1] if not args.window else ()):
        edge, points = max(edges[number].items(), key=lambda item: len(item[1]))
        x = sorted(point[0] for point in points)[len(points) // 2]
        y = sorted(point[1] for point in points)[len(points) // 2]
        region = text(label, TEXT, upright=edge in ("west", "east"))
        region = {
            "north": lambda: place(region, x, die[3] + gap + lift, "centre"),
            "south": lambda: place(region, x, die[1] - gap - lift, "centre"),
            "west": lambda: place(region, die[0] - gap, y, "right"),
            "east": lambda: place(region, die[2] + gap, y, "left"),
        }[edge]()
        top.shapes(group_layers[number]).insert(region)

    # Add a legend of the units, then of the port groups with their edges
    column = area.width() // LEGEND_COLUMNS
    row = round(LEGEND_ROW * size * UM)
    swatch = round(TEXT * size * UM)
    first_row = area.bottom - round(gap * size) - 2 * swatch - row
    labels = [label for label, _, _ in groups] + [other[0]]
    legend_layers = list(unit_layers)
    if args.window:
        labels = [label for number, label in enumerate(labels) if number in shown]
        legend_layers = [layer for number, layer in enumerate(legend_layers) if number in shown]
    if spare_groups and not args.window:
        labels.append(f"spare groups ({len(spare_groups)})")
        legend_layers.append(spare_layer)
    if eco:
        labels += [FREE_SPARE[0], f"{USED_SPARE[0]} ({len(used)})"]
        legend_layers += [free_layer, used_layer]
    for (kind, label, _), layer in zip(WIRE_KINDS, wire_layers):
        if kind in kinds.values():
            labels.append(f"{label} ({sum(1 for value in kinds.values() if value == kind)})")
            legend_layers.append(layer)
    legend = db.Box()
    for number, (label, layer) in enumerate(zip(labels, legend_layers)):
        x = area.left + (number % LEGEND_COLUMNS) * column
        y = first_row - (number // LEGEND_COLUMNS) * row
        top.shapes(layer).insert(db.Box(x, y, x + swatch * 3 // 2, y + swatch))
        name = place(text(label, TEXT * size), x + 2 * swatch, y + swatch // 2, "left")
        top.shapes(label_layer).insert(name)
        legend += db.Box(x, y, x + swatch * 3 // 2, y + swatch) + name.bbox()
    y = first_row - ((len(labels) + LEGEND_COLUMNS - 1) // LEGEND_COLUMNS + 0.3) * row
    for number, ((label, _, _), layer) in enumerate(zip(PORT_GROUPS if not args.window else (), group_layers)):
        x = die[0] + number * column
        y = round(y)
        sides = ", ".join(edge for edge in EDGES if edge in edges[number])
        top.shapes(layer).insert(db.Box(x, y + swatch * 3 // 10, x + swatch * 3 // 2, y + swatch * 7 // 10))
        top.shapes(label_layer).insert(place(text(f"{label}: {sides}", TEXT * 0.85), x + 2 * swatch, y + swatch // 2, "left"))

    # Colour the layers, solid and without wires or straps
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(die_layer, 0xFFFFFF, 0x606060, 1), (macro_layer, None, 0x000000, 2), (label_layer, 0x000000, 0x000000, 0)]
    # With an ECO's wires or spares the units are paled, so that these stand out.
    tint = pale if eco else (lambda colour: colour)
    styles += [(unit_layers[-1], tint(other[1]), tint(other[1]), 0)]
    styles += [(layer, tint(colour), tint(colour), 0) for layer, (_, _, colour) in zip(unit_layers, groups)]
    styles += [(layer, colour, colour, 0) for layer, (_, _, colour) in zip(group_layers, PORT_GROUPS)]
    styles += [(spare_layer, SPARE_COLOUR, 0xFFFFFF, 1)]
    styles += [(free_layer, FREE_SPARE[1], FREE_SPARE[1], 0)]
    styles += [(layer, colour, colour, 0) for layer, (_, _, colour) in zip(wire_layers, WIRE_KINDS)]
    styles += [(used_layer, USED_SPARE[1], 0x000000, 1), (name_layer, 0x000000, 0x000000, 0)]
    for layer, fill, frame, width in styles:
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.frame_color = frame
        properties.width = width
        if fill is None:
            properties.dither_pattern = 1
        else:
            properties.fill_color = fill
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    # Save the image, the height following the drawing
    view.max_hier()
    box = (area + legend).to_dtype(layout.dbu).enlarged(4, 4) if args.window else top.dbbox().enlarged(40, 40)
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, box, False)
    log(f"wrote {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
