#!/usr/bin/env python3
# Abstract against the GDS

import argparse
import collections
import re
import sys

import klayout.db as db

# DEF orientation of a block as the images of its corners (0,0), (W,0) and (0,H)
ORIENTATIONS = {
    "R0": lambda x, y, w, h: [(x, y), (x + w, y), (x, y + h)],
    "MY": lambda x, y, w, h: [(x + w, y), (x, y), (x + w, y + h)],
    "MX": lambda x, y, w, h: [(x, y + h), (x + w, y + h), (x, y)],
    "R180": lambda x, y, w, h: [(x + w, y + h), (x, y + h), (x + w, y)],
}

passed = 0
failed = 0


def judge(ok, line):
    global passed, failed
    if ok:
        passed += 1
        print(f"PASS {line}", flush=True)
    else:
        failed += 1
        print(f"FAIL {line}", flush=True)


# Read the layer map of the kit's technology file
def read_layer_map(path):
    text = open(path).read()
    pairs = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not pairs:
        raise SystemExit(f"FAIL no layer map in {path}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


# Read the abstract as the layout tool read it
def read_dump(path):
    outline = None
    pins = collections.defaultdict(list)
    placed = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "outline":
            outline = (words[1], float(words[2]), float(words[3]))
        elif words[0] == "pin":
            pins[words[1]].append((words[2], *map(float, words[3:7])))
        elif words[0] == "placed":
            placed.append((words[1], words[2], float(words[3]), float(words[4]), words[5]))
        else:
            raise SystemExit(f"FAIL unparsed line in {path}: {line.strip()}")
    if outline is None or not pins:
        raise SystemExit(f"FAIL {path} holds no outline or no pins")
    return outline, pins, placed


# Shapes of one cell by layer
def shape_counts(layout, cell):
    return {str(layout.get_info(index)): cell.shapes(index).size()
            for index in layout.layer_indexes() if cell.shapes(index).size()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--abstract", required=True, help="outline and pins as the layout tool read the LEF")
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--block-gds", help="GDS of the block that the level places")
    arguments = parser.parse_args()

    layers = read_layer_map(arguments.technology)
    (name, width, height), pins, placed = read_dump(arguments.abstract)
    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    to_dbu = lambda value: int(round(value / dbu))
    print(f"gds: {arguments.gds}, {len(pins)} pins and {len(placed)} placed blocks to find", flush=True)

    # Compare the top cell and its die box with the outline
    tops = [cell.name for cell in layout.top_cells()]
    judge(tops == [name], f"{name} top cell: {', '.join(tops)}")
    top = layout.cell(name)
    if top is None:
        return 1
    die_layer = layout.find_layer(*layers["DIEAREA"])
    dies = [shape.bbox() for shape in top.shapes(die_layer).each()] if die_layer is not None else []
    expected = db.Box(0, 0, to_dbu(width), to_dbu(height))
    judge(dies == [expected], f"{name} outline: LEF {width:.3f} x {height:.3f} um, GDS die box "
          + (", ".join(str(box.to_dtype(dbu)) for box in dies) or "missing"))

    # Index the pin shapes and labels of the top cell
    shapes = {}
    labels = collections.defaultdict(list)
    for metal in sorted({shape[0] for entries in pins.values() for shape in entries}):
        pin_layer = layout.find_layer(*layers[f"{metal}.PIN"])
        label_layer = layout.find_layer(*layers[f"{metal}.LABEL"])
        shapes[metal] = {shape.bbox() for shape in top.shapes(pin_layer).each()} if pin_layer is not None else set()
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels[shape.text.string].append((metal, db.Point(shape.text.x, shape.text.y)))

    # Find each LEF pin shape, with its label, in the GDS
    unmatched = []
    unlabelled = []
    for pin, entries in sorted(pins.items()):
        for metal, x0, y0, x1, y1 in entries:
            box = db.Box(to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))
            if box not in shapes[metal]:
                unmatched.append(f"{pin} {metal} ({x0:.3f}, {y0:.3f}) ({x1:.3f}, {y1:.3f})")
            if not any(layer == metal and box.contains(point) for layer, point in labels.get(pin, [])):
                unlabelled.append(pin)
    count = sum(len(entries) for entries in pins.values())
    judge(not unmatched, f"{name} pin shapes: {len(unmatched)} of {count} not on a pin layer of the GDS")
    for line in unmatched[:10]:
        print(f"  {line}")
    judge(not unlabelled, f"{name} pin labels: {len(unlabelled)} of {count} shapes without their label")
    for line in unlabelled[:10]:
        print(f"  {line}")

    # Compare each placed block with its DEF placement
    # Only the block whose GDS is merged has a layout here. The SRAMs are
    # black boxes, empty cells in every GDS.
    if arguments.block_gds:
        own = db.Layout()
        own.read(arguments.block_gds)
        block_names = [cell.name for cell in own.top_cells()]
        for block_name in block_names:
            cell = layout.cell(block_name)
            if cell is None:
                judge(False, f"{name} holds no cell {block_name}")
                continue
            block_dies = [shape.bbox() for shape in cell.shapes(die_layer).each()]
            if len(block_dies) != 1:
                judge(False, f"{block_name} in {name} has {len(block_dies)} die boxes")
                continue
            block_width, block_height = block_dies[0].width(), block_dies[0].height()
            instances = [instance for instance in top.each_inst() if instance.cell.name == block_name]
            wanted = [entry for entry in placed if entry[1] == block_name]
            judge(len(instances) == len(wanted), f"{name} places {block_name} {len(instances)} times, the DEF {len(wanted)}")
            found = [[(instance.trans * db.Point(x, y)) for x, y in [(0, 0), (block_width, 0), (0, block_height)]]
                     for instance in instances]
            for instance_name, _, x, y, orient in wanted:
                corners = [db.Point(*point) for point in
                           ORIENTATIONS[orient](to_dbu(x), to_dbu(y), block_width, block_height)]
                judge(corners in found, f"{instance_name} ({block_name} {orient} at {x:.3f}, {y:.3f}) in the GDS")

            # Compare the merged block with its own GDS
            source = own.cell(block_name)
            merged_counts, own_counts = shape_counts(layout, cell), shape_counts(own, source)
            merged_children = collections.Counter(instance.cell.name for instance in cell.each_inst())
            own_children = collections.Counter(instance.cell.name for instance in source.each_inst())
            judge(merged_counts == own_counts and merged_children == own_children,
                  f"{block_name} in {name}: {sum(merged_counts.values())} shapes and "
                  f"{sum(merged_children.values())} instances, its own GDS {sum(own_counts.values())} and "
                  f"{sum(own_children.values())}")

    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
