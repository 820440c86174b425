#!/usr/bin/env python3
# Scan shift simulation

import argparse
import math
import os
import re
import shlex
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_\w+$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return {bit for port in direction for bit in self.bits(port)}


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def constant(self, token):
        width, value = token.split("'")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
        digits = value[1:].replace("_", "")
        width = int(width) if width else 32
        if re.search(r"[xXzZ]", digits):
            return ["const_x"] * width
        number = int(digits, base)
        return [f"const_{(number >> i) & 1}" for i in range(width - 1, -1, -1)]

    # Read a connection as bit names, most significant first
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return self.constant(self.take())
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take()
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def declaration(self, module, direction):
        span = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.name()
            if span:
                module.ranges[name] = span
            if direction is not None:
                direction.add(name)
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.name())
            self.skip_statement()
            while True:
                token = self.name()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    direction = {"input": module.inputs, "output": module.outputs}.get(token)
                    self.declaration(module, direction)
                elif token == "assign":
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    module.assigns += list(zip(left, right))
                else:
                    self.instance(module, token)
            found[module.name] = module
        return found


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {name: self.index(module) for name, module in modules.items()}

    # Map each net to what drives it onto a chain
    def index(self, module):
        drivers = {}
        for cell, name, pins in module.instances:
            flop = SCAN_FLOP.match(cell)
            if flop and name.startswith("spare_"):
                continue
            if flop and pins.get("QN") and pins.get("SI"):
                drivers[pins["QN"][0]] = ("flop", name, pins["SI"][0], flop.group(1))
            elif BUFFER.match(cell) and pins.get("Y") and pins.get("A"):
                drivers[pins["Y"][0]] = ("buffer", name, pins["A"][0], False)
            elif INVERTER.match(cell) and pins.get("Y") and pins.get("A"):
                drivers[pins["Y"][0]] = ("buffer", name, pins["A"][0], True)
            elif cell in self.modules:
                inner = self.modules[cell]
                for pin, nets in pins.items():
                    if pin in inner.outputs:
                        for port_bit, net in zip(inner.bits(pin), nets):
                            drivers[net] = ("block", name, (cell, port_bit, pins), None)
        for left, right in module.assigns:
            drivers[left] = ("buffer", "assign", right, False)
        return drivers

    # Walk back from an output bit to the input port that feeds it.
    # Returns the input bit or None, the clock edges of the flops passed from
    # input to output, the inversion and a note on where the walk stopped.
    def trace(self, module_name, net):
        module = self.modules[module_name]
        inputs = module.port_bits(module.inputs)
        drivers = self.drivers[module_name]
        edges = []
        inverting = False
        seen = set()
        while True:
            if net in inputs:
                return net, edges[::-1], inverting, ""
            if net in seen:
                return None, edges[::-1], inverting, f"loop at net {net}"
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return None, edges[::-1], inverting, f"net {net} has no scan flop, buffer or port behind it"
            kind, name, source, detail = driver
            if kind == "flop":
                edges.append(detail)
                inverting = not inverting
                net = source
            elif kind == "buffer":
                inverting ^= detail
                net = source
            else:
                cell, port_bit, pins = source
                inner_input, inner_edges, inner_inverting, note = self.trace(cell, port_bit)
                edges += inner_edges[::-1]
                inverting ^= inner_inverting
                if inner_input is None:
                    return None, edges[::-1], inverting, f"inside {name}: {note}"
                inner = self.modules[cell]
                for pin, nets in pins.items():
                    if inner_input in inner.bits(pin):
                        net = nets[inner.bits(pin).index(inner_input)]


# Count the cycles from driving a bit at scan_in to sampling it at scan_out.
# Times are in periods after a rising edge. The testbench drives a quarter
# period after it and samples a quarter period after the falling edge.
def latency(edges):
    time = 0.25
    for edge in edges:
        time = math.floor(time) + 1 if edge == "H" else math.floor(time - 0.5) + 1.5
    return math.ceil(time - 0.75)


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--top", required=True, help="level under test")
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the level and of its blocks")
    parser.add_argument("--ports", required=True, help="scan ports to check, as FIRST:LAST")
    parser.add_argument("--simulator", required=True, help="simulator command, without sources")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("sources", nargs="+", help="models and testbench")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    # Read the netlists
    modules = {}
    for path in options.netlist:
        print(f"scan shift: reading {path}", flush=True)
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    if options.top not in modules:
        sys.exit(f"scan shift: no module {options.top} in the netlists")
    top = modules[options.top]
    flops = [name for cell, name, _ in top.instances if SCAN_FLOP.match(cell)]
    spares = [name for name in flops if name.startswith("spare_")]
    print(f"scan shift: {options.top} holds {len(flops) - len(spares)} scan flops of its own "
          f"and {len(spares)} spare flops, which are in no chain", flush=True)

    # Trace each chain back from its scan output
    tracer = Tracer(modules)
    first, last = (int(value) for value in options.ports.split(":"))
    plusargs = []
    structure = {}
    for port in range(first, last + 1):
        source, edges, inverting, note = tracer.trace(options.top, f"scan_out[{port}]")
        cycles = latency(edges)
        plusargs += [f"+length{port}={cycles}", f"+inverting{port}={int(inverting)}"]
        closed = source == f"scan_in[{port}]"
        structure[port] = closed
        where = f"from {source}" if source else f"broken, {note}"
        print(f"scan shift: scan_out[{port}] traced {where}, {len(edges)} flops, "
              f"{'inverting' if inverting else 'not inverting'}", flush=True)

    # Shift the patterns
    command = shlex.split(options.simulator) + options.netlist + options.sources + plusargs
    with open(os.path.join(options.work, "command.txt"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    print(f"scan shift: simulating {len(structure)} chains", flush=True)
    shifted = {}
    with open(os.path.join(options.work, "simulation.log"), "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            match = re.match(r"^scan: (PASS|FAIL) scan_out\[(\d+)\]", line)
            if match:
                shifted[int(match.group(2))] = match.group(1) == "PASS"
            if line.startswith("scan:") or "error" in line.lower():
                print(line.rstrip(), flush=True)
        status = process.wait()
    print(f"scan shift: simulator exit {status}, log in {os.path.join(options.work, 'simulation.log')}", flush=True)

    # Count each chain
    passed = 0
    failed = 0
    for port, closed in structure.items():
        if closed and shifted.get(port, False):
            passed += 1
        else:
            failed += 1
            reasons = []
            if not closed:
                reasons.append("does not run from its own scan_in")
            if port not in shifted:
                reasons.append("no simulation result")
            elif not shifted[port]:
                reasons.append("pattern lost in simulation")
            print(f"scan shift: FAIL scan_out[{port}]: {', '.join(reasons)}", flush=True)
    if status != 0 and failed == 0:
        failed += 1
        print("scan shift: FAIL the simulator ended with an error", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
