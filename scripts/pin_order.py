#!/usr/bin/env python3
# Pin order tables of both levels

import argparse
import re
import statistics
import sys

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
EDGES = ("south", "west", "north", "east")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def say(text):
    print(f"pin order: {text}", flush=True)


# Read the die and the signal pins of a DEF
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise SystemExit(f"FAIL {path} has no PINS section")
    pins = []
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)", entry)
        if not name or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            raise SystemExit(f"FAIL pin {name.group(1)} in {path} has no layer shape or placement")
        a, b, c, d = ORIENTATIONS[place.group(3)]
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        corners = [(a * x + b * y, c * x + d * y) for x, y in ((x0, y0), (x1, y1))]
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        xs = sorted(origin_x + x for x, _ in corners)
        ys = sorted(origin_y + y for _, y in corners)
        pins.append({"name": name.group(1), "layer": layer.group(1),
                     "x": (xs[0] + xs[1]) / 2 / units, "y": (ys[0] + ys[1]) / 2 / units,
                     "box": (xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units)})
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in section.group(1).split(";") if section else []:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                          int(match.group(4)) / units, match.group(5))
    return {"die": [value / units for value in die], "pins": pins, "components": components}


# Read a macro's size from a LEF
def read_lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"MACRO {re.escape(macro)}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"FAIL {path} has no SIZE for {macro}")
    return float(match.group(1)), float(match.group(2))


# Edge of a pin, and its position along that edge
def edge_of(pin, die):
    x0, y0, x1, y1 = die
    box = pin["box"]
    gaps = {"south": box[1] - y0, "west": box[0] - x0, "north": y1 - box[3], "east": x1 - box[2]}
    edge = min(gaps, key=gaps.get)
    return edge, pin["x"] if edge in ("south", "north") else pin["y"]


# Join pins along an edge into runs of one bus with consecutive bits
def runs_of(pins):
    runs = []
    for pin in pins:
        match = BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        last = runs[-1] if runs else None
        if last and last["base"] == base and bit is not None and last["bits"][-1] is not None:
            step = bit - last["bits"][-1]
            if abs(step) == 1 and (len(last["bits"]) == 1 or step == last["bits"][-1] - last["bits"][-2]):
                last["bits"].append(bit)
                last["pins"].append(pin)
                continue
        runs.append({"base": base, "bits": [bit], "pins": [pin]})
    return runs


def format_run(run):
    bits = run["bits"]
    if bits[0] is None:
        name = run["base"]
    elif len(bits) == 1:
        name = f"{run['base']}[{bits[0]}]"
    else:
        name = f"{run['base']}[{max(bits)}:{min(bits)}]"
    order = "" if len(bits) < 2 else ("rising" if bits[-1] > bits[0] else "falling")
    layers = ", ".join(sorted({pin["layer"] for pin in run["pins"]}))
    positions = [pin["position"] for pin in run["pins"]]
    spacing = [round(second - first, 3) for first, second in zip(positions, positions[1:])]
    if not spacing:
        pitch = ""
    elif min(spacing) == max(spacing):
        pitch = f"{spacing[0]:.3f}"
    else:
        pitch = f"{min(spacing):.3f} to {max(spacing):.3f} (median {statistics.median(spacing):.3f})"
    return [f"``{name}``", str(len(bits)), order, layers, f"{positions[0]:.3f}", f"{positions[-1]:.3f}", pitch]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return lines + [""]


# Tables of one level's edges
def edge_tables(design, edges, heading, along):
    lines = []
    for edge in edges:
        pins = [pin for pin in design["pins"] if pin["edge"] == edge]
        if not pins:
            continue
        pins.sort(key=lambda pin: pin["position"])
        runs = runs_of(pins)
        lines += [heading.format(edge=edge.capitalize()), "~" * len(heading.format(edge=edge.capitalize())), ""]
        lines += [f"{len(pins)} pins in {len(runs)} runs, {along[edge]}.", ""]
        lines += table(["Bus", "Pins", "Bit order", "Layers", "First (um)", "Last (um)", "Pitch (um)"],
                       [format_run(run) for run in runs])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice", default="csr_slice")
    parser.add_argument("--top", default="csr_indexer")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    designs = {}
    for level, path in ((arguments.slice, arguments.slice_def), (arguments.top, arguments.top_def)):
        design = read_def(path)
        for pin in design["pins"]:
            pin["edge"], pin["position"] = edge_of(pin, design["die"])
        designs[level] = design
        counts = {edge: sum(pin["edge"] == edge for pin in design["pins"]) for edge in EDGES}
        say(f"{level}: {len(design['pins'])} signal pins in {path}, "
            + ", ".join(f"{count} {edge}" for edge, count in counts.items()))

    # Find the spine edge: the slice's ports must all lie on one edge
    slice_design = designs[arguments.slice]
    slice_edges = {pin["edge"] for pin in slice_design["pins"]}
    if len(slice_edges) != 1:
        say(f"FAIL {arguments.slice} has pins on {len(slice_edges)} edges: {', '.join(sorted(slice_edges))}")
        return 1
    spine = slice_edges.pop()
    width, height = read_lef_size(arguments.slice_lef, arguments.slice)
    if (width, height) != (slice_design["die"][2] - slice_design["die"][0], slice_design["die"][3] - slice_design["die"][1]):
        say(f"FAIL the LEF's {width} x {height} um differs from the DEF's die")
        return 1
    mirrored = {"east": "west", "west": "east"}.get(spine, spine)

    # Place each copy of the slice in the top
    copies = []
    for name, (master, x, y, orient) in sorted(designs[arguments.top]["components"].items()):
        if master != arguments.slice:
            continue
        column = [pin["x"] for pin in slice_design["pins"]]
        if orient in ("N", "FS"):
            edge, first, last = spine, x + min(column), x + max(column)
        elif orient in ("FN", "S"):
            edge, first, last = mirrored, x + width - max(column), x + width - min(column)
        else:
            say(f"FAIL {name} is turned ({orient}), which the tables do not cover")
            return 1
        copies.append([f"``{name}``", {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}[orient], edge,
                       f"{x:.3f}", f"{y:.3f}", f"{first:.3f} to {last:.3f}"])
    say(f"{len(copies)} copies of {arguments.slice} in {arguments.top}")

    along = {"south": "from west to east", "north": "from west to east",
             "west": "from south to north", "east": "from south to north"}
    lines = [
        f".. This file is generated by scripts/pin_order.py (make pin-order) from the final DEFs and the slice LEF.",
        "",
        "Pin order",
        "=========",
        "",
        f"Every port of ``{arguments.slice}`` lies on its {spine} edge, which faces the spine in the copies",
        f"placed as R0. The copies placed as MY are mirrored about the vertical axis, so the same pins lie on",
        f"their {mirrored} edge, still facing the spine, and keep their south-to-north order. One abstract therefore",
        "serves all four copies. Positions are pin centres in microns from the level's lower-left corner.",
        "A run is a stretch of consecutive bits of one bus along the edge, and its bit order tells whether",
        "the index rises or falls in the direction of the listing.",
        "",
        "Slice spine edge",
        "----------------",
        "",
    ]
    lines += edge_tables(slice_design, [spine], f"{{edge}} edge of {arguments.slice}", along)
    lines += [
        "Slice copies",
        "------------",
        "",
        f"The pin column gives the x of the pin centres in the top, along the {spine} edge of an R0 copy and the",
        f"{mirrored} edge of an MY copy.",
        "",
    ]
    lines += table(["Instance", "Orientation", "Pins on", "x (um)", "y (um)", "Pin column x (um)"], copies)
    lines += [
        "Top edges",
        "---------",
        "",
    ]
    lines += edge_tables(designs[arguments.top], EDGES, f"{{edge}} edge of {arguments.top}", along)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    say(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
