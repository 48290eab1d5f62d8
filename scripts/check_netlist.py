#!/usr/bin/env python3
"""Supply connections of the hand-off netlist"""

import argparse
import re
import sys
from collections import Counter

SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def supply_pins(paths):
    """{master: {pin: POWER or GROUND}} from the LEF macros."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                masters[master] = {}
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:1] == ["USE"] and pin and words[1] in SUPPLY_NETS:
                masters[master][pin] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every cell and macro")
    parser.add_argument("--def", dest="layout", help="layout DEF whose components the netlist must hold")
    parser.add_argument("--top", default="radome_ical")
    args = parser.parse_args()

    masters = supply_pins(args.lef)
    text = open(args.netlist).read()
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise ValueError(f"{args.netlist}: no module {args.top}")
    ports = {port.strip() for port in header.group(1).split(",")}
    failures = []
    for net in SUPPLY_NETS.values():
        if net not in ports or not re.search(rf"^\s*inout\s+{net}\s*;", text, re.M):
            failures.append(f"{args.top} has no inout port {net}")

    # Every supply pin of every instance on its net
    counts = Counter()
    unknown = Counter()
    for match in INSTANCE.finditer(text, header.end()):
        master, name = match.group(1), match.group(2).strip()
        if master in KEYWORDS:
            continue
        end = text.find(");", match.end())
        if end < 0:
            raise ValueError(f"{args.netlist}: instance {name} is not closed")
        if master not in masters:
            unknown[master] += 1
            continue
        counts[master] += 1
        connected = {pin.lstrip("\\"): net.strip().lstrip("\\")
                     for pin, net in CONNECTION.findall(text, match.end(), end + 1)}
        for pin, use in masters[master].items():
            if connected.get(pin) != SUPPLY_NETS[use]:
                failures.append(f"{name} ({master}) has {pin} on {connected.get(pin) or 'nothing'}, "
                                f"not {SUPPLY_NETS[use]}")
    for master, count in sorted(unknown.items()):
        failures.append(f"{count} instances of {master}, which no LEF given describes")
    if not counts:
        failures.append("no instance found")

    # Same count of instances as the layout
    if args.layout:
        with open(args.layout) as layout:
            declared = next((line for line in layout if line.startswith("COMPONENTS")), None)
        if declared is None:
            raise ValueError(f"{args.layout}: no COMPONENTS section")
        components = int(declared.split()[1])
        if components != sum(counts.values()):
            failures.append(f"the layout has {components} components, the netlist {sum(counts.values())} instances")

    macros = {master: count for master, count in counts.items() if not master.startswith("sg13g2_")}
    print(f"netlist check: {sum(counts.values())} instances of {len(counts)} masters, "
          f"macros {', '.join(f'{count} {master}' for master, count in sorted(macros.items()))}")
    for failure in failures[:20]:
        print(f"  FAIL {failure}")
    if failures:
        print(f"netlist check: FAILED, {len(failures)} findings")
        return 1
    print("netlist check: passed, every supply pin of every cell and macro is on VDD or VSS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"netlist check: FAILED, {error}")
        sys.exit(1)
