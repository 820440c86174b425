#!/usr/bin/env python3
# Wrap flag patch nets, found by simulation

import argparse
import gzip
import random
import re
from collections import defaultdict

SAMPLES = 4096
MASK = (1 << SAMPLES) - 1
# Counters with their step widths, in the order of the count page
COUNTERS = [(slice_index, kind, step)
            for slice_index in range(4)
            for kind, step in (("nonzero", 6), ("ingest_stall", 1), ("bank_stall", 3), ("output_stall", 1))]
REGISTER = re.compile(r"\$_\w+$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def progress(message):
    print(f"eco netlist: {message}", flush=True)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Liberty functions, as Python expressions on sample vectors
def liberty_expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return re.sub(r"\b1\b", "MASK", text)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
                    continue
                if re.match(r"\s*bus\s*\(", line):
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    direction = match.group(1)
                    if direction == "input":
                        cell["inputs"].append(pin)
                    else:
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin is not None and direction == "output":
                    cell["outputs"][pin] = match.group(1)
    for cell in cells.values():
        for pin, function in cell["outputs"].items():
            if function and not re.search(r"\bI\w+", function):
                cell["outputs"][pin] = compile(liberty_expression(function), pin, "eval")
            else:
                cell["outputs"][pin] = None
    return cells


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.driver = {}
        with open(path) as handle:
            text = handle.read()
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS or master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            name = plain(name)
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net.strip():
                    pins[pin] = plain(net)
            self.instances[name] = (master, pins)
            outputs = cells[master]["outputs"]
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)

    def pin_net(self, instance, pin):
        return self.instances[instance][1][pin]

    def is_register(self, instance):
        return self.instances[instance][0].startswith(("SDF", "DFF"))


class Simulator:
    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.sources = sources
        self.values = {}

    def state(self, instance):
        return self.free(instance)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.free(("port", current))
                stack.pop()
                continue
            instance, pin = driver
            master, pins = self.netlist.instances[instance]
            cell = self.netlist.cells.get(master)
            function = cell["outputs"].get(pin) if cell else None
            if function is None:
                if master.startswith(("SDF", "DFF")) and pin == "QN":
                    self.values[current] = ~self.state(instance) & MASK
                else:
                    self.values[current] = self.free((instance, pin))
                stack.pop()
                continue
            missing = [pins[name] for name in cell["inputs"] if name in pins and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[pins[name]] if name in pins else 0 for name in cell["inputs"]}
            self.values[current] = eval(function, {"MASK": MASK}, {"v": inputs}) & MASK
            stack.pop()
        return self.values[net]

    def free(self, key):
        if key not in self.sources:
            self.sources[key] = random.getrandbits(SAMPLES)
        return self.sources[key]


# Sample vectors from per-sample integers
def vectors(values, width):
    bits = [0] * width
    for sample, value in enumerate(values):
        for bit in range(width):
            if value >> bit & 1:
                bits[bit] |= 1 << sample
    return bits


def counter_name(slice_index, kind):
    return f"u_axi_regs.g_slice[{slice_index}].u_{kind}"


def step_registers(slice_index, kind, width):
    if kind == "nonzero":
        return [f"u_axi_regs.nonzero_q[{slice_index}][{bit}]" for bit in range(width)]
    if kind == "bank_stall":
        return [f"u_axi_regs.bank_stall_q[{slice_index}][{bit}]" for bit in range(width)]
    return [f"u_axi_regs.{kind}_q[{slice_index}]"]


def register_index(netlist):
    return {REGISTER.sub("", name): name for name in netlist.instances if netlist.is_register(name)}


# Biased states, so that carries, wraps and near misses are all frequent
def biased_counts(rng):
    counts = []
    for _ in range(SAMPLES):
        choice = rng.random()
        low = 0xFF if choice < 0.4 else 0xC0 | rng.getrandbits(6) if choice < 0.7 else rng.getrandbits(8)
        choice = rng.random()
        if choice < 0.2:
            high = rng.getrandbits(24)
        elif choice < 0.7:
            high = 0xFFFFFF
            if rng.random() < 0.5:
                high ^= 1 << rng.randrange(24)
        else:
            high = 0x7FFFFF | rng.getrandbits(1) << 23
        counts.append(high << 8 | low)
    return counts


def reference_functions(counts, steps, control):
    functions = defaultdict(list)
    for sample, (count, step) in enumerate(zip(counts, steps)):
        enable, keep = control["enable"][sample], control["keep"][sample]
        high = count >> 8
        carry = ((count & 0xFF) + step) >> 8
        carry_7 = ((count & 0x7F) + step) >> 7
        increment_31 = ((high + 1) >> 23) & 1
        bit_31 = count >> 31
        next_31 = increment_31 if carry else bit_31
        all_ones = int((count >> 8) & 0x7FFFFF == 0x7FFFFF)
        select = (1 - keep) | (enable & carry)
        functions["bit 31"].append(bit_31)
        functions["bit 7"].append(count >> 7 & 1)
        functions["carry into bit 7"].append(carry_7)
        functions["low byte carry"].append(carry)
        functions["bits 30 to 8 all set"].append(all_ones)
        functions["bit 31 of the incremented upper part"].append(increment_31)
        functions["high_next[23]"].append(next_31)
        functions["carry into bit 31"].append(carry & all_ones)
        functions["wrap"].append(bit_31 & (1 - next_31))
        functions["select (not R, or enable and low carry)"].append(select)
        functions["D of bit 31"].append(keep & (increment_31 if enable & carry else bit_31))
    return {name: vectors(values, 1)[0] for name, values in functions.items()}


def cone_nets(netlist, net, depth):
    found = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in found:
                continue
            found.add(current)
            driver = netlist.driver.get(current)
            if driver is None or netlist.is_register(driver[0]):
                continue
            master, pins = netlist.instances[driver[0]]
            following.extend(net for pin, net in pins.items() if pin != driver[1])
        frontier = following
    return found


def match(simulator, nets, functions):
    matches = []
    for net in sorted(nets):
        value = simulator.value(net)
        for name, target in functions.items():
            if value == target:
                matches.append((name, net, "true"))
            elif value == ~target & MASK:
                matches.append((name, net, "inverted"))
    return matches


def write_report(path, sections):
    with open(path, "w") as handle:
        handle.write("# Nets of the wrap flag patch in the start netlist, identified by simulation\n")
        handle.write("# Written by scripts/eco_netlist.py. Each net equals its function (or its\n")
        handle.write(f"# complement) on all {SAMPLES} biased random register states.\n")
        handle.write("unit\tfunction\tpolarity\tnet\tdriver\n")
        for unit, rows in sections:
            for function, polarity, net, driver in rows:
                handle.write(f"{unit}\t{function}\t{polarity}\t{net}\t{driver}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--seed", type=int, default=16)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    random.seed(arguments.seed)
    progress(f"reading {len(arguments.lib)} libraries")
    cells = read_liberty(arguments.lib)
    progress(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, cells)
    registers = register_index(netlist)
    progress(f"{len(netlist.instances)} cells, {len(registers)} registers")

    # Control registers and the read address
    sources = {}
    control = {name: [rng.getrandbits(1) for _ in range(SAMPLES)] for name in ("enable", "clear", "reset", "axi_high")}
    control["keep"] = [reset & (1 - clear) for reset, clear in zip(control["reset"], control["clear"])]
    words = []
    for _ in range(SAMPLES):
        choice = rng.random()
        words.append(3 if choice < 0.3 else 0x40 | rng.getrandbits(4) if choice < 0.7 else rng.getrandbits(10))
    for register, name in (("u_axi_regs.count_enable_q", "enable"), ("u_axi_regs.clear_pulse_q", "clear"),
                           ("u_reset_pipeline.spine_q", "reset"), ("u_clock_divider.state_copy_q", "axi_high")):
        sources[registers[register]] = vectors(control[name], 1)[0]
    for bit, vector in enumerate(vectors(words, 10)):
        sources[registers[f"u_axi_regs.ar_word_q[{bit}]"]] = vector
    held = [rng.getrandbits(1) for _ in range(SAMPLES)]
    sources[registers["u_axi_regs.core_read_q[2]"]] = vectors(held, 1)[0]

    # Counter states, half of them next to a wrap
    counts = {}
    references = {}
    for slice_index, kind, step_width in COUNTERS:
        name = counter_name(slice_index, kind)
        counts[name] = biased_counts(rng)
        steps = [rng.getrandbits(step_width) for _ in range(SAMPLES)]
        for bit, vector in enumerate(vectors(counts[name], 32)):
            sources[registers[f"{name}.count_q[{bit}]"]] = vector
        for register, vector in zip(step_registers(slice_index, kind, step_width), vectors(steps, step_width)):
            sources[registers[register]] = vector
        references[name] = reference_functions(counts[name], steps, control)
    simulator = Simulator(netlist, sources)

    def driver(net):
        found = netlist.driver.get(net)
        return f"{found[0]}/{found[1]} {netlist.instances[found[0]][0]}" if found else "port"

    sections = []
    missing = []

    # Counter nets around bit 31
    for slice_index, kind, step_width in COUNTERS:
        name = counter_name(slice_index, kind)
        flop = registers[f"{name}.count_q[31]"]
        nets = cone_nets(netlist, netlist.pin_net(flop, "D"), arguments.depth)
        nets |= cone_nets(netlist, netlist.pin_net(flop, "QN"), 1)
        for bit in (7, 8):
            nets |= cone_nets(netlist, netlist.pin_net(registers[f"{name}.count_q[{bit}]"], "D"), arguments.depth)
        found = match(simulator, nets, references[name])
        rows = [(function, polarity, net, driver(net)) for function, net, polarity in found]
        sections.append((name, rows))
        absent = [function for function in references[name] if function not in {row[0] for row in rows}]
        missing.extend((name, function) for function in absent)
        progress(f"{name}: {len(nets)} nets, {len(rows)} matches, none for: {', '.join(absent)}")
        if netlist.pin_net(flop, "D") not in {row[2] for row in rows if row[0] == "D of bit 31"}:
            raise SystemExit(f"eco netlist: the D pin of {flop} does not follow the counter's model")

    # Flag gate terms and the core read path
    keep = control["keep"]
    enable = control["enable"]
    status = [int(word == 3) for word in words]
    page = [int(word >> 4 == 4) for word in words]
    read_bit = []
    for sample, word in enumerate(words):
        value = 0
        if not status[sample] and page[sample]:
            slice_index, kind = word >> 2 & 3, COUNTERS[word & 3][1]
            value = counts[counter_name(slice_index, kind)][sample] >> 2 & 1
        read_bit.append(value)
    functions = {
        "R (rst_n and no clear)": keep,
        "count enable": enable,
        "R and count enable": [a & b for a, b in zip(keep, enable)],
        "R and no count enable": [a & (1 - b) for a, b in zip(keep, enable)],
        "STATUS decode": status,
        "count page decode": page,
        "core_read[2]": read_bit,
        "D of core_read_q[2] (axi_high ? core_read[2] : held)": [
            bit if high else old for bit, high, old in zip(read_bit, control["axi_high"], held)],
    }
    functions = {name: vectors(values, 1)[0] for name, values in functions.items()}
    nets = set()
    for register in ("u_axi_regs.g_slice[0].u_nonzero.count_q[31]", "u_axi_regs.g_slice[0].u_ingest_stall.count_q[31]"):
        nets |= cone_nets(netlist, netlist.pin_net(registers[register], "D"), 6)
    for bit in range(4):
        nets |= cone_nets(netlist, netlist.pin_net(registers[f"u_axi_regs.core_read_q[{bit}]"], "D"), arguments.depth)
    nets |= cone_nets(netlist, netlist.pin_net(registers["u_axi_regs.count_enable_q"], "QN"), 1)
    found = match(simulator, nets, functions)
    rows = [(function, polarity, net, driver(net)) for function, net, polarity in found]
    sections.append(("control", rows))
    absent = [function for function in functions if function not in {row[0] for row in rows}]
    missing.extend(("control", function) for function in absent)
    progress(f"control and read path: {len(nets)} nets, {len(rows)} matches, none for: {', '.join(absent)}")
    if netlist.pin_net(registers["u_axi_regs.core_read_q[2]"], "D") not in {row[2] for row in rows}:
        raise SystemExit("eco netlist: core_read_q[2] does not load through an enable on axi_high")

    # Functions that no net carries
    sections.append(("absent", [(f"{unit}: {function}", "-", "-", "-") for unit, function in missing]))
    write_report(arguments.report, sections)
    progress(f"wrote {arguments.report}")


if __name__ == "__main__":
    main()
