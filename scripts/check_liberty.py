#!/usr/bin/env python3
"""Block timing models against the flat timing of the routed layout"""

import argparse
import bisect
import re
import sys
from collections import defaultdict

# Port groups of the report, first match wins
GROUPS = [
    ("clocks", r"(clk|s_axi_aclk)$"),
    ("resets", r"(rst_n|s_axi_aresetn)$"),
    ("adc_*", r"adc_"),
    ("cor_*", r"cor_"),
    ("lnk_*", r"lnk_"),
    ("ref_pulse", r"ref_pulse$"),
    ("s_axi_*, irq", r"(s_axi_|irq$)"),
    ("scan_*, test_mode", r"(scan_|test_mode$)"),
    ("strap_*", r"strap_"),
]


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


# Liberty reader
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty near: {text[position:position + 60]!r}")
            return
        position = match.end()
        comment, string, continuation, punct, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif punct is not None:
            yield punct
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.calls = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        word = stream[index]
        if word == "}":
            stack.pop()
            index += 1
            if index < len(stream) and stream[index] == ";":
                index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else None
        if following == ":":
            stack[-1].attrs[word] = stream[index + 2]
            index += 3
            if index < len(stream) and stream[index] == ";":
                index += 1
            continue
        if following == "(":
            end = stream.index(")", index)
            args = [item for item in stream[index + 2:end] if item != ","]
            index = end + 1
            if index < len(stream) and stream[index] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].calls[word].append(args)
                if index < len(stream) and stream[index] == ";":
                    index += 1
            continue
        raise ValueError(f"unexpected Liberty token {word!r}")
    if len(stack) != 1:
        raise ValueError("Liberty groups are not closed")
    return root


def numbers(items):
    return [float(value) for item in items for value in item.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.indices = []
        for axis in (1, 2, 3):
            variable = template.attrs.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            local = group.calls.get(f"index_{axis}") or template.calls.get(f"index_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(local[0]))
        rows = [numbers([row]) for row in group.calls["values"][0]]
        if not self.variables:
            self.values = rows[0][0]
        elif len(self.variables) == 1:
            self.values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        else:
            self.values = rows

    def at(self, point):
        """Value at a point, linear in each axis between grid points and beyond the last ones."""
        if not self.variables:
            return self.values, 0.0
        coordinates = [point[variable] for variable in self.variables]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, coordinates[0])
        row_values = []
        row_bound = 0.0
        for row in self.values:
            value, bound = interpolate(self.indices[1], row, coordinates[1])
            row_values.append(value)
            row_bound = max(row_bound, bound)
        value, bound = interpolate(self.indices[0], row_values, coordinates[0])
        return value, bound + row_bound


def interpolate(index, values, x):
    """Linear value between grid points, and a bound on its error from the table's own curvature.

    Between x0 and x1 linear interpolation misses a smooth curve by at most (x - x0)(x1 - x)/2
    times its second derivative, which is taken as the largest second divided difference of the
    neighbouring points. On a grid point the bound is zero.
    """
    if len(index) == 1:
        return values[0], 0.0
    right = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[right - 1], index[right]
    y0, y1 = values[right - 1], values[right]
    value = y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    if x in (x0, x1) or len(index) < 3:
        return value, 0.0
    curvature = 0.0
    for start in range(max(right - 2, 0), min(right - 1, len(index) - 3) + 1):
        a, b, c = index[start:start + 3]
        fa, fb, fc = values[start:start + 3]
        second = 2 * ((fc - fb) / (c - b) - (fb - fa) / (b - a)) / (c - a)
        curvature = max(curvature, abs(second))
    return value, abs((x - x0) * (x1 - x)) / 2 * curvature


# Arcs of the model, evaluated at the flat layout's conditions
def model_arcs(path, loads, derates):
    root = parse_liberty(open(path).read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    library = libraries[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    arcs = {}
    for pin in pins:
        port = pin.args[0]
        direction = pin.attrs.get("direction")
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type")
            clock = timing.attrs.get("related_pin")
            early = "sdf_cond" in timing.attrs
            if kind in ("setup_rising", "hold_rising", "recovery_rising", "removal_rising"):
                name = "setup" if kind in ("setup_rising", "recovery_rising") else "hold"
                for edge in ("rise", "fall"):
                    for table in timing.find(f"{edge}_constraint"):
                        value, bound = Table(table, templates).at(
                            {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
                        arcs[(port, name, edge, clock)] = (value, bound)
            elif kind == "rising_edge" and direction == "output":
                name = "early" if early else "late"
                scale = derates[name]
                for edge in ("rise", "fall"):
                    capacitance = float(pin.attrs.get(f"{edge}_capacitance", pin.attrs.get("capacitance", 0)))
                    for table in timing.find(f"cell_{edge}"):
                        value, bound = Table(table, templates).at(
                            {"input_net_transition": 0.0,
                             "total_output_net_capacitance": loads.get(port, 0.0) + capacitance})
                        arcs[(port, name, edge, clock)] = (value * scale, bound * scale)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                name = "latency_early" if kind.startswith("min") else "latency_late"
                scale = derates["early" if kind.startswith("min") else "late"]
                for edge in ("rise", "fall"):
                    for table in timing.find(f"cell_{edge}"):
                        value, bound = Table(table, templates).at({"input_net_transition": 0.0})
                        arcs[(port, name, edge, port)] = (value * scale, bound * scale)
            elif kind in ("min_pulse_width", "minimum_period"):
                continue
            else:
                raise ValueError(f"{path}: pin {port} has an arc of type {kind} that the check does not read")
    return arcs


# Loads and derates of the model's constraints
def read_sdc(path):
    loads = {}
    derates = {}
    for line in open(path):
        if re.match(r"\s*(set_driving_cell|set_input_transition)\b", line):
            raise ValueError(f"{path}: the model's constraints must leave the input transitions to the top: {line.strip()}")
        match = re.match(r"\s*set_load\s+(?:-pin_load\s+)?([-0-9.eE]+)\s+\[get_ports \{([^}]+)\}\]", line)
        if match:
            for port in match.group(2).split():
                loads[port] = float(match.group(1))
            continue
        if line.startswith("set_timing_derate"):
            words = line.split()
            side = "early" if "-early" in words else "late"
            types = [word for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")]
            if "-cell_check" in types:
                raise ValueError(f"{path}: a check derate is not modelled: {line.strip()}")
            value = float(words[-1])
            if derates.setdefault(side, value) != value:
                raise ValueError(f"{path}: cells and nets carry different {side} derates, which one factor on the model cannot reproduce")
    for side in ("early", "late"):
        derates.setdefault(side, 1.0)
    return loads, derates


def read_flat(path):
    arcs = {}
    corner = None
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "# corner":
            corner = fields[1]
            continue
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: unreadable line {line!r}")
        port, kind, edge, clock, value = fields
        arcs[(port, kind, edge, clock)] = float(value)
    if corner is None or not arcs:
        raise ValueError(f"{path}: no corner line or no arcs")
    return corner, arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "LIBERTY", "FLAT", "SDC"))
    parser.add_argument("--rounding", type=float, default=0.0005,
                        help="ns allowed on every arc for the printed digits of both sides")
    parser.add_argument("--derate-share", type=float, default=0.05,
                        help="part of the SDC's derate margin that a delay arc may differ by")
    args = parser.parse_args()

    failed = 0
    for name, liberty, flat_path, sdc in args.corner:
        loads, derates = read_sdc(sdc)
        model = model_arcs(liberty, loads, derates)
        corner, flat = read_flat(flat_path)
        if corner != name:
            raise ValueError(f"{flat_path} holds corner {corner}, not {name}")
        # Tolerance of each arc
        # Constraint and clock-tree arcs are read on the tables' first grid point, since the flat ports
        # have no transition, so only the printed digits differ. Output arcs are interpolated in load,
        # within the bound of interpolate(). The model's delay arcs are nominal, and the top derates
        # them as the flat timing derates each stage, but they also differ from the flat paths at
        # nominal by up to about 0.2% of the arc (9 ps at the slow corner), which the model's own
        # reduction of the output stage leaves. That part may take a twentieth of the derate margin.
        margin = max(derates["late"] - 1.0, 1.0 - derates["early"])
        share = args.derate_share * margin
        print(f"liberty check: {name}, {len(model)} arcs in the model, {len(flat)} in the flat timing, "
              f"delays scaled by the derates {derates['early']:.3f} and {derates['late']:.3f}, "
              f"output arcs allowed {share * 100:.2f}% of the arc")

        # Arcs on one side only
        missing = sorted(set(flat) - set(model))
        extra = sorted(set(model) - set(flat))
        for key in missing:
            print(f"  FAIL {name}: no model arc for {' '.join(key)} (flat {flat[key]:.4f} ns)")
        for key in extra:
            print(f"  FAIL {name}: model arc {' '.join(key)} has no flat path")
        failed += len(missing) + len(extra)

        # Differences by port group and kind
        worst = {}
        for key in sorted(set(flat) & set(model)):
            value, bound = model[key]
            difference = value - flat[key]
            allowed = args.rounding + bound
            if key[1] in ("late", "early"):
                allowed += share * abs(flat[key])
            group = (group_of(key[0]), key[1])
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, allowed, key)
            if abs(difference) > allowed:
                failed += 1
                print(f"  FAIL {name}: {' '.join(key)} model {value:.4f} flat {flat[key]:.4f} "
                      f"differs by {difference * 1000:+.1f} ps, allowed {allowed * 1000:.1f}")
        print(f"  {'group':20s} {'arc':14s} {'worst port':24s} {'edge':5s} {'model-flat':>11s} {'allowed':>8s}")
        for (group, kind), (difference, allowed, key) in sorted(worst.items()):
            print(f"  {group:20s} {kind:14s} {key[0]:24s} {key[2]:5s} {difference * 1000:+8.2f} ps "
                  f"{allowed * 1000:5.2f} ps")

    if failed:
        print(f"liberty check: FAILED, {failed} arcs missing or out of bounds")
        return 1
    print("liberty check: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"liberty check: FAILED, {error}")
        sys.exit(1)
