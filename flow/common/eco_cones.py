# Changed logic cones of a functional ECO

import argparse
import fnmatch
import gzip
import hashlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="netlist of the signed-off layout")
parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--plan", required=True, help="Tcl plan for the layout's ECO step")
parser.add_argument("--report", required=True)
parser.add_argument("--solver", default="z3")
parser.add_argument("--patterns", type=int, default=1024)
parser.add_argument("--no-reuse", action="store_true", help="copy whole cones, reusing no net of the layout")
parser.add_argument("--inserted-port", action="append", default=[], help="output that the layout added, such as a scan out")
arguments = parser.parse_args()

MASK = (1 << arguments.patterns) - 1


def log(text):
    print(f"eco cones: {text}")
    sys.stdout.flush()


# Read cell functions from Liberty
# A cell is combinational when every output pin has a function. Flops, clock
# gates and macros are state points.
class Cell:
    def __init__(self):
        self.inputs = []
        self.outputs = {}
        self.state = False
        self.clock_pins = set()


def groups(text, pattern):
    for match in re.finditer(pattern, text):
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[start:position]


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    found = {}
    for name, body in groups(text, r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{"):
        cell = Cell()
        if re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell|is_macro_cell", body):
            cell.state = True
        for pin, pin_body in groups(body, r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{"):
            direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
            direction = direction.group(1) if direction else "input"
            if re.search(r"\bclock\s*:\s*true", pin_body):
                cell.clock_pins.add(pin)
            function = None
            for match in re.finditer(r"(?<![_\w])function\s*:\s*\"([^\"]*)\"", pin_body):
                function = match.group(1)
            if direction == "output":
                cell.outputs[pin] = function
                if function is None:
                    cell.state = True
            else:
                cell.inputs.append(pin)
        found[name] = cell
    return found


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Read a flat gate-level netlist
# Cells with no Liberty view and no connection (taps, fill, decap) are left out.
class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.inputs = []
        self.outputs = []
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            bits = []
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits.append(name)
            (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.instances = {}
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w$\[\]]+)?\s*\)")
        for master, name, body in instance.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: clean(net) for pin, net in connection.findall(body) if net}
            if master not in cells:
                if pins:
                    sys.exit(f"eco cones: no Liberty cell {master} for {clean(name)}")
                continue
            self.instances[clean(name)] = (master, pins)
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in cells[master].outputs:
                    self.driver[net] = (name, pin)

    # Leaf of a net: an input port, a state point's output, or an undriven net
    def leaf_key(self, net):
        source = self.driver.get(net)
        if source is None:
            return f"port:{net}" if net in self.inputs else "zero"
        if cells[self.instances[source[0]][0]].state:
            return f"state:{source[0]}:{source[1]}"
        return None

    # Walk a net's combinational fan-in and call visit on each net, inputs first
    def walk(self, net, done, visit):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in done:
                continue
            if expanded or self.leaf_key(current) is not None:
                done.add(current)
                visit(current)
                continue
            stack.append((current, True))
            master, pins = self.instances[self.driver[current][0]]
            for input_pin in cells[master].inputs:
                if input_pin in pins and pins[input_pin] not in done:
                    stack.append((pins[input_pin], False))

    # State-point inputs other than clocks, and outputs
    def points(self):
        found = {}
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            if cell.state:
                for pin, net in pins.items():
                    if pin in cell.inputs and pin not in cell.clock_pins:
                        found[(name, pin)] = net
        for port in self.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted_port):
                found[("port", port)] = port
        return found


cells = {}
for path in arguments.lib:
    cells.update(read_liberty(path))
log(f"{len(cells)} library cells read")

start = Netlist(arguments.start)
changed = Netlist(arguments.changed)
log(f"start layout: {len(start.instances)} logic cells; changed synthesis: {len(changed.instances)} cells")


# Random values of every net, the same at equal leaves in both netlists
def random_value(key):
    seed = hashlib.sha256(key.encode()).digest()
    value = 0
    for counter in range((arguments.patterns + 255) // 256):
        value = (value << 256) | int.from_bytes(hashlib.sha256(seed + counter.to_bytes(4, "big")).digest(), "big")
    return value & MASK


compiled = {}


def evaluate(function, operands):
    if function not in compiled:
        expression = function.strip()
        if expression in ("0", "1"):
            compiled[function] = (lambda o: MASK) if expression == "1" else (lambda o: 0)
        else:
            python = re.sub(r"\b([A-Za-z]\w*)\b", r"o['\1']",
                            expression.replace("!", "~").replace("*", "&").replace("+", "|"))
            compiled[function] = eval("lambda o: " + python)
    return compiled[function](operands) & MASK


def simulate(netlist):
    values = {}

    def visit(net):
        key = netlist.leaf_key(net)
        if key is not None:
            values[net] = 0 if key == "zero" else random_value(key)
            return
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        operands = {input_pin: values.get(pins.get(input_pin), 0) for input_pin in cells[master].inputs}
        values[net] = evaluate(cells[master].outputs[pin], operands)

    done = set()
    for net in list(netlist.driver) + netlist.inputs:
        netlist.walk(net, done, visit)
    return values


start_values = simulate(start)
changed_values = simulate(changed)


# SAT queries on pairs of nets, one answer each
def smt_name(prefix, net):
    return "|" + prefix + ":" + net.replace("|", "_") + "|"


def smt_function(function, operands):
    expression = function.strip()
    if expression in ("0", "1"):
        return "false" if expression == "0" else "true"
    tokens = re.findall(r"[A-Za-z]\w*|[()!*+]", expression)
    position = 0

    def parse_or():
        nonlocal position
        terms = [parse_and()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_and():
        nonlocal position
        terms = [parse_not()]
        while position < len(tokens) and tokens[position] == "*":
            position += 1
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_not():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return "(not " + parse_not() + ")"
        if token == "(":
            inner = parse_or()
            position += 1
            return inner
        return operands[token]

    return parse_or()


def smt_cones(netlist, prefix, nets, lines, declared):
    done = set()

    def visit(net):
        key = netlist.leaf_key(net)
        if key is not None:
            if key == "zero":
                lines.append(f"(define-fun {smt_name(prefix, net)} () Bool false)")
                return
            leaf = smt_name("leaf", key)
            if leaf not in declared:
                declared.add(leaf)
                lines.append(f"(declare-const {leaf} Bool)")
            lines.append(f"(define-fun {smt_name(prefix, net)} () Bool {leaf})")
            return
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        operands = {input_pin: smt_name(prefix, pins[input_pin]) if input_pin in pins else "false"
                    for input_pin in cells[master].inputs}
        lines.append(f"(define-fun {smt_name(prefix, net)} () Bool {smt_function(cells[master].outputs[pin], operands)})")

    for net in nets:
        netlist.walk(net, done, visit)


def equal_pairs(pairs, label):
    if not pairs:
        return []
    lines = ["(set-option :produce-models false)"]
    declared = set()
    smt_cones(start, "start", sorted({pair[0] for pair in pairs}), lines, declared)
    smt_cones(changed, "changed", sorted({pair[1] for pair in pairs}), lines, declared)
    for start_net, changed_net in pairs:
        lines.append("(push 1)")
        lines.append(f"(assert (not (= {smt_name('start', start_net)} {smt_name('changed', changed_net)})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    query = f"{arguments.plan}.{label}.smt2"
    with open(query, "w") as text:
        text.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run([arguments.solver, query], capture_output=True, text=True)
    except OSError as error:
        sys.exit(f"eco cones: the SAT solver {arguments.solver} could not run: {error}")
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"eco cones: the solver gave {len(answers)} answers for {len(pairs)} queries: "
                 f"{result.stdout[-300:]} {result.stderr[-300:]}")
    return [answer == "unsat" for answer in answers]


# Points that changed their function
# Points whose random values differ have changed. The others are proved equal
# or shown to differ by the solver.
start_points = start.points()
changed_points = changed.points()
missing = sorted(set(changed_points) - set(start_points))
if missing:
    for point in missing[:20]:
        log(f"no such point in the start layout: {point[0]}/{point[1]}")
    sys.exit("eco cones: the changed synthesis has state points that the layout lacks")

differing = []
suspects = []
for point in sorted(changed_points):
    if start_values[start_points[point]] != changed_values[changed_points[point]]:
        differing.append(point)
    else:
        suspects.append(point)
answers = equal_pairs([(start_points[point], changed_points[point]) for point in suspects], "points")
differing += [point for point, equal in zip(suspects, answers) if not equal]
differing.sort()
log(f"{len(changed_points)} points: {len(differing)} changed, {len(suspects)} went to the solver")
for point in differing:
    if point[0] == "port":
        sys.exit(f"eco cones: output {point[1]} changed, which this ECO does not handle")


# Nets of the layout that a cone can reuse
# A cone net whose random values match a layout net's is proved equal to it by
# the solver, and the cone stops there.
cone = set()
for point in differing:
    changed.walk(changed_points[point], cone, lambda net: None)
reuse = {}
if not arguments.no_reuse:
    by_value = {}
    for net, value in start_values.items():
        if value not in (0, MASK):
            by_value.setdefault(value, net)
    candidates = [(by_value[changed_values[net]], net) for net in sorted(cone)
                  if changed.leaf_key(net) is None and changed_values[net] in by_value]
    answers = equal_pairs(candidates, "reuse")
    reuse = {changed_net: start_net for (start_net, changed_net), equal in zip(candidates, answers) if equal}
    log(f"{len(candidates)} cone nets had a candidate in the layout, {len(reuse)} were proved equal")


# Copy each cone down to the layout's nets
cone_cells = set()
leaves = {}
stack = [changed_points[point] for point in differing]
seen = set()
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    key = changed.leaf_key(net)
    if key is not None:
        if key == "zero":
            sys.exit(f"eco cones: cone net {net} has no driver")
        if key.startswith("port:"):
            leaves[net] = net
        else:
            name, pin = key.split(":", 2)[1:]
            layout_net = start.instances[name][1].get(pin)
            if layout_net is None:
                sys.exit(f"eco cones: {name}/{pin} drives no net in the layout")
            leaves[net] = layout_net
        continue
    if net in reuse and net not in (changed_points[point] for point in differing):
        leaves[net] = reuse[net]
        continue
    name, pin = changed.driver[net]
    cone_cells.add(name)
    master, pins = changed.instances[name]
    for input_pin in cells[master].inputs:
        if input_pin in pins:
            stack.append(pins[input_pin])
log(f"copied: {len(cone_cells)} cells over {len(leaves)} nets of the layout")


# Write the plan
# New cells and nets take an eco_ prefix, so that no name meets the layout's.
def braces(text):
    return "{" + text + "}"


def new_name(name):
    return "eco_" + re.sub(r"[^\w]", "_", name).strip("_")


with open(arguments.plan, "w") as plan:
    plan.write("# Generated by flow/common/eco_cones.py from the layout's netlist and the changed synthesis\n")
    for net, layout_net in sorted(leaves.items()):
        plan.write(f"eco_leaf_net {braces(net)} {braces(layout_net)}\n")
    for name in sorted(cone_cells):
        master, pins = changed.instances[name]
        connections = " ".join(f"{pin} {braces(net)}" for pin, net in sorted(pins.items()))
        plan.write(f"eco_cell {braces(new_name(name))} {master} {braces(connections)}\n")
    for point in differing:
        plan.write(f"eco_point {braces(point[0])} {point[1]} {braces(changed_points[point])}\n")

with open(arguments.report, "w") as report:
    report.write(f"points compared: {len(changed_points)}\n")
    report.write(f"points sent to the solver: {len(suspects)}\n")
    report.write(f"points changed: {len(differing)}\n")
    for point in differing:
        report.write(f"  {point[0]}/{point[1]}\n")
    report.write(f"cone cells in the changed synthesis: {len([net for net in cone if changed.leaf_key(net) is None])}\n")
    report.write(f"cone nets reused from the layout: {len(reuse)}\n")
    report.write(f"cells copied: {len(cone_cells)}\n")
    report.write(f"layout nets that the copy reads: {len(leaves)}\n")
log(f"wrote {arguments.plan} and {arguments.report}")
