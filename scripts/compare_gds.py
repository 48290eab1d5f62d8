#!/usr/bin/env python3
# GDS compare of a metal-only ECO

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"(Top)?(Metal|Via)\d$")
SHOWN = 20


class InputError(Exception):
    pass


def say(text):
    print("compare_gds: " + text, flush=True)


def kit_layers(technology_file):
    """Map each GDS layer and datatype to its name in the kit's KLayout layer properties."""
    technology = db.Technology()
    try:
        technology.load(technology_file)
    except RuntimeError as error:
        raise InputError("cannot read the kit's technology: %s" % error)
    path = technology.eff_layer_properties_file()
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError("cannot read the kit's layer properties %s: %s" % (path, error))

    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        found = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if not name or not found:
            continue
        names.setdefault((int(found.group(1)), int(found.group(2))), name.strip())
    if not names:
        raise InputError("no layer in the kit's layer properties %s" % path)
    return names, path


def is_metal(name):
    return bool(METAL.match(name.split(".")[0]))


def allowed_layers(entries, names):
    """Check the allowed layers: whole layers (Metal2) or single purposes (Metal2.pin)."""
    known = set(names.values()) | {name.split(".")[0] for name in names.values()}
    allowed = set()
    for entry in entries:
        for layer in entry.replace(",", " ").split():
            if layer not in known:
                raise InputError("allowed layer %s is not in the kit" % layer)
            if not is_metal(layer):
                raise InputError("allowed layer %s is not a metal or via layer, and base layers never change in a metal-only ECO"
                                 % layer)
            allowed.add(layer)
    return allowed


def read_gds(path, label, top_name, names):
    if not os.path.isfile(path):
        raise InputError("no %s GDS %s" % (label, path))
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError("cannot read the %s GDS %s: %s" % (label, path, error))
    top = layout.cell(top_name)
    if top is None:
        raise InputError("the %s GDS %s has no cell %s" % (label, path, top_name))
    if not top.is_top():
        raise InputError("cell %s of the %s GDS %s is placed in another cell" % (top_name, label, path))

    # Refuse a layer that the kit does not name
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in names:
            raise InputError("the %s GDS %s holds layer %d/%d, which the kit does not name"
                             % (label, path, info.layer, info.datatype))
    say("read the %s GDS %s in %.1f s: %d cells, %d layers, %d instances in %s"
        % (label, path, time.time() - start, layout.cells(), len(layout.layer_indexes()),
           top.child_instances(), top_name))
    return layout


class Contents:
    """Shape count and area of each cell on each layer, through its subcells."""

    def __init__(self, layout, top_index, names):
        self.layout = layout
        self.names = names
        self.top_index = top_index
        self.cache = {}
        self.metal = {}
        self.placed = {}

    def of(self, cell_index):
        if cell_index not in self.cache:
            layers = {}
            cell = self.layout.cell(cell_index)
            for index in self.layout.layer_indexes():
                count, area = 0, 0
                shapes = cell.begin_shapes_rec(index)
                while not shapes.at_end():
                    shape = shapes.shape()
                    count += 1
                    if not shape.is_text():
                        area += shape.area()
                    shapes.next()
                if count:
                    info = self.layout.get_info(index)
                    layers[(info.layer, info.datatype)] = (count, area)
            self.cache[cell_index] = layers
        return self.cache[cell_index]

    def metal_only(self, cell_index):
        if cell_index == self.top_index:
            return False
        if cell_index not in self.metal:
            cell = self.layout.cell(cell_index)
            used = [self.layout.get_info(index) for index in self.layout.layer_indexes()
                    if not cell.bbox(index).empty()]
            self.metal[cell_index] = all(is_metal(self.names[(info.layer, info.datatype)]) for info in used)
        return self.metal[cell_index]

    def placements(self, cell_index):
        """Number of placements of a cell in the top cell, through every level."""
        if cell_index == self.top_index:
            return 1
        if cell_index not in self.placed:
            total = 0
            for parent in self.layout.cell(cell_index).each_parent_inst():
                instance = parent.child_inst()
                total += instance.size() * self.placements(parent.parent_cell_index())
            self.placed[cell_index] = total
        return self.placed[cell_index]


class Compare:
    def __init__(self, start, final, top_name, names):
        self.layouts = {"start": start, "final": final}
        self.names = names
        self.contents = {side: Contents(layout, layout.cell(top_name).cell_index(), names)
                         for side, layout in self.layouts.items()}
        self.top_name = top_name
        self.dbu = start.dbu
        self.misses = []
        self.layers = {}
        self.instances = {"start": [], "final": []}
        self.cell = None
        self.indexes = {}
        self.placed = None
        self.layer = None
        self.changed_cells = {}
        self.window = db.Box()

    def miss(self, text):
        self.misses.append(text)

    def count(self, key, side, shapes, area):
        row = self.layers.setdefault(key, {"start": 0, "final": 0, "area": 0})
        row[side] += shapes
        row["area"] += area

    def begin_cell(self, cell_start, cell_final):
        self.cell = cell_start.name
        self.indexes = {"start": cell_start.cell_index(), "final": cell_final.cell_index()}
        self.placed = None

    def differs(self, side, layers, repeat=1):
        """Note a difference inside a cell definition, counted once for each placement of the cell."""
        if self.placed is None:
            self.placed = max(self.contents[side].placements(index) for side, index in self.indexes.items())
        for key, (count, area) in layers.items():
            self.count(key, side, count * repeat * self.placed, area * repeat * self.placed)
        self.changed_cells.setdefault(self.cell, [set(), self.placed])[0].update(layers)

    # Shapes of one side, in the cell being compared
    def shape(self, side, area, box=None):
        if self.cell == self.top_name:
            self.count(self.layer, side, 1, area)
            if box is not None:
                self.window += box
        else:
            self.differs(side, {self.layer: (1, area)})

    def instance(self, side, array, properties):
        layout = self.layouts[side]
        if self.cell != self.top_name:
            self.differs(side, self.contents[side].of(array.cell_index), array.size())
            return
        name = None
        if properties:
            for key, value in layout.properties(properties):
                if str(key) == "1":
                    name = str(value)

        # Keep a copy, because the array passed in lives only as long as the call
        self.instances[side].append((layout.cell(array.cell_index).name, array.dup(), name))
        self.window += array.bbox(layout)

    def cell_only(self, side, cell):
        if not self.contents[side].metal_only(cell.cell_index()):
            self.miss("cell %s is in the %s GDS only" % (cell.name, side))

    def run(self):
        diff = db.LayoutDiff()
        start, final = self.layouts["start"], self.layouts["final"]

        def begin_layer(info, index_a, index_b):
            self.layer = (info.layer, info.datatype)

        def dbu_differs(dbu_a, dbu_b):
            self.miss("database units differ: %g um in the start GDS, %g um in the final GDS" % (dbu_a, dbu_b))

        def area_of(shape):
            return shape.area() if hasattr(shape, "area") else 0

        diff.on_dbu_differs = dbu_differs
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = begin_layer
        diff.on_cell_in_a_only = lambda cell: self.cell_only("start", cell)
        diff.on_cell_in_b_only = lambda cell: self.cell_only("final", cell)
        diff.on_instance_in_a_only = lambda array, properties: self.instance("start", array, properties)
        diff.on_instance_in_b_only = lambda array, properties: self.instance("final", array, properties)
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            setattr(diff, "on_%s_in_a_only" % kind,
                    lambda shape, properties: self.shape("start", area_of(shape), shape.bbox()))
            setattr(diff, "on_%s_in_b_only" % kind,
                    lambda shape, properties: self.shape("final", area_of(shape), shape.bbox()))

        # Compare by cell name, with every shape of a layer missing on one side counted
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.BoxesAsPolygons
                 | db.LayoutDiff.PathsAsPolygons)
        diff.compare(start, final, flags)

        for name, (layers, placed) in sorted(self.changed_cells.items()):
            shown = ", ".join(sorted(self.names[key] for key in layers)) or "no layer"
            self.miss("cell definition %s differs on %s, in %d placements" % (name, shown, placed))
        self.top_instances()

    def describe(self, array):
        trans = array.trans
        return "(%.3f, %.3f) %s" % (trans.disp.x * self.dbu, trans.disp.y * self.dbu, str(trans).split()[0])

    def top_instances(self):
        """Count metal-only instances as shapes and pair the others by name into moves and changes."""
        others = {"start": [], "final": []}
        vias = {"start": 0, "final": 0}
        for side, entries in self.instances.items():
            contents = self.contents[side]
            for cell_name, array, name in entries:
                layers = contents.of(array.cell_index)
                for key, (count, area) in layers.items():
                    self.count(key, side, count * array.size(), area * array.size())
                if contents.metal_only(array.cell_index):
                    vias[side] += array.size()
                else:
                    others[side].append((cell_name, array, name))
        if vias["start"] or vias["final"]:
            say("metal-only instances (vias) that differ: %d in the start GDS only, %d in the final GDS only"
                % (vias["start"], vias["final"]))

        # Pair named instances, then unnamed ones at the same place
        final_by_name = {}
        for entry in others["final"]:
            if entry[2] is not None:
                final_by_name.setdefault(entry[2], []).append(entry)
        lines = []
        unpaired = []
        for cell_name, array, name in others["start"]:
            match = final_by_name.get(name, []) if name is not None else []
            if match:
                new_cell, new_array, _ = match.pop(0)
                if new_cell != cell_name:
                    lines.append("instance %s changed from %s to %s at %s" % (name, cell_name, new_cell,
                                                                             self.describe(new_array)))
                else:
                    lines.append("instance %s (%s) moved from %s to %s"
                                 % (name, cell_name, self.describe(array), self.describe(new_array)))
            else:
                unpaired.append((cell_name, array, name))
        added = [entry for entry in others["final"] if entry[2] is None] + \
            [entry for entries in final_by_name.values() for entry in entries]
        added_at = {}
        for entry in added:
            added_at.setdefault(self.describe(entry[1]), []).append(entry)
        for cell_name, array, name in unpaired:
            place = self.describe(array)
            if added_at.get(place):
                swapped = added_at[place].pop(0)
                lines.append("instance %s at %s swapped from %s to %s (%s)"
                             % (name or "without a name", place, cell_name, swapped[0], swapped[2] or "without a name"))
            else:
                lines.append("instance %s (%s) at %s is in the start GDS only" % (name or "without a name", cell_name,
                                                                                 place))
        for place, entries in added_at.items():
            for cell_name, array, name in entries:
                lines.append("instance %s (%s) at %s is in the final GDS only" % (name or "without a name", cell_name,
                                                                                 place))
        for line in lines[:SHOWN]:
            self.miss(line)
        if len(lines) > SHOWN:
            self.miss("%d more instances of cells with base layers differ" % (len(lines) - SHOWN))


def merged_difference(compare, key, margin):
    """Area and polygons of the XOR of one layer's merged shapes, within the window of the differences."""
    window = compare.window.enlarged(margin, margin)
    merged = []
    for side in ("start", "final"):
        layout = compare.layouts[side]
        index = layout.find_layer(key[0], key[1])
        if index is None:
            merged.append(db.Region())
            continue
        top = layout.cell(compare.top_name)
        region = db.Region(top.begin_shapes_rec_overlapping(index, window))
        merged.append(region.merged() & db.Region(window))
    xor = merged[0] ^ merged[1]
    return xor.count(), xor.area()


def main():
    default_technology = None
    if os.environ.get("PDK_ROOT"):
        default_technology = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                          "sg13g2.lyt")
    parser = argparse.ArgumentParser(description="Compare the GDS of a metal-only ECO with the GDS it starts from.")
    parser.add_argument("--start", required=True, help="GDS of the release the ECO starts from")
    parser.add_argument("--final", required=True, help="GDS of the ECO")
    parser.add_argument("--allow", nargs="+", required=True,
                        help="metal and via layers that may change (Metal2, or one purpose as Metal2.pin)")
    parser.add_argument("--masks", nargs="+",
                        help="drawing layers whose merged shapes, the mask, may change; the others must merge equal")
    parser.add_argument("--top", default="radome_ical")
    parser.add_argument("--technology", default=default_technology, help="the kit's KLayout technology file")
    args = parser.parse_args()
    started = time.time()

    try:
        if not args.technology:
            raise InputError("no kit technology file: give --technology or set PDK_ROOT")
        names, path = kit_layers(args.technology)
        say("%d kit layers from %s" % (len(names), path))
        allowed = allowed_layers(args.allow, names)
        say("layers that may change: %s" % ", ".join(sorted(allowed)))

        start = read_gds(args.start, "start", args.top, names)
        final = read_gds(args.final, "final", args.top, names)

        # Compare hierarchically, flattening only the instances that differ
        say("comparing cell definitions, the instances of %s and its own shapes" % args.top)
        compare = Compare(start, final, args.top, names)
        compare.run()
    except InputError as error:
        say("FAIL, cannot compare: %s" % error)
        return 1

    # Judge each layer that differs
    differing = []
    if compare.layers:
        print()
        print("%-22s %7s %10s %10s %12s  %s" % ("layer", "gds", "start only", "final only", "area um2", "verdict"))
    for key in sorted(compare.layers):
        row = compare.layers[key]
        name = names[key]
        if not is_metal(name):
            verdict = "base layer"
        elif name in allowed or name.split(".")[0] in allowed:
            verdict = "allowed"
        else:
            verdict = "not allowed"
        print("%-22s %7s %10d %10d %12.3f  %s" % (name, "%d/%d" % key, row["start"], row["final"],
                                                   row["area"] * compare.dbu ** 2, verdict))
        differing.append(name)
        if verdict == "base layer":
            compare.miss("base layer %s (%d/%d) differs" % (name, key[0], key[1]))
        elif verdict == "not allowed":
            compare.miss("layer %s (%d/%d) differs and is not among the layers that may change"
                         % (name, key[0], key[1]))
    if compare.layers:
        print()

    # Merge each differing drawing layer and compare the masks
    # A via's enclosure that lies inside a pin changes the shapes but not the merged layer.
    if args.masks is not None and compare.layers:
        masks = allowed_layers(args.masks, names)
        changed = []
        say("merging the drawing layers that differ, within %.1f x %.1f um of the differences"
            % (compare.window.width() * compare.dbu, compare.window.height() * compare.dbu))
        for key in sorted(compare.layers):
            name = names[key]
            if not name.endswith(".drawing"):
                continue
            polygons, area = merged_difference(compare, key, int(round(1.0 / compare.dbu)))
            if polygons == 0:
                say("mask %s: equal after merging" % name)
                continue
            changed.append(name)
            say("mask %s: %d polygons differ, %.3f um2" % (name, polygons, area * compare.dbu ** 2))
            if name not in masks and name.split(".")[0] not in masks:
                compare.miss("mask %s changes and is not among the masks that may change" % name)
        say("masks that change: %d, %s" % (len(changed), ", ".join(changed) if changed else "none"))

    for text in compare.misses:
        print("FAIL: " + text, flush=True)
    listed = ", ".join(differing) if differing else "none"
    say("compared in %.1f s" % (time.time() - started))
    if compare.misses:
        count = len(compare.misses)
        say("FAIL, %d %s, layers that differ: %s" % (count, "miss" if count == 1 else "misses", listed))
        return 1
    say("PASS, layers that differ: %s" % listed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
