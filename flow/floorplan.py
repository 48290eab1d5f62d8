#!/usr/bin/env python3
# Floorplan of radome_ical

import argparse
import json
import math
import os
import re
import sys

# Outline
# The core holds the cells, with every flop at the size of its scan twin, and the seven SRAMs
# at 62% utilization. It is a 5:1 rectangle: its height is sqrt(A / 5) rounded to whole rows,
# and its width five times that on the site grid. The die adds a margin of two rows and 16
# sites on every side for the pins.
UTILIZATION = 0.62
ASPECT = 5.0
MARGIN_ROWS = 2
MARGIN_SITES = 16

SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

SNAP_SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
SOLVER_SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# West end
# The three solver SRAMs lie flat in three rows across the strip. A column of 75 um between the
# west edge and the SRAMs holds the port registers of the west pins, so that every pin reaches
# logic directly.
WEST_END = 900.0
PIN_STRIP = 75.0

# Halos
# A pin edge that faces open logic keeps 40 um free for the SRAM's wires. Other edges, and the
# pin edges that face the channel of a snapshot pair, keep 6 um against cells that would abut.
PIN_HALO = 40.0
EDGE_HALO = 6.0

# Snapshot pairs
# The two upright SRAMs of a pair face each other across an 80 um channel, which holds their
# port registers and the bank mux. Each pair stands in a slot of 330 um at one end of the lanes.
CHANNEL = 80.0
PAIR_SLOT = 330.0

# Supply straps
# The vertical TopMetal1 straps alternate VSS and VDD, VSS first, centred at the core's left edge
# plus the offset. The upright SRAMs have no Metal5 over their pins, so a VDD strap must land
# inside the periphery supply (VDD!) and another inside the array supply (VDDARRAY!) of each.
# The periphery supplies of the two SRAMs of a pair lie about 118.8 um apart and those of the
# two pairs about 3230 um, so the pitch is the one near 59.4 um that divides the distance
# between the pairs into whole pitches. One offset then serves all four SRAMs, and every one of
# them has two straps of each net.
STRAP_NOMINAL = 59.4
STRAP_WIDTH = 2.2
STRAP_LEAST = 50.4
STRAP_MOST = 68.4

LANES = 8
CHAINS = 16

# Pins
# North and south pins are on Metal4, west and east pins on Metal3, on the flow's tracks.
NS_LAYER, NS_PITCH = "Metal4", 0.48
WE_LAYER, WE_PITCH = "Metal3", 0.42
PIN_GAP_TRACKS = 3
CORNER = 20.0


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def floor_to(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def lef_size(path, name):
    with open(path) as text:
        body = text.read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), body, re.S)
    if not found:
        sys.exit("floorplan: no size for %s in %s" % (name, path))
    return float(found.group(1)), float(found.group(2))


def supply_span(path, pin):
    # y-extent that every shape of a supply pin of an SRAM covers, in the macro's own frame
    with open(path) as text:
        body = text.read()
    found = re.search(r"PIN\s+%s\s.*?END\s+%s" % (re.escape(pin), re.escape(pin)), body, re.S)
    rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", found.group(0))]
    return max(r[1] for r in rects), min(r[3] for r in rects)


def straps_inside(low, high, first, pitch):
    return straps_count(low, high, first, pitch) > 0


def straps_count(low, high, first, pitch):
    # Straps centred at first + k * pitch that lie wholly inside low..high
    k = math.ceil((low + STRAP_WIDTH / 2 - first) / pitch)
    count = 0
    while first + k * pitch + STRAP_WIDTH / 2 <= high:
        count += 1
        k += 1
    return count


def site_size(path):
    with open(path) as text:
        found = re.search(r"SITE\s+CoreSite.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.S)
    return float(found.group(1)), float(found.group(2))


def read_netlist(path):
    ports = []
    cells = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if found:
                kind, high, low, name = found.groups()
                if high is None:
                    ports.append((name, kind))
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports.append(("%s[%d]" % (name, bit), kind))
                continue
            found = re.match(r"\s+(\w+)\s+(\\\S+|\S+)\s*\($", line.rstrip())
            if found and found.group(1) not in keywords:
                cells[found.group(1)] = cells.get(found.group(1), 0) + 1
    return ports, cells


def outline(core_area, row, site):
    core_h = round(math.sqrt(core_area / ASPECT) / row) * row
    core_w = floor_to(ASPECT * core_h, site)
    return core_w, round(core_h, 4)


def spread(wanted, low, high, gap):
    # Keep the order and hold the pins gap apart inside low..high
    names = sorted(wanted, key=lambda name: wanted[name])
    placed = {}
    last = low - gap
    for name in names:
        placed[name] = max(wanted[name], last + gap)
        last = placed[name]
    limit = high
    for name in reversed(names):
        if placed[name] <= limit:
            break
        placed[name] = limit
        limit -= gap
    if placed[names[0]] < low:
        sys.exit("floorplan: %d pins do not fit between %.2f and %.2f" % (len(names), low, high))
    return placed


def even(names, low, high):
    if len(names) == 1:
        return {names[0]: (low + high) / 2}
    step = (high - low) / (len(names) - 1)
    return {name: low + index * step for index, name in enumerate(names)}


def bus(ports, stem):
    found = [name for name, kind in ports if re.fullmatch(r"%s(\[\d+\])?" % re.escape(stem), name)]
    return sorted(found, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0)


def main():
    parser = argparse.ArgumentParser(description="Derive the floorplan of radome_ical")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--outline", default="", help="frozen core width and height in um")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Read cells, libraries and macros
    print("floorplan: reading %s" % args.netlist)
    ports, cells = read_netlist(args.netlist)
    areas = liberty_areas(os.path.join(args.platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    site, row = site_size(os.path.join(args.platform, "lef", "sg13g2_stdcell.lef"))
    snap_w, snap_h = lef_size(os.path.join(args.platform, "lef", SNAP_SRAM + ".lef"), SNAP_SRAM)
    solver_w, solver_h = lef_size(os.path.join(args.platform, "lef", SOLVER_SRAM + ".lef"), SOLVER_SRAM)
    if cells.get(SNAP_SRAM) != 4 or cells.get(SOLVER_SRAM) != 3:
        sys.exit("floorplan: expected 4 %s and 3 %s, found %s and %s"
                 % (SNAP_SRAM, SOLVER_SRAM, cells.get(SNAP_SRAM), cells.get(SOLVER_SRAM)))

    # Count the cell area with scan flops
    cell_area = 0.0
    flops = 0
    for master, count in cells.items():
        if master in (SNAP_SRAM, SOLVER_SRAM):
            continue
        if master not in areas:
            sys.exit("floorplan: no Liberty area for %s" % master)
        if master in SCAN_TWINS:
            flops += count
            master = SCAN_TWINS[master]
        cell_area += count * areas[master]
    sram_area = 4 * snap_w * snap_h + 3 * solver_w * solver_h
    print("floorplan: %d cells, %d flops, %.0f um2 of cells with scan flops, %.0f um2 of SRAM"
          % (sum(cells.values()), flops, cell_area, sram_area))

    # Size the core
    if args.outline.strip():
        core_w, core_h = (float(word) for word in args.outline.split())
        print("floorplan: frozen core %.2f x %.2f um" % (core_w, core_h))
    else:
        core_w, core_h = outline((cell_area + sram_area) / UTILIZATION, row, site)
    core_x0 = round(MARGIN_SITES * site, 4)
    core_y0 = round(MARGIN_ROWS * row, 4)
    die_w = round(core_w + 2 * core_x0, 4)
    die_h = round(core_h + 2 * core_y0, 4)
    core_x1 = core_x0 + core_w
    core_y1 = core_y0 + core_h
    utilization = (cell_area + sram_area) / (core_w * core_h)
    print("floorplan: core %.2f x %.2f um (%d rows), die %.2f x %.2f um, %.1f%% utilization"
          % (core_w, core_h, round(core_h / row), die_w, die_h, 100 * utilization))

    # Split the strip along its length
    west_x1 = core_x0 + WEST_END
    lo_x0, lo_x1 = west_x1, west_x1 + PAIR_SLOT
    hi_x0, hi_x1 = core_x1 - PAIR_SLOT, core_x1
    lane_w = (hi_x0 - lo_x1) / LANES
    if lane_w < 200:
        sys.exit("floorplan: lanes of %.1f um do not fit" % lane_w)
    lanes = [[lo_x1 + k * lane_w, lo_x1 + (k + 1) * lane_w] for k in range(LANES)]
    print("floorplan: west end %.0f um, pair slots %.0f um, lanes %.2f um wide from x = %.2f to %.2f um"
          % (WEST_END, PAIR_SLOT, lane_w, lo_x1 - core_x0, hi_x0 - core_x0))

    # Place the solver SRAMs in three rows
    # u_stats_ram is flush with the south edge (pins north, MX), u_coef_ram with the north
    # edge (pins south, R0), and u_state_ram lies midway with its pins south, so that the two
    # bands between them are equal.
    sram_x = snap(core_x0 + PIN_STRIP, site)
    band = (core_h - 3 * solver_h) / 2
    state_y = snap(core_y0 + solver_h + band, 0.005)
    macros = {
        "stats_ram": {"master": SOLVER_SRAM, "x": sram_x, "y": core_y0, "orient": "MX", "pins": "north"},
        "state_ram": {"master": SOLVER_SRAM, "x": sram_x, "y": state_y, "orient": "R0", "pins": "south"},
        "coef_ram": {"master": SOLVER_SRAM, "x": sram_x, "y": snap(core_y1 - solver_h, 0.005), "orient": "R0",
                     "pins": "south"},
    }
    for role in ("stats_ram", "state_ram", "coef_ram"):
        macros[role]["w"], macros[role]["h"] = solver_w, solver_h
    print("floorplan: logic bands of %.1f um between the solver SRAMs" % band)

    # Place the snapshot SRAMs upright in facing pairs
    # R90 turns the pin edge east and R270 west, so b0 stands west of the channel and b1 east.
    pair_w = 2 * snap_h + CHANNEL
    for side, x0 in (("lo", lo_x0), ("hi", hi_x0)):
        west = snap(x0 + (PAIR_SLOT - pair_w) / 2, site)
        east = round(math.ceil((west + snap_h + CHANNEL) / site - 1e-9) * site, 4)
        macros["b0_" + side] = {"master": SNAP_SRAM, "x": west, "y": core_y0, "orient": "R90", "pins": "east"}
        macros["b1_" + side] = {"master": SNAP_SRAM, "x": east, "y": core_y0, "orient": "R270", "pins": "west"}
        for role in ("b0_" + side, "b1_" + side):
            macros[role]["w"], macros[role]["h"] = snap_h, snap_w

    # Fit the supply straps to the upright SRAMs
    # Turned R90 the periphery supply lies along the east edge, turned R270 along the west edge.
    snap_lef = os.path.join(args.platform, "lef", SNAP_SRAM + ".lef")
    periphery = supply_span(snap_lef, "VDD!")
    array = supply_span(snap_lef, "VDDARRAY!")
    middle = snap_h - (periphery[0] + periphery[1]) / 2
    distance = macros["b0_hi"]["x"] - macros["b0_lo"]["x"]
    strap_pitch = snap(distance / round(distance / STRAP_NOMINAL), 0.02)
    if not STRAP_LEAST <= strap_pitch <= STRAP_MOST:
        sys.exit("floorplan: no strap pitch fits both snapshot pairs")
    target = macros["b0_hi"]["x"] + middle
    strap_offset = snap((target - core_x0 - strap_pitch / 2) % strap_pitch, 0.01)
    first_vdd = core_x0 + strap_offset + strap_pitch / 2
    first_vss = core_x0 + strap_offset

    # Check that each upright SRAM has its supplies under straps
    for role, macro in macros.items():
        if macro["master"] != SNAP_SRAM:
            continue
        spans = []
        for low, high in (periphery, array):
            if macro["orient"] == "R90":
                spans.append((macro["x"] + snap_h - high, macro["x"] + snap_h - low))
            else:
                spans.append((macro["x"] + low, macro["x"] + high))
        for low, high in spans:
            if not straps_inside(low, high, first_vdd, strap_pitch):
                sys.exit("floorplan: no VDD strap lies inside %.2f..%.2f of %s" % (low, high, role))
        for first in (first_vdd, first_vss):
            count = straps_count(macro["x"], macro["x"] + snap_h, first, strap_pitch)
            if count < 2:
                sys.exit("floorplan: %s has %d straps of a net" % (role, count))
    print("floorplan: supply straps every %.2f um from offset %.2f um" % (strap_pitch, strap_offset))

    # Give each macro its halo
    for role, macro in macros.items():
        halo = {edge: EDGE_HALO for edge in ("west", "south", "east", "north")}
        if role in ("stats_ram", "state_ram", "coef_ram"):
            halo[macro["pins"]] = PIN_HALO
        if macro["y"] <= core_y0 + 1e-6:
            halo["south"] = 0.0
        if macro["y"] + macro["h"] >= core_y1 - 1e-6:
            halo["north"] = 0.0
        macro["halo"] = halo

    # Cut the strip into scan bands
    chain_h = core_h / CHAINS
    chains = [[core_y0 + k * chain_h, core_y0 + (k + 1) * chain_h] for k in range(CHAINS)]

    # Order the pins
    sides = {}
    known = {name for name, kind in ports}
    north, south, west, east = {}, {}, {}, {}
    for k, (x0, x1) in enumerate(lanes):
        for bit in range(12):
            south["adc_data[%d]" % (12 * k + bit)] = x0 + (bit + 0.5) * (x1 - x0) / 12
        for bit in range(14):
            north["cor_data[%d]" % (14 * k + bit)] = x0 + (bit + 0.5) * (x1 - x0) / 14
    centre = die_w / 2
    south["clk"] = centre
    south["adc_valid"] = lanes[0][0] + 2.0
    north["cor_valid"] = lanes[0][0] + 2.0
    for k, (y0, y1) in enumerate(chains):
        west["scan_in[%d]" % k] = (y0 + y1) / 2
        east["scan_out[%d]" % k] = (y0 + y1) / 2

    # West edge, from north to south
    # The register bus and the link face the upper band, where the register file and the
    # link are placed; the reference pulse, straps and resets come down towards epoch control.
    groups = [
        bus(ports, "s_axi_awaddr")[::-1] + ["s_axi_awvalid", "s_axi_awready"],
        bus(ports, "s_axi_wdata")[::-1] + bus(ports, "s_axi_wstrb")[::-1] + ["s_axi_wvalid", "s_axi_wready"],
        bus(ports, "s_axi_bresp")[::-1] + ["s_axi_bvalid", "s_axi_bready"],
        bus(ports, "s_axi_araddr")[::-1] + ["s_axi_arvalid", "s_axi_arready"],
        bus(ports, "s_axi_rdata")[::-1] + bus(ports, "s_axi_rresp")[::-1] + ["s_axi_rvalid", "s_axi_rready"],
        ["irq", "s_axi_aclk", "s_axi_aresetn"],
        ["lnk_tx_valid", "lnk_tx_ready"] + bus(ports, "lnk_tx_data")[::-1],
        ["lnk_rx_valid", "lnk_rx_ready"] + bus(ports, "lnk_rx_data")[::-1],
        ["ref_pulse", "strap_master"] + bus(ports, "strap_die")[::-1],
        ["rst_n", "scan_en", "test_mode"],
    ]
    ordered = [name for group in groups for name in group]
    west.update({name: y for name, y in zip(ordered, sorted(even(ordered, core_y0 + CORNER, core_y1 - CORNER).values(),
                                                            reverse=True))})

    for side, table in (("north", north), ("south", south), ("west", west), ("east", east)):
        for name in table:
            if name not in known:
                sys.exit("floorplan: the plan names %s, which the netlist lacks" % name)
            sides[name] = side
    missing = sorted(known - set(sides))
    if missing:
        sys.exit("floorplan: no side for %s" % ", ".join(missing))

    ns_gap = NS_PITCH * PIN_GAP_TRACKS
    we_gap = WE_PITCH * PIN_GAP_TRACKS
    north = spread(north, CORNER, die_w - CORNER, ns_gap)
    south = spread(south, CORNER, die_w - CORNER, ns_gap)
    west = spread(west, CORNER, die_h - CORNER, we_gap)
    east = spread(east, CORNER, die_h - CORNER, we_gap)
    pins = {}
    for name, x in north.items():
        pins[name] = {"side": "north", "layer": NS_LAYER, "x": snap(x, NS_PITCH), "y": die_h}
    for name, x in south.items():
        pins[name] = {"side": "south", "layer": NS_LAYER, "x": snap(x, NS_PITCH), "y": 0.0}
    for name, y in west.items():
        pins[name] = {"side": "west", "layer": WE_LAYER, "x": 0.0, "y": snap(y, WE_PITCH)}
    for name, y in east.items():
        pins[name] = {"side": "east", "layer": WE_LAYER, "x": die_w, "y": snap(y, WE_PITCH)}

    # Write the settings of the floorplan step
    with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
        out.write("export DIE_AREA = 0 0 %.3f %.3f\n" % (die_w, die_h))
        out.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % (core_x0, core_y0, core_x1, core_y1))
        out.write("export GRID_STRAP_PITCH = %.3f\n" % strap_pitch)
        out.write("export GRID_STRAP_OFFSET = %.3f\n" % strap_offset)

    # Write the macro placement
    with open(os.path.join(args.out, "macros.tcl"), "w") as out:
        out.write("# Macro placement from floorplan.py\n\n")
        out.write("# Places by role: x y orientation, and halo west south east north\n")
        out.write("set places {\n")
        for role, macro in macros.items():
            halo = macro["halo"]
            out.write("  %-9s {{%.3f %.3f %s} {%.2f %.2f %.2f %.2f}}\n"
                      % (role, macro["x"], macro["y"], macro["orient"],
                         halo["west"], halo["south"], halo["east"], halo["north"]))
        out.write("}\n\n")
        out.write(MACRO_TCL)

    # Write the pin placement
    with open(os.path.join(args.out, "pins.tcl"), "w") as out:
        out.write("# Pin placement from floorplan.py\n\n")
        for side in ("south", "north", "west", "east"):
            out.write("# %s edge\n" % side.capitalize())
            for name, pin in sorted(((n, p) for n, p in pins.items() if p["side"] == side),
                                    key=lambda item: item[1]["x"] + item[1]["y"]):
                out.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary\n"
                          % (name, pin["layer"], pin["x"], pin["y"]))
            out.write("\n")
        out.write(PIN_CHECK_TCL)

    # Write the plan for the checks
    plan = {
        "die": [0.0, 0.0, die_w, die_h],
        "core": [core_x0, core_y0, core_x1, core_y1],
        "utilization": utilization,
        "cell_area_um2": cell_area,
        "straps": {"layer": "TopMetal1", "pitch": strap_pitch, "offset": strap_offset, "width": STRAP_WIDTH},
        "sram_area_um2": sram_area,
        "regions": {
            "west_end": [core_x0, core_y0, west_x1, core_y1],
            "lo_pair": [lo_x0, core_y0, lo_x1, core_y1],
            "hi_pair": [hi_x0, core_y0, hi_x1, core_y1],
            "lanes": [[x0, core_y0, x1, core_y1] for x0, x1 in lanes],
        },
        "chains": chains,
        "macros": macros,
        "pins": pins,
    }
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    print("floorplan: wrote %s" % args.out)


MACRO_TCL = r"""# Find the SRAMs by master and role
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_1P_256x* $master]} continue
  if {![regexp {(coef_ram|state_ram|stats_ram|b[01]_(?:lo|hi))} [$inst getName] -> role]} {
    error "macro [$inst getName] has no role in the floorplan"
  }
  lassign [dict get $places $role] place halo
  lassign $place x y orient

  # Place it
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend found $role

  # Keep cells out of its halo
  lassign $halo west south east north
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($west * $unit)}] [expr {[$box yMin] - round($south * $unit)}] \
    [expr {[$box xMax] + round($east * $unit)}] [expr {[$box yMax] + round($north * $unit)}]
}

# Check that every role is placed
foreach role [dict keys $places] {
  if {$role ni $found} { error "no macro found for $role" }
}
puts "floorplan: placed [llength $found] macros"
"""

PIN_CHECK_TCL = r"""# Check that every port is placed
set open {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend open [$bterm getName] }
}
if {[llength $open]} { error "ports without a pin: $open" }
puts "floorplan: placed the pins"
"""

if __name__ == "__main__":
    main()
