#!/usr/bin/env python3
# Placed cell count

import argparse
import os
import re
import sys

TARGET = 304000
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_SECTION = re.compile(r"^(COMPONENTS|NETS) (\d+) ;(.*?)^END \1", re.M | re.S)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
DEF_STATEMENT = re.compile(r"^\s*-\s+(\S+)(.*?);\s*$", re.M | re.S)
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CLOCK_GATE = re.compile(r"^ICGx")
# Names that the clock tree builder (clkbuf_) and the flows' own clock cells
# (clock_) take. The top's delay cells in the AXI clock path drive nets that are
# not marked as clock nets, so they are found by name.
CLOCK_NAME = re.compile(r"^(clkbuf_|clock_)")
INVERTER = re.compile(r"^(INV|BUF)")
# Spare cells go by name, and so do the top's revision cells, which are RTL
# cells of the ID register.
SPARE = re.compile(r"^spare_(\d+)_")
REVISION = re.compile(r"^u_axi_regs[./]g_revision\[\d+\][./]u_revision[./]")


class CountError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Read each macro's class and output pins from the LEF files
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise CountError(f"no LEF {path}")
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": "", "outputs": set(), "area": 0.0}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None and len(words) >= 4 and words[2] == "BY":
                    masters[name]["area"] = float(words[1]) * float(words[3].rstrip(";"))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not masters:
        raise CountError("no macros in the LEF files")
    return masters


# Read the components and the clock nets of a DEF
def read_def(path):
    if not os.path.exists(path):
        raise CountError(f"no DEF {path}")
    with open(path) as handle:
        text = handle.read()
    sections = {match.group(1): match for match in DEF_SECTION.finditer(text)}
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise CountError(f"{path}: no complete {name} section")

    components = {}
    for match in DEF_COMPONENT.finditer(sections["COMPONENTS"].group(3)):
        components[match.group(1)] = match.group(2)
    declared = int(sections["COMPONENTS"].group(2))
    if len(components) != declared:
        raise CountError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")

    # Keep the connections of nets marked as clock nets
    clock_pins = []
    nets = 0
    for match in DEF_STATEMENT.finditer(sections["NETS"].group(3)):
        nets += 1
        body = match.group(2)
        head = body.split("+", 1)
        if len(head) < 2 or not re.search(r"\+\s*USE\s+CLOCK\b", body):
            continue
        clock_pins.extend(DEF_CONNECTION.findall(head[0]))
    declared = int(sections["NETS"].group(2))
    if nets != declared:
        raise CountError(f"{path}: NETS declares {declared}, {nets} read")
    return components, clock_pins


# Count the standard cells, macros and blocks of a synthesized netlist
def read_netlist(path, masters, blocks):
    if not os.path.exists(path):
        raise CountError(f"no netlist {path}")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    counts = {"cells": 0, "macros": 0, "blocks": 0}
    for match in VERILOG_INSTANCE.finditer(text):
        master = match.group(1)
        if master in KEYWORDS:
            continue
        if master in blocks:
            counts["blocks"] += 1
        elif masters.get(master, {}).get("class", "").startswith("BLOCK"):
            counts["macros"] += 1
        elif master in masters:
            counts["cells"] += 1
        else:
            raise CountError(f"{path}: master {master} is not in the LEF files")
    if counts["cells"] == 0:
        raise CountError(f"{path}: no standard cells found")
    return counts


# Sort one level's components into the table's rows
def count_level(path, masters, blocks):
    components, clock_pins = read_def(path)
    clock_cells = set()
    for instance, pin in clock_pins:
        master = components.get(instance)
        if master is not None and pin in masters.get(master, {}).get("outputs", ()):
            clock_cells.add(instance)

    rows = {key: 0 for key in ("logic", "clock buffers", "clock gates", "clock other", "spares", "taps", "decap", "fill")}
    rows.update({"spare area": 0.0, "placed area": 0.0})
    macros = {}
    instances = {}
    for instance, master in components.items():
        if master in blocks:
            instances[master] = instances.get(master, 0) + 1
            continue
        if master not in masters:
            raise CountError(f"{path}: master {master} of {instance} is not in the LEF files")
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macros[master] = macros.get(master, 0) + 1
        elif kind == "CORE WELLTAP" or master.startswith("TAPCELL"):
            rows["taps"] += 1
        elif master.startswith("DECAP"):
            rows["decap"] += 1
        elif kind == "CORE SPACER" or master.startswith("FILLER"):
            rows["fill"] += 1
        else:
            if masters[master]["area"] <= 0:
                raise CountError(f"{path}: master {master} of {instance} has no SIZE in the LEF files")
            rows["placed area"] += masters[master]["area"]
            if SPARE.match(plain(instance)):
                rows["spares"] += 1
                rows["spare area"] += masters[master]["area"]
            elif instance in clock_cells or CLOCK_NAME.match(instance):
                if CLOCK_GATE.match(master):
                    rows["clock gates"] += 1
                elif INVERTER.match(master):
                    rows["clock buffers"] += 1
                else:
                    rows["clock other"] += 1
            else:
                rows["logic"] += 1
    rows["clock tree"] = rows["clock buffers"] + rows["clock gates"] + rows["clock other"]
    rows["placed"] = rows["logic"] + rows["clock tree"] + rows["spares"]
    rows["placed less spares"] = rows["placed"] - rows["spares"]
    if rows["placed"] == 0:
        raise CountError(f"{path}: no standard cells found")
    return rows, macros, instances


def main():
    parser = argparse.ArgumentParser(description="Standard cells as placed in each level and in the design")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF[,NETLIST]",
                        help="a level, its final DEF and its synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEF files")
    parser.add_argument("--target", type=int, default=TARGET, help="cells expected as placed in the design")
    options = parser.parse_args()

    levels = {}
    for entry in options.level:
        name, _, files = entry.partition("=")
        def_path, _, netlist = files.partition(",")
        if not name or not def_path:
            print(f"cell count: FAIL --level {entry} is not NAME=DEF[,NETLIST]")
            return 1
        levels[name] = (def_path, netlist)

    try:
        print(f"cell count: reading {len(options.lef)} LEF files", flush=True)
        masters = read_lef(options.lef)
        results = {}
        for name, (def_path, netlist) in levels.items():
            print(f"cell count: reading {name} from {def_path}", flush=True)
            rows, macros, instances = count_level(def_path, masters, levels)
            synthesized = None
            if netlist:
                print(f"cell count: reading {name} synthesis from {netlist}", flush=True)
                synthesized = read_netlist(netlist, masters, levels)
            results[name] = (rows, macros, instances, synthesized)
    except CountError as error:
        print(f"cell count: FAIL {error}")
        return 1

    # One table per level
    labels = [
        ("logic", "logic cells"),
        ("clock buffers", "clock buffers and inverters"),
        ("clock gates", "clock gates"),
        ("clock other", "other cells driving clock nets"),
        ("spares", "spare cells"),
        ("placed", "standard cells as placed"),
        ("placed less spares", "as placed, spares left out"),
        ("taps", "tap cells (left out)"),
        ("decap", "decap cells (left out)"),
        ("fill", "fill cells (left out)"),
    ]
    for name, (rows, macros, instances, synthesized) in results.items():
        print(f"\n{name}")
        for key, label in labels:
            print(f"  {label:<34} {rows[key]:>9,}")
        for master, count in sorted(macros.items()):
            print(f"  {'macros ' + master:<34} {count:>9,}")
        for master, count in sorted(instances.items()):
            print(f"  {'instances of ' + master:<34} {count:>9,}")
        if synthesized:
            print(f"  {'standard cells synthesized':<34} {synthesized['cells']:>9,}")
        print(f"  {'spare cell area, um2':<34} {rows['spare area']:>11,.1f}")
        print(f"  {'placed cell area, um2':<34} {rows['placed area']:>11,.1f}")
        print(f"  {'spare share of placed area':<34} {100.0 * rows['spare area'] / rows['placed area']:>10.2f}%")

    # Each root level with the blocks inside it
    def totals(name):
        rows, macros, instances, synthesized = results[name]
        sums = {key: rows[key] for key in ("placed", "spares", "spare area", "placed area")}
        macro_count = sum(macros.values())
        synth = synthesized["cells"] if synthesized else None
        for block, count in instances.items():
            if block not in results:
                raise CountError(f"{name} holds {count} x {block}, which has no --level")
            block_sums, block_macros, block_synth = totals(block)
            for key in sums:
                sums[key] += count * block_sums[key]
            macro_count += count * block_macros
            synth = None if synth is None or block_synth is None else synth + count * block_synth
        return sums, macro_count, synth

    inside = {block for _, _, instances, _ in results.values() for block in instances}
    roots = [name for name in results if name not in inside]
    try:
        for name in roots:
            sums, macro_count, synth = totals(name)
            placed = sums["placed"]
            without = placed - sums["spares"]
            parts = " + ".join([f"{count} x {block}" for block, count in results[name][2].items()] + [name])
            print(f"\ndesign {name} ({parts})")
            print(f"  {'standard cells as placed':<34} {placed:>9,}")
            print(f"  {'spare cells':<34} {sums['spares']:>9,}")
            print(f"  {'as placed, spares left out':<34} {without:>9,}")
            print(f"  {'target':<34} {options.target:>9,}")
            print(f"  {'placed against target':<34} {100.0 * placed / options.target:>8.1f}%")
            print(f"  {'spares left out, against target':<34} {100.0 * without / options.target:>8.1f}%")
            if synth is not None:
                print(f"  {'standard cells synthesized':<34} {synth:>9,}")
            print(f"  {'macros':<34} {macro_count:>9,}")
            print(f"  {'spare cell area, um2':<34} {sums['spare area']:>11,.1f}")
            print(f"  {'spare share of placed area':<34} {100.0 * sums['spare area'] / sums['placed area']:>10.2f}%")
        print("\nPlaced area is that of the standard cells counted as placed, spares included, "
              "with taps, decap and fill left out.")
    except CountError as error:
        print(f"cell count: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
