#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {}, "blockages": []}

    # Read components
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        design["components"][match.group(1).replace("\\", "")] = (match.group(2), location)

    # Read pins
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in re.split(r";\s*\n", section.group(1)) if section else []:
        match = re.search(r"^\s*-\s*(\S+)\s+\+ NET", entry)
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if match and place:
            design["pins"][match.group(1).replace("\\", "")] = (
                float(place.group(2)) / units, float(place.group(3)) / units,
                layer.group(1) if layer else None)

    # Read nets
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            head = entry.split("+ ROUTED")[0].split("+ USE")[0]
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            design["nets"][match.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pairs]

    # Read placement blockages
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if rect:
                    design["blockages"].append([float(v) / units for v in rect.groups()])
    return design


def tcl_settings(path):
    # Print each value on one line, since lists of pairs span several
    script = (f"source {{{path}}}\nforeach name [lsort [info vars]] {{ if {{![array exists $name]}} "
              f"{{ puts \"$name\\t[string map {{\\n {{ }}}} [set $name]]\" }} }}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        if "\t" in line:
            key, value = line.split("\t", 1)
            settings[key] = value
    return settings


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def side_of(pin, die):
    x, y, _ = pin
    tolerance = 0.5
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return "inside"


def is_flop(master):
    return re.match(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)", master) is not None


def trace_chain(design, start_port, end_port):
    # Follow scan data from the input port through SI and QN pins, and through
    # the buffers and inverters that repair put on the functional fanout
    driver = {}
    by_port = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            driver.setdefault((inst, pin), net)
            if inst == "PIN":
                by_port[pin] = net
    components = design["components"]
    start = by_port.get(start_port)
    flops = 0
    visited = set()
    while start is not None:
        frontier = [start]
        found = None
        closed = False
        while frontier and found is None and not closed:
            net = frontier.pop(0)
            if net in visited:
                continue
            visited.add(net)
            for inst, pin in design["nets"][net]:
                if inst == "PIN":
                    closed = closed or pin == end_port
                    continue
                master = components.get(inst, ("", None))[0]
                if pin == "SI" and master.startswith("SDF"):
                    found = (inst, "QN")
                    break
                if master == "csr_slice" and re.match(r"^scan_in\[\d+\]$", pin):
                    index = re.match(r"^scan_in\[(\d+)\]$", pin).group(1)
                    found = (inst, f"scan_out[{index}]")
                    break
                if pin == "A" and re.match(r"^(BUF|INV|HB)", master):
                    output = driver.get((inst, "Y"))
                    if output is not None:
                        frontier.append(output)
        if closed:
            return flops, True
        if found is None:
            return flops, False
        flops += 1
        start = driver.get(found)
    return flops, False


SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
TIE_NET = re.compile(r"^spare_(\d+)_(high|low)$")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV)")
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}
# DEF's FIXED is FIRM in the database, or LOCKED for cells that the flow locks
FIXED = {"FIRM", "LOCKED"}
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}


def read_spare_facts(path):
    facts = {"block": None, "database": None, "cells": {}, "masters": {}, "pins": {}, "nets": {}, "complete": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if facts["complete"] or not words:
                raise ValueError(f"{path} line {number}: {'text after the end' if words else 'empty line'}")
            kind = words[0]
            if kind == "block" and len(words) == 3:
                facts["block"], facts["database"] = words[1], words[2]
            elif kind == "cell" and len(words) == 9:
                name, master, status, touch = words[1:5]
                facts["cells"][name] = (master, status, touch == "1", tuple(float(v) for v in words[5:9]))
            elif kind == "master" and len(words) == 5:
                facts["masters"][words[1]] = (words[2], float(words[3]), float(words[4]))
            elif kind == "pin" and len(words) == 5:
                facts["pins"].setdefault(words[1], {})[words[2]] = (words[3], None if words[4] == "-" else words[4])
            elif kind == "net" and len(words) == 5:
                facts["nets"][words[1]] = {"dont_touch": words[2] == "1", "type": words[3],
                                           "ports": int(words[4]), "pins": []}
            elif kind == "on" and len(words) == 6 and words[1] in facts["nets"]:
                facts["nets"][words[1]]["pins"].append(tuple(words[2:6]))
            elif kind == "end" and len(words) == 1:
                facts["complete"] = True
            else:
                raise ValueError(f"{path} line {number}: unparsed: {line.strip()[:100]}")
    return facts


def read_used_spares(path):
    # Rows of instance, pin, net and purpose, tab-separated, after an optional
    # header row; a net of "-" leaves the pin open
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("\t")]
            if len(fields) < 3 or not fields[0] or not fields[1]:
                raise ValueError(f"{path} line {number}: unparsed: {line.strip()[:100]}")
            if not rows and fields[0].lower() == "instance":
                continue
            net = fields[2].replace("\\", "")
            rows.append((fields[0].replace("\\", ""), fields[1], None if net in ("", "-") else net))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def some(items, count=4):
    items = list(items)
    if not items:
        return ""
    return ": " + ", ".join(items[:count]) + (" ..." if len(items) > count else "")


def centre(box):
    return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0


def check_spares(report, options, settings, facts):
    cells = facts["cells"]
    masters = facts["masters"]
    pins = facts["pins"]
    nets = facts["nets"]

    # Read the group's roles and the reach
    roles = dict(re.findall(r"\{\s*(\S+)\s+(\S+)\s*\}", settings.get("spare_cells", "")))
    try:
        reach = float(settings["spare_reach"])
    except (KeyError, ValueError):
        reach = None
    usable = bool(roles) and reach is not None and {"tiehi", "tielo", "flop"} <= set(roles)
    report.check(usable, f"spare settings: {len(roles)} cells a group ({' '.join(roles)}), reach {reach} um")
    if not usable:
        return

    # Sort the spare cells into groups
    groups = {}
    strays = []
    for name in cells:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match and match.group(2) in roles:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
        else:
            strays.append(name)
    for name in nets:
        match = TIE_NET.match(name)
        if name.startswith("spare_") and not (match and int(match.group(1)) in groups):
            strays.append(name)
    numbers = sorted(groups)
    missing = sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []
    report.check(bool(numbers) and not missing,
                 f"spare groups: {len(groups)}, numbered from 0 "
                 + (f"with {len(missing)} missing{some(str(n) for n in missing)}" if missing else "without a gap"))
    report.check(not strays, f"every spare_ cell and net belongs to a group by name and role ({len(strays)} others{some(strays)})")
    spares = [name for number in numbers for name in groups[number].values()]
    area = sum(masters[cells[name][0]][1] * masters[cells[name][0]][2] for name in spares)
    print(f"check_floorplan: {len(groups)} spare groups, {len(spares)} spare cells, {area:.1f} um2", flush=True)

    # Check the spares that a metal-only ECO wired in
    # Each used spare must be a spare of the database, drive a net unless it
    # is a tie cell, and hold every pin as the table's rows give it. The
    # checks of tied inputs, open outputs and chains below then skip it.
    used = set()
    if options.used_spares:
        rows = [row for row in options.used_rows if row[0].startswith("spare_")]
        used = {instance for instance, _, _ in rows}
        unknown = sorted(used - set(spares))
        report.check(bool(used) and not unknown,
                     f"{len(used)} spare cells in use by {options.used_spares}, each a spare of the database "
                     f"({len(unknown)} unknown{some(unknown)})")
        print(f"check_floorplan: spares in use{some(sorted(used), len(used))}", flush=True)
        wanted = {}
        for instance, pin, net in rows:
            wanted[(instance, pin)] = net
        wrong = []
        for (instance, pin), net in sorted(wanted.items()):
            found = pins.get(instance, {}).get(pin)
            if found is None:
                wrong.append(f"{instance}/{pin} missing")
            elif (found[1] or "").replace("\\", "") != (net or ""):
                wrong.append(f"{instance}/{pin} on {found[1] or 'no net'}, not {net or 'open'}")
        idle = [name for name in sorted(used - set(unknown))
                if SPARE_NAME.match(name).group(2) not in ("tiehi", "tielo")
                and not any(direction == "OUTPUT" and net for direction, net in pins.get(name, {}).values())]
        report.check(not wrong and not idle,
                     f"every used spare wired as the table gives it ({len(wanted)} pins, {len(wrong)} differ"
                     f"{some(wrong)}; {len(idle)} with an open output{some(idle)})")

    # Check the kinds of each group
    wrong = []
    for number in numbers:
        members = groups[number]
        lacking = [role for role in roles if role not in members]
        other = [f"{role} is {cells[name][0]}" for role, name in members.items() if cells[name][0] != roles[role]]
        if lacking or other:
            wrong.append(f"group {number} " + " ".join([f"lacks {role}" for role in lacking] + other))
    report.check(not wrong, f"every group holds the {len(roles)} set cells and masters ({len(wrong)} groups differ{some(wrong, 3)})")

    # Check the cells are fixed and kept
    loose = [name for name in spares if cells[name][1] not in FIXED]
    report.check(not loose, f"every spare cell FIXED ({len(loose)} of {len(spares)} not{some(f'{n} {cells[n][1]}' for n in loose)})")
    loose = [name for name in spares if not cells[name][2]]
    report.check(not loose, f"every spare cell dont_touch ({len(loose)} of {len(spares)} not{some(loose)})")

    # Check the tie nets
    wrong = []
    for number in numbers:
        for level, role, pin in (("high", "tiehi", "H"), ("low", "tielo", "L")):
            name = f"spare_{number}_{level}"
            net = nets.get(name)
            drivers = [(inst, term) for inst, term, _, direction in net["pins"] if direction != "INPUT"] if net else []
            if net is None:
                wrong.append(f"{name} missing")
            elif not net["dont_touch"]:
                wrong.append(f"{name} not dont_touch")
            elif net["ports"] or drivers != [(groups[number].get(role), pin)]:
                wrong.append(f"{name} driven by {' '.join('/'.join(d) for d in drivers) or 'nothing'}"
                             + (" and a port" if net["ports"] else ""))
    report.check(not wrong, f"every group's tie nets dont_touch, each driven by its own TIEHI H or TIELO L alone "
                 f"({2 * len(groups)} nets, {len(wrong)} wrong{some(wrong)})")

    # Check inputs are tied in their group and outputs are open
    wrong = []
    open_wrong = []
    inputs = 0
    for number in numbers:
        for role, name in groups[number].items():
            if role in ("tiehi", "tielo") or name in used:
                continue
            for term, (direction, net) in pins.get(name, {}).items():
                if direction == "OUTPUT":
                    if net is not None:
                        open_wrong.append(f"{name}/{term} on {net}")
                    continue
                if role == "flop" and term == "CLK":
                    continue
                inputs += 1
                allowed = [f"spare_{number}_low"] if role == "flop" and term in ("D", "SI", "SE") \
                    else [f"spare_{number}_high", f"spare_{number}_low"]
                if net not in allowed:
                    wrong.append(f"{name}/{term} on {net or 'no net'}")
    apart = f", {len(used)} used spares apart" if used else ""
    report.check(inputs > 0 and not wrong, f"every spare input on its own group's tie net, the flop's D, SI and SE low "
                 f"({inputs} inputs{apart}, {len(wrong)} wrong{some(wrong)})")
    report.check(not open_wrong, f"every spare output open ({len(open_wrong)} connected{apart}{some(open_wrong)})")

    # Check each flop's clock is a leaf of the tree
    # A leaf is a net that a tree buffer or inverter drives to the clock pins
    # of other registers, so a trunk net that feeds only buffers is no leaf.
    wrong = []
    leaves = set()
    for number in numbers:
        name = groups[number].get("flop")
        if name is None:
            continue
        net_name = pins.get(name, {}).get("CLK", (None, None))[1]
        net = nets.get(net_name)
        drivers = [(inst, master) for inst, _, master, direction in net["pins"] if direction != "INPUT"] if net else []
        sinks = [inst for inst, term, _, direction in net["pins"]
                 if direction == "INPUT" and term.upper() == "CLK" and not inst.startswith("spare_")] if net else []
        if net is None:
            wrong.append(f"{name} CLK on {net_name or 'no net'}")
        elif net_name.startswith("spare_") or net["ports"]:
            wrong.append(f"{name} CLK on {net_name} ({'a tie net' if net_name.startswith('spare_') else 'a port net'})")
        elif len(drivers) != 1 or not TREE_CELL.match(drivers[0][1]) or drivers[0][0].startswith("spare_"):
            wrong.append(f"{name} CLK on {net_name} (driven by {' '.join('/'.join(d) for d in drivers) or 'nothing'})")
        elif not sinks:
            wrong.append(f"{name} CLK on {net_name} (no other register's clock pin)")
        else:
            leaves.add(net_name)
    report.check(not wrong, f"every spare flop's CLK on a clock tree leaf, driven by a tree buffer or inverter "
                 f"({len(leaves)} leaves, {len(wrong)} wrong{some(wrong, 3)})")

    # Check no spare flop is in a chain
    flops = [groups[number]["flop"] for number in numbers if "flop" in groups[number]]
    try:
        if not options.chain_listing:
            raise OSError("none given")
        with open(options.chain_listing) as handle:
            listed = {line.strip() for line in handle if line.startswith(" ")}
    except OSError as error:
        report.check(False, f"no spare flop in a scan chain (no chain listing: {error})")
    else:
        for name in sorted(used & set(flops)):
            print(f"check_floorplan: used spare flop {name} {'in' if name in listed else 'not in'} "
                  f"{options.chain_listing}", flush=True)
        unused = [name for name in flops if name not in used]
        chained = [name for name in unused if name in listed]
        chained += [f"{name}/SI" for name in unused if name not in chained
                    and pins.get(name, {}).get("SI", (None, None))[1] != f"spare_{SPARE_NAME.match(name).group(1)}_low"]
        report.check(bool(listed) and not chained,
                     f"no spare flop in a scan chain, by the {len(listed)} flops of {options.chain_listing} "
                     f"and by each SI on its own low net ({len(unused)} flops{apart}, {len(chained)} wrong{some(chained)})")

    # Measure the reach from the group centres
    # Reach counts the placed cells that carry logic. Blocks, taps, fill and
    # decap are left out, and so are the spares.
    centres = []
    for number in numbers:
        boxes = [cells[name][3] for name in groups[number].values()]
        centres.append(centre((min(b[0] for b in boxes), min(b[1] for b in boxes),
                               max(b[2] for b in boxes), max(b[3] for b in boxes))))
    placed = [(name, cells[name]) for name, (master, status, _, _) in cells.items()
              if status in PLACED and not masters[master][0].startswith(("BLOCK", "ENDCAP", "PAD", "COVER"))
              and masters[master][0] not in PHYSICAL]
    worst = (-1.0, None, (0.0, 0.0))
    counted = 0
    for name, (master, _, _, box) in placed:
        if name.startswith("spare_"):
            continue
        counted += 1
        x, y = centre(box)
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        if distance > worst[0]:
            worst = (distance, name, (x, y))
    report.check(counted > 0 and worst[0] <= reach,
                 f"spare reach {worst[0]:.1f} um over {counted} placed cells (at most {reach:g}), "
                 f"farthest {worst[1]} at ({worst[2][0]:.1f}, {worst[2][1]:.1f})")

    # Check the area share
    total = sum(masters[master][1] * masters[master][2] for _, (master, _, _, _) in placed)
    share = 100.0 * area / total if total else 0.0
    report.check(1.0 <= share <= 2.0, f"spare area share {share:.2f}% ({area:.1f} of {total:.1f} um2 of placed "
                 f"standard cells with the spares, without taps, fill and decap, plan 1 to 2%)")


def check_revision_cells(report, options, facts):
    found = {name: cell for name, cell in facts["cells"].items() if fnmatch.fnmatchcase(name, options.revision_cells)}
    kinds = [facts["masters"][master][0] for master, _, _, _ in found.values()]
    high = kinds.count("CORE_TIEHIGH")
    low = kinds.count("CORE_TIELOW")
    loose = [name for name, (_, status, touch, _) in found.items() if status not in FIXED or not touch]
    report.check(high == options.revision_bits and low == options.revision_bits and len(found) == high + low and not loose,
                 f"revision cells {options.revision_cells}: {high} TIEHI and {low} TIELO of {len(found)} "
                 f"(plan {options.revision_bits} each), {len(loose)} not FIXED and dont_touch{some(loose)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["csr_slice", "csr_indexer"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", action="store_true")
    parser.add_argument("--spares", help="spare cell facts written from the database by spare_report.tcl")
    parser.add_argument("--chain-listing", help="the level's scan chain listing")
    parser.add_argument("--used-spares", help="connections table of a metal-only ECO, whose spare_ instances are in use")
    parser.add_argument("--revision-cells", help="glob of the revision cells' names")
    parser.add_argument("--revision-bits", type=int, default=8)
    options = parser.parse_args()
    if options.used_spares and not options.spares:
        parser.error("--used-spares needs --spares")

    report = Report()
    sizes = read_lef_sizes(options.lef)
    design = read_def(options.def_path)
    settings = tcl_settings(options.settings)
    limits = tomllib.load(open(options.limits, "rb"))
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f"check_floorplan: {options.level} die {width:.3f} x {height:.3f} um", flush=True)

    # Check every component has a size and a place
    unknown = [name for name, (master, _) in design["components"].items() if master not in sizes]
    report.check(not unknown, f"every master has a LEF size ({len(unknown)} unknown)")
    unplaced = [name for name, (_, location) in design["components"].items() if location is None]
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")

    macros = {name: (master, location) for name, (master, location) in design["components"].items()
              if master.startswith("fakeram") or master == "csr_slice"}

    # Check the starting utilization
    if options.floorplan_def:
        start = read_def(options.floorplan_def)
        area = sum(sizes[master][0] * sizes[master][1] for master, _ in start["components"].values()
                   if master in sizes)
        start_die = start["die"]
        core = (start_die[2] - start_die[0]) * (start_die[3] - start_die[1])
        utilization = 100.0 * area / core
        target = 100.0 * float(settings.get("core_util", "0"))
        if options.level == "csr_slice":
            report.check(abs(utilization - 63.0) <= 2.0 and abs(target - 63.0) < 0.01,
                         f"starting utilization {utilization:.1f}% (setting {target:.0f}%, plan 63%)")

    # Check the outline
    ratio = width / height
    if options.level == "csr_slice":
        report.check(0.8 <= ratio <= 1.25, f"slice near-square, W:H {ratio:.3f}")
    else:
        report.check(1.05 <= ratio <= 1.15, f"top W:H {ratio:.3f} (plan 1.1:1)")

    # Check macro orientation and keep-outs
    if options.level == "csr_slice":
        banks = sorted(((location[1], location[0], location[2], name)
                        for name, (master, location) in macros.items() if master == "fakeram_256x128"))
        report.check(len(banks) == 8, f"eight value banks ({len(banks)})")
        rows = {}
        for y, x, orient, name in banks:
            rows.setdefault(round(y, 2), []).append((x, orient))
        report.check(len(rows) == 2, f"value banks in two rows ({len(rows)})")
        for y, row in sorted(rows.items()):
            orients = [orient for _, orient in sorted(row)]
            report.check(orients == ["FN", "N", "FN", "N"],
                         f"bank row at y={y}: pairs face shared pin channels ({' '.join(orients)})")
        if len(rows) == 2:
            low, high = sorted(rows)
            bank_height = sizes["fakeram_256x128"][1]
            strip = high - (low + bank_height)
            report.check(strip >= 17.0, f"routing strip between bank rows {strip:.2f} um (plan 17 um)")
            covered = any(b[1] <= low + bank_height + 0.01 and b[3] >= high - 0.01 for b in design["blockages"])
            report.check(covered, "placement keep-out over the routing strip")
        pointers = [name for name, (master, _) in macros.items() if master == "fakeram7_64x28"]
        report.check(len(pointers) == 4, f"four pointer banks ({len(pointers)})")
        bank_east = max((x + sizes["fakeram_256x128"][0] for _, x, _, _ in banks), default=0.0)
        for name in pointers:
            x = macros[name][1][0]
            report.check(x > bank_east, f"pointer bank {name} in the logic half (x {x:.1f} > {bank_east:.1f})")
    else:
        expected = {"u_slice0": "N", "u_slice1": "N", "u_slice2": "FN", "u_slice3": "FN"}
        for name, orient in expected.items():
            found = macros.get(name, (None, (0, 0, "missing")))[1][2]
            report.check(found == orient, f"{name} orientation {found} (plan {orient})")
        slice_size = sizes.get("csr_slice", (0.0, 0.0))
        places = {name: macros[name][1] for name in expected if name in macros}
        if len(places) == 4:
            gap_west = places["u_slice1"][1] - (places["u_slice0"][1] + slice_size[1])
            gap_east = places["u_slice3"][1] - (places["u_slice2"][1] + slice_size[1])
            report.check(0.0 <= gap_west <= 12.0 and 0.0 <= gap_east <= 12.0,
                         f"channels between north and south slices {gap_west:.2f} and {gap_east:.2f} um (at most 12)")
            spine = places["u_slice2"][0] - (places["u_slice0"][0] + slice_size[0])
            report.check(spine > 0.0, f"spine between the slice columns {spine:.2f} um wide")
            centre = (die[0] + die[2]) / 2.0
            offset = abs((places["u_slice0"][0] + slice_size[0] + places["u_slice2"][0]) / 2.0 - centre)
            report.check(offset < 1.0, f"spine centred ({offset:.2f} um off)")

    # Check pin sides and order
    pins = design["pins"]
    if options.level == "csr_slice":
        sides = {side_of(pin, die) for pin in pins.values()}
        report.check(sides == {"east"}, f"slice ports on the spine edge only ({' '.join(sorted(sides))})")
        order = ["in_", "evt_", "cfg_", "clk|rst_n", "scan_|test_mode", "req_", "out_"]
        spans = []
        for group in order:
            ys = [pin[1] for name, pin in pins.items() if re.match(rf"^({group})", name)]
            spans.append((min(ys), max(ys)) if ys else None)
        ordered = all(spans[i] and spans[i + 1] and spans[i][1] < spans[i + 1][0] for i in range(len(spans) - 1))
        report.check(ordered, "slice port groups south to north: " + " ".join(order))
    else:
        rules = [("in_", "south"), ("out_", "north"), ("req_", "north"), ("axi_", "west"),
                 ("clk$", "west"), ("rst_n$", "west"), ("div_phase$", "west"),
                 ("scan_", "south"), ("test_mode$", "south")]
        for prefix, side in rules:
            names = [name for name in pins if re.match(rf"^{prefix}", name)]
            wrong = [name for name in names if side_of(pins[name], die) != side]
            report.check(names and not wrong, f"{prefix.rstrip('$')} ports on the {side} edge ({len(wrong)} of {len(names)} elsewhere)")
        corner = [name for name in pins if re.match(r"^(axi_|clk$|rst_n$|div_phase$)", name)]
        high = max((pins[name][1] for name in corner), default=0.0)
        report.check(high < die[1] + 0.5 * height, f"AXI, clock and reset at the southwest corner (highest {high:.1f} um)")
        ingest_west = min((pins[name][0] for name in pins if name.startswith("in_")), default=0.0)
        test_east = max((pins[name][0] for name in pins if re.match(r"^(scan_|test_mode)", name)), default=0.0)
        report.check(test_east < ingest_west, f"test ports west of the ingest pins ({test_east:.1f} < {ingest_west:.1f})")

    # Check routing layers
    top_layer = limits.get("routing", {}).get("top_layer")
    signal_layers = settings.get("signal_layers", settings.get("routing_layers", ""))
    highest = signal_layers.split("-")[-1] if signal_layers else ""
    report.check(top_layer is not None and highest == top_layer,
                 f"signal layers {signal_layers} end on the limit's top layer {top_layer}")

    # Check scan chains
    if options.chains:
        plan = 8 if options.level == "csr_slice" else 4
        if "scan_chains" in settings:
            chains = int(settings["scan_chains"])
            report.check(chains == plan, f"{chains} scan chains set (plan {plan})")
        flops = [name for name, (master, _) in design["components"].items() if is_flop(master)]
        spare_flops = [name for name in flops if name.startswith("spare_")]
        flops = [name for name in flops if not name.startswith("spare_")]
        plain = [name for name in flops if not design["components"][name][0].startswith("SDF")]
        report.check(not plain, f"every flop is a scan flop ({len(plain)} of {len(flops)} are not)")
        first = 0 if options.level == "csr_slice" else 32
        lengths = []
        for index in range(first, first + plan):
            length, closed = trace_chain(design, f"scan_in[{index}]", f"scan_out[{index}]")
            report.check(closed and length > 0, f"chain {index} runs from scan_in to scan_out ({length} flops)")
            lengths.append(length)
        if options.level == "csr_slice":
            report.check(sum(lengths) == len(flops), f"chains hold every flop ({sum(lengths)} of {len(flops)}, "
                         f"{len(spare_flops)} spare flops left out)")
        else:
            print(f"check_floorplan: {len(spare_flops)} spare flops left out of the chains by name", flush=True)

    # Check the spares and the revision cells in the database's facts
    if options.spares:
        try:
            facts = read_spare_facts(options.spares)
        except (OSError, ValueError) as error:
            facts = None
            report.check(False, f"spare facts read ({error})")
        if facts and options.used_spares:
            try:
                options.used_rows = read_used_spares(options.used_spares)
            except (OSError, ValueError) as error:
                facts = None
                report.check(False, f"used spares read ({error})")
        if facts:
            complete = facts["complete"] and facts["block"] == options.level
            report.check(complete, f"spare facts of {facts['block']} read from {facts['database']} "
                         f"({len(facts['cells'])} cells{'' if facts['complete'] else ', cut short'})")
            if complete:
                check_spares(report, options, settings, facts)
            if complete and options.revision_cells:
                check_revision_cells(report, options, facts)

    print(f"check_floorplan: {report.passes} passed, {report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
