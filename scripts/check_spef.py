#!/usr/bin/env python3
# Corner parasitics of the hand-off views

import argparse
import re
import sys
from itertools import zip_longest

PF = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
# Lines that may differ between the corners' files
OWN_LINES = ("*C_UNIT", "*DATE")


def log(message):
    print(f"spef check: {message}", flush=True)


def capacitance_unit(path):
    with open(path) as spef:
        for number, line in enumerate(spef):
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                return float(value) * PF[unit.upper()]
            if number > 40:
                break
    sys.exit(f"spef check: FAIL, {path} has no C_UNIT line in its header")


def loaded_nets(path):
    # Signal nets of the DEF with two or more connections, pins included
    connection = re.compile(r"\( (\S+) (\S+) \)")
    nets = set()
    head = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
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
                text = " ".join(head)
                if len(connection.findall(text)) >= 2:
                    nets.add(text.split()[1].replace("\\", ""))
                head = None
    sys.exit(f"spef check: FAIL, {path} has no complete NETS section")


def main():
    parser = argparse.ArgumentParser(description="check the corner SPEF files of the views")
    parser.add_argument("--def", dest="layout", required=True, help="layout DEF whose nets the files must hold")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SCALE", "SPEF"))
    parser.add_argument("--summary", required=True, help="table of the corners that the views list")
    args = parser.parse_args()
    failures = []

    # Compare each file's capacitance unit with its corner's scale
    units = {}
    for name, scale, path in args.corner:
        units[name] = capacitance_unit(path)
        state = "ok" if abs(units[name] - float(scale)) < 1e-9 else "FAIL"
        log(f"{name}: {path} counts capacitance in {units[name]:g} pF, scale {float(scale):g}: {state}")
        if state != "ok":
            failures.append(f"{name} is scaled by {units[name]:g}, not {float(scale):g}")

    # Read the files side by side, which must differ in no other line
    names = {}
    totals = {}
    differing = 0
    files = [open(path) for _, _, path in args.corner]
    for lines in zip_longest(*files):
        first = lines[0]
        if any(line != first for line in lines) and not (first or "").startswith(OWN_LINES):
            differing += 1
            if differing == 1:
                failures.append(f"the files differ first at: {' | '.join(str(line).strip()[:60] for line in lines)}")
            continue
        if first.startswith("*D_NET"):
            key, total = first.split()[1:3]
            totals[names.get(key, key)] = float(total)
        elif first.startswith("*") and first[1:2].isdigit() and not totals:
            key, _, net = first.strip().partition(" ")
            names[key] = net.replace("\\", "")
    for spef in files:
        spef.close()
    log(f"{len(totals)} nets in every file, {differing} other lines differ")

    # Find every loaded net of the layout in the files
    nets = loaded_nets(args.layout)
    missing = sorted(nets - set(totals))
    log(f"{len(nets)} loaded nets in {args.layout}, {len(missing)} without parasitics")
    if missing:
        failures.append(f"{len(missing)} loaded nets have no parasitics, first {', '.join(missing[:3])}")

    # Compare the table of the views with the files
    with open(args.summary) as summary:
        rows = [line.split() for line in summary if line.strip() and not line.startswith("#")]
    listed = {row[0]: row[1:] for row in rows[1:] if len(row) == 4}
    if len(listed) != len(rows) - 1 or [name for name, _, _ in args.corner] != list(listed):
        failures.append(f"{args.summary} does not list the corners {', '.join(name for name, _, _ in args.corner)}")
    for name, _, _ in args.corner:
        capacitance = sum(totals.values()) * units[name]
        log(f"{name}: {capacitance:.3f} pF of net capacitance")
        unit, count, value = listed.get(name, ["0", "0", "0"])
        if abs(float(unit) - units[name]) > 1e-9 or int(count) != len(totals) or abs(float(value) - capacitance) > 0.001:
            failures.append(f"{args.summary} lists {name} as {unit} pF, {count} nets and {value} pF, not "
                            f"{units[name]:g} pF, {len(totals)} nets and {capacitance:.3f} pF")

    for failure in failures:
        log(f"FAIL, {failure}")
    if failures:
        sys.exit(1)
    log("pass")


if __name__ == "__main__":
    main()
