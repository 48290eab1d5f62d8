#!/usr/bin/env python3
# Layout slack against the pending list

import argparse
import fnmatch
import re
import sys

STAGES = {"place": "placed", "cts": "cts", "route": "routed"}
CHECKS = {"max_delay/setup": "setup", "min_delay/hold": "hold"}

GROUP_LINE = re.compile(r"^(max_delay/setup|min_delay/hold) group (\S.*)$")
ENDPOINT_LINE = re.compile(
    r"^(\S+)(?: \([^()]+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
HEADER_LINES = (
    re.compile(r"^Required\s+Actual$"),
    re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
    re.compile(r"^-+$"),
)


class ParseError(Exception):
    pass


def read_report(path):
    """Return {(check, group): (slack, endpoint)} from an end-format report."""
    worst = {}
    rows_seen = {}
    current = None
    with open(path) as report:
        for number, raw in enumerate(report, 1):
            line = raw.strip()
            if not line:
                continue
            where = f"{path}:{number}"

            # Start a path group
            match = GROUP_LINE.match(line)
            if match:
                check = CHECKS[match.group(1)]
                group = match.group(2).strip().replace(" ", "_")
                current = (check, group)
                if current in rows_seen:
                    raise ParseError(f"{where}: group {group} ({check}) appears twice")
                rows_seen[current] = 0
                continue

            if any(pattern.match(line) for pattern in HEADER_LINES):
                if current is None:
                    raise ParseError(f"{where}: table header outside a path group")
                continue

            if line == "No paths found.":
                if current is None:
                    raise ParseError(f"{where}: '{line}' outside a path group")
                rows_seen[current] = -1
                continue

            # Take the endpoint rows
            match = ENDPOINT_LINE.match(line)
            if not match:
                raise ParseError(f"{where}: cannot read '{line}'")
            if current is None:
                raise ParseError(f"{where}: endpoint outside a path group")
            endpoint, required, actual, slack, state = match.groups()
            slack = float(slack)
            if (slack < 0) != (state == "VIOLATED"):
                raise ParseError(f"{where}: slack {slack} marked {state}")
            rows_seen[current] += 1
            if current not in worst or slack < worst[current][0]:
                worst[current] = (slack, endpoint)

    for key, count in rows_seen.items():
        if count == 0:
            raise ParseError(f"{path}: group {key[1]} ({key[0]}) has no endpoint rows")
    checks = {check for check, _ in rows_seen}
    for check in CHECKS.values():
        if check not in checks:
            raise ParseError(f"{path}: no {check} path group, so the report cannot be judged")
    return worst


def read_pending(path, design, stage_key):
    """Return the rows of this design and stage as [(key, pattern, reason, line)]."""
    rows = []
    with open(path) as pending:
        for number, raw in enumerate(pending, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            key = fields[0]
            # Own rows: STAGE_CHECK or STAGE_CHECK/GROUP, with no colon, as the sign-off
            # command leaves keys without one to the project
            head, _, group = key.partition("/")
            if ":" in key or not head.startswith(stage_key + "_"):
                continue
            where = f"{path}:{number}"
            check = head[len(stage_key) + 1:]
            if check not in CHECKS.values():
                raise ParseError(f"{where}: key {key} is not {stage_key}_setup|hold[/GROUP]")
            if len(fields) < 2:
                raise ParseError(f"{where}: row {key} gives no figure or reason")
            group = group or "*"
            rows.append((key, (check, group), fields[1], where))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Negative layout slack against signoff/pending.")
    parser.add_argument("--report", required=True, action="append",
                        help="timing report in end format, setup and hold groups (repeatable)")
    parser.add_argument("--pending", required=True, help="pending list, rows 'KEY  reason'")
    parser.add_argument("--stage", required=True, choices=sorted(STAGES))
    parser.add_argument("--design", default="radome_ical")
    args = parser.parse_args()
    stage_key = STAGES[args.stage]

    # Read the reports and the pending list
    worst = {}
    try:
        for path in args.report:
            print(f"slack: reading {path}")
            for key, value in read_report(path).items():
                if key not in worst or value[0] < worst[key][0]:
                    worst[key] = value
        print(f"slack: reading {args.pending}")
        rows = read_pending(args.pending, args.design, stage_key)
    except (OSError, ParseError) as error:
        print(f"slack: FAIL, {error}")
        return 2

    # Match each negative slack to a row
    misses = []
    used = set()
    print(f"\n{'check':6} {'group':20} {'worst slack':>12}  state")
    for (check, group), (slack, endpoint) in sorted(worst.items()):
        covering = [row for row in rows
                    if row[1][0] == check and fnmatch.fnmatchcase(group, row[1][1])]
        if slack >= 0:
            state = "met"
        elif covering:
            state = "pending " + ", ".join(row[0] for row in covering)
            used.update(row[0] for row in covering)
        else:
            state = "MISS"
            misses.append(f"{check} slack {slack:.3f} ns in group {group} at {endpoint} "
                          f"is listed under no {stage_key}_{check} row")
        print(f"{check:6} {group:20} {slack:12.3f}  {state}")
    print()

    # Find stale rows
    for key, _, reason, where in rows:
        if key not in used:
            misses.append(f"{where}: row {key} ({reason}) covers no negative slack, remove it")

    for miss in misses:
        print(f"slack: {miss}")
    if misses:
        print(f"slack: FAIL, {len(misses)} misses at stage {args.stage}")
        return 1
    print(f"slack: PASS at stage {args.stage}, {len(worst)} groups, {len(used)} pending rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
