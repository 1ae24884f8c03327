#!/usr/bin/env python3
"""Edits that make the routed base compute the synthesis of the patched RTL at the register inputs that differ.

usage: logic_difference.py [--prefix NAME] NEW_SYNTH BASE_NETLIST CHANGED.txt OUT.tcl OUT.txt LIBERTY..

CHANGED.txt lists the differing register inputs, one "INSTANCE PIN" a line, as the equivalence checker found
them. Both netlists are cut at the outputs of sequential cells and macros, which keep their names, and at the
ports, and their gates are simulated on the same random values of those cuts. The patch copies the new
synthesis's cone of each changed input down to nets whose simulated value a net of the base already has, and
reuses those. The simulation only finds the nets to reuse; the equivalence checks of the release prove the result.
"""
import gzip
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

arguments = sys.argv[1:]
PREFIX = "eco_fill"
if arguments[:1] == ["--prefix"]:
    PREFIX = arguments[1]
    arguments = arguments[2:]
new_path, base_path, changed_path, tcl_path, report_path = arguments[:5]
liberty_paths = arguments[5:]
WIDTH = 4096
MASK = (1 << WIDTH) - 1
HELD_INPUTS = {"scan_en": 0}

# Cell functions from Liberty: a cell is combinational when each output has a function of its inputs alone
functions = {}
pins_of = {}
for path in liberty_paths:
    text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
    for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        cell = cell_match.group(1)
        end = text.find("\n  cell (", cell_match.end())
        body = text[cell_match.end():end if end > 0 else len(text)]
        directions = {}
        outputs = {}
        for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin = pin_match.group(1)
            rest = body[pin_match.end():]
            next_pin = re.search(r"\n\s*pin\s*\(", rest)
            pin_body = rest[:next_pin.start()] if next_pin else rest
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            directions[pin] = direction.group(1) if direction else "input"
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
            if directions[pin] == "output":
                outputs[pin] = function.group(1) if function else None
        for bus_match in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus_match.end():])
            directions[bus_match.group(1)] = direction.group(1) if direction else "input"
            outputs = None if direction and direction.group(1) == "output" else outputs
        pins_of[cell] = directions
        if not outputs:
            functions[cell] = None
            continue
        inputs = {pin for pin, direction in directions.items() if direction == "input"}
        compiled = {}
        for pin, function in outputs.items():
            names = set(re.findall(r"[A-Za-z_]\w*", function or ""))
            if function is None or not names <= inputs:
                compiled = None
                break
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"([A-Za-z_]\w*)", r"v['\1']", expression)
            compiled[pin] = compile(f"({expression}) & MASK", cell, "eval")
        functions[cell] = compiled


def pin_direction(cell, pin):
    directions = pins_of[cell]
    return directions.get(pin) or directions.get(pin.split("[")[0])


def is_combinational(cell):
    return functions.get(cell) is not None


# Flat gate-level Verilog
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
BUS = re.compile(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def constant(net):
    match = re.fullmatch(r"\d*'[bh]([01])", net)
    return None if match is None else (MASK if match.group(1) == "1" else 0)


def cut_value(key):
    return random.Random(key).getrandbits(WIDTH)


class Netlist:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        body = text[text.index(";") + 1:]
        if re.search(r"^\s*assign\b", body, re.M):
            raise SystemExit(f"{path}: assign statements are not read")
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            direction, bus, high, low, names = match.groups()
            for name in names.split(","):
                name = clean(name)
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if bus else [name]
                for bit in bits:
                    self.ports[bit] = direction
        self.instances = {}
        for match in INSTANCE.finditer(body):
            cell, name, pins = match.groups()
            if cell in KEYWORDS:
                continue
            if cell not in pins_of:
                if CONNECTION.search(pins) is None:
                    continue
                raise SystemExit(f"{path}: cell {cell} of {name} is in no Liberty file")
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net:
                    connections[pin] = clean(net)
            for pin, nets in BUS.findall(pins):
                bits = [clean(net) for net in nets.split(",")]
                for bit, net in enumerate(reversed(bits)):
                    connections[f"{pin}[{bit}]"] = net
            self.instances[clean(name)] = (cell, connections)
        self.driver = {}
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if pin_direction(cell, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has several drivers")
                    self.driver[net] = (name, pin)
        self.values = {}
        self.simulate()

    def simulate(self):
        """Values of every net, gates in topological order from the cuts."""
        values = self.values
        for port, direction in self.ports.items():
            if direction == "input":
                values[port] = MASK * HELD_INPUTS[port] if port in HELD_INPUTS else cut_value("port " + port)
        fanout = defaultdict(list)
        gates = []
        for name, (cell, connections) in self.instances.items():
            if not is_combinational(cell):
                for pin, net in connections.items():
                    if pin_direction(cell, pin) == "output":
                        values[net] = cut_value(f"cell {name}/{pin}")
                continue
            gates.append(name)
            for pin, net in connections.items():
                if pin_direction(cell, pin) == "input":
                    fanout[net].append(name)
        pending = {name: sum(1 for pin, net in self.instances[name][1].items()
                             if pins_of[self.instances[name][0]].get(pin) == "input"
                             and net not in values and constant(net) is None)
                   for name in gates}
        ready = [name for name, count in pending.items() if count == 0]
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            cell, connections = self.instances[name]
            v = {pin: (constant(net) if constant(net) is not None else values[net])
                 for pin, net in connections.items() if pin_direction(cell, pin) == "input"}
            for pin, code in functions[cell].items():
                net = connections.get(pin)
                if net is None:
                    continue
                values[net] = eval(code, {"MASK": MASK}, {"v": v})
                for load in fanout[net]:
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        if done != len(pending):
            stuck = [name for name, count in pending.items() if count][:5]
            raise SystemExit(f"gates left unsimulated (a loop or an undriven input): {stuck}")

    def value(self, net):
        value = constant(net)
        return value if value is not None else self.values.get(net)


random.seed(1)
new = Netlist(new_path)
base = Netlist(base_path)

# The change may add no flip-flop and no port
new_cuts = {name for name, (cell, _) in new.instances.items() if not is_combinational(cell)}
base_cuts = {name for name, (cell, _) in base.instances.items() if not is_combinational(cell)}
if not new_cuts <= base_cuts:
    raise SystemExit(f"sequential cells of the new synthesis missing in the base: {sorted(new_cuts - base_cuts)[:10]}")
if set(new.ports) != set(base.ports):
    raise SystemExit("the patched RTL changes the ports")

# The differing register inputs, which must exist in both netlists
changed = [tuple(line.split()) for line in open(changed_path) if line.strip()]
for name, pin in changed:
    for netlist in (new, base):
        if name not in netlist.instances or pin not in netlist.instances[name][1]:
            raise SystemExit(f"{name}/{pin} is not connected in {netlist.path}")

# Base nets by value; constant values are never reused from simulation, since a rare signal can look constant
by_value = {}
for net, value in base.values.items():
    if value not in (0, MASK):
        by_value.setdefault(value, net)

new_cells = {}
new_nets = {}
connections = []
copied = {}
ties = {}


def tie(value):
    key = "hi" if value else "lo"
    if key not in ties:
        cell_name = f"{PREFIX}_tie{key}"
        new_cells[cell_name] = "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R"
        ties[key] = f"{cell_name}_net"
        new_nets[ties[key]] = (cell_name, "H" if value else "L")
    return ("net", ties[key])


def cone(netlist, net, gates):
    """Gates of a netlist's cone behind a net, down to the cuts."""
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or constant(net) is not None or net not in netlist.driver:
            continue
        seen.add(net)
        name, pin = netlist.driver[net]
        cell, pins = netlist.instances[name]
        if is_combinational(cell) and name not in gates:
            gates[name] = (cell, pins)
            stack.extend(input_net for input_pin, input_net in pins.items()
                         if pin_direction(cell, input_pin) == "input")


def proved_equal(new_net, base_net):
    """Proves by SAT that a net of the new synthesis equals a net of the base over every value of the cuts."""
    variables = {}
    clauses = []

    def variable(netlist, net):
        value = constant(net)
        if value is not None:
            key = ("constant", value)
        elif net in netlist.driver and not is_combinational(netlist.instances[netlist.driver[net][0]][0]):
            key = ("cut",) + netlist.driver[net]
        elif net in netlist.ports:
            key = ("port", net)
        else:
            key = (id(netlist), net)
        if key not in variables:
            variables[key] = len(variables) + 1
            if key[0] == "constant":
                clauses.append([variables[key] if value else -variables[key]])
            if key[0] == "port" and net in HELD_INPUTS:
                clauses.append([variables[key] if HELD_INPUTS[net] else -variables[key]])
        return variables[key]

    for netlist, net in ((new, new_net), (base, base_net)):
        gates = {}
        cone(netlist, net, gates)
        for name, (cell, pins) in gates.items():
            inputs = sorted(pin for pin in pins if pin_direction(cell, pin) == "input")
            input_variables = [variable(netlist, pins[pin]) for pin in inputs]
            for pin, code in functions[cell].items():
                if pin not in pins:
                    continue
                output = variable(netlist, pins[pin])
                for row in range(1 << len(inputs)):
                    values = {input_pin: (row >> bit) & 1 for bit, input_pin in enumerate(inputs)}
                    result = eval(code, {"MASK": 1}, {"v": values})
                    clause = [-v if (row >> bit) & 1 else v for bit, v in enumerate(input_variables)]
                    clause.append(output if result else -output)
                    clauses.append(clause)
    a = variable(new, new_net)
    b = variable(base, base_net)
    difference = len(variables) + 1
    clauses += [[-difference, a, b], [-difference, -a, -b], [difference]]
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as file:
        file.write(f"p cnf {difference} {len(clauses)}\n")
        file.writelines(" ".join(map(str, clause)) + " 0\n" for clause in clauses)
    result = subprocess.run(["z3", "-dimacs", file.name], capture_output=True, text=True)
    verdict = result.stdout.split("\n")[0].strip()
    if verdict == "s UNSATISFIABLE":
        return True
    if verdict == "s SATISFIABLE":
        return False
    raise SystemExit(f"the SAT solver gave no verdict on {new_net} against {base_net}: {result.stdout[:200]}")


proofs = {"equal": 0, "different": 0}


def source(net):
    """Where a net of the new synthesis comes from in the ECO'd base."""
    value = constant(net)
    if value is not None:
        return tie(value)
    if net in new.ports:
        return ("port", net)
    if net not in new.driver:
        raise SystemExit(f"net {net} of the new synthesis has no driver")
    name, pin = new.driver[net]
    cell, pins = new.instances[name]
    if not is_combinational(cell):
        return ("pin", name, pin)
    if cell.startswith("TIE"):
        return tie(pin == "H")
    value = new.values[net]
    if value in by_value:
        if proved_equal(net, by_value[value]):
            proofs["equal"] += 1
            return ("base", by_value[value])
        proofs["different"] += 1
    if name not in copied:
        cell_name = f"{PREFIX}_{len(copied)}"
        copied[name] = (cell_name, {})
        new_cells[cell_name] = cell
        for output in sorted(p for p in pins if pin_direction(cell, p) == "output"):
            net_name = f"{cell_name}_{output.lower()}"
            copied[name][1][output] = net_name
            new_nets[net_name] = (cell_name, output)
        for input_pin, input_net in sorted(pins.items()):
            if pin_direction(cell, input_pin) == "input":
                connections.append((cell_name, input_pin, source(input_net)))
    return ("net", copied[name][1][pin])


rewired = []
for name, pin in changed:
    if not name:
        raise SystemExit(f"output port {pin} changes; the ECO rewires register and macro inputs only")
    rewired.append((name, pin, source(new.instances[name][1][pin])))

# A name that the base already has would join the new logic to a base cell or net
base_nets = set(base.driver) | {net for _, pins in base.instances.values() for net in pins.values()}
clashes = sorted((set(new_cells) & set(base.instances)) | (set(new_nets) & base_nets))
if clashes:
    raise SystemExit(f"names of the new logic that the base already has: {clashes[:10]}")

# Edits for the layout stage, as Tcl lists
def braced(items):
    return "{" + " ".join("{" + " ".join("{" + str(item) + "}" for item in entry) + "}" for entry in items) + "}"


with open(tcl_path, "w") as out:
    out.write("# Written by eco/logic_difference.py from the routed base and the synthesis of the patched RTL\n")
    out.write(f"set eco_cells {braced(sorted(new_cells.items()))}\n")
    out.write(f"set eco_nets {braced(sorted((n, c, p) for n, (c, p) in new_nets.items()))}\n")
    out.write(f"set eco_inputs {braced((c, p, ' '.join(w)) for c, p, w in connections)}\n")
    out.write(f"set eco_rewired {braced((c, p, ' '.join(w)) for c, p, w in rewired)}\n")

counts = defaultdict(int)
for cell in new_cells.values():
    counts[cell] += 1
with open(report_path, "w") as out:
    out.write(f"simulated values per net: {WIDTH}\n")
    out.write(f"register inputs changed: {len(changed)}\n")
    for name, pin in changed:
        out.write(f"  {name}/{pin}\n")
    out.write(f"nets reused, proved equal: {proofs['equal']}\n")
    out.write(f"nets alike in simulation and proved different: {proofs['different']}\n")
    out.write(f"cells added: {len(new_cells)}\n")
    for cell, count in sorted(counts.items()):
        out.write(f"  {cell} {count}\n")
    out.write(f"cell inputs connected: {len(connections)}\n")
    out.write(f"register inputs rewired: {len(rewired)}\n")
print(open(report_path).read(), end="")
