#!/usr/bin/env python3
"""Abstract LEF of radome_ical against the specification"""

import argparse
import re
import sys

DIE = (4248.96, 861.84)
CORE_OFFSET = (7.68, 7.56)
SCAN_BANDS = 16
LANES = 8
SPACING_TRACKS = 3
EDGE_LAYERS = {"south": "Metal4", "north": "Metal4", "west": "Metal3", "east": "Metal3"}
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
ALLOWED_LAYERS = set(BLOCK_LAYERS) | {"Via1", "Via2", "Via3", "Via4", "TopVia1"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Ports of the specification: name, direction, width, edge
PORTS = [
    ("clk", "INPUT", 1, "south"),
    ("s_axi_aclk", "INPUT", 1, "west"),
    ("rst_n", "INPUT", 1, "west"),
    ("s_axi_aresetn", "INPUT", 1, "west"),
    ("adc_data", "INPUT", 96, "south"),
    ("adc_valid", "INPUT", 1, "south"),
    ("cor_data", "OUTPUT", 112, "north"),
    ("cor_valid", "OUTPUT", 1, "north"),
    ("lnk_tx_data", "OUTPUT", 32, "west"),
    ("lnk_tx_valid", "OUTPUT", 1, "west"),
    ("lnk_tx_ready", "INPUT", 1, "west"),
    ("lnk_rx_data", "INPUT", 32, "west"),
    ("lnk_rx_valid", "INPUT", 1, "west"),
    ("lnk_rx_ready", "OUTPUT", 1, "west"),
    ("ref_pulse", "INPUT", 1, "west"),
    ("strap_master", "INPUT", 1, "west"),
    ("strap_die", "INPUT", 2, "west"),
    ("s_axi_awaddr", "INPUT", 16, "west"),
    ("s_axi_araddr", "INPUT", 16, "west"),
    ("s_axi_wdata", "INPUT", 32, "west"),
    ("s_axi_wstrb", "INPUT", 4, "west"),
    ("s_axi_awvalid", "INPUT", 1, "west"),
    ("s_axi_wvalid", "INPUT", 1, "west"),
    ("s_axi_bready", "INPUT", 1, "west"),
    ("s_axi_arvalid", "INPUT", 1, "west"),
    ("s_axi_rready", "INPUT", 1, "west"),
    ("s_axi_awready", "OUTPUT", 1, "west"),
    ("s_axi_wready", "OUTPUT", 1, "west"),
    ("s_axi_bvalid", "OUTPUT", 1, "west"),
    ("s_axi_arready", "OUTPUT", 1, "west"),
    ("s_axi_rvalid", "OUTPUT", 1, "west"),
    ("s_axi_bresp", "OUTPUT", 2, "west"),
    ("s_axi_rresp", "OUTPUT", 2, "west"),
    ("s_axi_rdata", "OUTPUT", 32, "west"),
    ("irq", "OUTPUT", 1, "west"),
    ("scan_en", "INPUT", 1, "west"),
    ("test_mode", "INPUT", 1, "west"),
    ("scan_in", "INPUT", 16, "west"),
    ("scan_out", "OUTPUT", 16, "east"),
]

# West edge from north to south, by group; scan_in lies in its own bands among them
WEST_ORDER = [
    ("write address", ["s_axi_awaddr", "s_axi_awvalid", "s_axi_awready"]),
    ("write data", ["s_axi_wdata", "s_axi_wstrb", "s_axi_wvalid", "s_axi_wready"]),
    ("write response", ["s_axi_bresp", "s_axi_bvalid", "s_axi_bready"]),
    ("read address", ["s_axi_araddr", "s_axi_arvalid", "s_axi_arready"]),
    ("read data", ["s_axi_rdata", "s_axi_rresp", "s_axi_rvalid", "s_axi_rready"]),
    ("irq", ["irq"]),
    ("s_axi_aclk", ["s_axi_aclk"]),
    ("s_axi_aresetn", ["s_axi_aresetn"]),
    ("lnk_tx_*", ["lnk_tx_data", "lnk_tx_valid", "lnk_tx_ready"]),
    ("lnk_rx_*", ["lnk_rx_data", "lnk_rx_valid", "lnk_rx_ready"]),
    ("ref_pulse", ["ref_pulse"]),
    ("strap_master", ["strap_master"]),
    ("strap_die", ["strap_die"]),
    ("rst_n", ["rst_n"]),
    ("scan_en", ["scan_en"]),
    ("test_mode", ["test_mode"]),
]


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# LEF reader for one macro
def read_macro(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{path}: expected one MACRO, found {len(macros)}")
    body = text[text.index("MACRO"):]
    macro = {"name": macros[0], "pins": {}, "obs": [], "layers": set()}
    size = re.search(r"^\s*SIZE\s+([-0-9.]+)\s+BY\s+([-0-9.]+)\s*;", body, re.M)
    macro["size"] = (float(size.group(1)), float(size.group(2))) if size else None
    origin = re.search(r"^\s*ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)\s*;", body, re.M)
    macro["origin"] = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    macro["class"] = (re.search(r"^\s*CLASS\s+(\S+)", body, re.M) or [None, None])[1]

    section = None
    layer = None
    for number, line in enumerate(body.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "PIN":
            section = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = section
            layer = None
        elif keyword == "OBS":
            section = "obs"
            layer = None
        elif keyword == "END" and len(words) > 1 and section not in (None, "obs") and words[1] in macro["pins"]:
            section = None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
        elif keyword == "DIRECTION" and isinstance(section, dict):
            section["direction"] = words[1]
        elif keyword == "USE" and isinstance(section, dict):
            section["use"] = words[1]
        elif keyword == "LAYER" and section is not None:
            layer = words[1]
            macro["layers"].add(layer)
        elif keyword == "RECT" and section is not None:
            if layer is None:
                raise ValueError(f"{path}: a RECT without a LAYER in line {number} of the macro")
            values = [float(value) for value in words[1:] if value != "MASK"]
            rect = tuple(values[-4:])
            if section == "obs":
                macro["obs"].append((layer, rect))
            else:
                section["shapes"].append((layer, rect))
        elif keyword in ("POLYGON", "PATH", "VIA") and section is not None:
            raise ValueError(f"{path}: {keyword} shapes are not read by this check (line {number} of the macro)")
    return macro


def read_pitches(path):
    pitches = {}
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer:
            pitches[layer] = [float(value) for value in words[1:]]
        elif words[:1] == ["END"]:
            layer = None
    return pitches


def covers(rects, box):
    """True where the rectangles together cover the box."""
    xs = sorted({box[0], box[2], *[value for rect in rects for value in (rect[0], rect[2]) if box[0] < value < box[2]]})
    ys = sorted({box[1], box[3], *[value for rect in rects for value in (rect[1], rect[3]) if box[1] < value < box[3]]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the track pitches")
    args = parser.parse_args()

    macro = read_macro(args.lef)
    pitches = read_pitches(args.tech_lef)
    failures = []

    def fail(text):
        failures.append(text)
        print(f"  FAIL {text}")

    # Outline
    print(f"lef check: {macro['name']} from {args.lef}")
    width, height = DIE
    if macro["class"] != "BLOCK":
        fail(f"CLASS is {macro['class']}, not BLOCK")
    if macro["size"] is None or any(abs(a - b) > 0.0005 for a, b in zip(macro["size"], DIE)):
        fail(f"SIZE is {macro['size']}, the frozen die is {width} x {height} um")
    if macro["origin"] != (0.0, 0.0):
        fail(f"ORIGIN is {macro['origin']}, not the die's south-west corner")
    print(f"  outline {macro['size'][0] if macro['size'] else '?'} x {macro['size'][1] if macro['size'] else '?'} um")

    # Layers
    for layer in sorted(macro["layers"] - ALLOWED_LAYERS):
        fail(f"shapes on {layer}, above TopMetal1 or outside the block's stack")
    for layer in BLOCK_LAYERS:
        rects = [rect for name, rect in macro["obs"] if name == layer]
        if not covers(rects, (0.0, 0.0, width, height)):
            fail(f"the obstruction on {layer} leaves part of the block open")
    print(f"  layers {', '.join(sorted(macro['layers']))}; obstructions on "
          f"{', '.join(sorted({name for name, _ in macro['obs']}))}")

    # Supply pins
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            fail(f"supply pin {name} is missing")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if pin["use"] != use or layers != {"TopMetal1"}:
            fail(f"supply pin {name} is USE {pin['use']} on {sorted(layers)}, not {use} on TopMetal1")
        print(f"  {name}: {len(pin['shapes'])} TopMetal1 straps")

    # Signal ports, each on its edge and layer
    expected = {}
    for name, direction, width_bits, edge in PORTS:
        for bit in bits(name, width_bits):
            expected[bit] = (direction, edge)
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    for name in sorted(set(signals) - set(expected)):
        fail(f"pin {name} is not a port of the specification")
    places = {}
    for name, (direction, edge) in expected.items():
        pin = signals.get(name)
        if pin is None:
            fail(f"port {name} is missing")
            continue
        if pin["direction"] != direction:
            fail(f"{name} is {pin['direction']}, not {direction}")
        if len(pin["shapes"]) != 1:
            fail(f"{name} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        touches = {"south": y0 <= 0.0005, "north": y1 >= height - 0.0005,
                   "west": x0 <= 0.0005, "east": x1 >= width - 0.0005}
        found = [side for side, touching in touches.items() if touching]
        if found != [edge]:
            fail(f"{name} lies on {' and '.join(found) or 'no edge'}, not the {edge} edge")
        if layer != EDGE_LAYERS[edge]:
            fail(f"{name} is on {layer}, not {EDGE_LAYERS[edge]}")
        if not (0 <= x0 < x1 <= width and 0 <= y0 < y1 <= height):
            fail(f"{name} reaches outside the die")
        places[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    counts = {edge: sum(1 for _, (_, side) in expected.items() if side == edge) for edge in EDGE_LAYERS}
    print("  ports: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGE_LAYERS) +
          f", {len(signals)} signal pins in the LEF")

    # Spacing along each edge
    for edge, layer in EDGE_LAYERS.items():
        axis = 0 if edge in ("south", "north") else 1
        pitch = pitches.get(layer, [None])[-1 if axis == 1 else 0]
        if pitch is None:
            raise ValueError(f"{args.tech_lef}: no PITCH for {layer}")
        along = sorted((place[axis], name) for name, place in places.items() if expected[name][1] == edge)
        closest = min(((b[0] - a[0], a[1], b[1]) for a, b in zip(along, along[1:])), default=None)
        if closest and closest[0] < SPACING_TRACKS * pitch - 0.0005:
            fail(f"{closest[1]} and {closest[2]} on the {edge} edge are {closest[0]:.2f} um apart, "
                 f"under {SPACING_TRACKS} tracks of {pitch} um")
        if closest:
            print(f"  {edge}: closest pins {closest[0]:.2f} um apart ({closest[1]}, {closest[2]})")

    def have(*names):
        return all(name in places for name in names)

    # Samples in lane order, each lane of adc_data under its cor_data lane
    spans = {}
    for name, lane_bits in (("adc_data", 12), ("cor_data", 14)):
        lanes = []
        for lane in range(LANES):
            members = [f"{name}[{lane * lane_bits + bit}]" for bit in range(lane_bits)]
            if not have(*members):
                break
            xs = [places[member][0] for member in members]
            lanes.append((min(xs), max(xs)))
        spans[name] = lanes
        for lane, (a, b) in enumerate(zip(lanes, lanes[1:])):
            if a[1] >= b[0]:
                fail(f"{name} lane {lane} ({a[0]:.2f} to {a[1]:.2f}) is not west of lane {lane + 1} "
                     f"({b[0]:.2f} to {b[1]:.2f})")
    for lane, (south, north) in enumerate(zip(spans["adc_data"], spans["cor_data"])):
        if south[1] < north[0] or north[1] < south[0]:
            fail(f"adc_data lane {lane} ({south[0]:.2f} to {south[1]:.2f}) and cor_data lane {lane} "
                 f"({north[0]:.2f} to {north[1]:.2f}) share no column")
    if len(spans["adc_data"]) == LANES and len(spans["cor_data"]) == LANES:
        print(f"  lanes: adc_data {spans['adc_data'][0][0]:.2f} to {spans['adc_data'][-1][1]:.2f}, "
              f"cor_data {spans['cor_data'][0][0]:.2f} to {spans['cor_data'][-1][1]:.2f}")

    # clk at the centre of the south edge, adc_valid at the west end of lane 0
    # The centre is held to one lane pin pitch, 27.84 um on the frozen outline.
    south = sorted((place[0], name) for name, place in places.items() if expected[name][1] == "south")
    if have("clk", "adc_valid"):
        centre = width / 2
        lane_pitch = (spans["adc_data"][0][1] - spans["adc_data"][0][0]) / 11 if spans["adc_data"] else 0
        if abs(places["clk"][0] - centre) > lane_pitch:
            fail(f"clk at x = {places['clk'][0]:.2f} is not at the centre of the south edge ({centre:.2f})")
        if south[0][1] != "adc_valid":
            fail(f"the westmost south pin is {south[0][1]}, not adc_valid")
        print(f"  clk at x = {places['clk'][0]:.2f}, adc_valid at x = {places['adc_valid'][0]:.2f}")

    # cor_valid at the west end of lane 0
    north = sorted((place[0], name) for name, place in places.items() if expected[name][1] == "north")
    if north and north[0][1] != "cor_valid":
        fail(f"the westmost north pin is {north[0][1]}, not cor_valid")

    # West edge groups from north to south
    ranges = []
    for label, names in WEST_ORDER:
        ys = [places[name][1] for name in places if base(name) in names]
        if ys:
            ranges.append((label, min(ys), max(ys)))
    for upper, lower in zip(ranges, ranges[1:]):
        if upper[1] <= lower[2]:
            fail(f"west edge: {upper[0]} ({upper[1]:.2f} to {upper[2]:.2f}) is not north of "
                 f"{lower[0]} ({lower[1]:.2f} to {lower[2]:.2f})")
    print("  west, north to south: " + ", ".join(f"{label} {top:.0f}" for label, _, top in
                                                sorted(ranges, key=lambda item: -item[2])))

    # Scan ports in the middle third of their bands
    band = (height - 2 * CORE_OFFSET[1]) / SCAN_BANDS
    for name in sorted((name for name in places if base(name) in ("scan_in", "scan_out")), key=index):
        middle = CORE_OFFSET[1] + (index(name) + 0.5) * band
        if abs(places[name][1] - middle) > band / 6:
            fail(f"{name} at y = {places[name][1]:.2f} is outside the middle third of scan band "
                 f"{index(name)} (middle {middle:.2f}, band {band:.2f} um)")

    if failures:
        print(f"lef check: FAILED, {len(failures)} findings")
        return 1
    print("lef check: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"lef check: FAILED, {error}")
        sys.exit(1)
