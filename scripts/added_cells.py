#!/usr/bin/env python3
# Cells added by the flows

import argparse
import collections
import os
import re
import sys

from cell_count import (DEF_CONNECTION, DEF_SECTION, DEF_STATEMENT, KEYWORDS, REVISION, SPARE, VERILOG_INSTANCE,
                        CountError, count_level, plain, read_def, read_lef, read_netlist)

# Kinds of added cells by the names that the flow steps give them
# Spare cells go first, since each group holds tie cells of its own. Other tie
# cells go by master, since the repair that adds them names each after the pin
# it ties. port_buffer and route_port_buffer are the top's own buffers on
# ports that buffer_ports left bare, and slice_hold_pad the top's delay cells
# at the slices' outputs.
KINDS = [
    ("clock tree", re.compile(r"^(clkbuf_|clock_)")),
    ("hold repair", re.compile(r"^(hold|slice_hold_pad)\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|split|clone|remap)\d+$")),
    ("design repair", re.compile(r"^(load_slew|wire|max_\w*?|fanout)\d+$")),
    ("port buffers", re.compile(r"^(input\d+|output\d+|(route_)?port_buffer\d+)$")),
    ("request pads", re.compile(r"^window_pad\d+$")),
]
TIE = re.compile(r"^TIE(HI|LO)")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICGx")
PHYSICAL = re.compile(r"^(TAPCELL|DECAP|FILLER)")
ORDER = [name for name, _ in KINDS] + ["spare cells", "tie cells", "other"]


# Kind of one cell by master and name
def kind_of(instance, master):
    name = plain(instance)
    if SPARE.match(name):
        return "spare cells"
    if TIE.match(master):
        return "tie cells"
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return "other"


# Name pattern of an unknown cell, digits folded
def name_pattern(instance):
    return re.sub(r"\d+", "N", plain(instance))


# Instance names of a synthesized netlist, standard cells only
def netlist_cells(path, masters, blocks):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    cells = {}
    for match in VERILOG_INSTANCE.finditer(text):
        master, instance = match.group(1), match.group(2)
        if master in KEYWORDS or master in blocks:
            continue
        if masters.get(master, {}).get("class", "").startswith("BLOCK"):
            continue
        cells[instance[1:] if instance.startswith("\\") else instance] = master
    return cells


# Connections of every signal net of a DEF
def read_connections(path, components):
    with open(path) as handle:
        text = handle.read()
    sections = {match.group(1): match for match in DEF_SECTION.finditer(text)}
    if "NETS" not in sections:
        raise CountError(f"{path}: no complete NETS section")
    nets = {}
    for match in DEF_STATEMENT.finditer(sections["NETS"].group(3)):
        head = match.group(2).split("+", 1)[0]
        pins = DEF_CONNECTION.findall(head)
        for instance, _ in pins:
            if instance != "PIN" and instance not in components:
                raise CountError(f"{path}: net {match.group(1)} names {instance}, which is not a component")
        nets[match.group(1)] = pins
    return nets


# Unit of a register or memory: its hierarchy, generate indices folded
def unit_of(instance):
    name = plain(instance)
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) > 1:
        unit = ".".join(parts[:-1])
    else:
        unit = re.sub(r"(\[\d+\])*(\$.*)?$", "", name)
    return re.sub(r"\[\d+\]", "[k]", unit)


def pin_group(pin):
    return re.sub(r"\[\d+\]$", "", plain(pin))


# Endpoints that each net reaches through combinational cells
class Fanout:
    def __init__(self, components, masters, nets, blocks):
        self.components = components
        self.masters = masters
        self.nets = nets
        self.blocks = blocks
        self.output_net = {}
        self.net_of = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                self.net_of[(instance, pin)] = net
                if self.is_output(instance, pin):
                    self.output_net.setdefault(instance, []).append(net)
        self.memo = {}

    def is_output(self, instance, pin):
        master = self.components[instance]
        return pin in self.masters.get(master, {}).get("outputs", ())

    # Where a load pin ends a path, or None to go on through its cell
    def endpoint(self, instance, pin):
        master = self.components[instance]
        if master in self.blocks:
            return (f"{master} pin {pin_group(pin)}", "block pin")
        if self.masters.get(master, {}).get("class", "").startswith("BLOCK"):
            return ("memory " + re.sub(r"\[\d+\]", "[k]", plain(instance)), pin_group(pin))
        if REGISTER.match(master):
            kind = pin if pin in ("D", "SI", "SE") else "other"
            return ("register " + unit_of(instance), kind)
        if CLOCK_GATE.match(master):
            return ("clock gate " + unit_of(instance), pin)
        return None

    # Count the endpoints of a net, walking combinational cells once each
    def reach(self, start):
        stack = [(start, False)]
        active = set()
        while stack:
            net, expanded = stack.pop()
            if net in self.memo:
                continue
            if expanded:
                total = collections.Counter()
                for instance, pin in self.nets.get(net, ()):
                    if instance == "PIN":
                        total[(f"port {pin_group(pin)}", "port")] += 1
                        continue
                    if self.is_output(instance, pin):
                        continue
                    end = self.endpoint(instance, pin)
                    if end is not None:
                        total[end] += 1
                        continue
                    for onward in self.output_net.get(instance, ()):
                        total.update(self.memo.get(onward, ()))
                self.memo[net] = total
                active.discard(net)
                continue
            if net in active:
                continue
            active.add(net)
            stack.append((net, True))
            for instance, pin in self.nets.get(net, ()):
                if instance == "PIN" or self.is_output(instance, pin) or self.endpoint(instance, pin):
                    continue
                for onward in self.output_net.get(instance, ()):
                    if onward not in self.memo and onward not in active:
                        stack.append((onward, False))
        return self.memo[start]

    # Unit and pin kind that most of a cell's endpoints belong to
    def unit_of_cell(self, instance):
        reached = collections.Counter()
        for net in self.output_net.get(instance, ()):
            reached.update(self.reach(net))
        if not reached:
            return ("no load", "-"), 0
        by_unit = collections.Counter()
        for (unit, kind), count in reached.items():
            by_unit[unit] += count
        unit = max(sorted(by_unit), key=lambda name: by_unit[name])
        kinds = collections.Counter({kind: count for (name, kind), count in reached.items() if name == unit})
        kind = max(sorted(kinds), key=lambda name: kinds[name])
        return (unit, kind), len(by_unit)


def level_report(name, def_path, netlist, masters, blocks, top_units):
    print(f"added cells: reading {name} from {def_path}", flush=True)
    rows, _, _ = count_level(def_path, masters, blocks)
    components, _ = read_def(def_path)
    print(f"added cells: reading {name} synthesis from {netlist}", flush=True)
    synthesized = read_netlist(netlist, masters, blocks)["cells"]
    synth_cells = netlist_cells(netlist, masters, blocks)
    if len(synth_cells) != synthesized:
        raise CountError(f"{netlist}: {synthesized} cells counted, {len(synth_cells)} names read")
    placed = rows["placed"]

    standard = {}
    for instance, master in components.items():
        if master in blocks or PHYSICAL.match(master):
            continue
        if masters[master]["class"].startswith("BLOCK") or masters[master]["class"] in ("CORE WELLTAP", "CORE SPACER"):
            continue
        standard[plain(instance)] = (instance, master)
    if len(standard) != placed:
        raise CountError(f"{def_path}: {placed} cells counted, {len(standard)} names read")

    # Spares come from the layout alone, and the revision cells from the RTL alone
    synthesized_spares = [key for key in synth_cells if SPARE.match(key)]
    if synthesized_spares:
        raise CountError(f"{netlist}: {len(synthesized_spares)} synthesized cells are named as spares, "
                         f"first {synthesized_spares[0]}")
    revision = sorted(key for key in standard if REVISION.match(key))
    synthesized_revision = sorted(key for key in synth_cells if REVISION.match(key))
    if revision != synthesized_revision:
        odd = sorted(set(revision) ^ set(synthesized_revision))
        raise CountError(f"{name}: {len(revision)} revision cells placed, {len(synthesized_revision)} synthesized, "
                         f"first differing {odd[0]}")

    added = {key: value for key, value in standard.items() if key not in synth_cells}
    removed = [key for key in synth_cells if key not in standard]
    kinds = collections.Counter()
    unknown = collections.Counter()
    for key, (instance, master) in added.items():
        kind = kind_of(instance, master)
        kinds[kind] += 1
        if kind == "other":
            unknown[name_pattern(instance)] += 1

    # Reconcile with the cell count
    net = sum(kinds.values()) - len(removed)
    if net != placed - synthesized:
        raise CountError(f"{name}: kinds sum to {net}, placed less synthesized is {placed - synthesized}")

    print(f"\n{name}")
    groups = {SPARE.match(key).group(1) for key in added if SPARE.match(key)}
    print(f"  {'standard cells as placed':<44} {placed:>8,}")
    print(f"  {'as placed, spares left out':<44} {placed - kinds['spare cells']:>8,}")
    print(f"  {'standard cells synthesized':<44} {synthesized:>8,}")
    print(f"  {'placed less synthesized':<44} {placed - synthesized:>8,}")
    for kind in ORDER:
        print(f"  {'added: ' + kind:<44} {kinds[kind]:>8,}")
    print(f"  {'synthesized cells removed or rebuilt':<44} {-len(removed):>8,}")
    print(f"  {'setup repair net of removed cells':<44} {kinds['setup repair'] - len(removed):>8,}")
    print(f"  {'sum of the rows':<44} {net:>8,}")
    for pattern, count in unknown.most_common():
        print(f"  {'other: ' + pattern:<44} {count:>8,}")
    print(f"  {'spare groups':<44} {len(groups):>8,}")
    print(f"  {'revision cells, synthesized (not added)':<44} {len(revision):>8,}")

    # Units that the added cells drive
    print(f"added cells: tracing the loads of {name}", flush=True)
    nets = read_connections(def_path, components)
    fanout = Fanout(components, masters, nets, blocks)
    units = collections.defaultdict(collections.Counter)
    pin_kinds = collections.defaultdict(collections.Counter)
    shared = collections.Counter()
    for key, (instance, master) in sorted(added.items()):
        kind = kind_of(instance, master)
        if kind in ("clock tree", "spare cells", "tie cells"):
            continue
        (unit, pin), spread = fanout.unit_of_cell(instance)
        units[kind][unit] += 1
        pin_kinds[kind][pin] += 1
        if spread > 1:
            shared[kind] += 1
    for kind in ORDER:
        if kind not in units:
            continue
        total = sum(units[kind].values())
        print(f"\n{name} {kind} by the unit it drives ({total:,} cells, {shared[kind]:,} of them reach more than one unit)")
        ranked = units[kind].most_common()
        for unit, count in ranked[:top_units]:
            print(f"  {unit:<60} {count:>7,}")
        rest = sum(count for _, count in ranked[top_units:])
        if rest:
            print(f"  {f'{len(ranked) - top_units} more units':<60} {rest:>7,}")
        kinds_line = ", ".join(f"{pin} {count:,}" for pin, count in pin_kinds[kind].most_common())
        print(f"  pin kind: {kinds_line}")
    blocks_placed = collections.Counter(master for master in components.values() if master in blocks)
    return placed, synthesized, kinds, len(removed), blocks_placed


def main():
    parser = argparse.ArgumentParser(description="Cells that the flows add, by kind and by the unit they drive")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF,NETLIST",
                        help="a level, its final DEF and its synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEF files")
    parser.add_argument("--top-units", type=int, default=15, help="units listed for each kind")
    options = parser.parse_args()

    levels = {}
    for entry in options.level:
        name, _, files = entry.partition("=")
        def_path, _, netlist = files.partition(",")
        if not name or not def_path or not netlist:
            print(f"added cells: FAIL --level {entry} is not NAME=DEF,NETLIST")
            return 1
        levels[name] = (def_path, netlist)

    try:
        for path in options.lef:
            if not os.path.exists(path):
                raise CountError(f"no LEF {path}")
        print(f"added cells: reading {len(options.lef)} LEF files", flush=True)
        masters = read_lef(options.lef)
        results = {}
        for name, (def_path, netlist) in levels.items():
            for path in (def_path, netlist):
                if not os.path.exists(path):
                    raise CountError(f"no file {path}")
            results[name] = level_report(name, def_path, netlist, masters, levels, options.top_units)
    except CountError as error:
        print(f"added cells: FAIL {error}")
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"added cells: FAIL {type(error).__name__} {error}")
        return 1

    # Design total, each block counted as often as it is placed
    if len(results) > 1:
        copies = {name: results[name][4] for name in results}
        inside = {block for counts in copies.values() for block in counts}
        for root in (name for name in results if name not in inside):
            factor = collections.Counter({root: 1})
            for block, count in copies[root].items():
                factor[block] += count
            parts = " + ".join(f"{count} x {name}" if count > 1 else name for name, count in factor.items())
            print(f"\ndesign {root} ({parts})")
            placed = sum(results[name][0] * count for name, count in factor.items())
            synthesized = sum(results[name][1] * count for name, count in factor.items())
            spares = sum(results[name][2]["spare cells"] * count for name, count in factor.items())
            print(f"  {'standard cells as placed':<44} {placed:>8,}")
            print(f"  {'as placed, spares left out':<44} {placed - spares:>8,}")
            print(f"  {'standard cells synthesized':<44} {synthesized:>8,}")
            print(f"  {'placed less synthesized':<44} {placed - synthesized:>8,}")
            for kind in ORDER:
                total = sum(results[name][2][kind] * count for name, count in factor.items())
                print(f"  {'added: ' + kind:<44} {total:>8,}")
            removed = sum(results[name][3] * count for name, count in factor.items())
            print(f"  {'synthesized cells removed or rebuilt':<44} {-removed:>8,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
