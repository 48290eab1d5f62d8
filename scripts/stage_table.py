#!/usr/bin/env python3
# Stage table of the correction pipeline

import argparse
import re
import sys

STAGES = [("S2", "dist_q"), ("S3", "psum_q"), ("S4", "tree_q"), ("S5", "cor_q")]
LIMIT = 1.0


def paths(text):
    # Split a timing report into its paths
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            yield block


def parse(block):
    start = re.search(r"Startpoint: (\S+)", block).group(1)
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    kind = re.search(r"Path Type: (\w+)", block)
    if kind is None or kind.group(1) != "max":
        return None
    if "recovery check" in block or "removal check" in block:
        return None
    numbers = r"(-?\d+\.\d+)"
    arrival = float(re.search(numbers + r"\s+data arrival time", block).group(1))
    slack = float(re.search(numbers + r"\s+slack", block).group(1))
    edges = re.findall(numbers + r"\s+" + numbers + r"\s+clock \S+ \((?:rise|fall) edge\)", block)
    latencies = re.findall(numbers + r"\s+" + numbers + r"\s+clock network delay", block)
    setup = re.search(numbers + r"\s+" + numbers + r"\s+library setup time", block)
    if len(edges) < 2 or len(latencies) < 2 or setup is None:
        return None
    launch = float(edges[0][1]) + float(latencies[0][0])
    capture = float(edges[1][1]) + float(latencies[1][0])
    return {
        "start": start,
        "end": end,
        "delay": arrival - launch,
        "setup": -float(setup.group(1)),
        "skew": (capture - float(edges[1][1])) - (launch - float(edges[0][1])),
        "slack": slack,
    }


def stage_of(end):
    # Registers of a stage are named after it, as dist_q[3] or u_dist_q.g_gate[0].bits_q[3]
    for stage, register in STAGES:
        if re.search(r"u_correct\.(?:\S*[./])?(?:u_)?%s(?:[._\[$]|$)" % register, end):
            return stage
    return None


def main():
    parser = argparse.ArgumentParser(description="Per-stage worst paths of the correction pipeline")
    parser.add_argument("reports", nargs="+", help="setup timing reports at the slow corner, full format")
    parser.add_argument("--rst", help="write the table as reStructuredText to this file")
    args = parser.parse_args()

    # Take the worst path into each stage
    worst = {}
    by_lane = {}
    for name in args.reports:
        print("stage_table: reading %s" % name)
        with open(name) as report:
            for block in paths(report.read()):
                path = parse(block)
                if path is None:
                    continue
                stage = stage_of(path["end"])
                if stage is None:
                    continue
                need = path["delay"] + path["setup"] - path["skew"]
                path["need"] = need
                lane = re.match(r"g_lane\[(\d)\]", path["end"])
                if lane:
                    key = (int(lane.group(1)), stage)
                    if key not in by_lane or need > by_lane[key]["need"]:
                        by_lane[key] = path
                if stage not in worst or need > worst[stage]["need"]:
                    worst[stage] = path
    missing = [stage for stage, register in STAGES if stage not in worst]
    if missing:
        sys.exit("stage_table: no path ends at the registers of %s" % ", ".join(missing))

    # Compare each stage with the slowest
    slowest = max(path["need"] for path in worst.values())
    rows = []
    failed = False
    for stage, register in STAGES:
        path = worst[stage]
        behind = slowest - path["need"]
        verdict = "pass" if behind <= LIMIT else "fail"
        failed |= verdict == "fail"
        rows.append([stage, register, "%.3f" % path["delay"], "%.3f" % path["setup"], "%.3f" % path["skew"],
                     "%.3f" % path["need"], "%.3f" % path["slack"], "%.3f" % behind, verdict,
                     path["start"], path["end"]])

    # Print the table
    head = ["Stage", "Registers", "Path (ns)", "Setup (ns)", "Skew (ns)", "Needed (ns)", "Slack (ns)",
            "Behind slowest (ns)", "Rule", "Startpoint", "Endpoint"]
    widths = [max(len(str(row[i])) for row in rows + [head]) for i in range(len(head))]
    for row in [head] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    if args.rst:
        with open(args.rst, "w") as out:
            line = "  ".join("=" * width for width in widths[:9])
            out.write(line + "\n")
            out.write("  ".join(cell.ljust(width) for cell, width in zip(head[:9], widths)) + "\n")
            out.write(line + "\n")
            for row in rows:
                out.write("  ".join(cell.ljust(width) for cell, width in zip(row[:9], widths)) + "\n")
            out.write(line + "\n")
    # Every lane's stages, where the reports hold them
    if by_lane:
        print()
        lane_head = ["Lane", "Stage", "Allowed (ns)", "Slack (ns)", "Needed (ns)", "Behind slowest (ns)",
                     "Startpoint", "Endpoint"]
        lane_rows = []
        for (lane, stage), path in sorted(by_lane.items()):
            lane_rows.append([str(lane), stage, "%.3f" % (path["delay"] + path["slack"]), "%.3f" % path["slack"],
                              "%.3f" % path["need"], "%.3f" % (slowest - path["need"]), path["start"], path["end"]])
        widths = [max(len(row[i]) for row in lane_rows + [lane_head]) for i in range(len(lane_head))]
        for row in [lane_head] + lane_rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
        print()
    print("stage_table: slowest stage needs %.3f ns; rule: every stage within %.1f ns of it: %s"
          % (slowest, LIMIT, "fail" if failed else "pass"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
