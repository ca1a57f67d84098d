#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_list.py : same or changed masks between two GDS files
# ----------------------------------------------------------------------------

import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

EXIT_BASE_CHANGED = 1
EXIT_UNREADABLE = 2

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
METAL_OR_VIA = re.compile(r"[MV][1-9][0-9]*")

# One placement site of the ASAP7 rows, in um
SITE_WIDTH = 0.054
FILL_CELLS = re.compile(r"FILLER|TAPCELL|DECAP")

# Boxes of differing items above which a layer is compared whole
WINDOW_LIMIT = 5000


class ReadError(Exception):
    pass


# ============================================================================
# Layer names
# ============================================================================

def layer_names(tech_file):
    if not os.path.isfile(tech_file):
        raise ReadError(f"{tech_file}: no such technology file")
    try:
        tech = ElementTree.parse(tech_file).getroot()
    except ElementTree.ParseError as error:
        raise ReadError(f"{tech_file}: {error}")
    names = {}

    # Names from the layer properties
    properties = tech.findtext("layer-properties_file", "").strip()
    if not properties:
        raise ReadError(f"{tech_file}: names no layer properties file")
    properties = os.path.join(os.path.dirname(os.path.abspath(tech_file)), properties)
    if not os.path.isfile(properties):
        raise ReadError(f"{properties}: no such layer properties file")
    try:
        nodes = ElementTree.parse(properties).getroot().iter("properties")
    except ElementTree.ParseError as error:
        raise ReadError(f"{properties}: {error}")
    for node in nodes:
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", node.findtext("source", ""))
        text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name", "") or "")
        if source and text.strip():
            names[(int(source.group(1)), int(source.group(2)))] = short_name(text)

    # The LEF/DEF layer map names a few layers that the properties leave blank
    # (235/0 is the die area)
    for layer_map in tech.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def short_name(text):
    words = text.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        base = "_".join(words[:-1])
        purpose = words[-1].lower()
        return base if purpose == "drawing" else f"{base}.{purpose.upper()}"
    return "_".join(words)


# Classed by name, not by number, because the kit numbers SDT (88/0) and the
# Vt layers (97/0, 98/0) among the upper metals
def is_base(name):
    return not METAL_OR_VIA.fullmatch(name.split(".")[0])


def level(key, names):
    name = names[key].split(".")[0]
    if is_base(name):
        return (0, key)
    return (1, int(name[1:]), name[0] == "V", key)


# ============================================================================
# Reading a GDS
# ============================================================================

class Side:
    def __init__(self, path, top_name, names):
        if not os.path.isfile(path):
            raise ReadError(f"{path}: no such file")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise ReadError(f"{path}: {str(error).strip()}")

        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise ReadError(f"{path}: no cell {top_name}")
            if self.top.parent_cells():
                raise ReadError(f"{path}: {top_name} is not a top cell")
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise ReadError(f"{path}: {len(tops)} top cells, give one with --top")
            self.top = tops[0]

        self.layers = {}
        unnamed = []
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            key = (info.layer, info.datatype)
            self.layers[key] = index
            if key not in names:
                unnamed.append(f"{info.layer}/{info.datatype}")
        if unnamed:
            raise ReadError(f"{path}: layers not named by the layer map: {' '.join(sorted(unnamed))}")


def shape_text(shape):
    if shape.is_text():
        return "T" + shape.text.to_s()
    polygon = shape.polygon
    if polygon is not None:
        return polygon.to_s()
    return shape.to_s()


def placement(instance):
    text = instance.cplx_trans.to_s() if instance.is_complex() else instance.trans.to_s()
    if instance.is_regular_array():
        text += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


# ============================================================================
# Hierarchical comparison
# ============================================================================

# Every cell below the top gets a content id from its own shapes and placed
# children, shared by both files, and the top cells are compared per layer as
# multisets of own shapes and of placements (content id and transform) of the
# cells that carry the layer. Items common to both files add the same shapes to
# both, so the flat layers can differ only inside the bounding boxes of the
# items that are not common. Only there are the files flattened and compared by
# a merged region XOR and by their texts, which makes same or changed exact.

class Contents:
    def __init__(self):
        self.ids = {}
        self.carried = []

    def index(self, side):
        layout = side.layout
        cell_ids = {}
        for cell_index in layout.each_cell_bottom_up():
            if cell_index == side.top.cell_index():
                continue
            cell = layout.cell(cell_index)
            carried = set()
            own = []
            for key, layer in sorted(side.layers.items()):
                shapes = cell.shapes(layer)
                if not shapes.is_empty():
                    own.append((key, tuple(sorted(shape_text(shape) for shape in shapes.each()))))
                    carried.add(key)
            children = Counter()
            for instance in cell.each_inst():
                child = cell_ids[instance.cell_index]
                if self.carried[child]:
                    children[(child, placement(instance))] += 1
                    carried |= self.carried[child]
            content = (tuple(own), tuple(sorted(children.items())))
            if content not in self.ids:
                self.ids[content] = len(self.carried)
                self.carried.append(frozenset(carried))
            cell_ids[cell_index] = self.ids[content]
        side.cell_ids = cell_ids

        # Top placements, skipping cells with no shapes (the black boxes)
        side.placements = Counter()
        for instance in side.top.each_inst():
            content = cell_ids[instance.cell_index]
            if self.carried[content]:
                side.placements[(content, placement(instance))] += 1

        side.shapes = {}
        for key, layer in side.layers.items():
            shapes = side.top.shapes(layer)
            if not shapes.is_empty():
                side.shapes[key] = Counter(shape_text(shape) for shape in shapes.each())


def differing_placements(side, extra, contents):
    found = {}
    for instance in side.top.each_inst():
        content = side.cell_ids[instance.cell_index]
        key = (content, placement(instance))
        if key in extra and key not in found:
            found[key] = instance
    boxes = {}
    for key, instance in found.items():
        for layer_key in contents.carried[key[0]]:
            entry = boxes.setdefault(layer_key, [0, []])
            entry[0] += extra[key]
            entry[1].append(instance.bbox(side.layers[layer_key]))
    return boxes


def differing_shapes(side, layer_key, extra):
    boxes = []
    for shape in side.top.shapes(side.layers[layer_key]).each():
        if shape_text(shape) in extra:
            boxes.append(shape.bbox())
    return boxes


def flat_difference(sides, layer_key, boxes):
    # Past some thousands of boxes the clipping costs more than the whole layer
    window = None
    if len(boxes) <= WINDOW_LIMIT:
        window = db.Region()
        for box in boxes:
            window.insert(box.enlarged(1, 1))
        window.merge()

    # Texts are compared as sets, as the polygons are merged, so that a label
    # placed twice on one spot reads as placed once
    regions = []
    texts = []
    for side in sides:
        layer = side.layers.get(layer_key)
        if layer is None:
            regions.append(db.Region())
            texts.append(set())
        elif window is None:
            regions.append(db.Region(side.top.begin_shapes_rec(layer)))
            texts.append({text.to_s() for text in db.Texts(side.top.begin_shapes_rec(layer)).each()})
        else:
            shapes = db.RecursiveShapeIterator(side.layout, side.top, layer, window, False)
            regions.append(db.Region(shapes) & window)
            shapes = db.RecursiveShapeIterator(side.layout, side.top, layer, window, False)
            texts.append({text.to_s() for text in db.Texts(shapes).interacting(window).each()})
    return (regions[0] ^ regions[1]).count() + len(texts[0] ^ texts[1])


def compare(old_path, new_path, top_name, names):
    sides = [Side(old_path, top_name, names), Side(new_path, top_name, names)]
    contents = Contents()
    for side in sides:
        contents.index(side)
    old, new = sides

    # Placements that are not common to both files
    boxes = {}
    counts = Counter()
    for side, extra in ((old, old.placements - new.placements), (new, new.placements - old.placements)):
        if extra:
            for layer_key, (count, layer_boxes) in differing_placements(side, extra, contents).items():
                counts[layer_key] += count
                boxes.setdefault(layer_key, []).extend(layer_boxes)

    # Top cell shapes that are not common to both files
    for layer_key in set(old.shapes) | set(new.shapes):
        old_shapes = old.shapes.get(layer_key, Counter())
        new_shapes = new.shapes.get(layer_key, Counter())
        for side, extra in ((old, old_shapes - new_shapes), (new, new_shapes - old_shapes)):
            if extra:
                counts[layer_key] += sum(extra.values())
                boxes.setdefault(layer_key, []).extend(differing_shapes(side, layer_key, extra))

    rows = []
    for layer_key in sorted(set(old.layers) | set(new.layers), key=lambda key: level(key, names)):
        items = counts[layer_key]
        flat = flat_difference(sides, layer_key, boxes[layer_key]) if items else 0
        rows.append((layer_key, names[layer_key], items if flat else 0, items, flat > 0))
    return sides, rows


# ============================================================================
# Report
# ============================================================================

def report_lines(sides, rows):
    lines = ["Mask list, layer by layer", ""]
    for label, side in zip(("old", "new"), sides):
        lines.append(f"{label:<6}{side.path}  (top {side.top.name})")
    lines.append(f"{'date':<6}{time.strftime('%Y-%m-%d %H:%M')}")
    lines.append("")
    lines.append(f"{'layer':<9}{'name':<16}{'result':<9}{'differ':>8}  class")
    for (layer, datatype), name, differ, items, changed in rows:
        number = f"{layer}/{datatype}"
        result = "changed" if changed else "same"
        kind = "base" if is_base(name) else "metal/via"
        note = f"  ({items} items differ in the hierarchy, equal when flat)" if items and not changed else ""
        lines.append(f"{number:<9}{name:<16}{result:<9}{differ:>8}  {kind}{note}")

    base = [row for row in rows if is_base(row[1])]
    base_changed = [row[1] for row in base if row[4]]
    metal_changed = [row[1] for row in rows if row[4] and not is_base(row[1])]
    lines.append("")
    lines.append(f"base layers: {len(base) - len(base_changed)} same, {len(base_changed)} changed")
    if base_changed:
        lines.append(f"base layers changed: {' '.join(base_changed)}")
    lines.append(f"metal and via layers changed: {' '.join(metal_changed) if metal_changed else 'none'}")
    return lines, base_changed


def run_compare(args, names):
    sides, rows = compare(args.old, args.new, args.top, names)
    lines, base_changed = report_lines(sides, rows)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    if base_changed and args.require_base_same:
        print(f"mask_list: FAIL, base layers changed: {' '.join(base_changed)}")
        return EXIT_BASE_CHANGED
    return 0


# ============================================================================
# Self-test
# ============================================================================

# The first placed logic cell is moved right by one site in a copy of the old
# file. Every base layer of that cell must then read changed, with one
# placement in each file, every layer the cell does not carry must read same,
# and the base check must fail.

def run_selftest(args, names):
    side = Side(args.old, args.top, names)
    layout = side.layout
    moved = None
    for instance in side.top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith("VIA_") or FILL_CELLS.search(cell.name):
            continue
        carried = {key for key, layer in side.layers.items() if not cell.bbox(layer).empty()}
        if any(is_base(names[key]) for key in carried):
            moved = instance
            break
    if moved is None:
        raise ReadError(f"{args.old}: no logic cell to move")

    name = layout.cell(moved.cell_index).name
    origin = moved.trans.disp
    step = round(SITE_WIDTH / layout.dbu)
    moved.transform(db.Trans(step, 0))
    os.makedirs(args.scratch, exist_ok=True)
    path = os.path.join(args.scratch, "mask_list_moved.gds")
    layout.write(path)
    print(f"mask_list: moved {name} at ({origin.x * layout.dbu:.3f}, {origin.y * layout.dbu:.3f}) um "
          f"by {step * layout.dbu:.3f} um into {path}")
    del side, layout

    sides, rows = compare(args.old, path, args.top, names)
    lines, base_changed = report_lines(sides, rows)
    print("\n".join(lines))
    print()

    faults = []
    for key, layer_name, differ, items, changed in rows:
        if key in carried and is_base(layer_name):
            if not changed:
                faults.append(f"{key[0]}/{key[1]} {layer_name} of {name} reads same")
            elif differ != 2:
                faults.append(f"{key[0]}/{key[1]} {layer_name} has {differ} differing items, not 2")
        elif key not in carried and changed:
            faults.append(f"{key[0]}/{key[1]} {layer_name} is not in {name} but reads changed")
    status = EXIT_BASE_CHANGED if base_changed else 0
    if status != EXIT_BASE_CHANGED:
        faults.append("the base check would pass")

    expected = sorted((names[key] for key in carried if is_base(names[key])), key=str.lower)
    print(f"selftest: base layers of {name}: {' '.join(expected)}")
    print(f"selftest: the base check exits with status {status}")
    for fault in faults:
        print(f"FAIL  {fault}")
    print("selftest: FAIL" if faults else "selftest: PASS")
    return 1 if faults else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="List the layers of two GDS files as same or changed.")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit (.lyt)")
    parser.add_argument("--old", required=True, help="GDS of the base release")
    parser.add_argument("--new", help="GDS of the metal-only change")
    parser.add_argument("--top", help="top cell (default: the single top cell of each file)")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--require-base-same", action="store_true",
                        help=f"exit with status {EXIT_BASE_CHANGED} when a layer below M1 is changed")
    parser.add_argument("--selftest", action="store_true", help="move one cell in a copy of --old and expect its base layers changed")
    parser.add_argument("--scratch", help="folder for the self-test's moved copy")
    args = parser.parse_args()
    if args.selftest and not args.scratch:
        parser.error("--selftest needs --scratch")
    if not args.selftest and not args.new:
        parser.error("give --new or --selftest")

    start = time.time()
    try:
        names = layer_names(args.tech)
        status = run_selftest(args, names) if args.selftest else run_compare(args, names)
    except ReadError as error:
        print(f"mask_list: ERROR {error}")
        return EXIT_UNREADABLE
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
    print(f"mask_list: {time.time() - start:.0f} s, peak memory {peak:.1f} GB")
    return status


if __name__ == "__main__":
    sys.exit(main())
