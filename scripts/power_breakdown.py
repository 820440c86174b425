#!/usr/bin/env python3
# Power by group and flavour

import argparse
import collections
import csv
import json
import os
import re
import sys

from added_cells import KINDS, PHYSICAL, REGISTER, TIE, plain
from cell_count import CLOCK_GATE, CLOCK_NAME, SPARE, CountError, read_def, read_lef

COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
LOGIC_KINDS = {
    "hold repair": "hold buffers",
    "setup repair": "setup repair cells",
    "design repair": "design repair buffers",
    "port buffers": "port buffers",
    "request pads": "request pads",
}
GROUPS = ["clock network", "registers", "synthesized logic", "hold buffers", "setup repair cells",
          "design repair buffers", "port buffers", "request pads", "spare cells", "tie cells", "fill, taps, decap"]
TOLERANCE_MW = 0.01
# The power table gives a net's switching power to the cell that drives it.
SPARE_NOTE = ["Spare cells: their own internal and leakage power, the spare flops' clock pins included, is in 'spare cells'.",
              "The switching power of the clock leaves into the spare flops' clock pins is in 'clock network'."]


# Per-instance power of a sign-off run
def read_instances(path):
    if not os.path.exists(path):
        raise CountError(f"no power table {path}")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise CountError(f"{path}: empty")
        for column in ("instance", "cell") + COLUMNS:
            if column not in header:
                raise CountError(f"{path}: no column {column}")
        index = {column: header.index(column) for column in ("instance", "cell") + COLUMNS}
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise CountError(f"{path} line {number}: {len(row)} fields, {len(header)} expected")
            try:
                values = [float(row[index[column]]) * 1e3 for column in COLUMNS]
            except ValueError:
                raise CountError(f"{path} line {number}: not a number in {row}")
            rows[plain(row[index["instance"]])] = (row[index["cell"]], values)
    if not rows:
        raise CountError(f"{path}: no instances")
    return rows


def read_figures(path):
    if not os.path.exists(path):
        raise CountError(f"no report {path}")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise CountError(f"{path}: no figure {name}")
    return figures


# Group of one instance
def group_of(instance, master, clock_cells, masters, blocks):
    if master in blocks:
        return "block " + master
    if masters[master]["class"].startswith("BLOCK"):
        return "memories"
    if PHYSICAL.match(master) or masters[master]["class"] in ("CORE WELLTAP", "CORE SPACER"):
        return "fill, taps, decap"
    if SPARE.match(instance):
        return "spare cells"
    if instance in clock_cells or CLOCK_NAME.match(instance) or CLOCK_GATE.match(master):
        return "clock network"
    if REGISTER.match(master):
        return "registers"
    if TIE.match(master):
        return "tie cells"
    for kind, pattern in KINDS:
        if kind in LOGIC_KINDS and pattern.match(instance):
            return LOGIC_KINDS[kind]
    return "synthesized logic"


def add(total, values):
    for position, value in enumerate(values):
        total[position] += value


def level_breakdown(name, folder, def_path, masters, blocks):
    print(f"power breakdown: reading {name} from {folder} and {def_path}", flush=True)
    figures = read_figures(os.path.join(folder, "report.json"))
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    components, clock_pins = read_def(def_path)
    placed = {plain(instance): master for instance, master in components.items()}

    # Match the power table to the layout
    for instance, (master, _) in rows.items():
        if instance not in placed:
            raise CountError(f"{name}: {instance} of the power table is not in {def_path}")
        if placed[instance] != master:
            raise CountError(f"{name}: {instance} is {master} in the power table, {placed[instance]} in {def_path}")
    absent = [instance for instance in placed if instance not in rows]
    if absent:
        raise CountError(f"{name}: {len(absent)} instances of {def_path} have no power, first {absent[0]}")

    clock_cells = set()
    for instance, pin in clock_pins:
        master = components.get(instance)
        if master is not None and pin in masters.get(master, {}).get("outputs", ()):
            clock_cells.add(plain(instance))

    groups = collections.defaultdict(lambda: [0.0] * 4)
    counts = collections.Counter()
    flavours = collections.defaultdict(lambda: [0.0] * 4)
    flavour_counts = collections.Counter()
    for instance, (master, values) in rows.items():
        if master not in masters and master not in blocks:
            raise CountError(f"{name}: master {master} of {instance} is not in the LEF files")
        group = group_of(instance, master, clock_cells, masters, blocks)
        add(groups[group], values)
        counts[group] += 1
        match = FLAVOUR.search(master)
        if group not in ("memories", "fill, taps, decap") and not group.startswith("block "):
            if not match:
                raise CountError(f"{name}: no flavour in master {master} of {instance}")
            add(flavours[match.group(1)], values)
            flavour_counts[match.group(1)] += 1

    # Hold the table to the sign-off's own totals
    summed = [sum(values[position] for values in groups.values()) for position in range(3)]
    for position, figure in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(summed[position] - figures[figure]) > TOLERANCE_MW:
            raise CountError(f"{name}: power table sums to {summed[position]:.3f} mW {figure}, "
                             f"the report gives {figures[figure]:.3f}")
    macro_table = groups.get("memories", [0.0] * 4)[3] + sum(values[3] for group, values in groups.items() if group.startswith("block "))
    standard = figures["power_mw"] - figures["macro_power_mw"]
    cells = sum(values[3] for group, values in groups.items() if group in GROUPS)
    if abs(cells - standard) > TOLERANCE_MW:
        raise CountError(f"{name}: standard cells sum to {cells:.3f} mW, the report's total less macros is {standard:.3f}")
    return {"figures": figures, "groups": groups, "counts": counts, "flavours": flavours,
            "flavour_counts": flavour_counts, "macro_table": macro_table, "standard": standard}


def print_level(name, result, blocks):
    figures = result["figures"]
    groups = result["groups"]
    standard = result["standard"]
    print(f"\n{name}, sign-off power at TT on the workload (mW)")
    print(f"  {'group':<28} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    for group in GROUPS:
        if group not in groups:
            continue
        internal, switching, leakage, total = groups[group]
        print(f"  {group:<28} {result['counts'][group]:>8,} {internal:>9.3f} {switching:>9.3f} {leakage:>9.4f} "
              f"{total:>9.3f} {100 * total / standard:>6.1f}%")
    internal, switching, leakage, total = [sum(groups[group][position] for group in GROUPS if group in groups)
                                           for position in range(4)]
    print(f"  {'standard cells':<28} {sum(result['counts'][group] for group in GROUPS):>8,} {internal:>9.3f} "
          f"{switching:>9.3f} {leakage:>9.4f} {total:>9.3f} {100.0:>6.1f}%")
    macros = figures["macro_power_mw"]
    if "memories" in groups:
        internal, switching, leakage, total = groups["memories"]
        print(f"  {'memories, Liberty part':<28} {result['counts']['memories']:>8,} {internal:>9.3f} "
              f"{switching:>9.3f} {leakage:>9.4f} {total:>9.3f}")
        print(f"  {'memories, beyond Liberty':<28} {'':>8} {'':>9} {'':>9} {'':>9} {macros - total:>9.3f}")
    for group in sorted(group for group in groups if group.startswith("block ")):
        print(f"  {group[6:] + ' blocks':<28} {result['counts'][group]:>8,} {'':>9} {'':>9} {'':>9} {macros:>9.3f}")
    print(f"  {'level total':<28} {'':>8} {'':>9} {'':>9} {'':>9} {figures['power_mw']:>9.3f}")
    print(f"  The memory and block rows are the sign-off's macro figure ({macros:.3f} mW), not this table's sum.")
    print(f"  Sign-off groups: clock {figures.get('clock_power_mw', float('nan')):.3f}, "
          f"sequential {figures.get('sequential_power_mw', float('nan')):.3f}, "
          f"combinational {figures.get('combinational_power_mw', float('nan')):.3f} mW")
    for line in SPARE_NOTE:
        print(f"  {line}")

    print(f"\n{name} standard cells by flavour (mW)")
    print(f"  {'flavour':<28} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    for flavour in ("R", "L", "SL"):
        internal, switching, leakage, total = result["flavours"].get(flavour, [0.0] * 4)
        print(f"  {flavour:<28} {result['flavour_counts'][flavour]:>8,} {internal:>9.3f} {switching:>9.3f} "
              f"{leakage:>9.4f} {total:>9.3f} {100 * total / standard:>6.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group, split and threshold flavour")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=SIGNOFF_DIR,DEF",
                        help="a level, the folder of its sign-off run and its final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEF files")
    options = parser.parse_args()

    levels = {}
    for entry in options.level:
        name, _, files = entry.partition("=")
        folder, _, def_path = files.partition(",")
        if not name or not folder or not def_path:
            print(f"power breakdown: FAIL --level {entry} is not NAME=SIGNOFF_DIR,DEF")
            return 1
        levels[name] = (folder, def_path)

    try:
        for path in options.lef:
            if not os.path.exists(path):
                raise CountError(f"no LEF {path}")
        masters = read_lef(options.lef)
        results = {name: level_breakdown(name, folder, def_path, masters, levels)
                   for name, (folder, def_path) in levels.items()}
    except CountError as error:
        print(f"power breakdown: FAIL {error}")
        return 1
    except (OSError, ValueError) as error:
        print(f"power breakdown: FAIL {type(error).__name__} {error}")
        return 1

    for name, result in results.items():
        print_level(name, result, levels)

    # Design total, each block counted as often as it is placed
    inside = {group[6:] for result in results.values() for group in result["groups"] if group.startswith("block ")}
    for root in (name for name in results if name not in inside):
        factor = collections.Counter({root: 1})
        for group, count in results[root]["counts"].items():
            if group.startswith("block "):
                if group[6:] not in results:
                    print(f"power breakdown: FAIL {root} holds {count} x {group[6:]}, which has no --level")
                    return 1
                factor[group[6:]] += count
        parts = " + ".join(f"{count} x {name}" if count > 1 else name for name, count in factor.items())
        print(f"\ndesign {root} ({parts}), mW")
        print(f"  {'group':<28} " + " ".join(f"{name if count == 1 else f'{count} x {name}':>16}"
                                             for name, count in factor.items()) + f" {'design':>10}")
        for group in GROUPS + ["standard cells"]:
            shares = []
            for name, count in factor.items():
                if group == "standard cells":
                    shares.append(count * results[name]["standard"])
                else:
                    shares.append(count * results[name]["groups"].get(group, [0.0] * 4)[3])
            print(f"  {group:<28} " + " ".join(f"{value:>16.3f}" for value in shares) + f" {sum(shares):>10.3f}")
        memories = sum(count * results[name]["figures"]["macro_power_mw"] for name, count in factor.items()
                       if not any(group.startswith("block ") for group in results[name]["groups"]))
        print(f"  {'memories (macro figure)':<28} {memories:>{17 * len(factor) + 10}.3f}")
        print(f"  {'design total':<28} {results[root]['figures']['power_mw']:>{17 * len(factor) + 10}.3f}")
        for position, part in enumerate(("internal", "switching", "leakage")):
            value = sum(count * sum(results[name]["groups"][group][position] for group in GROUPS
                                    if group in results[name]["groups"]) for name, count in factor.items())
            print(f"  {'standard cells ' + part:<28} {value:>{17 * len(factor) + 10}.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
