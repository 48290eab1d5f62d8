#!/usr/bin/env python3
# Supply feed points of the drop analysis

import argparse
import re
import sys

# Assumed chip grid, as the integration notes state it
CHIP_PITCH_UM = 200.0
CHIP_FIRST_UM = {"VDD": 100.0, "VSS": 200.0}
STRAP_LAYER = "TopMetal1"

BEGIN = "# Feed points, written by scripts/power_sources.py from the final DEF"
END = "# End of feed points"

STRIPE = re.compile(r"(?:NEW\s+)?(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                    r"\s+\(\s*(\S+)\s+(\S+)\s*\)")


# Read the vertical straps of each supply net
def read_straps(path):
    units = None
    straps = {"VDD": [], "VSS": []}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "SPECIALNETS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                break
            elif inside and words[0] == "-":
                net = words[1]
            elif inside and net in straps:
                match = STRIPE.search(line)
                if not match or match.group(1) != STRAP_LAYER:
                    continue
                x0, y0 = int(match.group(3)), int(match.group(4))
                x1 = x0 if match.group(5) == "*" else int(match.group(5))
                y1 = y0 if match.group(6) == "*" else int(match.group(6))
                if x0 == x1 and y0 != y1:
                    straps[net].append((x0, min(y0, y1), max(y0, y1)))
    if units is None:
        sys.exit("power_sources: no UNITS line in %s" % path)
    return units, straps


# Put a point at every crossing with a chip strap of the same net
def feed_points(units, straps):
    points = {}
    for net, lines in straps.items():
        if not lines:
            sys.exit("power_sources: no %s straps on %s" % (net, STRAP_LAYER))
        found = []
        for x, low, high in sorted(lines):
            y = CHIP_FIRST_UM[net]
            while y * units <= high:
                if y * units >= low:
                    found.append((x / units, y))
                y += CHIP_PITCH_UM
        points[net] = found
    return points


def render(points):
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        entries = ", ".join('["%s", %.3f, %.1f]' % (STRAP_LAYER, x, y) for x, y in points[net])
        lines.append("sources.%s = [%s]" % (net, entries))
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--write", action="store_true", help="rewrite the block in the TOML file")
    args = parser.parse_args()

    units, straps = read_straps(args.def_path)
    points = feed_points(units, straps)
    for net in ("VDD", "VSS"):
        print("power_sources: %s has %d straps and %d feed points" % (net, len(straps[net]), len(points[net])))
    block = render(points)

    text = open(args.toml).read()
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        sys.exit("power_sources: no feed point block in %s" % args.toml)
    stop += len(END) + 1
    if args.write:
        open(args.toml, "w").write(text[:start] + block + text[stop:])
        print("power_sources: wrote %s" % args.toml)
        return
    if text[start:stop] != block:
        sys.exit("power_sources: the feed points in %s differ from the straps of %s" % (args.toml, args.def_path))
    print("power_sources: feed points match the straps")


if __name__ == "__main__":
    main()
