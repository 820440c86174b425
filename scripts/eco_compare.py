#!/usr/bin/env python3
# ECO layout comparison

import argparse
import re
import sys
from collections import Counter

# Layers that the ECO must leave as released
FROZEN_LAYERS = ["M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# Sections whose statements are compared one by one, by name
NAMED_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
WIRE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")


def plain(name):
    return name.replace("\\", "")


def read_lef_vias(path):
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = []
            elif name and len(words) >= 2 and words[0] == "LAYER":
                vias[name].append(words[1])
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return vias


def read_def(path):
    """Split a DEF into top-level lines, plain sections and named statements."""
    layout = {"lines": [], "sections": {}, "named": {section: {} for section in NAMED_SECTIONS}, "units": 1000}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if len(words) == 3 and words[2] == ";" and words[1].isdigit() and words[0] != "UNITS":
                    section = words[0]
                    layout["sections"].setdefault(section, [])
                elif words[0] in ("PROPERTYDEFINITIONS",):
                    section = words[0]
                    layout["sections"].setdefault(section, [])
                else:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        layout["units"] = int(words[3])
                    layout["lines"].append(" ".join(words))
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section in NAMED_SECTIONS:
                statement.extend(words)
                if words[-1] == ";":
                    if statement[0] != "-":
                        sys.exit(f"eco_compare: unparsed statement in {section} of {path}: {' '.join(statement[:6])}")
                    layout["named"][section][plain(statement[1])] = " ".join(statement)
                    statement = []
            else:
                layout["sections"][section].append(" ".join(words))
    if section is not None:
        sys.exit(f"eco_compare: {path} ends inside {section}")
    return layout


def via_layers(layout, lef_vias):
    vias = dict(lef_vias)
    for statement in layout["sections"].get("VIAS", []):
        words = statement.split()
        if words and words[0] == "-":
            name = words[1]
            layers = []
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers = words[index + 1:index + 4]
                elif word == "RECT" and words[index + 1] not in layers:
                    layers.append(words[index + 1])
            vias[name] = layers
    return vias


def split_statement(statement):
    """Connections, options and wiring paths of a net statement."""
    connections = []
    index = 2
    while index < len(statement) and statement[index] == "(":
        end = statement.index(")", index)
        connections.append(" ".join(statement[index + 1:end]))
        index = end + 1
    options = []
    paths = []
    shapes = []
    while index < len(statement) and statement[index] != ";":
        if statement[index] != "+":
            sys.exit(f"eco_compare: unparsed word '{statement[index]}' in {statement[1]}")
        keyword = statement[index + 1]
        end = index + 2
        if keyword in WIRE_KEYWORDS:
            # Wiring runs to the next option, but a special path carries
            # options of its own (SHAPE, STYLE, MASK), which stay with it.
            while end < len(statement) and statement[end] != ";":
                if statement[end] == "+" and statement[end + 1] not in ("SHAPE", "STYLE", "MASK"):
                    break
                end += 1
            words = statement[index + 2:end]
            if keyword == "SHIELD":
                words = words[1:]
            path = []
            for word in words:
                if word == "NEW":
                    paths.append((keyword, path))
                    path = []
                else:
                    path.append(word)
            paths.append((keyword, path))
        elif keyword in ("RECT", "POLYGON"):
            while end < len(statement) and statement[end] not in ("+", ";"):
                end += 1
            shapes.append((keyword, " ".join(statement[index + 2:end])))
        else:
            while end < len(statement) and statement[end] not in ("+", ";"):
                end += 1
            options.append(" ".join(statement[index + 1:end]))
        index = end
    return connections, options, paths, shapes


def path_elements(status, words, special, vias, net):
    """Segments, vias and patches of one path, with the layers each covers."""
    layer = words[0]
    index = 1
    style = [status]
    if special:
        style.append(words[1])
        index = 2
    elements = []
    last = None
    virtual = False
    while index < len(words):
        word = words[index]
        if word == "+":
            style.append(" ".join(words[index + 1:index + 3]))
            index += 3
        elif word in ("TAPER",):
            style.append(word)
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            style.append(f"{word} {words[index + 1]}")
            index += 2
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y, values[2] if len(values) > 2 else "")
            if last is not None:
                kind = "virtual" if virtual else "segment"
                elements.append(((kind, layer, " ".join(style)) + tuple(sorted([last, point])),
                                 [] if virtual else [layer]))
            last = point
            virtual = False
            index = end + 1
        elif word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            box = (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])
            elements.append((("patch", layer) + box, [layer]))
            index += 7
        elif word in vias:
            elements.append((("via", word, last[0], last[1]), vias[word]))
            metals = [name for name in vias[word] if name != layer and not name.startswith("V")]
            if len(metals) == 1:
                layer = metals[0]
            index += 1
        else:
            sys.exit(f"eco_compare: unparsed word '{word}' in the wiring of {net}")
    if last is not None and not elements:
        elements.append((("point", layer, " ".join(style), last), [layer]))
    return elements


def net_elements(text, special, vias):
    statement = text.split()
    connections, options, paths, shapes = split_statement(statement)
    elements = []
    for status, words in paths:
        elements.extend(path_elements(status, words, special, vias, statement[1]))
    for kind, text in shapes:
        words = text.split()
        elements.append(((kind, text), [words[0]]))
    return connections, options, elements


def element_box(elements):
    """Box around the coordinates of some elements, in DEF units."""
    xs = []
    ys = []
    for element in elements:
        numbers = []
        for field in element:
            if isinstance(field, tuple):
                numbers.extend(field[:2])
            elif isinstance(field, int):
                numbers.append(field)
        xs.extend(numbers[0::2])
        ys.extend(numbers[1::2])
    return (min(xs), min(ys), max(xs), max(ys)) if xs else None


def compare_net(start, eco, special, vias):
    """Layers, reasons and box of the difference of a net, or None if there is none."""
    if start == eco:
        return None
    if start is None or eco is None:
        statement = start or eco
        connections, options, elements = net_elements(statement, special, vias)
        return (sorted({layer for element, layers in elements for layer in layers}), ["connections"],
                element_box([element for element, layers in elements]))
    start_parts = net_elements(start, special, vias)
    eco_parts = net_elements(eco, special, vias)
    reasons = []
    if Counter(start_parts[0]) != Counter(eco_parts[0]):
        reasons.append("connections")
    if sorted(start_parts[1]) != sorted(eco_parts[1]):
        reasons.append("options")
    start_layers = {element: layers for element, layers in start_parts[2]}
    eco_layers = {element: layers for element, layers in eco_parts[2]}
    start_count = Counter(element for element, layers in start_parts[2])
    eco_count = Counter(element for element, layers in eco_parts[2])
    layers = set()
    for element in (start_count - eco_count):
        layers.update(start_layers[element])
    for element in (eco_count - start_count):
        layers.update(eco_layers[element])
    if layers:
        reasons.append("wiring")
    if not reasons:
        return None
    changed = list((start_count - eco_count) + (eco_count - start_count))
    return sorted(layers), reasons, element_box(changed)


def read_layer_map(path):
    """GDS layer and datatype to mask name, drawing layers only."""
    with open(path) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text):
        if datatype == "0":
            names[(int(layer), int(datatype))] = name
    return names


def gds_masks(start_path, eco_path, layer_map, boxes, units):
    """Count the difference shapes of each mask inside the boxes."""
    import klayout.db as db

    names = read_layer_map(layer_map)
    layouts = []
    for path in (start_path, eco_path):
        print(f"eco_compare: reading {path}")
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"eco_compare: {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    margin = 1.0
    windows = [db.DBox(x1 / units - margin, y1 / units - margin, x2 / units + margin, y2 / units + margin)
               for x1, y1, x2, y2 in boxes]
    counts = {}
    for key, name in names.items():
        regions = []
        for layout in layouts:
            index = layout.find_layer(*key)
            region = db.Region()
            if index is not None:
                top = layout.top_cells()[0]
                for window in windows:
                    box = window.to_itype(layout.dbu)
                    part = db.Region(top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)
                    region += part
            regions.append(region.merged())
        if layouts[0].dbu != layouts[1].dbu:
            sys.exit("eco_compare: the GDS files have different database units")
        counts[name] = (regions[0] ^ regions[1]).count()
    return counts


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO layout with its start, net by net")
    parser.add_argument("start", help="start DEF")
    parser.add_argument("eco", help="ECO DEF")
    parser.add_argument("patch_nets", help="file of the patch nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF, for the vias' layers")
    parser.add_argument("--gds", nargs=2, metavar=("START", "ECO"), help="GDS files, for the masks that changed")
    parser.add_argument("--layer-map", help="KLayout technology file that names the GDS layers")
    args = parser.parse_args()
    if args.gds and not args.layer_map:
        parser.error("--gds needs --layer-map")

    with open(args.patch_nets) as handle:
        patch = {plain(line.strip()) for line in handle if line.strip() and not line.startswith("#")}
    if not patch:
        sys.exit(f"eco_compare: {args.patch_nets} lists no nets")
    lef_vias = read_lef_vias(args.lef)
    print(f"eco_compare: {len(patch)} patch nets, {len(lef_vias)} vias in {args.lef}")

    print(f"eco_compare: reading start {args.start}")
    start = read_def(args.start)
    print(f"eco_compare: reading ECO {args.eco}")
    eco = read_def(args.eco)
    faults = []

    # Header, rows, tracks, vias, rules and the other plain sections
    if Counter(start["lines"]) != Counter(eco["lines"]):
        different = (Counter(start["lines"]) - Counter(eco["lines"])) + (Counter(eco["lines"]) - Counter(start["lines"]))
        faults.append(f"header or rows differ: {sorted(different)[:3]}")
    rows = sum(1 for line in start["lines"] if line.startswith("ROW "))
    die = [line for line in start["lines"] if line.startswith("DIEAREA")]
    print(f"eco_compare: die area, {rows} rows, tracks and grid: "
          f"{'identical' if not faults else 'DIFFERENT'} ({' '.join(die)})")
    for section in sorted(set(start["sections"]) | set(eco["sections"])):
        if section in NAMED_SECTIONS:
            continue
        same = start["sections"].get(section) == eco["sections"].get(section)
        print(f"eco_compare: {section}: {'identical' if same else 'DIFFERENT'}")
        if not same:
            faults.append(f"section {section} differs")

    # Components and pins
    for section in ("COMPONENTS", "PINS"):
        start_named = start["named"][section]
        eco_named = eco["named"][section]
        names = set(start_named) | set(eco_named)
        different = sorted(name for name in names if start_named.get(name) != eco_named.get(name))
        print(f"eco_compare: {section.lower()}: {len(names)} compared, {len(different)} different")
        for name in different[:10]:
            print(f"eco_compare:   {section.lower()} {name}: start {(start_named.get(name) or 'none')[:100]}")
            print(f"eco_compare:   {section.lower()} {name}: ECO   {(eco_named.get(name) or 'none')[:100]}")
        if different:
            faults.append(f"{len(different)} {section.lower()} differ")

    # Special nets, the power grid
    start_vias = via_layers(start, lef_vias)
    eco_vias = via_layers(eco, lef_vias)
    names = set(start["named"]["SPECIALNETS"]) | set(eco["named"]["SPECIALNETS"])
    different = []
    for name in sorted(names):
        result = compare_net(start["named"]["SPECIALNETS"].get(name), eco["named"]["SPECIALNETS"].get(name),
                             True, {**start_vias, **eco_vias})
        if result is not None:
            different.append(name)
            print(f"eco_compare:   special net {name} differs on {' '.join(result[0])} ({', '.join(result[1])})")
    print(f"eco_compare: special nets: {len(names)} compared, {len(different)} different")
    if different:
        faults.append(f"special nets {' '.join(different)} differ")

    # Signal and clock nets
    names = set(start["named"]["NETS"]) | set(eco["named"]["NETS"])
    changed = {}
    for name in sorted(names):
        result = compare_net(start["named"]["NETS"].get(name), eco["named"]["NETS"].get(name), False, eco_vias)
        if result is not None:
            changed[name] = result
    identical = len(names) - len(changed)
    print(f"eco_compare: nets: {len(names)} compared, {identical} identical, {len(changed)} changed")
    foreign = sorted(set(changed) - patch)
    unchanged = sorted(patch - set(changed))
    missing = sorted(patch - names)
    for name in foreign[:20]:
        layers, reasons, box = changed[name]
        print(f"eco_compare:   net {name} is not a patch net and differs ({', '.join(reasons)}) on {' '.join(layers) or 'no layer'}")
    if foreign:
        faults.append(f"{len(foreign)} nets outside the patch changed")
    for name in missing:
        print(f"eco_compare:   patch net {name} is in neither DEF")
    for name in unchanged:
        print(f"eco_compare:   patch net {name} did not change")
    if missing or unchanged:
        faults.append(f"{len(missing) + len(unchanged)} patch nets unchanged")
    if not foreign and not unchanged and not missing:
        print(f"eco_compare: changed nets equal the {len(patch)} patch nets")

    # Layers that changed, counted over the changed nets' geometry
    by_layer = Counter(layer for layers, reasons, box in changed.values() for layer in layers)
    order = {name: index for index, name in enumerate(
        ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5"] + FROZEN_LAYERS)}
    layers = sorted(by_layer, key=lambda name: (order.get(name, len(order)), name))
    print(f"eco_compare: layers with changed wiring shapes: {len(layers)} ({' '.join(layers) or 'none'})")
    for layer in layers:
        print(f"eco_compare:   {layer}: {by_layer[layer]} nets")
    frozen = [layer for layer in layers if layer in FROZEN_LAYERS]
    if frozen:
        faults.append(f"layers {' '.join(frozen)} changed")
    else:
        print(f"eco_compare: {' '.join(FROZEN_LAYERS)} unchanged in the DEF")

    # Masks that changed, from the GDS around each changed net
    if args.gds:
        boxes = [box for layers, reasons, box in changed.values() if box]
        masks = gds_masks(args.gds[0], args.gds[1], args.layer_map, boxes, float(start["units"]))
        changed_masks = [name for name in sorted(masks, key=lambda name: (order.get(name, len(order)), name))
                         if masks[name]]
        print(f"eco_compare: masks changed in the GDS: {len(changed_masks)} ({' '.join(changed_masks) or 'none'})")
        for name in changed_masks:
            print(f"eco_compare:   {name}: {masks[name]} shapes of difference")
        frozen = [name for name in changed_masks if name in FROZEN_LAYERS]
        if frozen:
            faults.append(f"masks {' '.join(frozen)} changed in the GDS")
        else:
            print(f"eco_compare: {' '.join(FROZEN_LAYERS)} unchanged in the GDS")

    if faults:
        print(f"eco_compare: FAIL: {'; '.join(faults)}")
        return 1
    print("eco_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
