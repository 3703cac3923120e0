#!/usr/bin/env python3
"""Changed cones of a resynthesized RTL, mapped onto the spare cells of a routed layout.

Every net of a netlist gets a structural signature: registers, macro outputs
and ports by name, buffers as wires, inverter pairs cancelled, and each other
gate by its kind and the signatures of its inputs, with symmetric inputs in
order. Sizes, threshold voltages, buffer trees, cloned gates and swapped pins
of the routed netlist therefore sign alike with the synthesized one.

A sink (register D or clock, clock gate input, macro input, output port) whose
signature differs between the released and the changed synthesized netlist is
changed. Its new cone is rebuilt from the nets that the routed netlist already
has, and every gate that is missing goes onto the nearest free spare of its
kind. The result is a Tcl file of connections, the map, and the list of nets
that must be routed again.
"""

import argparse
import collections
import gzip
import hashlib
import itertools
import random
import re
import subprocess
import sys


# Liberty: pins, directions and functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", tail.split("\n    pin")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


class Expression:
    """A Liberty boolean function as a Python callable over a dict of pin values."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[!'()*+&|^01]", text)
        self.position = 0
        self.tree = self.parse_or()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while self.peek() in ("*", "&") or (self.peek() not in (None, ")", "+", "|", "^")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced function")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"bad token {token}")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def words(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values.get(node[1], 0)
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return mask ^ self.words(values, mask, node[1])
        left = self.words(values, mask, node[1])
        right = self.words(values, mask, node[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def cell_kind(master):
    base = master.split("_ASAP7")[0]
    match = re.match(r"^(.*?)x(p?\d)", base)
    return match.group(1) if match else base


class Library:
    def __init__(self, cells):
        self.cells = cells
        self.groups = {}
        self.evaluators = {}

    def inputs(self, master):
        return sorted(pin for pin, (direction, _) in self.cells[master]["pins"].items() if direction == "input")

    def outputs(self, master):
        return sorted(pin for pin, (direction, _) in self.cells[master]["pins"].items() if direction == "output")

    def function(self, master, pin):
        return self.cells[master]["pins"][pin][1]

    def role(self, master):
        kind = cell_kind(master)
        if master not in self.cells:
            return "unknown"
        if kind.startswith(("DFF", "SDF")):
            return "register"
        if kind.startswith("ICG"):
            return "gate"
        if kind in ("TIELO", "TIEHI"):
            return "tie"
        if kind.startswith(("TAPCELL", "FILLER", "DECAP")):
            return "filler"
        if self.cells[master]["sequential"] or not self.outputs(master):
            return "macro"
        outputs = self.outputs(master)
        inputs = self.inputs(master)
        if len(outputs) == 1 and len(inputs) == 1:
            function = self.function(master, outputs[0])
            if function is not None:
                expression = Expression(function)
                table = [expression.evaluate({inputs[0]: value}) for value in (0, 1)]
                if table == [0, 1]:
                    return "buffer"
                if table == [1, 0]:
                    return "inverter"
        return "logic"

    def evaluator(self, master):
        """A function from input words to output words, for bit-parallel simulation."""
        if master in self.evaluators:
            return self.evaluators[master]
        outputs = {pin: Expression(self.function(master, pin)) for pin in self.outputs(master)}

        def evaluate(words, mask):
            return {pin: expression.words(words, mask) for pin, expression in outputs.items()}

        self.evaluators[master] = evaluate
        return evaluate

    def symmetric_groups(self, master, output):
        """Input pins that can be swapped without changing the output, as sorted groups."""
        key = (cell_kind(master), output)
        if key in self.groups:
            return self.groups[key]
        inputs = self.inputs(master)
        expression = Expression(self.function(master, output))
        table = {}
        for values in itertools.product((0, 1), repeat=len(inputs)):
            table[values] = expression.evaluate(dict(zip(inputs, values)))
        parent = list(range(len(inputs)))

        def root(index):
            while parent[index] != index:
                index = parent[index]
            return index

        for i, j in itertools.combinations(range(len(inputs)), 2):
            swapped = all(table[values] == table[tuple(values[j] if k == i else values[i] if k == j else values[k]
                                                       for k in range(len(inputs)))] for values in table)
            if swapped:
                parent[root(j)] = root(i)
        groups = collections.defaultdict(list)
        for index, pin in enumerate(inputs):
            groups[root(index)].append(pin)
        result = [sorted(group) for _, group in sorted(groups.items())]
        self.groups[key] = result
        return result


# Structural Verilog
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    body = text[header.end():text.rfind("endmodule")]
    statements = re.findall(r"(?:\\\S+\s|[^;])+;", body)
    for statement in statements:
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*);$", statement, re.S)
        if declaration:
            if declaration.group(1) in ("input", "output"):
                for name in re.findall(r"\\\S+|[\w$]+", declaration.group(5)):
                    name = name.lstrip("\\")
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = declaration.group(1)
                    else:
                        ports[name] = declaration.group(1)
            continue
        if statement.startswith("assign"):
            sys.exit(f"eco: assign statements are not read ({statement[:80]})")
        instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*;$", statement, re.S)
        if not instance:
            sys.exit(f"eco: statement not read in {path}: {statement[:120]}")
        master, name, connections = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\").strip()
        instances[name] = (master, pins)
    return ports, instances


class Design:
    """A flat netlist, simulated on random values of its registers, macros and inputs."""

    def __init__(self, path, library):
        self.library = library
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in library.cells:
                sys.exit(f"eco: no Liberty view of {master} ({name})")
            outputs = set(library.outputs(master))
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}

    def simulate(self, width):
        """Bit-parallel values of every net: each bit is one random state of the sources."""
        mask = (1 << width) - 1
        values = self.values
        order = []
        waiting = {}
        ready = []
        for net in self.ports:
            if self.ports[net] == "input":
                values[net] = random_word(("port", net), width)
        for name, (master, pins) in self.instances.items():
            role = self.library.role(master)
            if role in ("register", "macro", "gate"):
                for pin in self.library.outputs(master):
                    if pin in pins:
                        source = ("register", name) if role == "register" else (role, name, pin)
                        values[pins[pin]] = random_word(source, width)
            elif role == "tie":
                for pin in self.library.outputs(master):
                    if pin in pins:
                        values[pins[pin]] = mask if cell_kind(master) == "TIEHI" else 0
            elif role in ("buffer", "inverter", "logic"):
                inputs = [pins[p] for p in self.library.inputs(master) if p in pins]
                waiting[name] = len(inputs)
                order.append(name)
        # Kahn's order over the gates
        count = {}
        users = collections.defaultdict(list)
        for name in order:
            master, pins = self.instances[name]
            needed = 0
            for pin in self.library.inputs(master):
                net = pins.get(pin)
                if net is None:
                    continue
                if net not in values and net in self.driver:
                    needed += 1
                    users[net].append(name)
                elif net not in values:
                    values[net] = 0
            count[name] = needed
            if needed == 0:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = self.instances[name]
            evaluate = self.library.evaluator(master)
            for pin, value in evaluate({p: values[pins[p]] for p in self.library.inputs(master) if p in pins}, mask).items():
                if pin in pins:
                    net = pins[pin]
                    values[net] = value
                    for user in users.get(net, []):
                        count[user] -= 1
                        if count[user] == 0:
                            ready.append(user)
        if done != len(order):
            sys.exit(f"eco: {len(order) - done} gates on combinational loops")

    def sinks(self):
        """Value of every register, clock gate and macro input pin, and of every output port."""
        result = {}
        for name, (master, pins) in self.instances.items():
            role = self.library.role(master)
            if role not in ("register", "gate", "macro"):
                continue
            for pin in self.library.inputs(master):
                if role == "register" and pin in ("SI", "SE", "CLK"):
                    continue
                if role == "gate" and pin == "CLK":
                    continue
                net = pins.get(pin)
                result[(name, pin)] = self.values.get(net, 0) if net else 0
        for port, direction in self.ports.items():
            if direction == "output":
                result[("port", port)] = self.values.get(port, 0)
        return result


def random_word(key, width):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(width)


def verilog_expression(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        return f"~({verilog_expression(node[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(node[1], names)} {operator} {verilog_expression(node[2], names)})"


def remap_cone(args, library, changed, gates, order, rewires, logic, mask):
    """Write the new logic as a module of assignments, map it onto the spare kinds, and read it back."""
    inside = set(logic)
    nets = {}

    def net_name(source):
        if source not in nets:
            nets[source] = f"n{len(nets)}"
        return nets[source]

    inputs = {}
    lines = []
    for name in logic:
        gate = gates[name]
        names = {}
        for pin, source in gate["inputs"].items():
            if source[0] == "gate" and source[1] in inside:
                names[pin] = net_name(source)
            else:
                names[pin] = inputs.setdefault(source, f"i{len(inputs)}")
        for pin in library.outputs(gate["master"]):
            expression = Expression(library.function(gate["master"], pin))
            lines.append(f"  assign {net_name(('gate', name, pin))} = {verilog_expression(expression.tree, names)};")
    wanted = {}
    for _, source in rewires:
        if source[0] == "gate" and source[1] in inside:
            wanted.setdefault(source, f"o{len(wanted)}")
    for name in order:
        if name not in inside:
            for source in gates[name]["inputs"].values():
                if source[0] == "gate" and source[1] in inside:
                    wanted.setdefault(source, f"o{len(wanted)}")
    for source, port in wanted.items():
        lines.append(f"  assign {port} = {nets[source]};")
    ports = list(inputs.values()) + list(wanted.values())
    cone = f"{args.work}/eco_cone.v"
    mapped = f"{args.work}/eco_cone_mapped.v"
    cells = f"{args.work}/eco_cone_cells.txt"
    with open(cone, "w") as handle:
        handle.write(f"module eco_cone({', '.join(ports)});\n")
        for port in inputs.values():
            handle.write(f"  input {port};\n")
        for port in wanted.values():
            handle.write(f"  output {port};\n")
        for source, net in nets.items():
            handle.write(f"  wire {net};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    with open(cells, "w") as handle:
        handle.write("\n".join(args.spare_kinds) + "\n")
    command = args.remap.format(cone=cone, netlist=mapped, cells=cells)
    with open(f"{args.work}/eco_cone_remap.log", "w") as log:
        if subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"eco: the remap failed ({command}), see {args.work}/eco_cone_remap.log")

    ports_mapped, instances = read_netlist(mapped)
    by_port = {port: source for source, port in inputs.items()}
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in args.spare_kinds:
            sys.exit(f"eco: the remap used {master}, which is not a spare")
        for pin in library.outputs(master):
            if pin in pins:
                driver[pins[pin]] = (name, pin)

    def source_of(net):
        if net in by_port:
            return by_port[net]
        if net in driver:
            return ("gate", "eco." + driver[net][0], driver[net][1])
        sys.exit(f"eco: net {net} of the remapped cone has no driver")

    new_gates = {name: gate for name, gate in gates.items() if name not in inside}
    new_order = [name for name in order if name not in inside]
    for name, (master, pins) in instances.items():
        new_gates["eco." + name] = {"master": master, "outputs": {},
                                    "inputs": {pin: source_of(net) for pin, net in pins.items()
                                               if pin in library.inputs(master)}}
        new_order.append("eco." + name)
    replace = {source: source_of(port) for source, port in wanted.items()}
    for gate in new_gates.values():
        gate["inputs"] = {pin: replace.get(source, source) for pin, source in gate["inputs"].items()}
    rewires = [(sink, replace.get(source, source)) for sink, source in rewires]

    # The mapped cone against the synthesized one, on the same random values
    values = {}
    for source, port in inputs.items():
        if source[0] == "existing":
            values[port] = source[1]
        elif source[0] == "tie":
            values[port] = 0
        else:
            values[port] = changed.values[changed.instances[source[1]][1][source[2]]]
    remaining = dict(instances)
    while remaining:
        progress = False
        for name, (master, pins) in list(remaining.items()):
            ins = {pin: pins[pin] for pin in library.inputs(master) if pin in pins}
            if all(net in values for net in ins.values()):
                out = library.evaluator(master)({pin: values[net] for pin, net in ins.items()}, mask)
                for pin, value in out.items():
                    if pin in pins:
                        values[pins[pin]] = value
                del remaining[name]
                progress = True
        if not progress:
            sys.exit("eco: the remapped cone has a loop or an undriven net")
    for source, port in wanted.items():
        expected = changed.values[changed.instances[source[1]][1][source[2]]]
        if values.get(port) != expected:
            sys.exit(f"eco: the remapped cone differs from synthesis at {source[1]}/{source[2]}")
    print(f"ECO: remapped {len(logic)} gates onto {len(instances)} of the spare kinds, equal on {mask.bit_length()} random states")
    return new_order, new_gates, rewires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released routed layout")
    parser.add_argument("--places", required=True, help="instances of the routed layout with their places")
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--tie-prefix", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--width", type=int, default=4096, help="random states simulated at once")
    parser.add_argument("--scope", nargs="+", required=True, help="instance paths of the changed modules")
    parser.add_argument("--spare-kinds", nargs="+", required=True, help="masters of the spare cells")
    parser.add_argument("--remap", help="command that maps a cone onto the spare kinds: {cone} {netlist} {cells}")
    parser.add_argument("--work", help="folder for the remap's files")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    library = Library(read_liberty(args.liberty))
    released = Design(args.released, library)
    changed = Design(args.changed, library)
    routed = Design(args.routed, library)
    for design in (released, changed, routed):
        design.simulate(args.width)
    mask = (1 << args.width) - 1

    # Changed sinks: released against changed synthesis, by value
    old_sinks = released.sinks()
    new_sinks = changed.sinks()
    registers = {}
    registers["released"] = {n for n, (m, _) in released.instances.items() if library.role(m) == "register"}
    registers["changed"] = {n for n, (m, _) in changed.instances.items() if library.role(m) == "register"}
    added = sorted(registers["changed"] - registers["released"])
    removed = sorted(registers["released"] - registers["changed"])
    differing = sorted(key for key in new_sinks if key in old_sinks and old_sinks[key] != new_sinks[key])

    # A sink is changed if the changed modules or an added register feed its
    # cone. Elsewhere the two syntheses may differ in states that the design
    # never reaches (a state code that cannot occur, say), and equivalence
    # judges those from the registers' start states.
    scope = tuple(prefix + "." for prefix in args.scope)

    def in_scope(net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current not in changed.driver:
                continue
            seen.add(current)
            name, _ = changed.driver[current]
            master, pins = changed.instances[name]
            if name.startswith(scope) or name in added_set:
                return True
            if library.role(master) in ("buffer", "inverter", "logic"):
                stack.extend(pins[p] for p in library.inputs(master) if p in pins)
        return False

    added_set = set(registers["changed"] - registers["released"])
    outside = [key for key in differing
               if not in_scope(key[1] if key[0] == "port" else changed.instances[key[0]][1].get(key[1], ""))]
    differing = [key for key in differing if key not in outside]
    for key in outside:
        print(f"ECO: differs outside the changed modules, left as released: {key[0]}/{key[1]}")
    print(f"ECO: {len(new_sinks)} sinks, {len(differing)} changed in scope, {len(added)} registers added, "
          f"{len(removed)} removed")
    for key in differing:
        print(f"ECO: changed sink {key[0]}/{key[1]}")
    for name in added:
        print(f"ECO: added register {name}")
    for name in removed:
        print(f"ECO: removed register {name}, left in place")

    # Nets of the layout by value. A net that is nearly constant over the random
    # states says little about its function, so it is never matched.
    least = max(8, args.width // 256)

    def informative(value):
        ones = bin(value).count("1")
        return least <= ones <= args.width - least

    index = collections.defaultdict(list)
    for net, value in routed.values.items():
        if informative(value):
            index[value].append(net)

    # Places of the routed layout and the free spares
    places = {}
    with open(args.places) as handle:
        for line in handle:
            name, master, x, y = line.rstrip("\n").split("\t")[:4]
            places[name.replace("\\", "")] = (master, float(x), float(y))
    free = collections.defaultdict(list)
    ties = []
    for name, (master, pins) in routed.instances.items():
        if not name.startswith(args.spare_prefix):
            continue
        if cell_kind(master).startswith("TIE"):
            ties.extend(net for net in pins.values())
        elif all(pins.get(p, "").startswith(args.tie_prefix) for p in library.inputs(master)):
            free[cell_kind(master)].append(name)

    def where(name):
        return places[name][1], places[name][2]

    def gap(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def net_points(net):
        points = []
        if net in routed.driver:
            points.append(where(routed.driver[net][0]))
        points += [where(name) for name, _ in routed.loads.get(net, []) if name in places]
        return points

    # Each changed sink's new cone, down to nets that the layout has
    gates = {}
    order = []
    faults = []

    def need(net):
        value = changed.values.get(net, 0)
        if value in index:
            return ("existing", value)
        if value == 0 and net not in changed.driver or (net in changed.driver and value == 0 and
                                                         library.role(changed.instances[changed.driver[net][0]][0]) == "tie"):
            return ("tie",)
        if net not in changed.driver:
            faults.append(f"{net} has no driver and no match in the layout")
            return ("missing", net)
        name, pin = changed.driver[net]
        if name not in gates:
            master, pins = changed.instances[name]
            role = library.role(master)
            gates[name] = {"master": master, "inputs": {}, "outputs": {}}
            if role in ("macro", "gate", "tie"):
                faults.append(f"{name} ({master}) would be a new {role}, which spares cannot give")
            elif role == "register":
                clock = pins.get("CLK")
                leaves = sorted({routed.instances[other][1]["CLK"] for other, _ in changed.loads.get(clock, [])
                                 if other in routed.instances and "CLK" in routed.instances[other][1]})
                if not leaves:
                    faults.append(f"{name} has no clock net in the layout")
                gates[name]["inputs"]["CLK"] = ("clock", tuple(leaves))
            for input_pin in library.inputs(master):
                if input_pin in pins and input_pin != "CLK":
                    gates[name]["inputs"][input_pin] = need(pins[input_pin])
            order.append(name)
        return ("gate", name, pin)

    rewires = []
    for sink, pin in differing:
        if sink == "port":
            rewires.append(((sink, pin), need(pin)))
        elif sink in routed.instances:
            rewires.append(((sink, pin), need(changed.instances[sink][1][pin])))
        else:
            faults.append(f"changed sink {sink}/{pin} is not in the layout")

    # Gates of kinds that no spare has: the whole new logic is mapped again
    # onto the spare kinds, and the result must give the same values.
    spare_kinds = {cell_kind(master) for master in args.spare_kinds}
    logic = [name for name in order if library.role(gates[name]["master"]) in ("buffer", "inverter", "logic")]
    missing_kinds = sorted({cell_kind(gates[name]["master"]) for name in logic} - spare_kinds)
    if missing_kinds and not faults:
        if not args.remap:
            faults.append(f"no spare of kind {', '.join(missing_kinds)} and no remap command")
        else:
            print(f"ECO: {len(logic)} new gates include kinds without spares ({', '.join(missing_kinds)}), mapped again")
            order, gates, rewires = remap_cone(args, library, changed, gates, order, rewires, logic, mask)

    # Spares: gates nearest the sinks first, so that each one's loads have places
    consumers = collections.defaultdict(list)
    for (sink, pin), source in rewires:
        if source[0] == "gate":
            if sink == "port":
                driver = routed.driver.get(pin)
                if driver:
                    consumers[source[1]].append(("layout", driver[0]))
            else:
                consumers[source[1]].append(("layout", sink))
    for name, gate in gates.items():
        for source in gate["inputs"].values():
            if source[0] == "gate":
                consumers[source[1]].append(("gate", name))

    def value_point(value):
        points = [p for net in index[value] for p in net_points(net)]
        return points[0] if points else None

    # Gates are taken outward from the sinks, so that each one's loads already
    # have places: a gate stands near its loads and the existing nets it reads.
    level = {}
    frontier = [name for name, users in consumers.items() if any(side == "layout" for side, _ in users)]
    for name in frontier:
        level[name] = 0
    while frontier:
        following = []
        for name in frontier:
            for source in gates[name]["inputs"].values():
                if source[0] == "gate" and source[1] not in level:
                    level[source[1]] = level[name] + 1
                    following.append(source[1])
        frontier = following
    for name in order:
        if name not in level:
            faults.append(f"{name} ({gates[name]['master']}) feeds no changed sink")

    def nearest_point(points, point):
        return min(points, key=lambda candidate: gap(candidate, point)) if points else None

    assigned = {}
    for name in sorted(level, key=lambda gate: (level[gate], order.index(gate))):
        gate = gates[name]
        kind = cell_kind(gate["master"])
        points = [where(other) if side == "layout" else where(assigned[other])
                  for side, other in consumers[name] if side == "layout" or other in assigned]
        if not points:
            faults.append(f"{name} ({kind}) has no placed load")
            continue
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        for source in gate["inputs"].values():
            if source[0] == "existing":
                point = nearest_point([p for net in index[source[1]] for p in net_points(net)], centre)
                if point:
                    points.append(point)
        anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        candidates = sorted(free.get(kind, []), key=lambda spare: gap(where(spare), anchor))
        if not candidates:
            faults.append(f"{name} ({gate['master']}) has no spare of its kind ({kind})")
            continue
        distance = gap(where(candidates[0]), anchor)
        if distance > args.reach:
            faults.append(f"{name} ({kind}) is {distance:.1f} um from the nearest free {kind} "
                          f"({candidates[0]}), over {args.reach} um")
            continue
        free[kind].remove(candidates[0])
        assigned[name] = candidates[0]
        gate["anchor"] = anchor
        gate["distance"] = distance

    for fault in faults:
        print(f"ECO: FAIL {fault}")
    if faults:
        sys.exit(1)

    # Connections
    # Tcl lines; names go in braces, since they hold brackets and dollar signs.
    edits = []
    touched = set()
    new_nets = {}

    def nearest(nets, point):
        return min(nets, key=lambda net: min([gap(p, point) for p in net_points(net)] or [1e9]))

    def source_net(source, point):
        if source[0] == "existing":
            net = nearest(index[source[1]], point)
        elif source[0] == "clock":
            net = nearest(source[1], point)
        elif source[0] == "tie":
            net = nearest(ties, point)
        else:
            key = (source[1], source[2])
            if key not in new_nets:
                new_nets[key] = f"eco_net_{len(new_nets)}"
                edits.append(f"eco_create_net {{{new_nets[key]}}}")
                edits.append(f"eco_connect {{{assigned[source[1]]}}} {source[2]} {{{new_nets[key]}}}")
            net = new_nets[key]
        touched.add(net)
        return net

    for name in order:
        spare = assigned[name]
        for pin, source in sorted(gates[name]["inputs"].items()):
            edits.append(f"eco_connect {{{spare}}} {pin} {{{source_net(source, where(spare))}}}")

    loads = {net: len(users) for net, users in routed.loads.items()}
    for (sink, pin), source in rewires:
        if sink == "port":
            # The port keeps its buffers; the input of the one nearest the logic moves.
            net = pin
            last = None
            while net in routed.driver and library.role(routed.instances[routed.driver[net][0]][0]) == "buffer":
                last = routed.driver[net][0]
                net = routed.instances[last][1][library.inputs(routed.instances[last][0])[0]]
            if last is None:
                faults.append(f"output {pin} has no buffer to take the new cone")
                continue
            sink, pin = last, library.inputs(routed.instances[last][0])[0]
        old = routed.instances[sink][1].get(pin)
        if old:
            touched.add(old)
            loads[old] -= 1
        edits.append(f"eco_connect {{{sink}}} {pin} {{{source_net(source, where(sink))}}}")

    # Gates left with no load get their inputs tied low, up their cones.
    tied = []
    dead = [net for net in touched if loads.get(net, 0) == 0 and net in routed.driver]
    while dead:
        net = dead.pop()
        name = routed.driver[net][0]
        master, pins = routed.instances[name]
        if library.role(master) not in ("buffer", "inverter", "logic") or name.startswith(args.spare_prefix):
            continue
        if any(loads.get(pins[p], 0) > 0 or routed.ports.get(pins[p]) == "output"
               for p in library.outputs(master) if p in pins):
            continue
        for pin in library.inputs(master):
            if pin in pins:
                source = pins[pin]
                loads[source] -= 1
                touched.add(source)
                tie = nearest(ties, where(name))
                edits.append(f"eco_connect {{{name}}} {pin} {{{tie}}}")
                touched.add(tie)
                if loads[source] == 0 and source in routed.driver:
                    dead.append(source)
        tied.append(name)
    for fault in faults:
        print(f"ECO: FAIL {fault}")
    if faults:
        sys.exit(1)

    with open(args.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    with open(args.nets, "w") as handle:
        handle.write("\n".join(sorted(touched)) + "\n")
    with open(args.map, "w") as handle:
        handle.write("gate\tsynthesized as\tspare\tspare master\tanchor x\tanchor y\tdistance um\toutput net\n")
        for name in order:
            gate = gates[name]
            spare = assigned[name]
            outputs = ",".join(net for (owner, _), net in new_nets.items() if owner == name)
            handle.write(f"{name}\t{gate['master']}\t{spare}\t{places[spare][0]}\t"
                         f"{gate['anchor'][0]:.2f}\t{gate['anchor'][1]:.2f}\t{gate['distance']:.1f}\t{outputs}\n")
        for name in tied:
            handle.write(f"{name}\t{routed.instances[name][0]}\tinputs tied low\t\t\t\t\t\n")
    print(f"ECO: {len(order)} gates on spares, {len(rewires)} sinks rewired, {len(tied)} gates left unused and tied, "
          f"{len(touched)} nets to route")


if __name__ == "__main__":
    main()
