#!/usr/bin/env python3
# Revision cell check

import argparse
import os
import re
import sys
from collections import deque

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>\S)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


class ParseError(Exception):
    pass


# Library cells from LEF: class, pin directions and clock pins
def read_lef(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ParseError(f"no LEF {path}")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"class": "", "pins": {}, "clocked": False}
                    cells[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and len(words) > 1:
                    macro["class"] = words[1]
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = "input"
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    macro["pins"][pin] = words[1].lower()
                elif words[0] == "USE" and pin is not None and len(words) > 1 and words[1].startswith("CLOCK"):
                    macro["clocked"] = True
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in cells and cells[words[1]] is macro:
                        macro = None
    return cells


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.items = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment", "attribute"):
                continue
            if kind == "other":
                raise ParseError(f"{self.where(match.start())}: unexpected {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.items.append((kind, value, match.start()))
        self.position = 0

    def where(self, offset):
        return f"{self.path} line {self.text.count(chr(10), 0, offset) + 1}"

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index] if index < len(self.items) else ("end", "", len(self.text))

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind) or token[0] == "end":
            wanted = value or kind or "a token"
            raise ParseError(f"{self.where(token[2])}: expected {wanted}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            depth += (value == opening) - (value == closing)
            if depth == 0:
                return


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def read_range(tokens):
    tokens.take("[")
    high = int(tokens.take(kind="number"))
    tokens.take(":")
    low = int(tokens.take(kind="number"))
    tokens.take("]")
    return high, low


def bits_of(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# A connection: a net, a bit or part of a bus, a constant or a concatenation,
# as a list of bit names with None for constants, highest bit first
def read_expression(tokens, module):
    kind, value, _ = tokens.peek()
    if value == "{":
        tokens.take("{")
        bits = []
        while True:
            bits += read_expression(tokens, module)
            if tokens.peek()[1] == ",":
                tokens.take(",")
                continue
            tokens.take("}")
            return bits
    if kind == "number":
        tokens.take()
        return [None]
    name = tokens.take(kind="name")
    if tokens.peek()[1] == "[":
        tokens.take("[")
        high = int(tokens.take(kind="number"))
        if tokens.peek()[1] == ":":
            tokens.take(":")
            low = int(tokens.take(kind="number"))
            tokens.take("]")
            return bits_of(name, (high, low))
        tokens.take("]")
        return [f"{name}[{high}]"]
    return bits_of(name, module.ranges.get(name))


def read_module(tokens):
    module = Module(tokens.take(kind="name"))
    if tokens.peek()[1] == "#":
        tokens.take("#")
        tokens.skip_group("(", ")")
    if tokens.peek()[1] == "(":
        tokens.skip_group("(", ")")
    tokens.take(";")

    while True:
        kind, word, offset = tokens.peek()
        if word == "endmodule":
            tokens.take()
            return module
        if kind != "name":
            raise ParseError(f"{tokens.where(offset)}: unexpected {word!r}")

        # Declarations
        if word in DIRECTIONS or word in ("wire", "tri", "supply0", "supply1"):
            tokens.take()
            if tokens.peek()[1] in ("wire", "logic", "reg"):
                tokens.take()
            span = read_range(tokens) if tokens.peek()[1] == "[" else None
            while True:
                name = tokens.take(kind="name")
                module.ranges[name] = span
                if word in DIRECTIONS:
                    for bit in bits_of(name, span):
                        module.ports[bit] = word
                if tokens.peek()[1] == ",":
                    tokens.take(",")
                    continue
                tokens.take(";")
                break
            continue

        # Plain wire joins
        if word == "assign":
            tokens.take()
            while True:
                target = read_expression(tokens, module)
                tokens.take("=")
                source = read_expression(tokens, module)
                if len(target) != len(source):
                    raise ParseError(f"{tokens.where(offset)}: assign of {len(source)} bits to {len(target)}")
                module.assigns += [(bit_to, bit_from) for bit_to, bit_from in zip(target, source)]
                if tokens.peek()[1] == ",":
                    tokens.take(",")
                    continue
                tokens.take(";")
                break
            continue

        # Cell instances
        cell = tokens.take(kind="name")
        if tokens.peek()[1] == "#":
            tokens.take("#")
            tokens.skip_group("(", ")")
        name = tokens.take(kind="name")
        if name in module.instances:
            raise ParseError(f"{tokens.where(offset)}: instance {name} appears twice")
        tokens.take("(")
        pins = {}
        while tokens.peek()[1] != ")":
            tokens.take(".")
            pin = tokens.take(kind="name")
            tokens.take("(")
            pins[pin] = [] if tokens.peek()[1] == ")" else read_expression(tokens, module)
            tokens.take(")")
            if tokens.peek()[1] == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        module.instances[name] = (cell, pins)


def read_netlist(path, top):
    if not os.path.isfile(path):
        raise ParseError(f"no netlist {path}")
    with open(path) as handle:
        tokens = Tokens(path, handle.read())
    modules = {}
    while tokens.peek()[0] != "end":
        tokens.take("module")
        module = read_module(tokens)
        modules[module.name] = module
    if top not in modules:
        raise ParseError(f"{path} holds no module {top}")
    return modules[top]


class Graph:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            library = cells.get(cell)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if bit is None:
                        continue
                    direction = self.direction(library, pin, len(bits) - 1 - index if len(bits) > 1 else None)
                    if direction == "output":
                        self.drivers.setdefault(bit, []).append((name, pin))
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        for target, source in module.assigns:
            if source is not None:
                self.loads.setdefault(source, []).append(("assign", target))
            self.drivers.setdefault(target, []).append(("assign", source))
        for bit, direction in module.ports.items():
            if direction == "output":
                self.loads.setdefault(bit, []).append(("port", bit))
            else:
                self.drivers.setdefault(bit, []).append(("port", bit))

    @staticmethod
    def direction(library, pin, index):
        if library is None:
            return "unknown"
        if index is not None and f"{pin}[{index}]" in library["pins"]:
            return library["pins"][f"{pin}[{index}]"]
        return library["pins"].get(pin, "unknown")

    def outputs(self, name):
        cell, pins = self.module.instances[name]
        library = self.cells[cell]
        return [bit for pin, bits in pins.items() if library["pins"].get(pin) == "output" for bit in bits if bit]

    # Follow a net forward through combinational cells to registers, macros and ports
    def trace(self, start):
        depth = {start: 0}
        queue = deque([start])
        ends = []
        while queue:
            net = queue.popleft()
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    ends.append(("port", pin, "", depth[net]))
                    continue
                following = []
                if name == "assign":
                    following = [pin]
                else:
                    cell = self.module.instances[name][0]
                    library = self.cells.get(cell)
                    if library is None:
                        ends.append(("unknown cell", name, pin, depth[net]))
                        continue
                    if library["clocked"]:
                        ends.append(("register", name, pin, depth[net]))
                        continue
                    if library["class"] != "CORE":
                        ends.append(("macro", name, pin, depth[net]))
                        continue
                    following = self.outputs(name)
                for bit in following:
                    if bit not in depth:
                        depth[bit] = depth[net] + (name != "assign")
                        queue.append(bit)
        return ends


def output_net(graph, name, pin):
    bits = graph.module.instances[name][1].get(pin, [])
    return bits[0] if bits else None


# One bit: both ties present, one of them read by the register bit, the other open
def check_bit(graph, bit, expected, options):
    owner = options.cells.format(bit=bit)
    high = f"{owner}.{options.high}"
    low = f"{owner}.{options.low}"
    missing = [name for name in (high, low) if name not in graph.module.instances]
    if missing:
        return False, f"{', '.join(missing)} missing"
    wrong = [f"{name} is {graph.module.instances[name][0]}" for name, prefix in ((high, "TIEHI"), (low, "TIELO"))
             if not graph.module.instances[name][0].startswith(prefix)]
    if wrong:
        return False, ", ".join(wrong)

    nets = {high: output_net(graph, high, "H"), low: output_net(graph, low, "L")}
    used = [name for name, net in nets.items() if net and graph.loads.get(net)]
    if len(used) != 1:
        return False, f"{'both ties are' if used else 'neither tie is'} read"
    chosen = used[0]
    other = low if chosen == high else high
    value = int(chosen == high)
    if expected is not None and value != expected:
        return False, f"reads {value} from {chosen}, {expected} expected"
    net = nets[chosen]
    drivers = graph.drivers.get(net, [])
    if drivers != [(chosen, "H" if chosen == high else "L")]:
        return False, f"net {net} has drivers {', '.join(f'{name}/{pin}' for name, pin in drivers)}"

    register = re.compile(re.escape(options.register) + r"\[(\d+)\]")
    ends = graph.trace(net)
    reached = [end for end in ends if end[0] == "register" and register.match(end[1])]
    target = [end for end in reached if register.match(end[1]).group(1) == str(bit) and end[2] == options.data_pin]
    stray = [end for end in ends if end not in target]
    if not target:
        found = ", ".join(f"{end[1]}/{end[2]}" for end in ends) or "nothing"
        return False, f"{chosen} drives {net}, which reaches {found}, not {options.register}[{bit}] at {options.data_pin}"
    if stray:
        return False, f"{chosen} drives {net}, which also reaches " + ", ".join(f"{end[0]} {end[1]}/{end[2]}" for end in stray)
    kind, name, pin, depth = target[0]
    return True, (f"{value} from {chosen}, net {net} reaches {name}/{pin} through {depth} cells, "
                  f"{other.rsplit('.', 1)[-1]} output unused")


def read_expected(path, bits):
    if path is None:
        return None
    with open(path) as handle:
        found = re.search(r"\bparameter\s+logic\s*\[31:0\]\s*ID\s*=\s*32'h([0-9a-fA-F_]+)", handle.read())
    if not found:
        raise ParseError(f"no ID parameter in {path}")
    return int(found.group(1).replace("_", ""), 16) & ((1 << bits) - 1)


def main():
    parser = argparse.ArgumentParser(description="Check the revision cells of the ID register in a netlist")
    parser.add_argument("--netlist", action="append", required=True, help="flat netlist; may be given again")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--top", default="csr_indexer")
    parser.add_argument("--bits", type=int, default=8)
    parser.add_argument("--rtl", help="RTL file whose ID parameter gives the expected revision")
    parser.add_argument("--cells", default="u_axi_regs.g_revision[{bit}].u_revision")
    parser.add_argument("--high", default="u_high")
    parser.add_argument("--low", default="u_low")
    parser.add_argument("--register", default="u_axi_regs.rdata_q")
    parser.add_argument("--data-pin", default="D")
    options = parser.parse_args()

    failed = 0
    try:
        cells = read_lef(options.lef)
        expected = read_expected(options.rtl, options.bits)
    except (OSError, ParseError) as error:
        print(f"revision: FAIL {error}")
        return 1
    if expected is not None:
        print(f"revision: expecting 0x{expected:02x} in {options.bits} bits")

    for path in options.netlist:
        print(f"revision: reading {path}", flush=True)
        try:
            module = read_netlist(path, options.top)
        except (OSError, ParseError) as error:
            print(f"revision: FAIL {error}")
            failed += 1
            continue
        graph = Graph(module, cells)
        print(f"revision: {len(module.instances)} instances in {module.name}")
        for bit in range(options.bits):
            passed, detail = check_bit(graph, bit, None if expected is None else (expected >> bit) & 1, options)
            print(f"revision: {'PASS' if passed else 'FAIL'} bit {bit}: {detail}")
            failed += not passed

    print(f"revision: {'PASS' if failed == 0 else f'FAIL ({failed} failed)'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
