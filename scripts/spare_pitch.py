#!/usr/bin/env python3
"""Delay added by a spare cell at a distance, from the kit's slow-corner tables."""

import argparse
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
LIBRARY = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")

# Wire of the platform's signal estimate, at sign-off's 1.12 times the capacitance of the slow corner
WIRE_PF_PER_UM = 0.173072e-3 * 1.12
WIRE_KOHM_PER_UM = 2.07259e-3
CLOCK_SLEW_NS = 0.1
LOCAL_LOAD_PF = 0.005


def cell_text(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        sys.exit(f"spare pitch: no cell {name} in {LIBRARY}")
    end = text.find("\n  cell (", start + 10)
    return text[start:end]


def table(cell, pin, related, kind):
    block = cell[cell.find(f"pin ({pin})"):]
    for match in re.finditer(r'related_pin : "(\w+)"', block):
        if match.group(1) != related:
            continue
        found = re.search(kind + r" \(\w+\) \{(.*?)\}", block[match.end():], re.S)
        if not found:
            break
        body = found.group(1)
        slews = [float(x) for x in re.search(r'index_1 \("([^"]*)"', body).group(1).split(",")]
        loads = [float(x) for x in re.search(r'index_2 \("([^"]*)"', body).group(1).split(",")]
        rows = [[float(x) for x in row.split(",")]
                for row in re.findall(r'"([-\d.,\s]+)"', body.split("values")[1])]
        return slews, loads, rows
    sys.exit(f"spare pitch: no {kind} table from {related} to {pin}")


def interpolate(points, values, x):
    if x <= points[0]:
        return values[0] + (values[1] - values[0]) * (x - points[0]) / (points[1] - points[0])
    for k in range(1, len(points)):
        if x <= points[k] or k == len(points) - 1:
            return values[k - 1] + (values[k] - values[k - 1]) * (x - points[k - 1]) / (points[k] - points[k - 1])


def lookup(cell, pin, related, kinds, slew, load):
    result = 0.0
    for kind in kinds:
        slews, loads, rows = table(cell, pin, related, kind)
        column = [interpolate(slews, [row[j] for row in rows], slew) for j in range(len(loads))]
        result = max(result, interpolate(loads, column, load))
    return result


def pin_cap(cell, pin):
    block = cell[cell.find(f"pin ({pin})"):]
    return float(re.search(r"capacitance : ([\d.]+)", block).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--distances", default="100 200 250 300 350 400 500")
    args = parser.parse_args()
    with open(LIBRARY) as handle:
        text = handle.read()
    flop = cell_text(text, "sg13g2_sdfrbpq_1")
    delays = ["cell_rise", "cell_fall"]
    slews = ["rise_transition", "fall_transition"]
    base = lookup(flop, "Q", "CLK", delays, CLOCK_SLEW_NS, LOCAL_LOAD_PF)

    # Register, wire of d to the spare, spare, wire of d to the load
    print("spare  distance_um  added_ns  register_ns  spare_ns  wire_ns  slew_ns")
    for name, output, source in [("nand2_1", "Y", "A"), ("mux2_1", "X", "A0"), ("buf_4", "X", "A")]:
        spare = cell_text(text, f"sg13g2_{name}")
        load_in = pin_cap(spare, source)
        for distance in [float(d) for d in args.distances.split()]:
            wire = WIRE_PF_PER_UM * distance
            register = lookup(flop, "Q", "CLK", delays, CLOCK_SLEW_NS, wire + load_in) - base
            slew = lookup(flop, "Q", "CLK", slews, CLOCK_SLEW_NS, wire + load_in)
            gate = lookup(spare, output, source, delays, slew, wire + LOCAL_LOAD_PF)
            out_slew = lookup(spare, output, source, slews, slew, wire + LOCAL_LOAD_PF)
            rc = 2 * 0.38 * WIRE_KOHM_PER_UM * WIRE_PF_PER_UM * distance ** 2
            print(f"{name:7} {distance:11.0f} {register + gate + rc:9.3f} {register:12.3f} "
                  f"{gate:9.3f} {rc:8.3f} {max(slew, out_slew):8.2f}")


if __name__ == "__main__":
    main()
