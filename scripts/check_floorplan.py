#!/usr/bin/env python3
# Floorplan and scan check of the placed design

import argparse
import os
import re
import statistics
import sys

import check_spares
from layout_files import InputError, config_value, read_header, read_lef, statements

# Targets of the plan
ASPECT = 5.0
ASPECT_TOLERANCE = 0.002
START_UTILIZATION = 0.62
# Placement adds port buffers and timing repair; more than a tenth over the start is a warning
# sign that the lanes will overfill after the clock tree. R22 and N1 are placed at 65.0% and 65.5%.
PLACED_UTILIZATION = 0.62 * 1.10

# Lane placement bounds
# Each is the worst lane of the placements of releases 2.0 and 2.1 (runs R22 and N1) with a margin
# of 10 points or 30%, and no looser than the specification's target (run F13). The two placements
# differ by at most 0.7 points and 15 um on any lane, and release 2.1's layout (run N3) lies within
# 0.2 points and 9 um of them.
# A block is the x range of the central share of all lanes' filter or statistics registers.
BLOCK_SHARE = 0.90
# The blocks are up to 1564.3 and 997.4 um wide before a lane counts as scattered.
BLOCK_WIDTH = {"filter": min(1564.3 * 1.3, 2033.0), "stats": min(997.4 * 1.3, 1296.0)}
# Lane 4 keeps 90.3% between the snapshot pairs in both placements.
LANE_SPAN_SHARE = 0.903 - 0.10
# Lane 0 keeps 67.4% of its filter registers in the block in N1.
FILTER_SHARE = max(0.674 - 0.10, 0.575)
# Lane 5 keeps 60.0% of its statistics registers in the block in R22.
STATS_SHARE = 0.600 - 0.10
# The farthest in_q register, of lane 3, is 1207 um from its pin, x plus y, in R22.
IN_Q_REACH = min(1207.0 * 1.3, 1569.0)
# The farthest cor_q register, of lane 3, is 2447 um from its pin in N1.
COR_Q_REACH = min(2447.0 * 1.3, 3180.0)
# The port strip ends 29.1 um past the halo in N1, and 60 um leaves room for repair.
PORT_REACH = 60.0
RELAY_DEPTH = 8

PIN_HALO = 40.0
CHANNEL = 80.0
CHAINS = 16
FANOUT = 8
TOP_LAYER = "TopMetal1"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

SNAP_SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
SOLVER_SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Orientation and pin edge of each SRAM, in DEF names
ROLES = {
    "stats_ram": ("FS", "north"),
    "state_ram": ("N", "south"),
    "coef_ram": ("N", "south"),
    "b0_lo": ("W", "east"),
    "b1_lo": ("E", "west"),
    "b0_hi": ("W", "east"),
    "b1_hi": ("E", "west"),
}

SIDES = [
    (r"adc_data\[\d+\]|adc_valid|clk", "south"),
    (r"cor_data\[\d+\]|cor_valid", "north"),
    (r"scan_out\[\d+\]", "east"),
    (r"lnk_.*|ref_pulse|strap_.*|s_axi_.*|irq|rst_n|scan_en|test_mode|scan_in\[\d+\]", "west"),
]

failures = []


def fail(text):
    failures.append(text)
    print("FAIL: " + text)


def note(text):
    print("check_floorplan: " + text)


def pin_edge(master_pins, size):
    # The long edge that holds the signal pins, in the macro's own frame
    ys = [(rect[1] + rect[3]) / 2 for rect in master_pins]
    xs = [(rect[0] + rect[2]) / 2 for rect in master_pins]
    width, height = size
    spread = {"south": max(ys), "north": height - min(ys), "west": max(xs), "east": width - min(xs)}
    return min(spread, key=spread.get)


TURN = {
    "N": {"south": "south", "north": "north", "west": "west", "east": "east"},
    "FS": {"south": "north", "north": "south", "west": "west", "east": "east"},
    "W": {"south": "east", "north": "west", "west": "south", "east": "north"},
    "E": {"south": "west", "north": "east", "west": "north", "east": "south"},
    "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
    "FN": {"south": "south", "north": "north", "west": "east", "east": "west"},
}


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
    parser.add_argument("--stage", choices=["placed", "final"], default="placed",
                        help="final: a routed DEF, whose cells the placed utilization bound does not cover")
    args = parser.parse_args()

    # Read the views and the design
    lefs = [os.path.join(args.platform, "lef", "sg13g2_stdcell.lef"),
            os.path.join(args.platform, "lef", SNAP_SRAM + ".lef"),
            os.path.join(args.platform, "lef", SOLVER_SRAM + ".lef")]
    sizes, directions, macro_pins, _ = read_lef(lefs)
    note("reading %s" % args.def_file)
    try:
        unit, die, found_rows = read_header(args.def_file)
    except (OSError, InputError) as error:
        sys.exit("check_floorplan: %s" % error)
    die = [value / unit for value in die]
    rows = [(x / unit, y / unit, (x + count_x * step_x) / unit)
            for _, x, y, count_x, _, step_x, _ in found_rows]

    components = {}
    for text in statements(args.def_file, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not found:
            fail("unplaced component: %s" % text[:80])
            continue
        name, master, status, x, y, orient = found.groups()
        if master not in sizes:
            fail("no LEF size for %s" % master)
            continue
        components[name] = {"master": master, "x": int(x) / unit, "y": int(y) / unit, "orient": orient}

    pins = {}
    for text in statements(args.def_file, "PINS"):
        found = re.match(r"- (\S+) \+ NET (\S+)", text)
        if not found or "+ USE POWER" in text or "+ USE GROUND" in text:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        layer = re.search(r"\+ LAYER (\S+)", text)
        if not place or not layer:
            fail("pin %s is not placed" % found.group(1))
            continue
        kind = re.search(r"\+ DIRECTION (\w+)", text)
        pins[found.group(1)] = {"net": found.group(2), "x": int(place.group(1)) / unit,
                                "y": int(place.group(2)) / unit, "layer": layer.group(1),
                                "direction": kind.group(1) if kind else "INOUT"}

    blockages = []
    for text in statements(args.def_file, "BLOCKAGES"):
        found = re.match(r"- PLACEMENT .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if found:
            blockages.append(tuple(int(v) / unit for v in found.groups()))

    nets = {}
    net_of = {}
    for text in statements(args.def_file, "NETS"):
        found = re.match(r"- (\S+)", text)
        if not found:
            continue
        name = found.group(1)
        members = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
        nets[name] = members
        for inst, pin in members:
            net_of[(inst, pin)] = name

    special_layers = set()
    for text in statements(args.def_file, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))
    with open(args.def_file) as handle:
        wired = set(re.findall(r"(?:ROUTED|NEW) (Metal\d|TopMetal\d)", handle.read().split("\nNETS ")[-1]))
    note("%d components, %d pins, %d nets" % (len(components), len(pins), len(nets)))

    # Outline
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    note("die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f"
         % (die_w, die_h, core[2] - core[0], core[3] - core[1], aspect))
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        fail("core aspect %.3f is not %.1f:1" % (aspect, ASPECT))

    # Utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macros = {}
    for name, component in components.items():
        width, height = sizes[component["master"]]
        if component["master"] in (SNAP_SRAM, SOLVER_SRAM):
            macros[name] = component
        if component["master"].startswith("sg13g2_fill") or component["master"].startswith("sg13g2_decap"):
            continue
        cell_area += width * height
    utilization = cell_area / core_area
    note("utilization %.1f%% of the core (start %.0f%%, bound %.1f%%)"
         % (100 * utilization, 100 * START_UTILIZATION, 100 * PLACED_UTILIZATION))
    if utilization > PLACED_UTILIZATION and args.stage == "placed":
        fail("utilization %.1f%% over %.1f%%" % (100 * utilization, 100 * PLACED_UTILIZATION))
    elif args.stage == "final":
        note("the placed bound applies to the placed DEF, so a routed one is not held to it")

    # Macros by role
    placed = {}
    for name, component in macros.items():
        found = re.search(r"(coef_ram|state_ram|stats_ram|b[01]_(?:lo|hi))", name)
        if not found:
            fail("macro %s has no role" % name)
            continue
        placed[found.group(1)] = dict(component, name=name, box=box(component, sizes))
    for role, (orient, edge) in ROLES.items():
        if role not in placed:
            fail("no SRAM for %s" % role)
            continue
        macro = placed[role]
        own = pin_edge(macro_pins[macro["master"]], sizes[macro["master"]])
        facing = TURN.get(macro["orient"], {}).get(own)
        note("%s %s at (%.2f %.2f), orientation %s, pins face %s"
             % (role, macro["name"], macro["x"], macro["y"], macro["orient"], facing))
        if macro["orient"] != orient or facing != edge:
            fail("%s is %s with pins %s, not %s with pins %s" % (role, macro["orient"], facing, orient, edge))
    if len(placed) == len(ROLES):
        if abs(placed["stats_ram"]["box"][1] - core[1]) > 0.01:
            fail("u_stats_ram is not flush with the south edge")
        if abs(placed["coef_ram"]["box"][3] - core[3]) > 0.01:
            fail("u_coef_ram is not flush with the north edge")
        for side in ("lo", "hi"):
            gap = placed["b1_" + side]["box"][0] - placed["b0_" + side]["box"][2]
            note("%s pair channel %.2f um" % (side, gap))
            if gap < CHANNEL - 0.01 or gap > CHANNEL + 1.0:
                fail("%s pair channel is %.2f um, not %.0f" % (side, gap, CHANNEL))
        if not placed["coef_ram"]["box"][2] < placed["b0_lo"]["box"][0] < placed["b0_hi"]["box"][0]:
            fail("snapshot pairs are not at the two ends of the lanes")

    # Halos on pin edges that face open logic
    cells = [(name, box(c, sizes)) for name, c in components.items() if name not in macros]
    for role in ("stats_ram", "state_ram", "coef_ram"):
        if role not in placed:
            continue
        x0, y0, x1, y1 = placed[role]["box"]
        edge = ROLES[role][1]
        halo = (x0, y1, x1, y1 + PIN_HALO) if edge == "north" else (x0, y0 - PIN_HALO, x1, y0)
        covered = sum(overlap(halo, b) for b in blockages)
        inside = [name for name, b in cells if overlap(halo, b) > 0]
        note("%s halo of %.0f um: %.0f%% blocked, %d cells inside"
             % (role, PIN_HALO, 100 * covered / ((x1 - x0) * PIN_HALO), len(inside)))
        if covered < 0.999 * (x1 - x0) * PIN_HALO:
            fail("the %s edge of %s has no %.0f um keep-out" % (edge, role, PIN_HALO))
        if inside:
            fail("%d cells in the halo of %s, such as %s" % (len(inside), role, inside[0]))

    # Take the lanes' span from the snapshot pairs
    if len(placed) == len(ROLES):
        lane_x0, lane_x1 = placed["b1_lo"]["box"][2], placed["b0_hi"]["box"][0]
    else:
        lane_x0, lane_x1 = core[0], core[2]
    width = (lane_x1 - lane_x0) / 8

    # Walk the netlist through buffers
    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif directions.get((components[inst]["master"], pin)) == "OUTPUT":
                return (inst, pin)
        return None

    def relay(inst):
        found = re.match(r"sg13g2_(buf|inv|dlygate)", components[inst]["master"])
        if not found:
            return None
        return "A", "Y" if found.group(1) == "inv" else "X"

    def source(net):
        # First driver behind a chain of buffers
        for _ in range(RELAY_DEPTH):
            found = driver(net)
            through = relay(found[0]) if found and found[0] != "PIN" else None
            if not through:
                return found
            net = net_of.get((found[0], through[0]))
        return None

    def sinks(net):
        # Loads behind a tree of buffers
        found = []
        todo = [(net, 0)]
        while todo:
            current, depth = todo.pop()
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pins.get(pin, {}).get("direction") == "OUTPUT":
                        found.append((inst, pin))
                elif directions.get((components[inst]["master"], pin)) == "OUTPUT":
                    continue
                elif relay(inst) and depth < RELAY_DEPTH:
                    todo.append((net_of.get((inst, relay(inst)[1])), depth + 1))
                else:
                    found.append((inst, pin))
        return found

    def is_register(inst):
        return inst != "PIN" and re.match(r"sg13g2_s?df", components[inst]["master"])

    def centre(name):
        x0, y0, x1, y1 = box(components[name], sizes)
        return (x0 + x1) / 2, (y0 + y1) / 2

    # Sort the lanes' registers
    groups = {k: {"all": [], "filter": [], "stats": [], "in_q": [], "cor_q": []} for k in range(8)}
    for name in components:
        found = re.match(r"g_lane\[(\d+)\]\.(u_\w+)\.(\S+)", name.replace("\\", ""))
        if not found or not is_register(name) or int(found.group(1)) not in groups:
            continue
        group = groups[int(found.group(1))]
        unit, rest = found.group(2), found.group(3)
        group["all"].append(name)
        if unit in ("u_correct", "u_coef"):
            group["filter"].append(name)
        if unit == "u_stats":
            group["stats"].append(name)
        if unit == "u_correct" and rest.startswith("in_q_sample["):
            group["in_q"].append(name)
        if unit == "u_correct" and rest.startswith("u_cor_q."):
            group["cor_q"].append(name)

    # Find the filter and statistics blocks
    blocks = {}
    for kind, label in (("filter", "filters"), ("stats", "statistics")):
        xs = sorted(centre(name)[0] for k in groups for name in groups[k][kind])
        if not xs:
            fail("no %s registers of the lanes" % label)
            continue
        cut = int(len(xs) * (1 - BLOCK_SHARE) / 2)
        blocks[kind] = (xs[cut], xs[-1 - cut])
        note("%s block x = %.1f to %.1f um holds %.0f%% of %d registers"
             % (label, xs[cut], xs[-1 - cut], 100 * BLOCK_SHARE, len(xs)))
        if xs[-1 - cut] - xs[cut] > BLOCK_WIDTH[kind]:
            fail("the %s block is %.0f um wide, over %.0f um" % (label, xs[-1 - cut] - xs[cut], BLOCK_WIDTH[kind]))
    if len(blocks) == 2 and blocks["stats"][0] + blocks["stats"][1] > blocks["filter"][0] + blocks["filter"][1]:
        fail("the statistics block lies east of the filter block")

    # Hold each lane to its blocks and pins
    def share(names, low, high):
        return sum(low <= centre(name)[0] <= high for name in names) / len(names)

    def reach(registers, port, trace):
        # Distance of each register to the port bit it reads or drives
        lengths = []
        for name in registers:
            found = trace(name)
            if not found:
                fail("%s reaches no %s pin through buffers" % (name, port))
                continue
            x, y = centre(name)
            lengths.append(min(abs(x - pins[pin]["x"]) + abs(y - pins[pin]["y"]) for pin in found))
        return lengths

    def sample_pin(name):
        found = source(net_of.get((name, "D")))
        return [found[1]] if found and found[0] == "PIN" and found[1].startswith("adc_data[") else []

    def output_pins(name):
        return [pin for inst, pin in sinks(net_of.get((name, "Q"))) if inst == "PIN" and pin.startswith("cor_data[")]

    note("lane   in span   filters   stats   in_q median/max um   cor_q median/max um")
    for k in range(8 if len(blocks) == 2 else 0):
        group = groups[k]
        empty = [kind for kind in group if not group[kind]]
        if empty:
            fail("lane %d has no %s registers" % (k, " or ".join(empty)))
            continue
        span = share(group["all"], lane_x0, lane_x1)
        filters = share(group["filter"], *blocks["filter"])
        stats = share(group["stats"], *blocks["stats"])
        inputs = reach(group["in_q"], "adc_data", sample_pin)
        outputs = reach(group["cor_q"], "cor_data", output_pins)
        if not inputs or not outputs:
            continue
        note("lane %d  %6.1f%%  %7.1f%%  %6.1f%%  %9.0f / %4.0f  %15.0f / %4.0f"
             % (k, 100 * span, 100 * filters, 100 * stats, statistics.median(inputs), max(inputs),
                statistics.median(outputs), max(outputs)))
        if span < LANE_SPAN_SHARE:
            fail("lane %d has %.1f%% of its registers between the snapshot pairs, under %.1f%%"
                 % (k, 100 * span, 100 * LANE_SPAN_SHARE))
        if filters < FILTER_SHARE:
            fail("lane %d has %.1f%% of its filter registers in the filter block, under %.1f%%"
                 % (k, 100 * filters, 100 * FILTER_SHARE))
        if stats < STATS_SHARE:
            fail("lane %d has %.1f%% of its statistics registers in the statistics block, under %.1f%%"
                 % (k, 100 * stats, 100 * STATS_SHARE))
        if max(inputs) > IN_Q_REACH:
            fail("lane %d has an in_q register %.0f um from its adc_data pin, over %.0f um"
                 % (k, max(inputs), IN_Q_REACH))
        if max(outputs) > COR_Q_REACH:
            fail("lane %d has a cor_q register %.0f um from its cor_data pin, over %.0f um"
                 % (k, max(outputs), COR_Q_REACH))

    # Hold the port registers at the solver SRAMs
    for role in ("stats_ram", "state_ram", "coef_ram"):
        if role not in placed:
            continue
        sram = placed[role]
        found = set()
        for (inst, pin), net in net_of.items():
            if inst != sram["name"] or pin == "A_CLK":
                continue
            kind = directions.get((sram["master"], pin))
            if kind == "INPUT":
                start = source(net)
                if start and is_register(start[0]):
                    found.add(start[0])
            elif kind == "OUTPUT":
                found.update(inst for inst, _ in sinks(net) if is_register(inst))
        if not found:
            fail("no port registers found at %s" % role)
            continue
        x0, y0, x1, y1 = sram["box"]
        halo = next((b for b in blockages if b[0] <= x0 and b[1] <= y0 and b[2] >= x1 and b[3] >= y1), None)
        if halo is None:
            fail("no halo around %s" % role)
            continue
        edge = ROLES[role][1]
        astray = []
        farthest = 0.0
        for name in found:
            cell = box(components[name], sizes)
            gap = halo[1] - cell[3] if edge == "south" else cell[1] - halo[3]
            depth = gap + cell[3] - cell[1]
            if gap < 0 or depth > PORT_REACH or not halo[0] <= (cell[0] + cell[2]) / 2 <= halo[2]:
                astray.append((abs(depth), name))
            else:
                farthest = max(farthest, depth)
        held = 1.0 - len(astray) / len(found)
        note("%s %d port registers, %.1f%% within %.0f um of the %s halo, farthest %.1f um"
             % (role, len(found), 100 * held, PORT_REACH, edge, farthest))
        if astray:
            name = max(astray)[1]
            fail("%d of %d port registers of %s lie outside the %.0f um strip along its %s halo, such as %s at "
                 "(%.1f %.1f)" % (len(astray), len(found), role, PORT_REACH, edge, name.replace("\\", ""),
                                  *centre(name)))

    # Pin sides
    def side_of(pin):
        distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                    "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        return min(distance, key=distance.get)

    for name, pin in sorted(pins.items()):
        wanted = next((side for pattern, side in SIDES if re.fullmatch(pattern, name)), None)
        if wanted is None:
            fail("port %s has no side in the plan" % name)
        elif side_of(pin) != wanted:
            fail("port %s is on the %s edge, not the %s" % (name, side_of(pin), wanted))
        if LAYERS.index(pin["layer"]) > LAYERS.index(TOP_LAYER):
            fail("port %s is on %s" % (name, pin["layer"]))

    # Pin order in the lanes
    for stem, bits in (("adc_data", 12), ("cor_data", 14)):
        xs = [pins.get("%s[%d]" % (stem, i), {}).get("x") for i in range(8 * bits)]
        if None in xs:
            fail("%s is incomplete" % stem)
            continue
        if xs != sorted(xs):
            fail("%s is not in lane order from west to east" % stem)
        for k in range(8):
            low, high = lane_x0 + k * width - 6.0, lane_x0 + (k + 1) * width + 6.0
            if not all(low <= x <= high for x in xs[k * bits:(k + 1) * bits]):
                fail("%s of lane %d lies outside its column" % (stem, k))
    if "clk" in pins and abs(pins["clk"]["x"] - die_w / 2) > 5.0:
        fail("clk is %.1f um from the centre of the south edge" % (pins["clk"]["x"] - die_w / 2))
    for stem in ("scan_in", "scan_out"):
        ys = [pins.get("%s[%d]" % (stem, k), {}).get("y") for k in range(CHAINS)]
        if None in ys or ys != sorted(ys):
            fail("%s is not in band order from south to north" % stem)
    note("checked %d pins" % len(pins))

    # Routing layers
    top = config_value(args.config, "MAX_ROUTING_LAYER")
    note("routing layers up to %s, supply up to %s, signal wires on %s"
         % (top, max(special_layers, key=LAYERS.index) if special_layers else "none", ", ".join(sorted(wired)) or "none"))
    if top is None or top not in LAYERS or LAYERS.index(top) > LAYERS.index(TOP_LAYER):
        fail("MAX_ROUTING_LAYER is %s, above %s" % (top, TOP_LAYER))
    for layer in special_layers | wired:
        if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
            fail("wires on %s, which belongs to the chip grid" % layer)
    fastroute = config_value(args.config, "FASTROUTE_TCL")
    if fastroute:
        path = fastroute.replace("$(PROJECT_ROOT)", os.path.dirname(os.path.dirname(os.path.abspath(args.config))))
        with open(path) as handle:
            for span in re.findall(r"set_routing_layers.*?-signal\s+(\S+)-(\S+)", handle.read()):
                if LAYERS.index(span[1]) > LAYERS.index(TOP_LAYER):
                    fail("%s routes signals up to %s" % (fastroute, span[1]))

    # Scan flops and clocks
    source_memo = {}

    def source_port(net):
        start = net
        for _ in range(64):
            if net in source_memo:
                return source_memo[net]
            found = driver(net)
            if found is None:
                break
            inst, pin = found
            if inst == "PIN":
                source_memo[start] = pin
                return pin
            master = components[inst]["master"]
            entry = "CLK" if "slgcp" in master else "A"
            if not re.match(r"sg13g2_(buf|inv|slgcp)", master) or (inst, entry) not in net_of:
                break
            net = net_of[(inst, entry)]
        source_memo[start] = ""
        return ""

    # Spare cells
    # The spare flops are held in reset off the chains, so the chain and scan_en checks below leave
    # out the cells that the spare check has held to the plan.
    try:
        spares = check_spares.check(args.def_file, args.config, args.platform, note, fail)
    except (OSError, InputError) as error:
        fail(str(error))
        spares = set()

    plain = [name for name, c in components.items() if re.match(r"sg13g2_dfrbp", c["master"])]
    if plain:
        fail("%d flops have no scan twin, such as %s" % (len(plain), plain[0]))
    flops = {name for name, c in components.items() if re.match(r"sg13g2_sdfr", c["master"]) and name not in spares}
    note("%d scan flops" % len(flops))

    # Trace the chains
    def next_scan(net):
        # Loads on the scan path, through buffers and inverters that repair may have put there
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = components[inst]["master"]
                if pin == "SCD" and inst in flops:
                    found.append((inst, pin))
                elif master == "sg13g2_dllrq_1" and pin == "D":
                    found.append((inst, pin))
                elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A":
                    out = "Y" if master.startswith("sg13g2_inv") else "X"
                    if (inst, out) in net_of:
                        todo.append(net_of[(inst, out)])
        return found

    first_stages = set()
    for name in flops:
        data = net_of.get((name, "D"))
        found = driver(data) if data else None
        if found and found[0] != "PIN" and components[found[0]]["master"] == "sg13g2_tiehi":
            first_stages.add(name)

    chained = set()
    lengths = []
    bands = []
    for k in range(CHAINS):
        start = pins.get("scan_in[%d]" % k)
        if start is None:
            fail("no scan_in[%d]" % k)
            continue
        net = start["net"]
        order = []
        clocks = []
        latched = False
        end = None
        for _ in range(len(flops) + 64):
            loads = next_scan(net)
            if len(loads) != 1:
                fail("chain %d forks or stops after %d flops (%d scan loads)" % (k, len(order), len(loads)))
                break
            inst, pin = loads[0]
            if inst == "PIN":
                end = pin
                break
            if pin == "D":
                latched = True
                net = net_of.get((inst, "Q"))
                continue
            clock = source_port(net_of.get((inst, "CLK"), ""))
            if clocks and clocks[-1] == "s_axi_aclk" and clock == "clk" and not latched:
                fail("chain %d passes from s_axi_aclk to clk at %s without a lockup latch" % (k, inst))
            latched = False
            clocks.append(clock)
            order.append(inst)
            net = net_of.get((inst, "Q"))
        if end != "scan_out[%d]" % k:
            fail("chain %d ends at %s, not scan_out[%d]" % (k, end, k))
        if order and order[-1] in first_stages:
            fail("chain %d ends on the synchronizer stage %s" % (k, order[-1]))
        chained.update(order)
        lengths.append(len(order))
        if order:
            ys = sorted(components[name]["y"] for name in order)
            bands.append((ys[len(ys) // 20], statistics.median(ys), ys[-1 - len(ys) // 20]))
    if lengths:
        note("%d chains of %d to %d flops" % (len(lengths), min(lengths), max(lengths)))
        if max(lengths) - min(lengths) > 1:
            fail("chains differ in length: %d to %d" % (min(lengths), max(lengths)))
    missing = flops - chained
    if missing:
        fail("%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    for k in range(len(bands) - 1):
        if bands[k][1] >= bands[k + 1][1]:
            fail("chain %d does not lie south of chain %d" % (k, k + 1))
    for k in range(len(bands) - 2):
        if bands[k][2] > bands[k + 2][0]:
            fail("chain %d reaches into the band of chain %d" % (k, k + 2))

    # Scan enable tree
    tree = 0
    worst = 0
    todo = [(pins["scan_en"]["net"], 0)] if "scan_en" in pins else []
    seen = set()
    enables = 0
    inverted = 0
    while todo:
        net, parity = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = [(i, p) for i, p in nets.get(net, []) if i != "PIN" and directions.get((components[i]["master"], p)) != "OUTPUT"]
        worst = max(worst, len(loads))
        for inst, pin in loads:
            master = components[inst]["master"]
            if re.match(r"sg13g2_(buf|inv)_", master):
                tree += 1
                out = "X" if "buf" in master else "Y"
                todo.append((net_of.get((inst, out)), parity ^ ("inv" in master)))
            elif pin == "SCE" and inst in flops:
                enables += 1
                inverted += parity
    note("scan_en reaches %d of %d scan flops through %d buffers, largest fanout %d" % (enables, len(flops), tree, worst))
    if enables != len(flops) or inverted:
        fail("scan_en reaches %d of %d scan flops, %d of them inverted" % (enables, len(flops), inverted))
    if worst > FANOUT:
        fail("a net of the scan_en tree drives %d pins, over %d" % (worst, FANOUT))

    # Verdict
    if failures:
        print("check_floorplan: %d failed" % len(failures))
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
