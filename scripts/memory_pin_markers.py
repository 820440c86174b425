#!/usr/bin/env python3
# Memory pin markers of the top's DRC

import argparse
import re
import sys
import time

TAG = "memory pin markers"
CELL = 2.0
REPORTED = 10

# DEF orientation as x' = a x + b y, y' = c x + d y
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}

DEF_COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.S)
DEF_DIEAREA = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class InputError(Exception):
    pass


def say(text):
    print(f"{TAG}: {text}", flush=True)


# Read each macro's size, origin and pin rectangles on one layer
def read_lef(path, layer):
    with open(path) as handle:
        tokens = " ".join(line.split("#", 1)[0] for line in handle).split()
    macros = {}
    macro = None
    pin = None
    port = False
    obstruction = False
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]

        # Skip property definitions, which also use the word MACRO
        if token == "PROPERTYDEFINITIONS":
            while index + 1 < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == "PROPERTYDEFINITIONS"):
                index += 1
            index += 2
            continue

        if token == "MACRO":
            macro = {"name": tokens[index + 1], "size": None, "origin": (0.0, 0.0), "rects": []}
            macros[macro["name"]] = macro
            index += 2
        elif macro and token == "SIZE" and pin is None:
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 4
        elif macro and token == "ORIGIN" and pin is None:
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
            index += 3
        elif macro and token == "PIN":
            pin = tokens[index + 1]
            index += 2
        elif pin and token == "PORT":
            port = True
            current = None
            index += 1
        elif macro and token == "OBS":
            obstruction = True
            index += 1
        elif token == "LAYER" and (port or obstruction):
            current = tokens[index + 1]
            index += 2
        elif token == "RECT" and port and current == layer:
            index += 1
            if tokens[index] == "MASK":
                index += 2
            x0, y0, x1, y1 = (float(value) for value in tokens[index:index + 4])
            macro["rects"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 4

        # Close a port or obstruction on a bare END, a pin or macro on END and its name
        elif token == "END":
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if port or obstruction:
                port = False
                obstruction = False
                index += 1
            elif pin and following == pin:
                pin = None
                index += 2
            elif macro and following == macro["name"]:
                macro = None
                index += 2
            else:
                index += 2
        else:
            index += 1
    return macros


# Read the units, outline, design name and wanted components of a DEF
def read_def(path, masters):
    design = {"name": None, "units": None, "die": None, "components": []}
    entry = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if entry is not None:
                entry += " " + line.strip()
            elif words[0] == "DESIGN" and len(words) > 1:
                design["name"] = words[1]
            elif words[0] == "UNITS" and len(words) > 3:
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                match = DEF_DIEAREA.search(line)
                if not match:
                    raise InputError(f"{path}: DIEAREA is not one rectangle")
                design["die"] = [int(value) for value in match.groups()]
            elif words[0] == "-" and len(words) > 2 and words[2] in masters:
                entry = line.strip()
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            if entry is not None and entry.endswith(";"):
                match = DEF_COMPONENT.match(entry)
                if not match:
                    raise InputError(f"{path}: component without a placement: {entry[:80]}")
                name, master, x, y, orientation = match.groups()
                design["components"].append((name.replace("\\", ""), master, int(x), int(y), orientation))
                entry = None
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    units = design["units"]
    design["die"] = [value / units for value in design["die"]]
    design["components"] = [(name, master, x / units, y / units, orientation)
                            for name, master, x, y, orientation in design["components"]]
    return design


# Place a rectangle of a width x height outline at a DEF location
def place(rect, x, y, orientation, width, height):
    if orientation not in ORIENTATIONS:
        raise InputError(f"orientation {orientation} is not a DEF orientation")
    a, b, c, d = ORIENTATIONS[orientation]

    # Shift so that the oriented outline's lower-left lands on the location
    shift_x = x - min(0, a * width, b * height, a * width + b * height)
    shift_y = y - min(0, c * width, d * height, c * width + d * height)
    x0, y0, x1, y1 = rect
    xs = (a * x0 + b * y0, a * x1 + b * y1)
    ys = (c * x0 + d * y0, c * x1 + d * y1)
    return (min(xs) + shift_x, min(ys) + shift_y, max(xs) + shift_x, max(ys) + shift_y)


def cells(rect):
    x0, y0, x1, y1 = rect
    for i in range(int(x0 // CELL), int(x1 // CELL) + 1):
        for j in range(int(y0 // CELL), int(y1 // CELL) + 1):
            yield i, j


def overlaps(one, other):
    return one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def check(options):
    start = time.monotonic()

    # Read the memories' pins
    memories = {}
    for path in options.lef:
        say(f"reading {path}")
        for name, macro in read_lef(path, options.layer).items():
            if macro["size"] is None:
                raise InputError(f"{path}: macro {name} has no SIZE")
            memories[name] = macro
    if not memories:
        raise InputError("no macro in the memories' LEF files")
    for name, macro in memories.items():
        say(f"{name} is {macro['size'][0]:g} x {macro['size'][1]:g} um with {len(macro['rects'])} "
            f"pin rectangles on {options.layer}")

    # Read the slice outline
    say(f"reading {options.block_lef}")
    blocks = read_lef(options.block_lef, options.layer)
    if len(blocks) != 1:
        raise InputError(f"{options.block_lef}: {len(blocks)} macros, expected the slice alone")
    block_name, block = next(iter(blocks.items()))
    if block["size"] is None:
        raise InputError(f"{options.block_lef}: macro {block_name} has no SIZE")
    block_width, block_height = block["size"]

    # Place the memories inside the slice, in the abstract's frame
    say(f"reading {options.block_def}")
    slice_design = read_def(options.block_def, set(memories))
    if slice_design["name"] != block_name:
        raise InputError(f"{options.block_def} holds {slice_design['name']}, not {block_name}")
    die_x, die_y, die_right, die_top = slice_design["die"]
    if abs(die_right - die_x - block_width) > 0.001 or abs(die_top - die_y - block_height) > 0.001:
        raise InputError(f"{block_name} die is {die_right - die_x:g} x {die_top - die_y:g} um in its DEF "
                         f"but {block_width:g} x {block_height:g} um in its LEF")
    if not slice_design["components"]:
        raise InputError(f"{options.block_def}: no memory instance of {' '.join(memories)}")
    counts = {}
    for _, master, _, _, _ in slice_design["components"]:
        counts[master] = counts.get(master, 0) + 1
    for master in counts:
        if not memories[master]["rects"]:
            raise InputError(f"{master} has no pin rectangle on {options.layer}")
    say(f"{block_name} holds {len(slice_design['components'])} memories: "
        + ", ".join(f"{count} x {master}" for master, count in sorted(counts.items())))
    slice_shapes = []
    slice_outlines = []
    for name, master, x, y, orientation in slice_design["components"]:
        width, height = memories[master]["size"]
        origin_x, origin_y = memories[master]["origin"]
        location = (x - die_x, y - die_y, orientation, width, height)
        for x0, y0, x1, y1 in memories[master]["rects"]:
            slice_shapes.append(place((x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y), *location))
        slice_outlines.append((name, place((0, 0, width, height), *location)))

    # Place every slice copy in the top, or the slice alone in its own frame
    if options.top_def:
        say(f"reading {options.top_def}")
        top = read_def(options.top_def, {block_name})
        if not top["components"]:
            raise InputError(f"{options.top_def}: no instance of {block_name}")
    else:
        say(f"no top given: the markers are {block_name}'s own")
        top = {"components": [(block_name, block_name, 0.0, 0.0, "N")]}
    for name, _, x, y, orientation in top["components"]:
        say(f"{name} placed at ({x:g}, {y:g}) {orientation}")
    shapes = []
    outlines = []
    for name, _, x, y, orientation in top["components"]:
        location = (x, y, orientation, block_width, block_height)
        shapes += [place(shape, *location) for shape in slice_shapes]
        outlines.append((name, place((0, 0, block_width, block_height), *location),
                         [(memory, place(outline, *location)) for memory, outline in slice_outlines]))

    # Index the pin rectangles on a grid
    grid = {}
    for number, shape in enumerate(shapes):
        for cell in cells(shape):
            grid.setdefault(cell, []).append(number)
    say(f"{len(shapes)} memory pin rectangles in the top on {len(grid)} grid cells of {CELL:g} um")

    # Read the markers of the named rules
    say(f"reading {options.markers}")
    markers = {rule: [] for rule in options.rules}
    lines = 0
    with open(options.markers) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            lines += 1
            try:
                if len(words) != 5:
                    raise ValueError
                box = tuple(float(value) for value in words[1:])
            except ValueError:
                raise InputError(f"{options.markers} line {number} is not 'RULE x0 y0 x1 y1': {line.strip()}")
            if words[0] in markers:
                markers[words[0]].append((" ".join(words), box))
    say(f"{lines} markers read, {sum(len(found) for found in markers.values())} of "
        f"{' '.join(options.rules)}")

    # Look for a pin under each marker grown by the margin
    margin = options.margin
    total = 0
    off = []
    for rule, found in markers.items():
        on = 0
        for text, (x0, y0, x1, y1) in found:
            grown = (min(x0, x1) - margin, min(y0, y1) - margin, max(x0, x1) + margin, max(y0, y1) + margin)
            hit = any(overlaps(grown, shapes[number]) for cell in cells(grown) for number in grid.get(cell, ()))
            if hit:
                on += 1
            else:
                off.append((text, ((x0 + x1) / 2, (y0 + y1) / 2)))
        total += len(found)
        say(f"{rule}: {len(found)} markers, {on} on memory pins, {len(found) - on} off them")

    # Say where the markers off the pins lie
    for text, centre in off[:REPORTED]:
        place_text = "outside every slice"
        for name, outline, memory_outlines in outlines:
            if inside(centre, outline):
                over = [memory for memory, rect in memory_outlines if inside(centre, rect)]
                place_text = f"in {name} over {over[0]}" if over else f"in {name} off the memories"
                break
        say(f"off pins {text} {place_text}")
    if len(off) > REPORTED:
        say(f"{len(off) - REPORTED} more markers off the pins not listed")

    elapsed = time.monotonic() - start
    if off:
        say(f"FAIL {len(off)} of {total} markers of {' '.join(options.rules)} off the memory pins ({elapsed:.1f} s)")
        return 1
    if total == 0:
        say(f"PASS no marker of {' '.join(options.rules)} in the file ({elapsed:.1f} s)")
        return 0
    say(f"PASS all {total} markers of {' '.join(options.rules)} on memory pins within {margin:g} um "
        f"({elapsed:.1f} s)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Show that every DRC marker of the named rules lies on a memory pin")
    parser.add_argument("--markers", required=True, help="the sign-off's DRC markers, one 'RULE x0 y0 x1 y1' a line")
    parser.add_argument("--rules", nargs="+", required=True, help="rules whose markers must lie on memory pins")
    parser.add_argument("--top-def", help="the top's routed DEF; without it the markers are the slice's")
    parser.add_argument("--block-def", required=True, help="the slice's routed DEF")
    parser.add_argument("--block-lef", required=True, help="the slice's abstract LEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the memories' LEF files")
    parser.add_argument("--layer", default="M4", help="layer of the memory pins")
    parser.add_argument("--margin", type=float, default=0.1, help="growth of each marker, um")
    options = parser.parse_args()
    try:
        return check(options)
    except OSError as error:
        say(f"FAIL cannot read {error.filename}: {error.strerror}")
        return 1
    except InputError as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
