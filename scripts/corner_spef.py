#!/usr/bin/env python3
# Corner parasitics from the nominal extraction

import argparse
import re
import sys

PF = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}


def log(message):
    print(f"corner spef: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="write a SPEF file for each corner by scaling the capacitance unit")
    parser.add_argument("nominal")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SCALE", "OUT"))
    parser.add_argument("--summary", required=True, help="table of the corners, for the committed views")
    args = parser.parse_args()

    # Find the capacitance unit in the header
    with open(args.nominal) as spef:
        header = [next(spef) for _ in range(40)]
    units = [number for number, line in enumerate(header) if line.startswith("*C_UNIT")]
    if len(units) != 1:
        sys.exit(f"corner spef: {args.nominal} has {len(units)} C_UNIT lines in its header, not one")
    found = re.match(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)\s*$", header[units[0]])
    if not found:
        sys.exit(f"corner spef: cannot read {header[units[0]].strip()!r}")
    value, unit = float(found.group(1)), found.group(2)
    log(f"{args.nominal}: C_UNIT {value:g} {unit}")

    # Add up the nets' capacitance
    nets = 0
    total = 0.0
    with open(args.nominal) as spef:
        for text in spef:
            if text.startswith("*D_NET"):
                nets += 1
                total += float(text.split()[2])
    if nets == 0:
        sys.exit(f"corner spef: {args.nominal} has no D_NET")
    log(f"{nets} nets, {total * value * PF[unit.upper()]:.3f} pF")

    # Copy the file once a corner with only that line changed
    # Every capacitance, coupling included, counts in this unit, so the resistance and the wires stay.
    for name, scale, out in args.corner:
        line = f"*C_UNIT {value * float(scale):g} {unit}\n"
        with open(args.nominal) as spef, open(out, "w") as copy:
            for number, text in enumerate(spef):
                copy.write(line if number == units[0] else text)
        log(f"{name}: wrote {out} with {line.strip()}")

    # List the corners for the committed views
    with open(args.summary, "w") as summary:
        summary.write("# Parasitics of the hand-off views: capacitance unit and net capacitance in pF\n")
        summary.write(f"{'corner':8}{'C_UNIT':>8}{'nets':>10}{'capacitance':>14}\n")
        for name, scale, _ in args.corner:
            unit_pf = value * float(scale) * PF[unit.upper()]
            summary.write(f"{name:8}{unit_pf:>8g}{nets:>10}{total * unit_pf:>14.3f}\n")
    log(f"wrote {args.summary}")


if __name__ == "__main__":
    main()
