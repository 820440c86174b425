#!/usr/bin/env python3
# SLVT cell share

import argparse
import os
import re
import sys

from cell_count import SPARE, plain

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


# Read every instance's name and master from a DEF or a netlist
def read_masters(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            sys.exit(f"slvt share: no components in {path}")
        return [(match.group(1), match.group(2)) for match in DEF_COMPONENT.finditer(section.group(1))]
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return [(match.group(2), match.group(1)) for match in VERILOG_INSTANCE.finditer(text)
            if match.group(1) not in KEYWORDS]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in each level and in the whole design")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FILE",
                        help="a level and its DEF or netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share, percent")
    options = parser.parse_args()

    # Count each level's own cells and the blocks that it instantiates.
    # Fill, tap and decap cells carry no logic and are left out. Spare cells
    # are placed cells of the RVT flavour and stay in.
    levels = {}
    for entry in options.level:
        name, path = entry.split("=", 1)
        levels[name] = path
    missing = [path for path in levels.values() if not os.path.exists(path)]
    if missing:
        print(f"slvt share: FAIL no file {' '.join(missing)}")
        print("0 passed, 1 failed")
        return 1
    counts = {}
    for name, path in levels.items():
        print(f"slvt share: reading {name} from {path}", flush=True)
        cells = 0
        slvt = 0
        blocks = {}
        physical = 0
        spares = 0
        for instance, master in read_masters(path):
            if master in levels:
                blocks[master] = blocks.get(master, 0) + 1
            elif PHYSICAL.match(master):
                physical += 1
            elif CELL.match(master):
                cells += 1
                slvt += CELL.match(master).group(2) == "SL"
                spares += bool(SPARE.match(plain(instance)))
        counts[name] = (cells, slvt, blocks)
        block_text = ", ".join(f"{count} x {block}" for block, count in blocks.items()) or "no blocks"
        print(f"slvt share: {name} has {cells} cells ({spares} spare), {slvt} SLVT, "
              f"{physical} fill and tap cells left out, {block_text}", flush=True)

    # Add up each level with the blocks inside it
    def totals(name):
        cells, slvt, blocks = counts[name]
        for block, count in blocks.items():
            block_cells, block_slvt = totals(block)
            cells += count * block_cells
            slvt += count * block_slvt
        return cells, slvt

    inside = {block for _, _, blocks in counts.values() for block in blocks}
    roots = [name for name in levels if name not in inside]

    # Judge each level on its own and each design as a whole
    passed = 0
    failed = 0
    rows = [(name, counts[name][0], counts[name][1]) for name in levels]
    rows += [(f"{name} with its blocks", *totals(name)) for name in roots if counts[name][2]]
    for label, cells, slvt in rows:
        if cells == 0:
            failed += 1
            print(f"slvt share: FAIL {label}: no standard cells found")
            continue
        share = 100.0 * slvt / cells
        good = share <= options.limit
        passed += good
        failed += not good
        print(f"slvt share: {'PASS' if good else 'FAIL'} {label}: {slvt} of {cells} cells SLVT, "
              f"{share:.1f}% (at most {options.limit:g}%)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
