#!/usr/bin/env python3
# Core and region utilization

import argparse
import glob
import os
import re
import sys

SNAPSHOT_MASTER = "RM_IHPSG13_1P_256x48_c2_bm_bist"
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL"}
REGISTER = re.compile(r"sg13g2_s?df")
LANE_UNIT = re.compile(r"g_lane\[\d+\]\.(u_\w+)\.")
BLOCK_SHARE = 0.90
REGION_LIMIT = 70.0
START_PLAN = 62.0
START_TOLERANCE = 1.0
PLAN = {"lanes": 61.0}
JUDGED = ("lanes", "west end", "filters", "statistics")


class InputError(Exception):
    pass


def read_lefs(paths):
    """Return {master or site: (class, width, height)} in microns."""
    masters = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name, kind = words[1], None
                elif name and words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}: cannot read '{line.strip()}' of {name}")
                    masters[name] = (kind or "", float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise InputError("no cell sizes in the LEF files")
    return masters


def def_sections(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    return text, int(units.group(1))


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        return 0, ""
    return int(match.group(1)), match.group(2)


def read_components(path, masters):
    """Return (scale, rows box, [(name, master, class, box or None)], blockages)."""
    text, scale = def_sections(path)

    # Take the core from the rows
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M)
    if not rows:
        raise InputError(f"{path}: no ROW statements")
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, _, count_x, count_y, step_x, step_y in rows:
        if site not in masters:
            raise InputError(f"{path}: row site {site} is in no LEF")
        _, site_w, site_h = masters[site]
        x, y = int(x) / scale, int(y) / scale
        width = max(int(count_x) * int(step_x) / scale, site_w) if int(count_x) > 1 else site_w
        height = max(int(count_y) * int(step_y) / scale, site_h) if int(count_y) > 1 else site_h
        x0, y0 = min(x0, x), min(y0, y)
        x1, y1 = max(x1, x + width), max(y1, y + height)
    core = (x0, y0, x1, y1)

    # Read every component
    count, body = section(text, "COMPONENTS", path)
    statements = [s.strip() for s in body.split(";") if s.strip()]
    if len(statements) != count:
        raise InputError(f"{path}: COMPONENTS says {count} but holds {len(statements)}")
    place = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    halo = re.compile(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
    components = []
    halos = []
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: cannot read component '{statement[:80]}'")
        name, master = words[1], words[2]
        if master not in masters:
            raise InputError(f"{path}: master {master} of {name} is in no LEF")
        kind, width, height = masters[master]
        box = None
        match = place.search(statement)
        if match:
            x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
            if match.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
            extra = halo.search(statement)
            if extra:
                left, bottom, right, top = (int(v) / scale for v in extra.groups())
                halos.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
        components.append((name, master, kind, box))

    # Read the hard placement blockages
    blockages = list(halos)
    _, body = section(text, "BLOCKAGES", path)
    for statement in (s.strip() for s in body.split(";")):
        if not statement.startswith("- PLACEMENT"):
            continue
        if "+ SOFT" in statement or "+ PARTIAL" in statement:
            continue
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                               statement):
            blockages.append(tuple(int(v) / scale for v in rect))
    return core, components, blockages


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, region):
    return (max(box[0], region[0]), max(box[1], region[1]),
            min(box[2], region[2]), min(box[3], region[3]))


def union_area(boxes, region):
    """Area of the union of boxes inside the region."""
    boxes = [clip(b, region) for b in boxes]
    boxes = [b for b in boxes if area(b) > 0]
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = float("-inf")
        for low, high in spans:
            low = max(low, top)
            if high > low:
                covered += high - low
                top = high
        total += covered * (right - left)
    return total


def is_macro(kind):
    return kind.split()[0] in ("BLOCK", "RING", "PAD") if kind else False


def is_physical(kind):
    words = kind.split()
    return bool(words) and (words[0] == "ENDCAP" or len(words) > 1 and words[1] in PHYSICAL_CLASSES)


def main():
    parser = argparse.ArgumentParser(description="Utilization of the core and its regions.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--start", required=True, help="floorplan DEF, before placement")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file (repeatable); default every LEF in $PLATFORM_DIR/lef")
    args = parser.parse_args()

    try:
        # Read the cell sizes
        lefs = args.lef
        if not lefs:
            platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
            lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
        if not lefs:
            raise InputError("no LEF files given or found")
        print(f"utilization: reading {len(lefs)} LEF files")
        masters = read_lefs(lefs)

        # Measure the start on the floorplan
        # The start counts the netlist's cells with their scan flops and the SRAMs, but no
        # filler, tap or decap cells.
        print(f"utilization: reading {args.start}")
        core, components, _ = read_components(args.start, masters)
        start_area = sum(masters[master][1] * masters[master][2]
                         for _, master, kind, _ in components if not is_physical(kind))
        start = 100.0 * start_area / area(core)

        # Read the placed design
        print(f"utilization: reading {args.placed}")
        placed_core, components, blockages = read_components(args.placed, masters)
    except (OSError, InputError) as error:
        print(f"utilization: FAIL, {error}")
        return 2

    if any(abs(a - b) > 0.01 for a, b in zip(core, placed_core)):
        print(f"utilization: FAIL, the core changed from {core} to {placed_core}")
        return 1
    unplaced = [name for name, _, _, box in components if box is None]
    if unplaced:
        print(f"utilization: FAIL, {len(unplaced)} unplaced cells, such as {unplaced[0]}")
        return 1

    # Find the regions from the snapshot SRAMs
    macros = [(master, box) for _, master, kind, box in components if is_macro(kind)]
    snapshots = sorted((box for master, box in macros if master == SNAPSHOT_MASTER),
                       key=lambda box: box[0])
    if len(snapshots) != 4:
        print(f"utilization: FAIL, {len(snapshots)} {SNAPSHOT_MASTER} macros where 4 stand in pairs")
        return 1
    low_pair, high_pair = snapshots[:2], snapshots[2:]
    lanes_west = max(box[2] for box in low_pair)
    lanes_east = min(box[0] for box in high_pair)
    if lanes_east <= lanes_west:
        print("utilization: FAIL, the snapshot pairs leave no lane region between them")
        return 1
    x0, y0, x1, y1 = core
    regions = [
        ("west end", (x0, y0, min(box[0] for box in low_pair), y1)),
        ("lo pair", (min(box[0] for box in low_pair), y0, lanes_west, y1)),
        ("lanes", (lanes_west, y0, lanes_east, y1)),
        ("hi pair", (lanes_east, y0, x1, y1)),
    ]

    # Find the filter and statistics blocks
    # Each block is the x range of the central 90% of all lanes' filter or statistics registers.
    lane_units = {}
    for name, master, _, box in components:
        found = LANE_UNIT.match(name.replace("\\", ""))
        if found and REGISTER.match(master):
            lane_units.setdefault(found.group(1), []).append((box[0] + box[2]) / 2)
    for label, units in (("filters", ("u_correct", "u_coef")), ("statistics", ("u_stats",))):
        xs = sorted(x for unit in units for x in lane_units.get(unit, []))
        if not xs:
            print(f"utilization: FAIL, no {label} registers of the lanes")
            return 1
        cut = int(len(xs) * (1 - BLOCK_SHARE) / 2)
        regions.append((label, (xs[cut], y0, xs[-1 - cut], y1)))

    # Sum the cell area in each region
    # Free area leaves out the SRAMs, their halos and the hard placement blockages.
    blocked = blockages + [box for _, box in macros]
    cells = [box for _, _, kind, box in components if not is_macro(kind)]
    print()
    print(f"{'region':10} {'x from':>8} {'x to':>8} {'free mm2':>9} {'cells mm2':>10} "
          f"{'util %':>7} {'plan %':>7}  state")
    misses = []
    for name, region in regions:
        free = area(region) - union_area(blocked, region)
        used = sum(area(clip(box, region)) for box in cells
                   if box[2] > region[0] and box[0] < region[2])
        util = 100.0 * used / free if free > 0 else float("inf")
        plan = PLAN.get(name)
        state = ""
        if name in JUDGED:
            state = "ok" if util <= REGION_LIMIT else f"OVER {REGION_LIMIT:.0f}%"
            if util > REGION_LIMIT:
                misses.append(f"{name} at {util:.1f}% is over {REGION_LIMIT:.0f}% at placement")
        plan_text = f"{plan:7.1f}" if plan is not None else f"{'':>7}"
        print(f"{name:10} {region[0]:8.1f} {region[2]:8.1f} {free / 1e6:9.4f} {used / 1e6:10.4f} "
              f"{util:7.1f} {plan_text}  {state}")

    # Sum the whole core with its SRAMs
    placed_all = sum(area(box) for box in cells) + sum(area(box) for _, box in macros)
    print()
    print(f"core at placement {100.0 * placed_all / area(core):.2f}% of {area(core) / 1e6:.4f} mm2, "
          f"cells and SRAMs")

    # Judge the start
    print()
    state = "ok" if abs(start - START_PLAN) <= START_TOLERANCE else "MISS"
    print(f"core start {start:.2f}%, plan {START_PLAN:.0f}% "
          f"+- {START_TOLERANCE:.0f}: {state}")
    if state != "ok":
        misses.append(f"core start {start:.2f}% is not within {START_PLAN:.0f}% +- "
                      f"{START_TOLERANCE:.0f}")

    for miss in misses:
        print(f"utilization: {miss}")
    if misses:
        print(f"utilization: FAIL, {len(misses)} misses")
        return 1
    print("utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
