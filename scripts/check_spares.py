#!/usr/bin/env python3
# Spare cells of the layout

import argparse
import math
import os
import re
import sys

from layout_files import InputError, expand, make_variables, parse_header, read_def, read_lef

# Cell area of release 2.0 (run R22), the base of the spares' share
RELEASE_AREA = 1876977.0
CLOCKS = ("clk", "s_axi_aclk")
LEAF_SINKS = 8
SHOWN = 10


def read_plan(config):
    variables = make_variables(config)

    def setting(name):
        if name not in variables:
            raise InputError("%s: no %s" % (config, name))
        return expand(variables[name], variables).split()

    plan = {
        "pitch": float(setting("SPARE_PITCH")[0]),
        "p95": float(setting("SPARE_DISTANCE_P95")[0]),
        "fanout": int(setting("SPARE_TIE_FANOUT")[0]),
        "high_pins": setting("SPARE_TIE_HIGH_PINS"),
        "cells": setting("SPARE_CELLS"),
        "units": [entry.split(":")[0] for entry in setting("SPARE_UNITS")],
        "unit_clocks": {entry.split(":")[0]: entry.split(":")[-1] for entry in setting("SPARE_UNITS")},
        "kinds": {},
    }
    for entry in setting("SPARE_KINDS"):
        kind, _, masters = entry.partition(":")
        plan["kinds"][kind] = masters.split(",")

    # Hold the kinds to the cells of a group
    kind_of = {}
    for kind, masters in plan["kinds"].items():
        for master in masters:
            if master in kind_of:
                raise InputError("%s: %s is of kinds %s and %s" % (config, master, kind_of[master], kind))
            kind_of[master] = kind
    for master in plan["cells"] + ["sg13g2_tielo", "sg13g2_tiehi"]:
        if master not in kind_of:
            raise InputError("%s: %s of the spare groups has no kind in SPARE_KINDS" % (config, master))
    extra = set(kind_of) - set(plan["cells"]) - {"sg13g2_tielo", "sg13g2_tiehi"}
    if extra:
        raise InputError("%s: SPARE_KINDS names %s, which no group holds" % (config, ", ".join(sorted(extra))))
    plan["kind_of"] = kind_of
    return plan


def read_layout(path, sizes, directions):
    header, sections = read_def(path, ("COMPONENTS", "PINS", "NETS"))
    unit, die, rows = parse_header(path, header)

    # Take the core from the rows
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = count_x * step_x, count_y * step_y
        if site not in sizes:
            raise InputError("%s: row site %s is in no LEF" % (path, site))
        site_width, site_height = (value * unit for value in sizes[site])
        core = [min(core[0], x), min(core[1], y), max(core[2], x + max(width, site_width)),
                max(core[3], y + max(height, site_height))]
    core = [value / unit for value in core]

    # Read the components
    components = {}
    place = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for text in sections["COMPONENTS"]:
        found = re.match(r"- (\S+) (\S+)", text)
        if not found:
            raise InputError("%s: cannot read component '%s'" % (path, text[:80]))
        name, master = found.groups()
        if master not in sizes:
            raise InputError("%s: master %s of %s is in no LEF" % (path, master, name))
        width, height = sizes[master]
        located = place.search(text)
        box = None
        if located:
            x, y = int(located.group(2)) / unit, int(located.group(3)) / unit
            if located.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
        components[name] = {"master": master, "box": box, "status": located.group(1) if located else "UNPLACED",
                            "orient": located.group(4) if located else "-"}

    # Read the pins and nets
    ports = {}
    for text in sections["PINS"]:
        found = re.match(r"- (\S+) \+ NET (\S+)", text)
        if not found:
            raise InputError("%s: cannot read pin '%s'" % (path, text[:80]))
        kind = re.search(r"\+ DIRECTION (\w+)", text)
        ports[found.group(1)] = {"net": found.group(2), "direction": kind.group(1) if kind else "INOUT"}
    nets = {}
    net_of = {}
    for text in sections["NETS"]:
        found = re.match(r"- (\S+)((?: \( \S+ \S+ \))*)$", text)
        if not found:
            raise InputError("%s: cannot read net '%s'" % (path, text[:80]))
        members = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
        nets[found.group(1)] = members
        for inst, pin in members:
            if inst != "PIN" and inst not in components:
                raise InputError("%s: net %s reaches %s, which is no component" % (path, found.group(1), inst))
            net_of[(inst, pin)] = found.group(1)
    return {"unit": unit, "die": [value / unit for value in die], "core": core, "components": components,
            "ports": ports, "nets": nets, "net_of": net_of, "directions": directions}


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def percentile(values, share):
    # Nearest rank
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def plain(name):
    return name.replace("\\", "")


def check(def_path, config_path, platform, note, fail, list_path=None):
    """Check the spare groups of one DEF against the plan and return the names of the spare cells."""
    note("reading %s" % config_path)
    plan = read_plan(config_path)
    lefs = [os.path.join(platform, "lef", name) for name in
            ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]
    sizes, directions, _, classes = read_lef(lefs)
    note("reading %s" % def_path)
    layout = read_layout(def_path, sizes, directions)
    components, nets, net_of = layout["components"], layout["nets"], layout["net_of"]
    core, die = layout["core"], layout["die"]
    if core[0] < die[0] or core[1] < die[1] or core[2] > die[2] or core[3] > die[3]:
        fail("the rows reach outside the die area")
    note("%d components, %d nets, core %.2f x %.2f um" % (len(components), len(nets), core[2] - core[0],
                                                          core[3] - core[1]))

    def pins_of(master, direction):
        return sorted(pin for (cell, pin), kind in directions.items() if cell == master and kind == direction)

    # Lay out the plan's groups
    columns = math.ceil(round((core[2] - core[0]) / plan["pitch"], 6))
    rows = math.ceil(round((core[3] - core[1]) / plan["pitch"], 6))
    groups = ["base_%d_%02d" % (row, column) for row in range(rows) for column in range(columns)] + plan["units"]
    inputs = sum(len([pin for pin in pins_of(master, "INPUT") if pin not in plan["high_pins"]])
                 for master in plan["cells"])
    ties = math.ceil(inputs / plan["fanout"])
    expected = {}
    group_of = {}
    for group in groups:
        names = {"spare_%s_%s_%d" % (group, master[7:], index): master for index, master in enumerate(plan["cells"])}
        names.update({"spare_%s_tielo_%d" % (group, index): "sg13g2_tielo" for index in range(ties)})
        names["spare_%s_tiehi_0" % group] = "sg13g2_tiehi"
        expected.update(names)
        group_of.update(dict.fromkeys(names, group))
    note("plan: %d x %d base groups at most %.0f um apart and %d unit groups, %d cells and %d ties each"
         % (rows, columns, plan["pitch"], len(plan["units"]), len(plan["cells"]), ties + 1))

    # Hold every group to its cells
    spares = {name for name in components if name.startswith("spare_")}
    for name in sorted(spares - set(expected)):
        fail("spare cell %s (%s) is in no group of the plan" % (name, components[name]["master"]))
    lost = {group for group in groups if not any(name in components for name in expected if group_of[name] == group)}
    for group in sorted(lost, key=groups.index):
        fail("group %s is missing" % group)
    for name, master in expected.items():
        if group_of[name] in lost:
            continue
        if name not in components:
            fail("group %s lacks %s (%s)" % (group_of[name], name, master))
        elif components[name]["master"] != master:
            fail("%s of group %s is %s, not %s" % (name, group_of[name], components[name]["master"], master))
    present = {name: group_of[name] for name in expected if name in components}
    note("%d spare cells found of %d planned in %d groups" % (len(present), len(expected), len(groups)))

    # Find the clock nets from the ports
    clock_nets = {}
    leaves = {clock: [] for clock in CLOCKS}
    for clock in CLOCKS:
        if clock not in layout["ports"]:
            fail("no port %s" % clock)
            continue
        todo = [layout["ports"][clock]["net"]]
        while todo:
            net = todo.pop()
            if net in clock_nets:
                continue
            clock_nets[net] = clock
            sinks = []
            for inst, pin in nets.get(net, []):
                if inst == "PIN" or directions.get((components[inst]["master"], pin)) != "INPUT":
                    continue
                master = components[inst]["master"]
                relay = (re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A") or \
                    ("slgcp" in master and pin == "CLK")
                if relay:
                    todo.extend(net_of[(inst, out)] for out in pins_of(master, "OUTPUT") if (inst, out) in net_of)
                else:
                    sinks.append(inst)
            if sinks and len(nets[net]) - 1 < LEAF_SINKS:
                leaves[clock].append((net, [components[inst]["box"] for inst, _ in nets[net]
                                            if inst != "PIN" and components[inst]["box"]]))
    note("%d clock nets, leaves with room for a sink: %s" % (len(clock_nets), ", ".join(
        "%d of %s" % (len(leaves[clock]), clock) for clock in CLOCKS)))

    # Sort the spares into used and free
    # A spare is used when an output drives a net or an input is on a net driven by a cell other
    # than a tie. An input on another group's tie is a fault, not a use. A tie is used when its net
    # reaches a pin outside the spares, such as a fix's constant.
    tie_masters = ("sg13g2_tielo", "sg13g2_tiehi")

    def drivers_of(net):
        return [(inst, port) for inst, port in nets[net] if inst == "PIN" or
                directions.get((components[inst]["master"], port)) in ("OUTPUT", "INOUT")]

    def tie_of(net):
        drivers = drivers_of(net)
        tie = drivers[0][0] if len(drivers) == 1 else ""
        return tie if tie in present and components[tie]["master"] in tie_masters else None

    def connections(name):
        master = components[name]["master"]
        return " ".join("%s=%s" % (pin, plain(net_of.get((name, pin), "-")))
                        for pin in pins_of(master, "INPUT") + pins_of(master, "OUTPUT"))

    used = set()
    for name in present:
        master = components[name]["master"]
        inputs_on = [net_of[(name, pin)] for pin in pins_of(master, "INPUT") if (name, pin) in net_of]
        outputs_on = [net_of[(name, pin)] for pin in pins_of(master, "OUTPUT") if (name, pin) in net_of]
        if master in tie_masters:
            if any(inst == "PIN" or inst not in present for net in outputs_on for inst, _ in nets[net]):
                used.add(name)
        elif any(len(nets[net]) > 1 for net in outputs_on) or \
                any(drivers_of(net) and not tie_of(net) for net in inputs_on):
            used.add(name)

    # Hold the pins of every spare
    # A used spare may keep inputs on its own group's ties, whichever level its fix needs.
    for name, group in sorted(present.items()):
        master = components[name]["master"]
        if master in tie_masters:
            continue
        for pin in pins_of(master, "INPUT"):
            net = net_of.get((name, pin))
            if net is None:
                fail("input %s of %s is on no net" % (pin, name))
                continue
            drivers = drivers_of(net)
            tie = drivers[0][0] if len(drivers) == 1 else ""
            wanted = "sg13g2_tiehi" if pin in plan["high_pins"] else "sg13g2_tielo"
            if name in used and len(drivers) != 1:
                fail("input %s of used spare %s is on net %s, driven by %s"
                     % (pin, name, plain(net), " and ".join(plain(" ".join(d)) for d in drivers) or "nothing"))
            elif name in used:
                if tie_of(net) and present[tie] != group:
                    fail("input %s of used spare %s is on tie net %s of group %s, not of group %s"
                         % (pin, name, plain(net), present[tie], group))
            elif tie not in present or present[tie] != group or components[tie]["master"] != wanted:
                fail("input %s of %s is on net %s, driven by %s, not by a %s cell of group %s"
                     % (pin, name, plain(net), " and ".join(plain(" ".join(d)) for d in drivers) or "nothing",
                        wanted[7:], group))
        outputs = [net_of[(name, pin)] for pin in pins_of(master, "OUTPUT") if (name, pin) in net_of]
        if name in used and pins_of(master, "OUTPUT") and not any(len(nets[net]) > 1 for net in outputs):
            fail("used spare %s drives nothing: %s" % (name, connections(name)))
    if used:
        note("%d spares used in groups %s" % (len(used), ", ".join(
            sorted({present[name] for name in used}, key=groups.index))))
        for name in sorted(used, key=lambda item: (groups.index(present[item]), item)):
            note("  used %s (%s): %s" % (name, components[name]["master"], connections(name)))

    # Hold every tie net to the plan's fanout
    # Cuts of a metal-only fix leave a tie with fewer pins than planned, or none, which is no fault.
    high_inputs = sum(len([pin for pin in pins_of(master, "INPUT") if pin in plan["high_pins"]])
                      for master in plan["cells"])
    tie_loads = {}
    cut = {}
    unloaded = []
    for name, group in sorted(present.items()):
        master = components[name]["master"]
        if master not in tie_masters:
            continue
        index = int(name.rsplit("_", 1)[1])
        planned = high_inputs if master == "sg13g2_tiehi" else min(plan["fanout"], inputs - index * plan["fanout"])
        net = next((net_of[(name, pin)] for pin in pins_of(master, "OUTPUT") if (name, pin) in net_of), None)
        loads = len(nets[net]) - 1 if net else 0
        tie_loads[net or name] = loads
        if loads > plan["fanout"]:
            fail("tie net %s holds %d pins, over %d" % (plain(net), loads, plan["fanout"]))
        elif loads < planned:
            cut[name] = planned - loads
        if loads == 0:
            unloaded.append(name)
    note("%d tie nets, at most %d pins each" % (len(tie_loads), max(tie_loads.values(), default=0)))
    if cut:
        note("tie cells with pins cut: %d, %d pins in all" % (len(cut), sum(cut.values())))
    if unloaded:
        note("tie cells that serve no pin: %d, %s" % (len(unloaded), ", ".join(unloaded)))

    # Hold every spare to the core and off the macros
    macros = [component["box"] for component in components.values()
              if classes.get(component["master"]) == "BLOCK" and component["box"]]
    for name in sorted(present):
        box = components[name]["box"]
        if components[name]["status"] not in ("PLACED", "FIXED") or box is None:
            fail("%s is %s" % (name, components[name]["status"].lower()))
            continue
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            fail("%s at (%.2f %.2f) lies outside the core" % (name, box[0], box[1]))
        for macro in macros:
            if min(box[2], macro[2]) > max(box[0], macro[0]) and min(box[3], macro[3]) > max(box[1], macro[1]):
                fail("%s at (%.2f %.2f) lies on a macro" % (name, box[0], box[1]))

    # Count the spares by kind and region
    kinds = list(plan["kinds"])
    placed = {name: group for name, group in present.items() if components[name]["box"]}
    regions = ["base"] + plan["units"]
    table = {region: {kind: [0, 0.0] for kind in kinds} for region in regions}
    for name, group in placed.items():
        master = components[name]["master"]
        region = "base" if group.startswith("base_") else group
        entry = table[region][plan["kind_of"][expected[name]]]
        entry[0] += 1
        entry[1] += sizes[master][0] * sizes[master][1]
    print()
    print("%-16s %6s " % ("region", "groups") + " ".join("%9s" % kind for kind in kinds)
          + " %7s %10s" % ("cells", "area um2"))
    for region in regions + ["total"]:
        counts = {kind: [sum(table[r][kind][0] for r in regions), sum(table[r][kind][1] for r in regions)]
                  for kind in kinds} if region == "total" else table[region]
        count = len(groups) if region == "total" else rows * columns if region == "base" else 1
        print("%-16s %6d " % (region, count) + " ".join("%9d" % counts[kind][0] for kind in kinds)
              + " %7d %10.1f" % (sum(c[0] for c in counts.values()), sum(c[1] for c in counts.values())))
    areas = {kind: sum(table[r][kind][1] for r in regions) for kind in kinds}
    print("%-16s %6s " % ("area um2", "") + " ".join("%9.1f" % areas[kind] for kind in kinds))
    if used:
        for label, members in (("used", [name for name in placed if name in used]),
                               ("free", [name for name in placed if name not in used])):
            counts = {kind: len([name for name in members if plan["kind_of"][expected[name]] == kind])
                      for kind in kinds}
            print("%-16s %6d " % (label, len({placed[name] for name in members}))
                  + " ".join("%9d" % counts[kind] for kind in kinds) + " %7d" % len(members))
    total = sum(areas.values())
    print()
    note("%d spare cells of %.1f um2, %.3f%% of release 2.0's cell area of %.0f um2"
         % (len(placed), total, 100 * total / RELEASE_AREA, RELEASE_AREA))

    # Measure each register's distance to the nearest free group of each kind
    # With spares used, the same figures over every spare as placed stand beside them.
    registers = [(name, centre(c["box"])) for name, c in components.items()
                 if c["master"].startswith("sg13g2_sdfrbp") and name not in spares and c["box"]]
    if not registers:
        fail("no registers in %s" % def_path)
    sites = {kind: [] for kind in kinds}
    free_sites = {kind: [] for kind in kinds}
    for name, group in placed.items():
        site = (group, centre(components[name]["box"]))
        sites[plan["kind_of"][expected[name]]].append(site)
        if name not in used:
            free_sites[plan["kind_of"][expected[name]]].append(site)

    def nearest(points):
        distances = [(min(abs(x - px) + abs(y - py) for _, (px, py) in points), name, x, y)
                     for name, (x, y) in registers]
        return distances, max(distances), percentile([d[0] for d in distances], 0.95)

    print()
    if used:
        note("distance of %d registers to the nearest free group of each kind, um, bounds %.0f worst and %.0f "
             "at 95%%, beside the distance to any group as placed" % (len(registers), plan["pitch"], plan["p95"]))
        print("%-9s %6s %8s %8s   %6s %8s %8s  %s" % ("kind", "placed", "95%", "worst", "free", "95%", "worst",
                                                    "worst register of the free"))
    else:
        note("distance of %d registers to the nearest group of each kind, um, bounds %.0f worst and %.0f at 95%%"
             % (len(registers), plan["pitch"], plan["p95"]))
        print("%-9s %6s %8s %8s  %s" % ("kind", "groups", "95%", "worst", "worst register"))
    for kind in kinds:
        if not free_sites[kind] or not registers:
            fail("no %s spare of kind %s" % ("free" if sites[kind] else "placed", kind))
            continue
        distances, worst, p95 = nearest(free_sites[kind])
        placed_columns = ""
        if used:
            _, before, before_p95 = nearest(sites[kind])
            placed_columns = "%6d %8.1f %8.1f   " % (len({g for g, _ in sites[kind]}), before_p95, before[0])
        print("%-9s %s%6d %8.1f %8.1f  %s at (%.1f %.1f)" % (
            kind, placed_columns, len({g for g, _ in free_sites[kind]}), p95, worst[0], plain(worst[1]), worst[2],
            worst[3]))
        free = "free " if used else ""
        far = sorted((d for d in distances if d[0] > plan["pitch"]), reverse=True)
        if far:
            fail("%d registers lie over %.0f um from a %s%s spare, the worst %s at (%.1f %.1f), %.1f um"
                 % (len(far), plan["pitch"], free, kind, plain(worst[1]), worst[2], worst[3], worst[0]))
            for distance, name, x, y in far[:SHOWN]:
                note("  %s at (%.1f %.1f), %.1f um" % (plain(name), x, y, distance))
        if p95 > plan["p95"]:
            fail("95%% of the registers lie within %.1f um of a %s%s spare, over %.0f um"
                 % (p95, free, kind, plan["p95"]))

    # Report each group's distance to a clock leaf with room
    flops = {group: centre(components[name]["box"]) for name, group in placed.items()
             if components[name]["master"].startswith("sg13g2_sdf") and name not in used}
    print()
    for clock in CLOCKS if flops else ():
        if not leaves[clock]:
            note("no %s leaf with fewer than %d sinks" % (clock, LEAF_SINKS))
            continue
        nearest = {}
        for group, (x, y) in flops.items():
            nearest[group] = min(((min(abs(x - (b[0] + b[2]) / 2) + abs(y - (b[1] + b[3]) / 2) for b in boxes), net)
                                  for net, boxes in leaves[clock] if boxes), default=(float("inf"), "none"))
        own = [group for group in nearest if plan["unit_clocks"].get(group) == clock]
        for label, members in (("every group", list(nearest)), ("the unit groups on %s" % clock, own)):
            if not members:
                continue
            group = max(members, key=lambda member: nearest[member][0])
            note("%s leaves with fewer than %d sinks, %s: farthest flop in group %s, %.1f um from %s"
                 % (clock, LEAF_SINKS, label, group, nearest[group][0], plain(nearest[group][1])))
    # Write the spare list of the hand-off views
    if list_path:
        with open(list_path, "w") as handle:
            handle.write("# Spare cells of radome_ical, written by scripts/check_spares.py from the final DEF\n")
            handle.write("# instance group master kind x_um y_um orientation inputs(pin=net)\n")
            if used or cut:
                handle.write("# a used spare ends in 'used', a tie that serves fewer pins than planned in 'cut=N'\n")
            for name in sorted(placed, key=lambda item: (groups.index(placed[item]), item)):
                component = components[name]
                master = component["master"]
                marks = (" used" if name in used else "") + (" cut=%d" % cut[name] if name in cut else "")
                handle.write("%s %s %s %s %.3f %.3f %s %s%s\n" % (
                    name, placed[name], master, plan["kind_of"][master], component["box"][0], component["box"][1],
                    component["orient"], connections(name), marks))
        note("wrote %d spares to %s" % (len(placed), list_path))
    return set(spares)


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cells of a layout to the plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
    parser.add_argument("--list", help="spare list to write for the hand-off views")
    args = parser.parse_args()
    failures = []

    def note(text):
        print("check_spares: " + text, flush=True)

    def fail(text):
        failures.append(text)
        print("FAIL: " + text, flush=True)

    try:
        check(args.def_file, args.config, args.platform, note, fail, args.list)
    except (OSError, InputError) as error:
        fail(str(error))
    if failures:
        print("check_spares: FAIL, %d misses" % len(failures))
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
