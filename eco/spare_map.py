#!/usr/bin/env python3
"""Maps a logic difference onto free spare cells of the base and assigns each gate to a spare instance.

usage: spare_map.py [--max-distance UM] EDITS.tcl BASE.def OUT.tcl REPORT.txt LIBERTY..

EDITS.tcl comes from eco/logic_difference.py. Every copied cell is rewritten from its Liberty function as
inverters, NAND2, NOR2, AOI22, OAI22 and AO22, the types of the spare groups, with constants folded and inverter
pairs removed. Each gate then goes to the nearest free spare of its type to the gate's drivers and loads; a
spare is free while every input is on its group's tie net and its output is open. A gate with no free spare of
its type within the distance stops the script.
"""
import gzip
import math
import re
import sys
from collections import defaultdict

arguments = sys.argv[1:]
max_distance = 60.0
if arguments[:1] == ["--max-distance"]:
    max_distance = float(arguments[1])
    arguments = arguments[2:]
edits_path, def_path, tcl_path, report_path = arguments[:4]
liberty_paths = arguments[4:]

# Spare types and pins, as eco/settings.tcl seeds them
SPARE_TYPES = {
    "INV": ("INVx1_ASAP7_75t_R", ["A"]),
    "BUF": ("BUFx2_ASAP7_75t_R", ["A"]),
    "NAND2": ("NAND2x1_ASAP7_75t_R", ["A", "B"]),
    "NOR2": ("NOR2x1_ASAP7_75t_R", ["A", "B"]),
    "AOI22": ("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    "OAI22": ("OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    "AO22": ("AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
}
TYPE_OF_MASTER = {master: kind for kind, (master, _) in SPARE_TYPES.items()}


# Edits of the logic difference
def tcl_list(text):
    """Parses a Tcl list of braced words, nested."""
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            items.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[index:end])
            index = end
    return items


edits = {}
for line in open(edits_path):
    match = re.match(r"set (\w+) (.*)$", line.strip())
    if match:
        edits[match.group(1)] = [[word for word in tcl_list(entry)] for entry in tcl_list(match.group(2)[1:-1])]
for key in ("eco_cells", "eco_nets", "eco_inputs", "eco_rewired"):
    if key not in edits:
        sys.exit(f"{edits_path}: no {key}")

# Cell functions from Liberty
functions = {}
for path in liberty_paths:
    text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
    for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        end = text.find("\n  cell (", cell_match.end())
        body = text[cell_match.end():end if end > 0 else len(text)]
        outputs = {}
        for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            rest = body[pin_match.end():]
            next_pin = re.search(r"\n\s*pin\s*\(", rest)
            pin_body = rest[:next_pin.start()] if next_pin else rest
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if direction and direction.group(1) == "output" and function:
                outputs[pin_match.group(1)] = function.group(1)
        functions.setdefault(cell_match.group(1), outputs)


def parse(text):
    """A Liberty function as a tree: ('var', name), ('const', bit), ('not', x), ('and'|'or'|'xor', [x..])."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [xor_term()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def xor_term():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def product():
        factors = [factor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                sys.exit(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            sys.exit(f"cannot read function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        sys.exit(f"cannot read function {text}")
    return tree


# Spare gates by structural hashing; a signal is ('base', net), ('const', bit) or ('gate', number)
gates = []
gate_index = {}


def gate(kind, inputs):
    key = (kind, tuple(inputs))
    if key not in gate_index:
        gate_index[key] = len(gates)
        gates.append(key)
    return ("gate", gate_index[key])


def invert(signal):
    if signal[0] == "const":
        return ("const", 1 - signal[1])
    if signal[0] == "gate" and gates[signal[1]][0] == "INV":
        return gates[signal[1]][1][0]
    return gate("INV", [signal])


def simplify(node, env):
    """The function over signals, constants folded and every AND and OR of two operands."""
    kind = node[0]
    if kind == "var":
        signal = env[node[1]]
        return ("const", signal[1]) if signal[0] == "const" else ("signal", signal)
    if kind == "const":
        return node
    if kind == "not":
        inner = simplify(node[1], env)
        if inner[0] == "const":
            return ("const", 1 - inner[1])
        return inner[1] if inner[0] == "not" else ("not", inner)
    if kind == "xor":
        first, *rest = node[1]
        second = rest[0] if len(rest) == 1 else ("xor", rest)
        return simplify(("or", [("and", [first, ("not", second)]), ("and", [("not", first), second])]), env)
    dominant = 0 if kind == "and" else 1
    children = []
    for child in node[1]:
        child = simplify(child, env)
        if child == ("const", dominant):
            return child
        if child[0] != "const" and child not in children:
            children.append(child)
    if not children:
        return ("const", 1 - dominant)
    while len(children) > 2:
        children = [children[0] if len(children) == 3 else (kind, children[:len(children) // 2]),
                    (kind, children[1:]) if len(children) == 3 else (kind, children[len(children) // 2:])]
    return children[0] if len(children) == 1 else (kind, children)


def operands(node, kind):
    """The two inputs of one side of a complex gate: a two-term product or sum, or one signal twice."""
    if node[0] == kind:
        return node[1]
    return [node, node]


def options(node, inverted):
    """Ways to build a node from spare gates, each a function that builds it."""
    kind = node[0]
    if kind == "signal":
        return [lambda: invert(node[1]) if inverted else node[1]]
    if kind == "const":
        return [lambda: ("const", node[1] ^ inverted)]
    if kind == "not":
        return [lambda: build(node[1], not inverted)]
    first, second = node[1]
    two = "NAND2" if kind == "and" else "NOR2"
    other = "or" if kind == "and" else "and"
    found = [
        lambda: (lambda result: result if inverted else invert(result))(gate(two, [build(first), build(second)])),
        lambda: (lambda result: invert(result) if inverted else result)(
            gate("NOR2" if kind == "and" else "NAND2", [build(first, True), build(second, True)])),
    ]
    if kind == "or":
        found.append(lambda: gate("AOI22" if inverted else "AO22",
                                  [build(term) for side in (first, second) for term in operands(side, other)]))
    else:
        found.append(lambda: (lambda result: result if inverted else invert(result))(
            gate("OAI22", [build(term) for side in (first, second) for term in operands(side, other)])))
    return found


def build(node, inverted=False):
    """The cheapest of a node's ways, in new gates, with the trials taken back."""
    best = None
    for way in options(node, inverted):
        mark = len(gates)
        way()
        cost = len(gates) - mark
        for key in gates[mark:]:
            del gate_index[key]
        del gates[mark:]
        if best is None or cost < best[0]:
            best = (cost, way)
    return best[1]()


def realize(node, env):
    tree = simplify(node, env)
    return ("const", tree[1]) if tree[0] == "const" else build(tree)


# Base layout: cell places, net pins and spare groups
components = {}
net_pins = {}
pin_net = {}
port_net = {}
section = None
statement = []
for line in open(def_path):
    if line.startswith(("COMPONENTS ", "NETS ", "PINS ")):
        section = line.split()[0]
        continue
    if line.startswith("END "):
        section = None
        continue
    if section is None:
        continue
    statement.append(line.strip())
    if not line.rstrip().endswith(";"):
        continue
    # the DEF escapes brackets and dollars, the database's names don't
    text = " ".join(statement).replace("\\", "")
    statement = []
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    elif section == "NETS":
        name = text.split()[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", text.partition("+")[0])
        net_pins[name] = pins
        for instance, pin in pins:
            if instance == "PIN":
                port_net[pin] = name
            else:
                pin_net[(instance, pin)] = name
    elif section == "PINS":
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        if match:
            port_net[match.group(1)] = match.group(2)
if not components or not net_pins:
    sys.exit(f"no components or nets read from {def_path}")

free = defaultdict(list)
for name, (master, x, y) in components.items():
    match = re.fullmatch(r"(spare_\d+)_\d+", name)
    if not match or master not in TYPE_OF_MASTER:
        continue
    kind = TYPE_OF_MASTER[master]
    tie = f"{match.group(1)}_tie"
    inputs = SPARE_TYPES[kind][1]
    if all(pin_net.get((name, pin)) == tie for pin in inputs) and (name, "Y") not in pin_net:
        free[kind].append(name)

# New cells rewritten as spare gates
signal_of_net = {}
for name, cell, pin in edits["eco_nets"]:
    signal_of_net[name] = None


def base_signal(where):
    kind, name, *pin = where.split()
    if kind == "base":
        return ("base", name)
    if kind == "pin":
        if (name, pin[0]) not in pin_net:
            sys.exit(f"{name}/{pin[0]} is on no net of the base")
        return ("base", pin_net[(name, pin[0])])
    if kind == "port":
        return ("base", port_net[name])
    if kind == "net":
        return ("new", name)
    sys.exit(f"unknown source {where}")


cell_of = {name: cell for name, cell in edits["eco_cells"]}
inputs_of = defaultdict(dict)
for cell, pin, where in edits["eco_inputs"]:
    inputs_of[cell][pin] = base_signal(where)
output_of_net = {name: (cell, pin) for name, cell, pin in edits["eco_nets"]}
for name, cell in cell_of.items():
    if cell.startswith("TIE"):
        continue
    if cell not in functions or not functions[cell]:
        sys.exit(f"cell {cell} of {name} has no function in Liberty")


def resolve(signal, stack=()):
    if signal[0] != "new":
        return signal
    net = signal[1]
    if signal_of_net.get(net) is not None:
        return signal_of_net[net]
    cell_name, pin = output_of_net[net]
    cell = cell_of[cell_name]
    if cell.startswith("TIE"):
        result = ("const", 1 if cell.startswith("TIEHI") else 0)
    else:
        if cell_name in stack:
            sys.exit(f"loop through {cell_name}")
        env = {input_pin: resolve(source, stack + (cell_name,)) for input_pin, source in inputs_of[cell_name].items()}
        result = realize(parse(functions[cell][pin]), env)
    signal_of_net[net] = result
    return result


targets = []
for cell, pin, where in edits["eco_rewired"]:
    signal = resolve(base_signal(where))
    if signal[0] == "const":
        sys.exit(f"{cell}/{pin} would be driven by a constant, which needs a tie cell")
    targets.append((cell, pin, signal))

# Gates that reach a register input, and their loads
used = set()
stack = [signal for _, _, signal in targets]
while stack:
    signal = stack.pop()
    if signal[0] == "gate" and signal[1] not in used:
        used.add(signal[1])
        stack.extend(gates[signal[1]][1])
for kind, inputs in (gates[index] for index in used):
    if any(signal[0] == "const" for signal in inputs):
        sys.exit("a spare gate input is left constant after folding")
loads = defaultdict(list)
for index in used:
    for signal in gates[index][1]:
        loads[signal].append(("gate", index))
for cell, pin, signal in targets:
    loads[signal].append(("pin", cell))


# Where each gate would sit: the mean of its base drivers, register loads and other gates, relaxed
base_drivers = {}
for net, pins in net_pins.items():
    for instance, pin in pins:
        if instance == "PIN":
            continue
        master = components.get(instance, ("",))[0]
        if pin in ("Y", "QN", "Q", "CON", "SN", "H", "L") or master.startswith("fakeram") and pin.startswith("rd_out"):
            base_drivers[net] = components[instance][1:]
            break
place = {index: None for index in used}
for sweep in range(50):
    for index in sorted(used):
        points = []
        for signal in gates[index][1]:
            if signal[0] == "base":
                if signal[1] in base_drivers:
                    points.append(base_drivers[signal[1]])
            elif place.get(signal[1]):
                points.append(place[signal[1]])
        for load in loads[("gate", index)]:
            if load[0] == "pin":
                points.append(components[load[1]][1:])
            elif place.get(load[1]):
                points.append(place[load[1]])
        if points:
            place[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
if any(point is None for point in place.values()):
    sys.exit("a gate has no placed neighbour")

# Nearest free spare of each gate's type, loads first
assigned = {}
order = sorted(used, key=lambda index: -index)
for index in order:
    kind = gates[index][0]
    x, y = place[index]
    candidates = [(math.hypot(components[name][1] - x, components[name][2] - y), name) for name in free[kind]]
    if not candidates:
        sys.exit(f"no free {kind} spare is left")
    distance, name = min(candidates)
    if distance > max_distance:
        sys.exit(f"no free {kind} spare within {max_distance} um of ({x:.1f}, {y:.1f}); the nearest, {name}, "
                 f"is {distance:.1f} um away")
    free[kind].remove(name)
    assigned[index] = (name, distance)
    place[index] = components[name][1:]


# Connections for the layout stage
def net_name(signal):
    if signal[0] == "base":
        return signal[1]
    return f"{assigned[signal[1]][0]}_y"


prefix = re.sub(r"_\d+$", "", edits["eco_cells"][0][0]) if edits["eco_cells"] else "eco"
connections = []
new_nets = []
for index in sorted(used):
    kind, inputs = gates[index]
    name = assigned[index][0]
    pins = SPARE_TYPES[kind][1]
    if kind in ("INV", "BUF", "NAND2", "NOR2"):
        wired = inputs if len(inputs) == len(pins) else [inputs[0]] * len(pins)
    else:
        wired = inputs
    for pin, signal in zip(pins, wired):
        connections.append((name, pin, net_name(signal)))
    new_nets.append((f"{prefix}_{name}_y", name, "Y"))
renamed = {f"{assigned[index][0]}_y": f"{prefix}_{assigned[index][0]}_y" for index in used}
connections = [(cell, pin, renamed.get(net, net)) for cell, pin, net in connections]
rewired = [(cell, pin, renamed.get(net_name(signal), net_name(signal))) for cell, pin, signal in targets]
clashes = [name for name, _, _ in new_nets if name in net_pins]
if clashes:
    sys.exit(f"net names that the base already has: {clashes}")


def braced(items):
    return "{" + " ".join("{" + " ".join("{" + str(item) + "}" for item in entry) + "}" for entry in items) + "}"


with open(tcl_path, "w") as out:
    out.write("# Written by eco/spare_map.py from the logic difference and the base's spare cells\n")
    out.write(f"set spare_nets {braced(new_nets)}\n")
    out.write(f"set spare_connections {braced(connections)}\n")
    out.write(f"set spare_rewired {braced(rewired)}\n")

counts = defaultdict(int)
for index in used:
    counts[gates[index][0]] += 1
with open(report_path, "w") as out:
    out.write(f"cells of the logic difference: {len(cell_of)}\n")
    out.write(f"spare gates used: {len(used)}, farthest {max(d for _, d in assigned.values()):.1f} um from its "
              f"target (bound {max_distance:.0f} um)\n" if used else "spare gates used: 0\n")
    for kind in SPARE_TYPES:
        out.write(f"  {kind} used {counts[kind]}, free left {len(free[kind])}\n")
    out.write("instance type function target_um distance_um\n")
    for index in sorted(used, key=lambda index: assigned[index][0]):
        kind, inputs = gates[index]
        name, distance = assigned[index]
        described = ", ".join(net_name(signal) if signal[0] == "base" else renamed[net_name(signal)]
                              for signal in inputs)
        out.write(f"  {name} {kind} {kind}({described}) -> {prefix}_{name}_y {distance:.1f}\n")
    out.write("register inputs rewired:\n")
    for cell, pin, net in rewired:
        out.write(f"  {cell}/{pin} <- {net}\n")
print(open(report_path).read(), end="")
