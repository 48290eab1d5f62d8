#!/usr/bin/env python3
# Lockup latch removal for the equivalence check

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w+)[ \t]+(\S+)[ \t]*\((.*?)\);[ \t]*\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def connections(text):
    # An escaped name keeps the space that ends it
    pins = {}
    for pin, net in CONNECTION.findall(text):
        net = net.strip()
        pins[pin] = net + " " if net.startswith("\\") else net
    return pins


def main():
    parser = argparse.ArgumentParser(
        description="Take the scan lockup latches out of a netlist and join each latch's input to its loads.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--pattern", default=r"scan_lockup_\d+")
    parser.add_argument("--expect", type=int, help="number of latches that must be found")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(args.pattern + "$")

    # Find the latches and the tie cells on their resets
    latches = {}
    ties = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = connections(body)
        if pattern.match(name):
            if not cell.startswith("sg13g2_dl") or "D" not in pins or "Q" not in pins:
                print(f"remove_lockups: {name} is a {cell}, not a latch with D and Q")
                return 1
            latches[name] = (match.span(), pins)
        elif cell.startswith("sg13g2_tie"):
            ties[next(iter(pins.values()))] = (name, match.span())
    print(f"remove_lockups: {len(latches)} lockup latches")
    if not latches or (args.expect is not None and len(latches) != args.expect):
        print(f"remove_lockups: expected {args.expect if args.expect is not None else 'some'} latches")
        return 1

    # Drop each latch and its own reset tie
    spans = []
    renames = {}
    for name, (span, pins) in latches.items():
        spans.append(span)
        reset = pins.get("RESET_B")
        if reset in ties and len(re.findall(r"\(\s*%s\s*\)" % re.escape(reset), text)) == 2:
            spans.append(ties[reset][1])
        renames[pins["Q"]] = pins["D"]
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]

    # Hand the latch loads to the latch input
    for old, new in renames.items():
        loads = re.compile(r"\(\s*%s\s*\)" % re.escape(old))
        text, count = loads.subn(lambda match: f"({new})", text)
        if count == 0:
            print(f"remove_lockups: nothing reads {old}")
            return 1
        print(f"remove_lockups: {count} loads of {old} moved to {new}")

    open(args.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
