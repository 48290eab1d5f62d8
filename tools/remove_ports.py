#!/usr/bin/env python3
# Port removal for the equivalence check

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top module into wires.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        print(f"remove_ports: no module {args.top} in {args.netlist}")
        return 1

    # Drop the ports from the header
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in ports if name not in args.port]
    missing = set(args.port) - set(ports)
    if missing:
        print(f"remove_ports: {', '.join(sorted(missing))} not among the ports of {args.top}")
        return 1
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    # Declare them as wires
    for name in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(name), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % name, text, count=1)
        if count != 1:
            print(f"remove_ports: no output declaration of {name}")
            return 1
        print(f"remove_ports: {name} is a wire of {args.top} now")

    open(args.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
