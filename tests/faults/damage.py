#!/usr/bin/env python3
# Planted faults in built files

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from compare_gds import InputError, kit_layers  # noqa: E402


def say(text):
    print(f"fault: {text}", flush=True)


def refuse(text):
    sys.exit(f"fault: {text}")


def check_copy(path):
    # Refuse a path through a link, because the build link leads to the real layout build
    if os.path.realpath(path) != os.path.abspath(path):
        refuse(f"{path} leads through a link to {os.path.realpath(path)}; plant faults only in a copy")


def open_copy(path):
    check_copy(path)
    with open(path) as handle:
        return handle.read()


def save(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    say(f"wrote {path}")


def stage(args):
    """Lengthen the worst path into one pipeline stage by a delay cell."""
    text = open_copy(args.report)
    blocks = re.split(r"\n(?=Startpoint: )", text)
    pattern = re.compile(r"Endpoint: \S*u_correct\.\S*%s" % re.escape(args.register))
    hits = [k for k, block in enumerate(blocks) if pattern.search(block)]
    if not hits:
        refuse(f"no path in {args.report} ends at {args.register}")
    row = re.compile(r"^(\s*)(-?\d+\.\d+)(\s+)(-?\d+\.\d+)( [\^v] )(\S+)(.*)$")

    # Shift every data-path time after the launching Q pin
    lines = blocks[hits[0]].split("\n")
    out = []
    state = "launch"
    for line in lines:
        match = row.match(line)
        if state == "launch" and match and match.group(6).endswith("/Q"):
            out.append(line)
            time = float(match.group(4)) + args.ns
            out.append(f"{match.group(1)}{args.ns:.3f}{match.group(3)}{time:.3f}{match.group(5)}fault_delay/X"
                       " (sg13g2_dlygate4sd3_1)")
            state = "data"
            continue
        if state == "data" and match:
            line = f"{match.group(1)}{match.group(2)}{match.group(3)}{float(match.group(4)) + args.ns:.3f}" \
                   f"{match.group(5)}{match.group(6)}{match.group(7)}"
        elif state == "data" and line.strip().endswith("data arrival time"):
            value = float(line.split()[0])
            line = line.replace(f"{value:.3f}", f"{value + args.ns:.3f}", 1)
            state = "required"
        elif state == "required" and line.strip().endswith("data arrival time"):
            value = float(line.split()[0])
            line = line.replace(f"{value:.3f}", f"{value - args.ns:.3f}", 1)
        elif state == "required" and re.search(r"slack \((MET|VIOLATED)\)", line):
            value = float(line.split()[0]) - args.ns
            line = re.sub(r"-?\d+\.\d+(\s+)slack \(\w+\)",
                          lambda m: f"{value:.3f}{m.group(1)}slack ({'MET' if value >= 0 else 'VIOLATED'})", line)
            state = "done"
        out.append(line)
    if state != "done":
        refuse(f"cannot follow the path into {args.register} in {args.report}")
    blocks[hits[0]] = "\n".join(out)
    say(f"path into {args.register} lengthened by {args.ns:.3f} ns")
    save(args.report, "\n".join(blocks))


def lanes(args):
    """Pull the placed cells of the west end into the lane region."""
    text = open_copy(args.placed)
    snapshots = sorted(int(x) for x in re.findall(
        r"^\s*- \S+ RM_IHPSG13_1P_256x48_c2_bm_bist \+ FIXED \( (-?\d+) -?\d+ \)", text, re.M))
    if len(snapshots) != 4:
        refuse(f"{len(snapshots)} snapshot SRAMs in {args.placed}, where 4 stand in pairs")
    west = snapshots[0]
    shift = (snapshots[2] - snapshots[0]) // 2
    moved = 0

    def move(match):
        nonlocal moved
        x = int(match.group(3))
        if x >= west:
            return match.group(0)
        moved += 1
        return f"{match.group(1)}{match.group(2)}( {x + shift} {match.group(4)} )"

    text = re.sub(r"^(\s*- \S+ sg13g2_\S+ )(.*?\+ PLACED )\( (-?\d+) (-?\d+) \)", move, text, flags=re.M)
    if not moved:
        refuse(f"no placed cell west of the snapshot SRAMs in {args.placed}")
    say(f"moved {moved} cells of the west end {shift / 1000:.1f} um east, into the lanes")
    save(args.placed, text)


def pin(args):
    """Put an output port on the south edge of the die."""
    text = open_copy(args.placed)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", text, re.M)
    pattern = re.compile(r"(^\s*- %s \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)"
                         % re.escape(args.port), re.S | re.M)
    found = pattern.search(text)
    if not die or not found:
        refuse(f"no die area or no placed port {args.port} in {args.placed}")
    south = int(die.group(2)) + 360
    text = text[:found.start()] + f"{found.group(1)}{found.group(2)} {south}{found.group(4)}N" + text[found.end():]
    say(f"port {args.port} moved from y {int(found.group(3)) / 1000:.2f} to {south / 1000:.2f} um")
    save(args.placed, text)


def sram(args):
    """Move one port register of a solver SRAM to the far side of the SRAM."""
    text = open_copy(args.placed)
    macro = re.search(r"^\s*- u_solver\.u_%s\.\S+ \S+ \+ FIXED \( (-?\d+) (-?\d+) \)" % re.escape(args.sram), text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not macro or not die:
        refuse(f"no die area or no placed u_{args.sram} in {args.placed}")

    # Take the halo around the SRAM from the blockages
    x, y = int(macro.group(1)), int(macro.group(2))
    halo = None
    for rect in re.findall(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M):
        x0, y0, x1, y1 = map(int, rect)
        if x0 <= x <= x1 and y0 <= y <= y1:
            halo = (y0, y1)
    if halo is None:
        refuse(f"no placement blockage around u_{args.sram} in {args.placed}")

    # Mirror the register across the halo
    wanted = "u_solver.u_%s_port.%s" % (args.sram.replace("_ram", ""), args.register)
    place = re.compile(r"^(\s*- (\S+) sg13g2_\S+ \+ PLACED \( )(-?\d+) (-?\d+)( \) \w+)", re.M)
    found = next((m for m in place.finditer(text) if m.group(2).replace("\\", "").split("$")[0] == wanted), None)
    if not found:
        refuse(f"no placed register {wanted} in {args.placed}")
    old_y = int(found.group(4))
    new_y = halo[0] + halo[1] - old_y
    if not int(die.group(2)) <= new_y <= int(die.group(4)) - 10000:
        refuse(f"no room on the far side of u_{args.sram} for {wanted}")
    text = text[:found.start()] + f"{found.group(1)}{found.group(3)} {new_y}{found.group(5)}" + text[found.end():]
    say(f"{wanted} moved from y {old_y / 1000:.2f} to {new_y / 1000:.2f} um, across u_{args.sram}")
    save(args.placed, text)


def strap(args):
    """Move one vertical supply strap sideways."""
    text = open_copy(args.layout)
    net = re.compile(r"^\s*- %s .*?;\s*$" % re.escape(args.net), re.S | re.M).search(text, text.find("\nSPECIALNETS "))
    if not net or "\nSPECIALNETS " not in text:
        refuse(f"no special net {args.net} in {args.layout}")
    stripe = re.compile(r"(%s \d+ \+ SHAPE STRIPE \( )(-?\d+)( -?\d+ \) \( )(-?\d+)( -?\d+ \))" % args.layer)
    for found in stripe.finditer(text, net.start(), net.end()):
        if found.group(2) == found.group(4):
            x = int(found.group(2)) + int(args.um * 1000)
            text = (text[:found.start()] + f"{found.group(1)}{x}{found.group(3)}{x}{found.group(5)}"
                    + text[found.end():])
            say(f"{args.net} strap at x {int(found.group(2)) / 1000:.3f} moved to {x / 1000:.3f} um")
            save(args.layout, text)
            return
    refuse(f"no vertical {args.layer} strap of {args.net} in {args.layout}")


def slack(args):
    """Set the worst slack of one path group in an end-format report."""
    text = open_copy(args.report)
    check = "max_delay/setup" if args.check == "setup" else "min_delay/hold"
    group = re.search(r"^%s group %s\n(.*?)(?=^\S+ group |\Z)" % (re.escape(check), re.escape(args.group)),
                      text, re.S | re.M)
    if not group:
        refuse(f"no {args.check} group {args.group} in {args.report}")
    row = re.compile(r"^(\S+(?: \([^()]+\))?\s+)(-?\d+\.\d+)(\s+)(-?\d+\.\d+)(\s+)(-?\d+\.\d+) \((MET|VIOLATED)\)$", re.M)
    found = row.search(text, group.start(1), group.end(1))
    if not found:
        refuse(f"no endpoint row in {args.check} group {args.group} of {args.report}")
    required = float(found.group(2))
    actual = required + args.slack if args.check == "hold" else required - args.slack
    state = "MET" if args.slack >= 0 else "VIOLATED"
    text = (text[:found.start()] + f"{found.group(1)}{required:.3f}{found.group(3)}{actual:.3f}{found.group(5)}"
            f"{args.slack:.3f} ({state})" + text[found.end():])
    say(f"{args.check} slack of group {args.group} set from {found.group(6)} to {args.slack:.3f} ns")
    save(args.report, text)


def chains(args):
    """Cross two scan chains by swapping the scan inputs of one flop in each."""
    listed = {}
    with open(args.chains) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                listed.setdefault(int(words[0]), []).append(words[1])
    flops = [listed.get(chain, [])[args.position:args.position + 1] for chain in args.pair]
    if not all(flops):
        refuse(f"chains {args.pair} have no position {args.position} in {args.chains}")
    first, second = (f"( {flop[0]} SCD )" for flop in flops)
    text = open_copy(args.layout)
    if text.count(first) != 1 or text.count(second) != 1:
        refuse(f"cannot find the scan input of each flop once in {args.layout}")
    text = text.replace(first, "\0").replace(second, first).replace("\0", second)
    say(f"chains {args.pair[0]} and {args.pair[1]} crossed at position {args.position}")
    save(args.layout, text)


def spares(args):
    """Take the spare flop out of one spare group."""
    text = open_copy(args.layout)
    flop = "spare_%s_sdfrbpq_1_0" % args.group
    component = re.compile(r"^\s*- %s sg13g2_sdfrbpq_1 .*?;\n" % re.escape(flop), re.S | re.M)
    found = component.search(text)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not found or not count:
        refuse(f"no spare flop {flop} in {args.layout}")
    text = text[:found.start()] + text[found.end():]
    text = text[:count.start()] + f"COMPONENTS {int(count.group(1)) - 1} ;" + text[count.end():]

    # Take its pins off the tie nets
    text, pins = re.subn(r" ?\( %s \S+ \)" % re.escape(flop), "", text)
    say(f"{flop} and its {pins} pins taken out")
    save(args.layout, text)


def tie(args):
    """Take one input of a free spare off its tie, leaving it floating or on another group's tie."""
    text = open_copy(args.layout)
    member = f" ( {args.spare} {args.pin} )"
    if text.count(member) != 1:
        refuse(f"pin {args.pin} of {args.spare} is on {text.count(member)} nets of {args.layout}, not on one")
    at = text.index(member)
    heads = list(re.finditer(r"^\s*- (\S+) ", text[max(0, at - 5000):at], re.M))
    found = re.fullmatch(r"spare_(.+)_(low|high)_(\d+)", heads[-1].group(1)) if heads else None
    if not found or not args.spare.startswith(f"spare_{found.group(1)}_"):
        refuse(f"{args.spare} {args.pin} is on no tie net of its own group in {args.layout}")
    text = text[:at] + text[at + len(member):]
    where = "floating"

    # Join it to the tie net of the same rank in the other group
    if args.onto:
        target = f"spare_{args.onto}_{found.group(2)}_{found.group(3)}"
        head = re.compile(r"^(\s*- %s \( \S+ \S+ \))" % re.escape(target), re.M)
        if len(head.findall(text)) != 1:
            refuse(f"no tie net {target} in {args.layout}")
        text = head.sub(lambda match: match.group(1) + member, text)
        where = f"on {target}"
    say(f"{args.spare} {args.pin} taken off {found.group(0)}, now {where}")
    save(args.layout, text)


def open_gds(path, top_name):
    check_copy(path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        refuse(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        refuse(f"no cell {top_name} in {path}")
    return layout, top


def save_gds(layout, path):
    layout.write(path)
    say(f"wrote {path}")


def gds_layer(layout, layer):
    """Find a layer by its kit name (Metal2 or Metal2.pin) or as layer/datatype."""
    found = re.fullmatch(r"(\d+)/(\d+)", layer)
    if found:
        return layout.layer(int(found.group(1)), int(found.group(2)))
    technology = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                              "sg13g2.lyt")
    try:
        names, _ = kit_layers(technology)
    except InputError as error:
        refuse(str(error))
    wanted = layer if "." in layer else layer + ".drawing"
    numbers = [key for key, name in names.items() if name == wanted]
    if not numbers:
        refuse(f"the kit names no layer {wanted}")
    return layout.layer(*numbers[0])


def move(args):
    """Move one instance of the top cell of a GDS, by name or the first of a cell."""
    layout, top = open_gds(args.gds, args.top)
    found = None
    for instance in top.each_inst():
        if not args.cell and instance.property(1) == args.instance:
            found = instance
            break
        place = (instance.trans.disp.x, instance.trans.disp.y)
        if args.cell and instance.cell.name == args.cell and (found is None or place < lowest):
            found, lowest = instance, place
    if found is None:
        refuse(f"no instance {'of ' + args.cell if args.cell else args.instance} in {args.top} of {args.gds}")
    old = found.trans
    found.transform(db.Trans(db.Vector(round(args.um / layout.dbu), 0)))
    label = found.property(1) or f"the first {found.cell.name}"
    say(f"{label} ({found.cell.name}) moved {args.um:.3f} um east from "
        f"({old.disp.x * layout.dbu:.3f}, {old.disp.y * layout.dbu:.3f})")
    save_gds(layout, args.gds)


def rectangle(args):
    """Add one rectangle to the top cell of a GDS."""
    layout, top = open_gds(args.gds, args.top)
    index = gds_layer(layout, args.layer)
    top.shapes(index).insert(db.DBox(*args.box))
    say(f"{args.layer} rectangle ({args.box[0]}, {args.box[1]}) to ({args.box[2]}, {args.box[3]}) um added to "
        f"{args.top}")
    save_gds(layout, args.gds)


def nudge(args):
    """Move one shape of a layer in the definition of one cell."""
    layout, _ = open_gds(args.gds, args.top)
    cell = layout.cell(args.cell)
    if cell is None:
        refuse(f"no cell {args.cell} in {args.gds}")
    index = gds_layer(layout, args.layer)
    shapes = sorted(cell.shapes(index).each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
    if not shapes:
        refuse(f"no {args.layer} shape in cell {args.cell} of {args.gds}")
    shape = shapes[0]
    where = shape.bbox()
    shape.transform(db.Trans(db.Vector(round(args.um / layout.dbu), 0)))
    say(f"{args.layer} shape at ({where.left * layout.dbu:.3f}, {where.bottom * layout.dbu:.3f}) of {args.cell} moved "
        f"{args.um:.3f} um east")
    save_gds(layout, args.gds)


def main():
    parser = argparse.ArgumentParser(description="Plant one fault in a built file of a copy of the project.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("stage", help=stage.__doc__)
    command.add_argument("report")
    command.add_argument("--register", default="psum_q")
    command.add_argument("--ns", type=float, default=1.3)

    command = commands.add_parser("lanes", help=lanes.__doc__)
    command.add_argument("placed")

    command = commands.add_parser("pin", help=pin.__doc__)
    command.add_argument("placed")
    command.add_argument("--port", default="cor_valid")

    command = commands.add_parser("sram", help=sram.__doc__)
    command.add_argument("placed")
    command.add_argument("--sram", default="state_ram")
    command.add_argument("--register", default="q[0]")

    command = commands.add_parser("strap", help=strap.__doc__)
    command.add_argument("layout")
    command.add_argument("--net", default="VDD")
    command.add_argument("--layer", default="TopMetal1")
    command.add_argument("--um", type=float, default=10.0)

    command = commands.add_parser("slack", help=slack.__doc__)
    command.add_argument("report")
    command.add_argument("--check", choices=("setup", "hold"), required=True)
    command.add_argument("--group", required=True)
    command.add_argument("--slack", type=float, required=True)

    command = commands.add_parser("chains", help=chains.__doc__)
    command.add_argument("layout")
    command.add_argument("--chains", required=True)
    command.add_argument("--pair", type=int, nargs=2, default=(3, 4))
    command.add_argument("--position", type=int, default=100)

    command = commands.add_parser("spares", help=spares.__doc__)
    command.add_argument("layout")
    command.add_argument("--group", default="base_1_07")

    command = commands.add_parser("tie", help=tie.__doc__)
    command.add_argument("layout")
    command.add_argument("--spare", default="spare_base_3_03_nor2_1_6")
    command.add_argument("--pin", default="A")
    command.add_argument("--onto", help="group whose tie of the same rank takes the pin, instead of none")

    command = commands.add_parser("move", help=move.__doc__)
    command.add_argument("gds")
    command.add_argument("--instance", default="spare_base_1_07_sdfrbpq_1_0")
    command.add_argument("--cell", help="move the first instance of this cell instead")
    command.add_argument("--um", type=float, default=0.48, help="shift east, by default one site")
    command.add_argument("--top", default="radome_ical")

    command = commands.add_parser("rectangle", help=rectangle.__doc__)
    command.add_argument("gds")
    command.add_argument("--layer", default="Metal2")
    command.add_argument("--box", type=float, nargs=4, default=(20.0, 20.0, 20.2, 22.0))
    command.add_argument("--top", default="radome_ical")

    command = commands.add_parser("nudge", help=nudge.__doc__)
    command.add_argument("gds")
    command.add_argument("--layer", default="Cont")
    command.add_argument("--cell", default="sg13g2_inv_1")
    command.add_argument("--um", type=float, default=0.01)
    command.add_argument("--top", default="radome_ical")

    args = parser.parse_args()
    globals()[args.command](args)


if __name__ == "__main__":
    main()
