#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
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
    script = f"source {{{path}}}\nforeach name [lsort [info vars]] {{ if {{![array exists $name]}} {{ puts \"$name\\t[set $name]\" }} }}\n"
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["csr_slice", "csr_indexer"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", action="store_true")
    options = parser.parse_args()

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
        plain = [name for name in flops if not design["components"][name][0].startswith("SDF")]
        report.check(not plain, f"every flop is a scan flop ({len(plain)} of {len(flops)} are not)")
        first = 0 if options.level == "csr_slice" else 32
        lengths = []
        for index in range(first, first + plan):
            length, closed = trace_chain(design, f"scan_in[{index}]", f"scan_out[{index}]")
            report.check(closed and length > 0, f"chain {index} runs from scan_in to scan_out ({length} flops)")
            lengths.append(length)
        if options.level == "csr_slice":
            report.check(sum(lengths) == len(flops), f"chains hold every flop ({sum(lengths)} of {len(flops)})")

    print(f"check_floorplan: {report.passes} passed, {report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
