#!/usr/bin/env python3
"""Cells added after synthesis, by class and by the stage that added them."""

import argparse
import collections
import csv
import re
import statistics
import sys

STAGES = ["place", "cts", "grt", "route", "eco", "final"]

# Classes by instance name, in order of precedence
CLASSES = [
    ("fill", r"^FILLER_"),
    ("taps and end caps", r"^(TAP|PHY|tap|ENDCAP)"),
    ("antenna diodes", r"^ANTENNA"),
    ("spare cells", r"^spare_"),
    ("clock tree", r"^(clkbuf|clkload|delaybuf|cts)"),
    ("clock root padding", r"^s_axi_aclk_pad"),
    ("port buffers", r"^(input|output)\d+$"),
    ("scan stitching", r"^scan_(in_buffer|out_buffer|lockup)"),
    ("hold buffers", r"^hold\d+$"),
    ("setup buffers (rebuffer)", r"^rebuffer\d+$"),
    ("fanout buffers", r"^fanout\d+$"),
    ("slew and capacitance buffers", r"^(load_slew|max_cap|max_length|wire|split)\d+$"),
    ("gate clones", r"^clone\d+$"),
]


def read_cells(path):
    cells = {}
    with open(path) as table:
        for row in csv.reader(table, delimiter="\t"):
            if len(row) != 4:
                sys.exit(f"cell_classes: unparsed line in {path}: {row}")
            cells[row[0]] = (row[1], float(row[2]), row[3])
    return cells


def classify(name, master):
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    if re.match(r"sg13g2_tie", master):
        return "tie cells"
    return "synthesis"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of cells_STAGE.tsv and hold_CORNER.tsv")
    parser.add_argument("--run", required=True, help="run name for the table's title")
    args = parser.parse_args()

    stages = {stage: read_cells(f"{args.dir}/cells_{stage}.tsv") for stage in STAGES}

    # Stage of first appearance and class of every cell of the final layout
    final = stages["final"]
    count = collections.Counter()
    area = collections.Counter()
    for name, (master, cell_area, kind) in final.items():
        if kind == "block":
            continue
        label = classify(name, master)
        first = next(stage for stage in STAGES if name in stages[stage])
        count[(label, first)] += 1
        area[(label, first)] += cell_area

    # Size changes of cells kept from placement
    resized = collections.Counter()
    for name, (master, cell_area, kind) in final.items():
        placed = stages["place"].get(name)
        if placed and placed[0] != master:
            resized[classify(name, master)] += cell_area - placed[1]

    print(f"Cells of the final layout by class and the stage that added them ({args.run})")
    print()
    header = ["class"] + STAGES[:-1] + ["cells", "area um2"]
    rows = []
    labels = [label for label, _ in CLASSES] + ["tie cells", "synthesis"]
    for label in labels:
        cells = [count[(label, stage)] for stage in STAGES[:-1]]
        rows.append([label] + [str(n) for n in cells] +
                    [str(sum(cells)), f"{sum(area[(label, s)] for s in STAGES):.0f}"])
    total = [sum(count[(label, stage)] for label in labels) for stage in STAGES[:-1]]
    rows.append(["all"] + [str(n) for n in total] + [str(sum(total)),
                 f"{sum(area.values()):.0f}"])
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) if i else cell.ljust(width) for i, (cell, width) in enumerate(zip(row, widths))))
    print()
    print("Area added by resizing cells kept from placement, um2: " +
          ", ".join(f"{label} {delta:+.0f}" for label, delta in sorted(resized.items()) if abs(delta) >= 1))

    # Hold buffers by endpoint group, with hold slack at each corner
    groups = collections.defaultdict(lambda: {"buffers": 0, "ends": set(), "slack": {}})
    for corner in ["slow", "fast"]:
        with open(f"{args.dir}/hold_{corner}.tsv") as table:
            for row in csv.reader(table, delimiter="\t"):
                if len(row) != 4:
                    sys.exit(f"cell_classes: unparsed line in hold_{corner}.tsv: {row}")
                name, group, endpoint, slack = row
                key = re.sub(r"(g_lane)\\?\[\d\\?\]", r"\1[k]", group)
                entry = groups[key]
                if corner == "slow":
                    entry["buffers"] += 1
                    entry["ends"].add(endpoint)
                if slack:
                    entry["slack"].setdefault(corner, {})[endpoint] = float(slack)
    print()
    print(f"Hold buffers of the final layout by endpoint group ({args.run})")
    print()
    print(f"{'endpoint group':34} {'buffers':>8} {'ends':>6} {'median hold slack slow':>23} {'fast':>8}")
    for key, entry in sorted(groups.items(), key=lambda item: -item[1]["buffers"]):
        medians = []
        for corner in ["slow", "fast"]:
            values = list(entry["slack"].get(corner, {}).values())
            medians.append(f"{statistics.median(values):.3f}" if values else "-")
        print(f"{key:34} {entry['buffers']:8d} {len(entry['ends']):6d} {medians[0]:>23} {medians[1]:>8}")


if __name__ == "__main__":
    main()
