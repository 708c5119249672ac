#!/usr/bin/env python3
# Changed masks of a metal-only ECO

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

METAL_ECO_MASKS = ("V1", "M2", "V2", "M3", "V3", "M4")
WIRING_MASK = re.compile(r"[MV][1-9]$")
GDS_HEADER = b"\x00\x06\x00\x02"
DETAILS = 5
MARGIN = 0.02


class InputError(Exception):
    pass


def default_layermap():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "asap7", "cdslib", "asap7_TechLib_10", "asap7_TechLib.layermap")


# Mask name and purpose of each stream layer, and the masks in stack order
def read_layermap(path):
    names = {}
    masks = {}
    order = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"no layer map {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise InputError(f"{path} line {number} does not parse: {line.strip()!r}")
            name, purpose, layer, datatype = fields[0], fields[1], int(fields[2]), int(fields[3])
            names[(layer, datatype)] = (name, purpose)
            masks.setdefault(layer, name)
            if name not in order:
                order.append(name)
    if not names:
        raise InputError(f"{path} names no layer")
    return names, masks, order


def read_gds(path):
    try:
        with open(path, "rb") as handle:
            head = handle.read(4)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if head != GDS_HEADER:
        raise InputError(f"{path} is not a GDS file (no HEADER record)")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path} does not parse: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells, not one")
    return layout


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


# One difference on a layer outside the ECO's masks, with its footprint in
# the coordinates of the cell it was found in
class Footprint:
    def __init__(self, side, cell_index, box, text, kind):
        self.side = side
        self.cell_index = cell_index
        self.box = box
        self.text = text
        self.kind = kind
        self.windows = []


# Differences of two layouts by GDS layer, from a cell-by-cell comparison
class Changes:
    def __init__(self, base, eco, masks):
        self.layouts = {"base": base, "eco": eco}
        self.masks = masks
        self.layers = defaultdict(int)
        self.causes = {}
        self.structure = []
        self.cells = []
        self.cell = None
        self.cell_indexes = {}
        self.layer = None
        self.cell_layers = {}
        self.footprints = defaultdict(list)
        self.fixed = defaultdict(set)
        self.placed = {}

    def note(self, layers, text):
        for layer in layers:
            self.layers[layer] += 1
        self.causes.setdefault(text, set()).update(layers)

    def tree_layers(self, side, index):
        key = (side, index)
        if key not in self.cell_layers:
            layout = self.layouts[side]
            cell = layout.cell(index)
            found = []
            for layer_index in layout.layer_indexes():
                if not cell.bbox(layer_index).empty():
                    info = layout.get_info(layer_index)
                    texts = cell.begin_shapes_rec(layer_index)
                    texts.shape_flags = db.Shapes.STexts
                    found.append(((info.layer, info.datatype), layer_index, not texts.at_end()))
            self.cell_layers[key] = found
        return self.cell_layers[key]

    def wiring(self, layers):
        return all(WIRING_MASK.match(self.masks.get(layer[0], "")) for layer in layers)

    def begin_cell(self, cell_base, cell_eco):
        self.cell = cell_base.name
        self.cell_indexes = {"base": cell_base.cell_index(), "eco": cell_eco.cell_index()}

    def begin_layer(self, info, index_base, index_eco):
        self.layer = (info.layer, info.datatype)

    def shape(self, side, kind):
        def record(shape, property_id):
            text = f"{kind} {shape} only in the {side}, cell {self.cell}"
            self.note([self.layer], text)
            if kind in ("text", "edge", "edge_pair"):
                self.fixed[self.layer].add(kind)
            else:
                footprint = Footprint(side, self.cell_indexes[side], shape.bbox(), text, "shape")
                self.footprints[self.layer].append(footprint)
        return record

    # A via cell's instance is judged by what it draws, every other cell's
    # (a standard cell, a block) is a placement change on all its layers
    def instance(self, side):
        def record(array, property_id):
            layout = self.layouts[side]
            child = layout.cell(array.cell_index).name
            where = array.trans.disp.to_dtype(layout.dbu)
            text = f"instance of {child} at {where} only in the {side}, cell {self.cell}"
            layers = self.tree_layers(side, array.cell_index)
            if not layers:
                self.structure.append(f"empty {text}")
                return
            self.note([layer for layer, _, _ in layers], text)
            wiring = self.wiring([layer for layer, _, _ in layers])
            for layer, layer_index, texts in layers:
                if not wiring:
                    self.fixed[layer].add(f"placement of {child}")
                elif texts:
                    self.fixed[layer].add(f"text in {child}")
                else:
                    box = array.bbox(layout, layer_index)
                    footprint = Footprint(side, self.cell_indexes[side], box, text, "via enclosure")
                    self.footprints[layer].append(footprint)
        return record

    def connect(self, difference):
        difference.on_begin_cell = self.begin_cell
        difference.on_begin_layer = self.begin_layer
        difference.on_instance_in_a_only = self.instance("base")
        difference.on_instance_in_b_only = self.instance("eco")
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            getattr(difference, f"on_{kind}_in_a_only").add(self.shape("base", kind))
            getattr(difference, f"on_{kind}_in_b_only").add(self.shape("eco", kind))
        difference.on_cell_in_a_only = lambda cell: self.cells.append(f"cell {cell.name} only in the base")
        difference.on_cell_in_b_only = lambda cell: self.cells.append(f"cell {cell.name} only in the eco")
        difference.on_dbu_differs = lambda base, eco: self.structure.append(f"database unit {base} in the base, {eco} in the eco")

    # Transformations from a cell into the top cell, one per placement
    def placements(self, side, index):
        key = (side, index)
        if key not in self.placed:
            layout = self.layouts[side]
            cell = layout.cell(index)
            found = []
            if cell.is_top():
                found.append(db.ICplxTrans())
            for parent in cell.each_parent_inst():
                above = self.placements(side, parent.parent_cell_index())
                for trans in parent.child_inst().cell_inst.each_cplx_trans():
                    found.extend(outer * trans for outer in above)
            self.placed[key] = found
        return self.placed[key]

    # Compare the merged layer of both tops around every difference on it.
    # Returns the polygons that differ, in the top cell's database units.
    def judge(self, layer):
        base = self.layouts["base"]
        margin = int(round(MARGIN / base.dbu))
        windows = db.Region()
        for footprint in self.footprints[layer]:
            for trans in self.placements(footprint.side, footprint.cell_index):
                window = footprint.box.transformed(trans).enlarged(margin, margin)
                footprint.windows.append(window)
                windows.insert(window)
        windows.merge()
        drawn = {}
        for side, layout in self.layouts.items():
            layer_index = layout.find_layer(*layer)
            if layer_index is None:
                drawn[side] = db.Region()
                continue
            shapes = db.RecursiveShapeIterator(layout, layout.top_cell(), layer_index, windows, False)
            drawn[side] = db.Region(shapes) & windows
        return (drawn["base"] ^ drawn["eco"]).merged()


def compare(arguments):
    names, masks, order = read_layermap(arguments.layermap)
    print(f"masks: layer map {arguments.layermap}, {len(names)} layers")
    base = read_gds(arguments.base)
    eco = read_gds(arguments.eco)
    print(f"masks: base {arguments.base}, top {base.top_cell().name}, {base.cells()} cells")
    print(f"masks: eco  {arguments.eco}, top {eco.top_cell().name}, {eco.cells()} cells")
    failures = []
    if base.top_cell().name != eco.top_cell().name:
        failures.append(f"top cell {base.top_cell().name} in the base, {eco.top_cell().name} in the eco")

    # Compare cell by cell, matching cells by name. Each cell's own shapes are
    # compared layer by layer, and an instance that differs changes every
    # layer drawn by its cell and that cell's children. A cell found in one
    # layout only is judged through its instances the same way, so that a new
    # via cell of the ECO's layers passes and a new standard cell does not.
    changes = Changes(base, eco, masks)
    difference = db.LayoutDiff()
    changes.connect(difference)
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.DontSummarizeMissingLayers
    identical = difference.compare(base, eco, flags)
    if not identical and not changes.layers and not changes.structure and not changes.cells:
        failures.append("the layouts differ in a way this comparison does not place on a layer")
    failures.extend(changes.structure)
    same_units = abs(base.dbu - eco.dbu) < 1e-12

    # Name the mask of each changed layer
    def stacked(found):
        return [mask for mask in order if mask in found] + sorted(found - set(order))

    def label(layer):
        mask = masks.get(layer[0])
        if not mask:
            return f"{layer[0]}/{layer[1]} (not in the kit's layer map)"
        purpose = names.get(layer, (mask, f"datatype {layer[1]}"))[1]
        return f"{mask} {purpose} ({layer[0]}/{layer[1]})"

    def place(box):
        return f"{box.p1.to_dtype(base.dbu)} ({box.width() * base.dbu:g} x {box.height() * base.dbu:g} um)"

    # Judge each layer. The ECO's own layers are listed as they are. Any other
    # layer fails on a text or a placement change, and otherwise only where
    # its merged shapes differ around the differences found on it.
    changed_masks = set()
    refused = []
    for layer, count in sorted(changes.layers.items()):
        mask = masks.get(layer[0])
        heading = f"{label(layer)}, {plural(count, 'difference')}"
        if mask in METAL_ECO_MASKS:
            changed_masks.add(mask)
            print(f"masks: ok   {heading}")
            continue
        name = mask or f"{layer[0]}/{layer[1]}"
        footprints = changes.footprints[layer]
        if changes.fixed[layer] or not same_units or not footprints:
            reasons = sorted(changes.fixed[layer]) if same_units else ["database units differ"]
            changed_masks.add(name)
            print(f"masks: FAIL {heading} ({', '.join(reasons)})")
            refused.append(label(layer))
            continue
        differing = changes.judge(layer)
        if differing.is_empty():
            kinds = defaultdict(int)
            for footprint in footprints:
                kinds[footprint.kind] += 1
            found = " and ".join(plural(number, kind) for kind, number in sorted(kinds.items()))
            print(f"masks: ok   {heading}")
            print(f"masks:      {name}: {found} inside existing {name}, mask unchanged")
            continue
        changed_masks.add(name)
        pieces = list(differing.each())
        print(f"masks: FAIL {heading}, the merged {name} differs in {plural(len(pieces), 'place')}")
        for piece in pieces[:DETAILS]:
            box = piece.bbox()
            causes = [footprint.text for footprint in footprints if any(window.overlaps(box) for window in footprint.windows)]
            print(f"masks:      {name} differs at {place(box)}, {causes[0] if causes else 'no difference found there'}")
        if len(pieces) > DETAILS:
            print(f"masks:      and {plural(len(pieces) - DETAILS, 'more place')}")
        refused.append(f"{label(layer)} at {place(pieces[0].bbox())}")

    for text, layers in list(changes.causes.items())[:DETAILS]:
        drawn = {masks.get(layer[0], f"{layer[0]}/{layer[1]}") for layer in layers}
        print(f"masks:      {text}: {' '.join(stacked(drawn))}")
    if len(changes.causes) > DETAILS:
        print(f"masks:      and {plural(len(changes.causes) - DETAILS, 'more difference')}")
    for text in changes.cells:
        print(f"masks:      {text}")
    if refused:
        failures.append(f"changed outside {', '.join(METAL_ECO_MASKS)}: {', '.join(refused)}")

    listed = stacked(changed_masks)
    if failures:
        for failure in failures:
            print(f"masks: FAIL {failure}")
        print(f"masks: FAIL, not a metal-only ECO (changed masks: {' '.join(listed) or 'none'})")
        return 1
    with open(arguments.masks, "w") as handle:
        handle.writelines(f"{mask}\n" for mask in listed)
    print(f"masks: PASS, {plural(len(listed), 'mask')} changed ({' '.join(listed) or 'none'}), listed in {arguments.masks}")
    return 0


# M1 box on a standard cell's pin in the top cell, either wholly inside the
# pin or reaching past it into free M1 space
def pin_box(layout, top, inside):
    metal = layout.layer(19, 0)
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(("VIA", "tse_", "FILLER", "TAPCELL", "DECAP")):
            continue
        outline = cell.bbox()
        for shape in cell.shapes(metal).each():
            if not shape.is_polygon() and not shape.is_box():
                continue
            if shape.bbox().top >= outline.top or shape.bbox().bottom <= outline.bottom:
                continue

            # Take the tallest rectangle of the pin
            pieces = db.Region(shape.polygon).decompose_trapezoids_to_region()
            strip = max((piece.bbox() for piece in pieces.each()), key=lambda box: box.height())
            middle = strip.center()
            if inside:
                box = db.Box(strip.left + 8, middle.y - 40, strip.right - 8, middle.y + 40)
            else:
                box = db.Box(strip.left - 72, middle.y - 40, middle.x, middle.y + 40)
            box = box.transformed(instance.cplx_trans)

            # Check the box against the flattened M1 around it
            drawn = db.Region(top.begin_shapes_rec_touching(metal, box)) & db.Region(box)
            outside = db.Region(box) - drawn
            if inside and outside.is_empty() or not inside and not outside.is_empty() and not drawn.is_empty():
                return box, cell.name, instance.trans.disp.to_dtype(layout.dbu), outside
    return None


# Copy of a layout with one change, for the comparison's own test
def spoil(arguments):
    layout = read_gds(arguments.base)
    top = layout.top_cell()
    box = top.bbox()
    centre = box.center()
    cases = {"m3": (30, 0), "m1": (19, 0), "active": (11, 0)}
    if arguments.case in cases:
        layer = layout.layer(*cases[arguments.case])
        top.shapes(layer).insert(db.Box(centre.x, centre.y, centre.x + 72, centre.y + 4000))
        print(f"spoiled: a {72 * layout.dbu:g} x {4000 * layout.dbu:g} um box on {cases[arguments.case]} at {centre.to_dtype(layout.dbu)}")
    elif arguments.case in ("m1pin", "m1edge"):
        found = pin_box(layout, top, arguments.case == "m1pin")
        if not found:
            print(f"spoiled: FAIL no pin in {top.name} fits the {arguments.case} box")
            return 1
        box, cell, where, outside = found
        top.shapes(layout.layer(19, 0)).insert(box)
        print(f"spoiled: M1 box {box.to_dtype(layout.dbu)} on a pin of {cell} at {where}, "
              f"{outside.area() * layout.dbu ** 2:.6f} um2 of it outside existing M1")
    else:
        # Move a standard cell one site east, or a via between M3 and M4
        # (which draws no layer outside the ECO's) one track north
        via = arguments.case == "via"
        for instance in top.each_inst():
            name = instance.cell.name
            if via and name == "VIA_VIA34":
                break
            if not via and not name.startswith(("VIA", "tse_", "FILLER", "TAPCELL", "DECAP")) and not instance.cell.is_empty():
                break
        else:
            print(f"spoiled: FAIL no instance to move in {top.name}")
            return 1
        step = db.Trans(0, 144) if via else db.Trans(216, 0)
        before = instance.trans.disp.to_dtype(layout.dbu)
        instance.transform(step)
        print(f"spoiled: {name} moved from {before} to {instance.trans.disp.to_dtype(layout.dbu)}")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"spoiled: wrote {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="masks changed between a base GDS and its metal-only ECO")
    commands = parser.add_subparsers(dest="command", required=True)
    comparing = commands.add_parser("compare")
    comparing.add_argument("base")
    comparing.add_argument("eco")
    comparing.add_argument("masks", help="file that receives the changed masks, one a line")
    comparing.add_argument("--layermap", default=default_layermap())
    spoiling = commands.add_parser("spoil")
    spoiling.add_argument("case", choices=("m3", "via", "m1", "active", "move", "m1pin", "m1edge"))
    spoiling.add_argument("base")
    spoiling.add_argument("out")
    arguments = parser.parse_args()
    try:
        if arguments.command == "spoil":
            return spoil(arguments)
        if os.path.exists(arguments.masks):
            os.remove(arguments.masks)
        return compare(arguments)
    except InputError as error:
        print(f"masks: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
