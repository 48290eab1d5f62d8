#!/usr/bin/env python3
# Placement causes by unit

import argparse
import collections
import json
import math
import os
import re
import statistics
import sys

UNITS = ["u_snapshot", "u_link", "u_sign_corr", "u_solver", "u_regs", "u_epoch"]
LANES = 8
TAPS = 7
FANOUT_LIMIT = 8

REGISTER = re.compile(r"^sg13g2_(s?dfr|dllr|dlh)")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TREE_CELL = re.compile(r"^(clkbuf_|clkload|delaybuf|cts|s_axi_aclk_pad)")
ADDED = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|wire|split|hold|input|output|remap|clone)\d+$"
                   r"|^scan_(in_buffer|out_buffer|lockup)")
ADDED_REPEATER = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|wire|split|hold|input|output)\d+$"
                            r"|^scan_(in|out)_buffer")
NON_DATA_PINS = {"CLK", "A_CLK", "SCD", "SCE", "GATE_N"}


def log(message):
    print(f"placement causes: {message}", flush=True)


def fail(message):
    sys.exit(f"placement causes: {message}")


def plain(name):
    return name.replace("\\", "")


class Stage:
    def __init__(self, folder, name):
        self.name = name
        self.cells = {}
        self.nets = {}
        self.ports = {}
        self.driver = {}
        self.sinks = {}
        self.pins = collections.defaultdict(dict)
        self.read(folder)

    def read(self, folder):
        for part in ("cells", "nets", "ports"):
            path = os.path.join(folder, f"{self.name}_{part}.tsv")
            if not os.path.exists(path):
                fail(f"no {path}")
        with open(os.path.join(folder, f"{self.name}_cells.tsv")) as table:
            for line in table:
                row = line.rstrip("\n").split("\t")
                if len(row) != 7:
                    fail(f"unparsed cell line in {self.name}: {line.strip()}")
                name, master, x, y, area, kind, _ = row
                self.cells[name] = (master, float(x), float(y), float(area), kind)
        with open(os.path.join(folder, f"{self.name}_ports.tsv")) as table:
            for line in table:
                row = line.rstrip("\n").split("\t")
                if len(row) != 4:
                    fail(f"unparsed port line in {self.name}: {line.strip()}")
                self.ports[row[0]] = (row[1], float(row[2]), float(row[3]))
        with open(os.path.join(folder, f"{self.name}_nets.tsv")) as table:
            for line in table:
                row = line.rstrip("\n").split("\t")
                if len(row) != 4:
                    fail(f"unparsed net line in {self.name}: {line.strip()}")
                net, kind, length, terms = row
                self.nets[net] = (kind, float(length))
                sinks = []
                for term in terms.split():
                    parts = term.split("|")
                    if len(parts) != 3:
                        fail(f"unparsed terminal {term} on {net} in {self.name}")
                    inst, pin, direction = parts
                    if inst == "PORT":
                        if pin not in self.ports:
                            fail(f"port {pin} of {net} has no pin in {self.name}")
                        if direction == "i":
                            self.driver[net] = ("PORT", pin)
                        else:
                            sinks.append(("PORT", pin))
                        continue
                    if inst not in self.cells:
                        fail(f"cell {inst} on {net} is not in the cell list of {self.name}")
                    self.pins[inst][pin] = net
                    if direction == "o":
                        self.driver[net] = (inst, pin)
                    else:
                        sinks.append((inst, pin))
                self.sinks[net] = sinks
        log(f"{self.name}: {len(self.cells)} cells, {len(self.nets)} nets, {len(self.ports)} ports")

    def place(self, term):
        inst, pin = term
        if inst == "PORT":
            return self.ports[pin][1:]
        return self.cells[inst][1:3]

    def master(self, inst):
        return self.cells[inst][0] if inst in self.cells else ""

    def output_net(self, inst):
        for pin, net in self.pins[inst].items():
            if self.driver.get(net) == (inst, pin):
                return net
        return None

    def input_net(self, inst):
        for pin, net in self.pins[inst].items():
            if self.driver.get(net) != (inst, pin):
                return net
        return None


# Units by instance name

def named_part(name):
    name = plain(name)
    found = re.match(r"g_lane\[(\d)\]\.(u_\w+?)(?:\.|$)", name)
    if found:
        part = re.sub(r"^u_(rst_)?", "", found.group(2))
        return f"lane{found.group(1)}.{part if part in ('correct', 'coef', 'stats') else 'other'}"
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    if re.match(r"u_rst_|strap_", name):
        return "top"
    return None


def unit_of(part):
    return part.split(".")[0] if part else None


def is_sequential(master):
    return bool(REGISTER.match(master) or CLOCK_GATE.match(master) or master.startswith("RM_"))


def assign_units(stage, parts_known=None):
    # Named registers, gates and SRAMs carry their unit. Other cells take the one unit that all
    # their endpoints share, else the one of all their start points, else the commonest endpoint.
    part = {}
    for inst, (master, *_rest) in stage.cells.items():
        if TREE_CELL.match(inst):
            continue
        found = named_part(inst)
        if found and (is_sequential(master) or not ADDED.match(inst)):
            part[inst] = found
        elif parts_known and inst in parts_known:
            part[inst] = parts_known[inst]
    labels = sorted(set(part.values()))
    bit = {label: 1 << index for index, label in enumerate(labels)}

    def data_sinks(net):
        if stage.nets[net][0] == "CLOCK":
            return []
        return [s for s in stage.sinks[net] if s[0] != "PORT" and s[1] not in NON_DATA_PINS]

    free = [inst for inst in stage.cells if inst not in part and not TREE_CELL.match(inst)
            and stage.cells[inst][4] == "cell"]
    free_set = set(free)
    outputs = {inst: [n for p, n in stage.pins[inst].items() if stage.driver.get(n) == (inst, p)] for inst in free}
    inputs = {inst: [n for p, n in stage.pins[inst].items() if stage.driver.get(n) != (inst, p)
                     and p not in NON_DATA_PINS] for inst in free}

    def masks(forward):
        result = {}
        counts = {}
        for start in free:
            if start in result:
                continue
            stack = [(start, False)]
            while stack:
                inst, done = stack.pop()
                if inst in result:
                    continue
                if forward:
                    neighbours = [s[0] for n in outputs[inst] for s in data_sinks(n)]
                else:
                    neighbours = [stage.driver[n][0] for n in inputs[inst] if n in stage.driver
                                  and stage.driver[n][0] != "PORT"]
                if not done:
                    stack.append((inst, True))
                    for other in neighbours:
                        if other in free_set and other not in result:
                            stack.append((other, False))
                    continue
                mask = 0
                tally = collections.Counter()
                for other in neighbours:
                    if other in part:
                        mask |= bit[part[other]]
                        tally[part[other]] += 1
                    elif other in result:
                        mask |= result[other]
                        tally.update(counts[other])
                result[inst] = mask
                counts[inst] = collections.Counter(dict(tally.most_common(3)))
        return result, counts

    ends, end_counts = masks(True)
    starts, _ = masks(False)
    rule = collections.Counter()
    for inst in free:
        end, start = ends[inst], starts[inst]
        if end and end & (end - 1) == 0:
            chosen, how = end, "endpoints"
        elif start and start & (start - 1) == 0:
            chosen, how = start, "start points"
        elif end & start and (end & start) & ((end & start) - 1) == 0:
            chosen, how = end & start, "both"
        elif end_counts[inst]:
            part[inst] = end_counts[inst].most_common(1)[0][0]
            rule["commonest endpoint"] += 1
            continue
        else:
            part[inst] = "top"
            rule["none"] += 1
            continue
        part[inst] = labels[chosen.bit_length() - 1]
        rule[how] += 1
    log(f"{stage.name}: units of {len(free)} unnamed cells by " +
        ", ".join(f"{how} {count}" for how, count in rule.most_common()))
    return part


# Buffer trees back to the synthesized nets

def buffer_trees(stage, added):
    # Walk each net up through added repeaters, and through the synthesized buffers above them,
    # to the net of the first driver that is logic, a register, an SRAM or a port.
    added = added | {inst for inst, cell in stage.cells.items()
                     if re.match(r"sg13g2_buf_", cell[0]) and re.match(r"_\d+_$", inst)}
    root_of = {}
    for net in stage.nets:
        path = []
        current = net
        while True:
            driver = stage.driver.get(current)
            if driver is None or driver[0] not in added:
                break
            path.append(current)
            current = stage.input_net(driver[0])
            if current is None or len(path) > 200:
                fail(f"{stage.name}: buffer {driver[0]} has no input net")
        for step in path:
            root_of[step] = current
        root_of[net] = current
    trees = collections.defaultdict(lambda: {"nets": [], "buffers": [], "sinks": []})
    for net, root in root_of.items():
        tree = trees[root]
        tree["nets"].append(net)
        driver = stage.driver.get(net)
        if driver and driver[0] in added and ADDED_REPEATER.match(driver[0]):
            tree["buffers"].append(driver[0])
        for sink in stage.sinks[net]:
            if sink[0] not in added:
                tree["sinks"].append(sink)
    return trees


def least_buffers(sinks):
    # Each buffer takes one pin of a net and drives up to the limit, so it adds limit - 1 pins.
    return math.ceil((sinks - FANOUT_LIMIT) / (FANOUT_LIMIT - 1)) if sinks > FANOUT_LIMIT else 0


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def describe(stage, driver):
    # Name a driver by itself, or an unnamed one by its master and its first named input
    inst, pin = driver
    if inst == "PORT":
        return f"port {pin}"
    if not re.match(r"_\d+_$", inst):
        return plain(inst)
    named = ""
    for input_pin, net in sorted(stage.pins[inst].items()):
        source = stage.driver.get(net)
        if source and source != driver and (source[0] == "PORT" or REGISTER.match(stage.master(source[0]))):
            named = plain(source[0] if source[0] != "PORT" else "port " + source[1])
            break
    master = stage.master(inst).replace("sg13g2_", "")
    return f"{inst} {master} from {named}" if named else f"{inst} {master}"


def generic(part):
    return re.sub(r"^lane\d", "lane", part) if part else "-"


def percentile_span(values, share=0.8):
    values = sorted(values)
    if not values:
        return (float("nan"), float("nan"))
    tail = (1 - share) / 2
    low = values[int(tail * (len(values) - 1))]
    high = values[int((1 - tail) * (len(values) - 1))]
    return (low, high)


def table(rows, header, out):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        out.append("  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                             for i, (cell, width) in enumerate(zip(row, widths))))


def sink_description(parts, driver_part):
    units = collections.Counter(generic(p) for p in parts)
    lanes = {unit_of(p) for p in parts if p.startswith("lane")}
    words = []
    for unit, _ in units.most_common():
        if unit.startswith("lane"):
            own = driver_part and unit_of(driver_part) in lanes and len(lanes) == 1
            words.append(f"{unit} ({'own' if own else str(len(lanes)) + ' lanes'})")
        else:
            words.append(unit)
    return ", ".join(words[:3]) + (" +" if len(words) > 3 else "")


# Question 1: buffers added at placement

def placement_buffers(stages, synthesized, out, details):
    placed = stages["R19_3_place"]
    gp = set(stages["R19_3_3_place_gp"].cells)
    added = {inst for inst, cell in placed.cells.items()
             if inst not in synthesized and REPEATER.match(cell[0]) and ADDED_REPEATER.match(inst)}
    part = assign_units(placed)
    trees = buffer_trees(placed, added)

    def step(inst):
        if inst in gp:
            if re.match(r"(input|output)\d", inst):
                return "port buffering"
            return "scan stitching" if inst.startswith("scan_") else "global placement"
        if re.match(r"(fanout|load_slew|max_cap|max_length|split|wire)\d", inst):
            return "repair_design"
        return "repair_timing"

    steps = collections.Counter((re.sub(r"\d+$", "", inst), step(inst)) for inst in added)
    out.append("Q1. Repeaters added at placement (R19, 3_place against 2_floorplan), by name and step")
    out.append("")
    rows = [[name, where, count] for (name, where), count in sorted(steps.items(), key=lambda item: -item[1])]
    table(rows, ["name", "added by", "cells"], out)
    counts = []
    for name in ("R19_2_floorplan", "R19_3_3_place_gp", "R19_3_4_place_resized", "R19_3_place"):
        cells = stages[name].cells
        counts.append(f"{name[4:]} {len(cells)} ({sum(1 for inst in added if inst in cells)} of them)")
    out.append("Cells by stage, and the repeaters above among them: " + ", ".join(counts))
    removed = [inst for inst in synthesized if inst not in placed.cells]
    out.append(f"Synthesized cells gone at placement: {len(removed)} "
               f"({sum(1 for i in removed if i not in gp)} of them already at global placement)")
    out.append("")

    # Per synthesized net: fanout, spread and buffers
    families = collections.defaultdict(lambda: collections.Counter())
    by_driver = collections.defaultdict(lambda: collections.Counter())
    nets = []
    for root, tree in trees.items():
        if not tree["buffers"] or placed.nets[root][0] == "CLOCK":
            continue
        driver = placed.driver.get(root)
        if driver is None:
            continue
        driver_part = "port" if driver[0] == "PORT" else part.get(driver[0], "top")
        sinks = tree["sinks"]
        sink_parts = [("port" if s[0] == "PORT" else part.get(s[0], "top")) for s in sinks
                      if s[0] == "PORT" or s[1] not in ("SCD", "SCE")]
        scan = sum(1 for s in sinks if s[0] != "PORT" and s[1] in ("SCD", "SCE"))
        count = len(sinks)
        least = least_buffers(count)
        length = half_perimeter([placed.place(driver)] + [placed.place(s) for s in sinks])
        buffers = len(tree["buffers"])
        family = (generic(driver_part), sink_description(sink_parts, driver_part))
        entry = families[family]
        entry["nets"] += 1
        entry["sinks"] += count
        entry["buffers"] += buffers
        entry["least"] += least
        entry["length"] += length
        entry["gp"] += sum(1 for b in tree["buffers"] if b in gp)
        whole = by_driver[unit_of(driver_part) if not driver_part.startswith("lane") else "g_lane[k]"]
        for key in ("nets", "sinks", "buffers", "least", "length"):
            whole[key] += {"nets": 1, "sinks": count, "buffers": buffers, "least": least, "length": length}[key]
        nets.append((buffers, root, driver, driver_part, count, scan, least, length, sink_parts))

    total_buffers = sum(n[0] for n in nets)
    total_least = sum(n[6] for n in nets)
    out.append(f"{len(nets)} synthesized nets carry {total_buffers} of the {len(added)} repeaters "
               f"(the rest sit on clock or port nets); the fanout limit alone needs {total_least}")
    out.append("")
    out.append("By driver unit")
    rows = []
    for unit, entry in sorted(by_driver.items(), key=lambda item: -item[1]["buffers"]):
        rows.append([unit, entry["nets"], entry["sinks"], entry["buffers"], entry["least"],
                     entry["buffers"] - entry["least"], f"{entry['length'] / entry['nets']:.0f}"])
    table(rows, ["driver", "nets", "sinks", "buffers", "limit needs", "excess", "mean HPWL um"], out)
    out.append("")
    out.append("Net families by driver part and sink units, top 16 by buffers")
    rows = []
    for (driver, sinks), entry in sorted(families.items(), key=lambda item: -item[1]["buffers"])[:16]:
        rows.append([driver, sinks, entry["nets"], f"{entry['sinks'] / entry['nets']:.1f}",
                     f"{entry['length'] / entry['nets']:.0f}", entry["buffers"], entry["least"],
                     f"{entry['buffers'] / entry['nets']:.2f}", entry["gp"]])
    table(rows, ["driver", "sinks in", "nets", "fanout", "HPWL um", "buffers", "limit", "per net", "by gp"], out)
    out.append("")

    # Distance against fanout
    bands = collections.defaultdict(lambda: collections.Counter())
    for buffers, root, driver, driver_part, count, scan, least, length, _ in nets:
        fan = "fanout <= 8" if count <= FANOUT_LIMIT else ("fanout 9-32" if count <= 32 else "fanout > 32")
        reach = "HPWL < 200" if length < 200 else ("HPWL 200-800" if length < 800 else "HPWL >= 800")
        band = bands[(fan, reach)]
        band["nets"] += 1
        band["buffers"] += buffers
        band["least"] += least
    out.append("Buffered synthesized nets by fanout and sink spread")
    rows = [[fan, reach, b["nets"], b["buffers"], b["least"], b["buffers"] - b["least"]]
            for (fan, reach), b in sorted(bands.items())]
    table(rows, ["fanout", "spread um", "nets", "buffers", "limit needs", "excess"], out)
    out.append("")
    out.append("Synthesized nets with the most buffers")
    rows = []
    for buffers, root, driver, driver_part, count, scan, least, length, sink_parts in sorted(nets, reverse=True)[:12]:
        rows.append([describe(placed, driver)[:60], driver_part, count, scan, f"{length:.0f}", buffers, least])
    table(rows, ["driver", "unit", "sinks", "scan", "HPWL um", "buffers", "limit"], out)
    out.append("")
    details["q1_nets"] = [[plain(n[1]), n[3], n[4], n[5], round(n[7], 1), n[0], n[6]] for n in nets]
    root_of = {net: root for root, tree in trees.items() for net in tree["nets"]}
    rows = []
    for inst in sorted(added):
        net = placed.output_net(inst)
        root = root_of.get(net, "")
        driver = placed.driver.get(root)
        unit = "port" if driver and driver[0] == "PORT" else part.get(driver[0], "top") if driver else "-"
        rows.append([plain(inst), placed.cells[inst][0], step(inst), plain(net or "-"), plain(root), unit])
    details["buffers"] = rows
    return part, trees


# Question 2: where the units lie

def unit_places(stage, part, trees, floorplan, out, details):
    out.append(f"Q2. Units against their pins and SRAMs ({stage.name}, x in um from the die's west edge)")
    out.append("")
    columns = floorplan["regions"]["lanes"] if floorplan else None
    groups = collections.defaultdict(lambda: {"registers": [], "cells": []})
    for inst, (master, x, y, area, kind) in stage.cells.items():
        if TREE_CELL.match(inst) or kind != "cell" or inst not in part:
            continue
        label = part[inst]
        for key in {label, unit_of(label)}:
            groups[key]["cells"].append((x, y))
            if REGISTER.match(master):
                groups[key]["registers"].append((x, y))
        if label.startswith("lane"):
            groups["lane." + label.split(".")[1]]["cells"].append((x, y))
            if REGISTER.match(master):
                groups["lane." + label.split(".")[1]]["registers"].append((x, y))

    def centroid(points):
        return (statistics.fmean(p[0] for p in points), statistics.fmean(p[1] for p in points))

    def pin_span(stem, first, count):
        xs = [stage.ports[f"{stem}[{bit}]"][1] for bit in range(first, first + count)]
        return min(xs), max(xs)

    rows = []
    lane_centre = {}
    for lane in range(LANES):
        group = groups[f"lane{lane}"]
        reg = centroid(group["registers"])
        cell = centroid(group["cells"])
        lane_centre[lane] = cell
        reg_low, reg_high = percentile_span([p[0] for p in group["registers"]])
        cell_low, cell_high = percentile_span([p[0] for p in group["cells"]])
        adc = pin_span("adc_data", 12 * lane, 12)
        cor = pin_span("cor_data", 14 * lane, 14)
        inside = ""
        if columns:
            x0, x1 = columns[lane][0], columns[lane][2]
            share = sum(1 for p in group["registers"] if x0 <= p[0] < x1) / len(group["registers"])
            inside = f"{100 * share:.0f}%"
        rows.append([lane, len(group["registers"]), f"{reg[0]:.0f},{reg[1]:.0f}", f"{reg_low:.0f}-{reg_high:.0f}",
                     len(group["cells"]), f"{cell[0]:.0f}", f"{cell_low:.0f}-{cell_high:.0f}",
                     f"{adc[0]:.0f}-{adc[1]:.0f}", f"{cor[0]:.0f}-{cor[1]:.0f}",
                     f"{cell[0] - (adc[0] + adc[1]) / 2:+.0f}", inside])
    table(rows, ["lane", "regs", "reg x,y", "reg x 80%", "cells", "cell x", "cell x 80%", "adc pins x",
                 "cor pins x", "cells-pins dx", "regs in column"], out)
    out.append("")

    # Port registers against their pins
    rows = []
    for lane in range(LANES):
        row = [lane]
        for stem, pins in (("u_correct.in_q_sample", ("adc_data", 12)), ("u_correct.u_cor_q", ("cor_data", 14))):
            points = [(x, y) for inst, (master, x, y, *_rest) in stage.cells.items()
                      if REGISTER.match(master) and plain(inst).startswith(f"g_lane[{lane}].{stem}")]
            low, high = pin_span(pins[0], pins[1] * lane, pins[1])
            c = centroid(points)
            row += [len(points), f"{c[0]:.0f},{c[1]:.0f}", f"{c[0] - (low + high) / 2:+.0f}"]
        rows.append(row)
    table(rows, ["lane", "in_q regs", "at", "dx to adc pins", "cor_q regs", "at", "dx to cor pins"], out)
    out.append("")

    # Lane parts
    rows = []
    for lane in range(LANES):
        row = [lane]
        for name in ("correct", "coef", "stats"):
            points = groups[f"lane{lane}.{name}"]["cells"]
            low, high = percentile_span([p[0] for p in points])
            row += [f"{centroid(points)[0]:.0f} ({low:.0f}-{high:.0f})"]
        rows.append(row)
    table(rows, ["lane", "u_correct x (80%)", "u_coef x (80%)", "u_stats x (80%)"], out)
    out.append("")

    # Sample fan-out between lanes
    pair = collections.Counter()
    for root, tree in trees.items():
        driver = stage.driver.get(root)
        if driver is None or driver[0] == "PORT" or stage.nets[root][0] == "CLOCK":
            continue
        source = part.get(driver[0], "")
        if not source.startswith("lane"):
            continue
        targets = {unit_of(part.get(s[0], "")) for s in tree["sinks"]
                   if s[0] != "PORT" and s[1] not in ("SCD", "SCE")}
        for target in targets:
            if target and target.startswith("lane") and target != unit_of(source):
                pair[(int(source[4]), int(target[4]))] += 1
    out.append("Synthesized nets from lane j (row) into lane k (column), and the x distance between the "
               "lanes' cell centroids")
    rows = []
    for source in range(LANES):
        rows.append([source] + [pair[(source, target)] or "." for target in range(LANES)] +
                    [f"{sum(pair[(source, t)] for t in range(LANES))}"])
    table(rows, ["j\\k"] + [str(k) for k in range(LANES)] + ["all"], out)
    reads = []
    for lane in range(LANES):
        sources = [(lane + tap - (TAPS - 1) // 2) % LANES for tap in range(TAPS)]
        far = [abs(lane_centre[s][0] - lane_centre[lane][0]) for s in sources if s != lane]
        reads.append(f"lane {lane} reads {','.join(str(s) for s in sources if s != lane)}: "
                     f"mean {statistics.fmean(far):.0f} um, most {max(far):.0f} um")
    out.extend(reads)
    out.append("")

    # Other units against their SRAMs and pins
    srams = collections.defaultdict(list)
    for inst, (master, x, y, *_rest) in stage.cells.items():
        if master.startswith("RM_"):
            srams[named_part(inst)].append(f"{plain(inst).split('.')[-2]} {x:.0f},{y:.0f}")
    pin_groups = {"u_regs": r"s_axi_|irq", "u_link": r"lnk_", "u_epoch": r"ref_pulse|strap_"}
    rows = []
    for unit in UNITS + ["lane.stats"]:
        group = groups[unit]
        points = group["cells"]
        low, high = percentile_span([p[0] for p in points])
        ylow, yhigh = percentile_span([p[1] for p in points])
        c = centroid(points)
        pins = [stage.ports[p][1:] for p in stage.ports if unit in pin_groups and re.match(pin_groups[unit], p)]
        where = f"{statistics.fmean(p[0] for p in pins):.0f},{statistics.fmean(p[1] for p in pins):.0f}" if pins else "-"
        rows.append([unit, len(group["registers"]), len(points), f"{c[0]:.0f},{c[1]:.0f}",
                     f"{low:.0f}-{high:.0f}", f"{ylow:.0f}-{yhigh:.0f}", where])
    table(rows, ["unit", "regs", "cells", "centroid", "x 80%", "y 80%", "pins at"], out)
    for unit, places in sorted(srams.items()):
        out.append(f"SRAMs of {unit}: " + "; ".join(sorted(places)))
    out.append("")
    details["lane_pairs"] = {f"{j}-{k}": n for (j, k), n in pair.items()}


# Question 3: routed wire

def routed_wire(stage, synthesized, out, details, rows_out=10):
    added = {inst for inst, cell in stage.cells.items()
             if inst not in synthesized and REPEATER.match(cell[0]) and ADDED_REPEATER.match(inst)}
    part = assign_units(stage)
    trees = buffer_trees(stage, added)
    total = sum(length for kind, length in stage.nets.values())
    clock = sum(length for kind, length in stage.nets.values() if kind == "CLOCK")
    unrouted = [n for n, (kind, length) in stage.nets.items() if length == 0 and len(stage.sinks[n]) > 0
                and stage.driver.get(n)]
    out.append(f"Q3. Routed wire of {stage.name}: {total / 1000:.0f} mm in all, clock nets {clock / 1000:.0f} mm, "
               f"{len(unrouted)} connected nets without wire")
    by_unit = collections.Counter()
    by_family = collections.Counter()
    family_nets = collections.Counter()
    longest = []
    for root, tree in trees.items():
        if stage.nets[root][0] == "CLOCK":
            continue
        driver = stage.driver.get(root)
        if driver is None:
            continue
        driver_part = "port" if driver[0] == "PORT" else part.get(driver[0], "top")
        length = sum(stage.nets[n][1] for n in tree["nets"])
        unit = "g_lane[k]" if driver_part.startswith("lane") else unit_of(driver_part)
        by_unit[unit] += length
        sink_parts = [("port" if s[0] == "PORT" else part.get(s[0], "top")) for s in tree["sinks"]
                      if s[0] == "PORT" or s[1] not in ("SCD", "SCE")]
        scan_only = not sink_parts
        family = (generic(driver_part), "scan hop" if scan_only else sink_description(sink_parts, driver_part))
        by_family[family] += length
        family_nets[family] += 1
        longest.append((length, root, driver_part, len(tree["sinks"]), len(tree["buffers"]),
                        sink_description(sink_parts, driver_part) if sink_parts else "scan hop"))
    signal = total - clock
    rows = [[unit, f"{length / 1000:.1f}", f"{100 * length / signal:.1f}%"]
            for unit, length in by_unit.most_common()]
    out.append("")
    table(rows, ["driver unit", "mm", "of signal wire"], out)
    out.append("")
    out.append("Net families by wire (synthesized net with its buffer tree), top 12")
    rows = [[driver, sinks, family_nets[(driver, sinks)], f"{length / 1000:.1f}",
             f"{length / family_nets[(driver, sinks)]:.0f}"]
            for (driver, sinks), length in by_family.most_common(12)]
    table(rows, ["driver", "sinks in", "nets", "mm", "um per net"], out)
    out.append("")
    if rows_out:
        out.append(f"Longest synthesized nets with their buffer trees, top {rows_out}")
    rows = []
    for length, root, driver_part, sinks, buffers, description in sorted(longest, reverse=True)[:rows_out]:
        rows.append([describe(stage, stage.driver[root])[:52], driver_part, description, sinks, buffers,
                     f"{length:.0f}"])
    table(rows, ["driver", "unit", "sinks in", "sinks", "buffers", "um"], out)
    out.append("")
    details[f"wire_{stage.name}"] = {unit: round(length, 1) for unit, length in by_unit.items()}
    return part


# Question 4: clock tree

def clock_tree(stage, port, out, details):
    root = stage.ports.get(port)
    if root is None:
        fail(f"{stage.name}: no port {port}")
    start = next((n for n, d in stage.driver.items() if d == ("PORT", port)), None)
    if start is None:
        fail(f"{stage.name}: port {port} drives no net")
    buffers = {}
    gates = {}
    sinks = []
    leaf_fanout = collections.Counter()
    stack = [(start, 0, None, None)]
    seen = set()
    while stack:
        net, level, buffer, gate = stack.pop()
        if net in seen:
            fail(f"{stage.name}: clock net {net} reached twice")
        seen.add(net)
        direct = 0
        for inst, pin in stage.sinks[net]:
            if inst == "PORT":
                continue
            master = stage.master(inst)
            if REPEATER.match(master):
                below = stage.output_net(inst)
                if below is None:
                    fail(f"{stage.name}: clock buffer {inst} drives nothing")
                buffers[inst] = {"level": level + 1, "parent": buffer, "gate": gate, "free": 0, "gated": 0}
                stack.append((below, level + 1, inst, gate))
            elif CLOCK_GATE.match(master) and pin == "CLK":
                direct += 1
                gates[inst] = {"level": level + 1, "parent": buffer, "gate": gate, "sinks": 0, "buffers": 0,
                               "nested": 0}
                sinks.append((inst, level + 1, gate, buffer))
                below = stage.pins[inst].get("GCLK")
                if below:
                    stack.append((below, level + 1, None, inst))
            else:
                direct += 1
                sinks.append((inst, level + 1, gate, buffer))
        if buffer and direct:
            leaf_fanout[len(stage.sinks[net])] += 1

    # Count sinks up the branches
    for inst, level, gate, buffer in sinks:
        is_gate = inst in gates
        gated = gate is not None or is_gate
        node = buffer
        while node:
            buffers[node]["gated" if gated else "free"] += 1
            node = buffers[node]["parent"]
        if not is_gate and gated:
            gates[gate]["sinks"] += 1
    for inst, info in buffers.items():
        if info["gate"]:
            gates[info["gate"]]["buffers"] += 1
    for inst, info in gates.items():
        if info["gate"]:
            gates[info["gate"]]["nested"] += 1

    kinds = collections.Counter()
    for info in buffers.values():
        if info["gate"]:
            kinds["below a gate"] += 1
        elif info["free"] and info["gated"]:
            kinds["free and gated sinks"] += 1
        elif info["gated"]:
            kinds["only gated sinks, above the gates"] += 1
        else:
            kinds["only free-running sinks"] += 1
    registers = [s for s in sinks if REGISTER.match(stage.master(s[0]))]
    srams = [s for s in sinks if stage.master(s[0]).startswith("RM_")]
    others = len(sinks) - len(registers) - len(srams) - len(gates)
    out.append(f"{port} tree of {stage.name}: {len(buffers)} buffers, {len(gates)} clock gates, "
               f"{len(registers)} registers ({sum(1 for s in registers if s[2])} below gates), {len(srams)} SRAMs, "
               f"{others} other clock pins, {len(sinks)} clock pins in all")
    out.append("Tree buffers: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    if gates:
        sink_histogram = collections.Counter()
        buffer_histogram = collections.Counter()
        small = [g for g in gates.values() if g["sinks"] + g["nested"] <= FANOUT_LIMIT]
        small_buffered = [g for g in small if g["buffers"]]
        for info in gates.values():
            n = info["sinks"]
            sink_histogram["1-8" if n <= 8 else ("9-16" if n <= 16 else ("17-32" if n <= 32 else ">32"))] += 1
            b = info["buffers"]
            buffer_histogram[str(b) if b <= 4 else ("5-8" if b <= 8 else ">8")] += 1
        order = ["1-8", "9-16", "17-32", ">32"]
        out.append("Gates by registers below: " + ", ".join(f"{k} {sink_histogram[k]}" for k in order))
        order = ["0", "1", "2", "3", "4", "5-8", ">8"]
        out.append("Gates by tree buffers below (own subtree): " +
                   ", ".join(f"{k} {buffer_histogram[k]}" for k in order))
        out.append(f"Gates with 8 sinks or fewer: {len(small)}, of which {len(small_buffered)} have "
                   f"{sum(g['buffers'] for g in small_buffered)} buffers below them")
        out.append(f"Buffers below gates: {sum(g['buffers'] for g in gates.values())}, "
                   f"registers below gates per buffer there: "
                   f"{sum(g['sinks'] for g in gates.values()) / max(1, sum(g['buffers'] for g in gates.values())):.2f}")
    below = collections.Counter(s[1] - gates[s[2]]["level"] for s in registers if s[2])
    out.append("Gated registers by cells between their gate and them (0 = on the gate's own net): " +
               ", ".join(f"{depth - 1}:{count}" for depth, count in sorted(below.items())))
    fanout = collections.Counter()
    chains = 0
    for inst in buffers:
        loads = stage.sinks[stage.output_net(inst)]
        fanout[len(loads)] += 1
        if len(loads) == 1 and loads[0][0] in buffers:
            chains += 1
    out.append(f"Tree buffer fanout: " + ", ".join(f"{k}:{v}" for k, v in sorted(fanout.items())) +
               f"; {chains} buffers drive a single buffer")
    gate_levels = collections.Counter(info["level"] for info in gates.values())
    if gates:
        out.append("Gate levels from the port: " + ", ".join(f"{k}:{v}" for k, v in sorted(gate_levels.items())))
    levels = collections.Counter(s[1] for s in registers)
    out.append("Register levels from the port (cells passed, gates included): " +
               ", ".join(f"{level}:{count}" for level, count in sorted(levels.items())))
    out.append("Leaf buffer fanout: " + ", ".join(f"{k}:{v}" for k, v in sorted(leaf_fanout.items())) +
               f" ({sum(leaf_fanout.values())} leaf nets)")
    out.append("")
    details[f"clock_{stage.name}_{port}"] = {"buffers": len(buffers), "gates": len(gates),
                                             "kinds": dict(kinds), "leaf_fanout": dict(leaf_fanout)}


def power_groups(folder, name, part, out):
    path = os.path.join(folder, f"{name}_power.json")
    text = os.path.join(folder, f"{name}_power.txt")
    if not os.path.exists(path) or not os.path.exists(text):
        out.append(f"Power of {name}: not measured (no {path})")
        return
    with open(text) as report:
        lines = [line.rstrip() for line in report if re.match(r"\s*(Group|Sequential|Combinational|Clock|Macro|Pad|Total)", line)]
    out.extend(lines)
    with open(path) as report:
        cells = json.load(report)
    by_unit = collections.Counter()
    for cell in cells:
        inst = cell.get("name")
        value = cell.get("total")
        if inst is None or value is None:
            fail(f"unparsed power entry in {path}: {cell}")
        escaped = inst if inst in part else re.sub(r"([\[\]])", r"\\\1", inst)
        label = "clock tree" if TREE_CELL.match(inst) else part.get(escaped) or part.get(inst) or "top"
        unit = "g_lane[k]" if label.startswith("lane") else unit_of(label)
        by_unit[unit] += float(value)
    whole = sum(by_unit.values())
    out.append("Power by unit: " + ", ".join(f"{u} {100 * v / whole:.1f}%" for u, v in by_unit.most_common()))
    out.append("")


def main():
    parser = argparse.ArgumentParser(description="Summarize where the cells and wire of the layout go")
    parser.add_argument("--dir", required=True, help="folder of the stage dumps of placement_causes.tcl")
    parser.add_argument("--floorplan", default="", help="floorplan.json of the layout, for the lane columns")
    parser.add_argument("--out", required=True, help="summary file to write")
    args = parser.parse_args()

    floorplan = None
    if args.floorplan:
        with open(args.floorplan) as text:
            floorplan = json.load(text)

    # Read the stages
    stages = {}
    for name in ("R19_2_floorplan", "R19_3_3_place_gp", "R19_3_4_place_resized", "R19_3_place", "R19_4_cts",
                 "R19_5_4_eco", "E4_5_4_eco"):
        stages[name] = Stage(args.dir, name)
    synthesized = set(stages["R19_2_floorplan"].cells)

    out = []
    details = {}
    log("buffers added at placement")
    part, trees = placement_buffers(stages, synthesized, out, details)
    log("unit places")
    unit_places(stages["R19_3_place"], part, trees, floorplan, out, details)
    log("clock tree")
    out.append("Q4. Clock tree")
    for name in ("R19_4_cts", "R19_5_4_eco"):
        clock_tree(stages[name], "clk", out, details)
    clock_tree(stages["R19_4_cts"], "s_axi_aclk", out, details)
    log("routed wire")
    eco_part = routed_wire(stages["R19_5_4_eco"], synthesized, out, details)
    routed_wire(stages["E4_5_4_eco"], synthesized, out, details, rows_out=0)
    for name in ("R19_4_cts", "R19_5_4_eco"):
        power_groups(args.dir, name, part if name == "R19_4_cts" else eco_part, out)

    with open(args.out, "w") as text:
        text.write("\n".join(out) + "\n")
    base = os.path.splitext(args.out)[0]
    with open(base + "_buffers.tsv", "w") as text:
        text.write("buffer\tmaster\tadded by\tdrives\tbuffers\tdriver unit\n")
        for row in details.pop("buffers"):
            text.write("\t".join(row) + "\n")
    with open(base + ".json", "w") as text:
        json.dump(details, text)
    log(f"wrote {args.out} ({len(out)} lines)")


if __name__ == "__main__":
    main()
