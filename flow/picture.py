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

# Spare cell groups, drawn as one mark a group over the units
SPARE = re.compile(r"^spare_(.+)_(sdfrbpq_1|mux2_1|nand2_1|nor2_1|inv_2|a21oi_1|o21ai_1|xor2_1|buf_4|tielo|tiehi)_\d+$")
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


def read_nets(lines):
    # Keep only the connections ahead of the first option, since routing points are bracketed too
    connection = re.compile(r"\( (\S+) (\S+) \)")
    nets = []
    head = None
    for line in lines:
        if line.startswith("END NETS"):
            return nets
        stripped = line.strip()
        if stripped.startswith("- "):
            head = []
        if head is None:
            continue
        before, plus, _ = stripped.partition("+")
        head.append(before)
        if plus or stripped.endswith(";"):
            members = [name.replace("\\", "") for name, _ in connection.findall(" ".join(head)) if name != "PIN"]
            nets.append((members, "USE CLOCK" in stripped))
            head = None
    sys.exit("picture: the DEF ends inside its NETS section")


def read_def(path):
    design = {"components": [], "pins": [], "nets": None}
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
                design["nets"] = read_nets(lines)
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
    args = parser.parse_args()

    # Read the masters and the layout
    masters = read_lef(args.lef)
    log(f"read {len(masters)} masters from {len(args.lef)} LEF files")
    design = read_def(args.def_file)
    scale = UM / design["units"]
    die = [round(number * scale) for number in design["die"]]
    log(f"read {len(design['components'])} components, {len(design['pins'])} pins and "
        f"{len(design['nets'])} nets from {args.def_file}")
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

    # Draw the die and the cells of each unit
    top.shapes(die_layer).insert(db.Box(*die))
    mark = round(ECO_MARK * UM / 2)
    for cell, number in sorted(zip(cells, unit), key=lambda item: -item[1]):
        box = cell_box(cell, masters, scale)
        if args.highlight and number < len(groups):
            box = db.Box(box.center().x - mark, box.center().y - mark, box.center().x + mark, box.center().y + mark)
        top.shapes(unit_layers[number]).insert(box)

    # Mark each spare group at the centre of its cells
    spare_layer = layout.layer(60, 0)
    mark = round(SPARE_MARK * UM / 2)
    for group in spare_groups.values():
        boxes = [cell_box(cell, masters, scale) for cell in group]
        x = sum(box.center().x for box in boxes) // len(boxes)
        y = sum(box.center().y for box in boxes) // len(boxes)
        top.shapes(spare_layer).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

    # Outline the macros and name them by instance
    for macro in macros:
        box = cell_box(macro, masters, scale)
        top.shapes(macro_layer).insert(box)
        name = next((part for part in macro[0].split(".") if "ram" in part), macro[0])
        label = text(name, TEXT * 0.8, upright=box.height() > box.width())
        top.shapes(label_layer).insert(place(label, box.center().x, box.center().y, "centre"))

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
        top.shapes(group_layers[number]).insert(mark)
    for number, (label, _, _) in enumerate(PORT_GROUPS):
        found = ", ".join(f"{len(edges[number][edge])} {edge}" for edge in EDGES if edge in edges[number])
        log(f"{label} pins: {found or 'none'}")
        if not found:
            sys.exit(f"picture: no pin of the group {label} found")

    # Name each group beside the edge that holds most of its pins, except the last group
    gap = round((PIN_TICK + 10) * UM)
    lift = round(TEXT * UM / 2)
    for number, (label, _, _) in enumerate(PORT_GROUPS[:-1]):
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
    column = (die[2] - die[0]) // LEGEND_COLUMNS
    row = round(LEGEND_ROW * UM)
    swatch = round(TEXT * UM)
    first_row = die[1] - gap - 2 * swatch - row
    labels = [label for label, _, _ in groups] + [other[0]]
    legend_layers = list(unit_layers)
    if spare_groups:
        labels.append(f"spare groups ({len(spare_groups)})")
        legend_layers.append(spare_layer)
    for number, (label, layer) in enumerate(zip(labels, legend_layers)):
        x = die[0] + (number % LEGEND_COLUMNS) * column
        y = first_row - (number // LEGEND_COLUMNS) * row
        top.shapes(layer).insert(db.Box(x, y, x + swatch * 3 // 2, y + swatch))
        top.shapes(label_layer).insert(place(text(label, TEXT), x + 2 * swatch, y + swatch // 2, "left"))
    y = first_row - ((len(labels) + LEGEND_COLUMNS - 1) // LEGEND_COLUMNS + 0.3) * row
    for number, ((label, _, _), layer) in enumerate(zip(PORT_GROUPS, group_layers)):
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
    styles += [(unit_layers[-1], other[1], other[1], 0)]
    styles += [(layer, colour, colour, 0) for layer, (_, _, colour) in zip(unit_layers, groups)]
    styles += [(layer, colour, colour, 0) for layer, (_, _, colour) in zip(group_layers, PORT_GROUPS)]
    styles += [(spare_layer, SPARE_COLOUR, 0xFFFFFF, 1)]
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
    box = top.dbbox().enlarged(40, 40)
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, box, False)
    log(f"wrote {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
