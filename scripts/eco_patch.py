#!/usr/bin/env python3
# Functional ECO patch of a routed netlist

import argparse
import gzip
import faulthandler
import hashlib
import heapq
import os
import re
import signal
import subprocess
import sys
import tempfile
import time

import numpy as np

# Use 8192 patterns a net. With 2048, a read-mux bit whose change needs a
# decoded address and a new flag was seen to match by chance.
WORDS = 128
SAT_TIMEOUT = 20
PROOF_BUDGET = 120

# Names that synthesis, repair and clock tree synthesis number on their own
# They are assigned afresh in each run, so a base net and a revised net that
# share such a name have nothing in common.
GENERATED = re.compile(r"_\d+_|net\d+|clknet_\w+|.*\$.*")

# Single gates on a net's old value A and another net B
GATES = {
    "same": ("var", "B"),
    "not": ("not", ("var", "B")),
    "and": ("and", ("var", "A"), ("var", "B")),
    "and_not": ("and", ("var", "A"), ("not", ("var", "B"))),
    "or": ("or", ("var", "A"), ("var", "B")),
    "or_not": ("or", ("var", "A"), ("not", ("var", "B"))),
    "xor": ("xor", ("var", "A"), ("var", "B")),
}
GATE_COSTS = {"same": 0, "not": 1, "and": 1, "or": 1, "xor": 1, "and_not": 2, "or_not": 2}


def log(message):
    print(f"eco: {message}", flush=True)


# Liberty: pin directions and output functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    return disjunction()


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    depth = 0
    cell = None
    cell_depth = pin_depth = skip_depth = None
    pin = None
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*);|\}')
    for match in pattern.finditer(text):
        group, argument, attribute, value = match.groups()
        if group:
            depth += 1
            argument = argument.strip().strip('"')
            if skip_depth is not None:
                continue
            if group == "cell":
                cell = {"pins": {}, "functions": {}, "sequential": False}
                cells[argument] = cell
                cell_depth = depth
            elif cell is not None and depth == cell_depth + 1:
                if group in ("pin", "bus"):
                    pin = argument
                    pin_depth = depth
                elif group in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    cell["sequential"] = True
                elif group == "test_cell":
                    skip_depth = depth
        elif attribute:
            if skip_depth is not None or cell is None:
                continue
            value = value.strip().strip('"')
            if attribute == "clock_gating_integrated_cell":
                cell["sequential"] = True
            elif pin is not None and depth == pin_depth:
                if attribute == "direction":
                    cell["pins"][pin] = value
                elif attribute in ("function", "state_function"):
                    cell["functions"][pin] = value
        else:
            if skip_depth is not None and depth == skip_depth:
                skip_depth = None
            elif pin is not None and depth == pin_depth:
                pin = None
            elif cell is not None and depth == cell_depth:
                cell = None
            depth -= 1


def finish_cells(cells):
    for cell in cells.values():
        inputs = [p for p, d in cell["pins"].items() if d == "input"]
        cell["inputs"] = inputs
        trees = {}
        for pin, text in cell["functions"].items():
            if cell["pins"].get(pin) != "output":
                continue
            tree = parse_function(text)
            if not set(tree_vars(tree)) <= set(inputs):
                cell["sequential"] = True
            trees[pin] = tree
        cell["trees"] = trees
        outputs = [p for p, d in cell["pins"].items() if d == "output"]
        if any(p not in trees for p in outputs):
            cell["sequential"] = True
        cell["buffer"] = (not cell["sequential"] and len(inputs) == 1 and len(outputs) == 1
                          and trees[outputs[0]] == ("var", inputs[0]))
        cell["inverter"] = (not cell["sequential"] and len(inputs) == 1 and len(outputs) == 1
                            and trees[outputs[0]] == ("not", ("var", inputs[0])))


def tree_vars(tree):
    if tree[0] == "var":
        yield tree[1]
    elif tree[0] != "const":
        for child in tree[1:]:
            yield from tree_vars(child)


def evaluate(tree, values, ones):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return ones if tree[1] else ~ones
    if kind == "not":
        return ~evaluate(tree[1], values, ones)
    left = evaluate(tree[1], values, ones)
    right = evaluate(tree[2], values, ones)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Verilog netlist

SIMPLE = re.compile(r"[A-Za-z_][\w$]*")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [simple_name(t) for t in TOKEN.findall(text)]


def simple_name(token):
    if token.startswith("\\") and SIMPLE.fullmatch(token[1:]):
        return token[1:]
    return token


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.name = None
        self.port_order = []
        self.ports = {}
        self.buses = {}
        self.wires = []
        self.assigns = []
        self.instances = {}

    def port_bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path, top=None):
    tokens = tokenize(path)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise SyntaxError(f"{path}: expected {expected}, found {token} at token {position}")
        return token

    def peek():
        return tokens[position]

    def read_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def read_bits(netlist):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(read_bits(netlist))
                if take() == "}":
                    return bits
        if "'" in token:
            width, literal = token.split("'")
            base = literal[0].lower()
            digits = literal[1:].replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{(value >> i) & 1}" for i in reversed(range(int(width)))]
        if peek() == "[":
            take("[")
            msb = int(take())
            if peek() == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
            take("]")
            return [f"{token}[{msb}]"]
        return netlist.port_bits(token)

    while position < len(tokens):
        if take() != "module":
            continue
        netlist = Netlist()
        netlist.name = take()
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                netlist.port_order.append(token)
        take(")")
        take(";")
        while peek() != "endmodule":
            token = take()
            if token in ("input", "output", "inout", "wire"):
                bus = read_range() if peek() == "[" else None
                names = []
                while True:
                    names.append(take())
                    if take() == ";":
                        break
                for name in names:
                    if bus:
                        netlist.buses[name] = bus
                    if token == "wire":
                        if name not in netlist.ports:
                            netlist.wires.append(name)
                    else:
                        netlist.ports[name] = token
            elif token == "assign":
                left = read_bits(netlist)
                take("=")
                right = read_bits(netlist)
                take(";")
                netlist.assigns.append((left, right))
            else:
                master = token
                if peek() == "#":
                    depth = 0
                    while True:
                        part = take()
                        depth += part == "("
                        depth -= part == ")"
                        if part == ")" and depth == 0:
                            break
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    if take() == ",":
                        continue
                    pin = take()
                    take("(")
                    pins[pin] = None if peek() == ")" else read_bits(netlist)
                    take(")")
                take(")")
                take(";")
                netlist.instances[name] = Instance(name, master, pins)
        take("endmodule")
        modules[netlist.name] = netlist
    if top:
        return modules[top], modules
    return None, modules


def verilog_name(name):
    if name.startswith("\\"):
        return name + " "
    return name


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def bit_text(bits):
    texts = [verilog_name(b) for b in bits]
    return texts[0] if len(texts) == 1 else "{" + ", ".join(texts) + "}"


def write_netlist(netlist, path, header):
    lines = [header, f"module {netlist.name} ({', '.join(netlist.port_order)});"]
    for name in netlist.port_order:
        bus = netlist.buses.get(name)
        width = f"[{bus[0]}:{bus[1]}] " if bus else ""
        lines.append(f" {netlist.ports[name]} {width}{verilog_name(name)};")
    for name in netlist.wires:
        bus = netlist.buses.get(name)
        width = f"[{bus[0]}:{bus[1]}] " if bus else ""
        lines.append(f" wire {width}{verilog_name(name)};")
    for left, right in netlist.assigns:
        lines.append(f" assign {bit_text(left)} = {bit_text(right)};")
    for instance in netlist.instances.values():
        pins = [f".{pin}({bit_text(bits) if bits else ''})" for pin, bits in instance.pins.items()]
        lines.append(f" {instance.master} {verilog_name(instance.name)} ({', '.join(pins)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Connectivity of one netlist at the level of bits

class Graph:
    def __init__(self, netlist, cells, boxes):
        self.netlist = netlist
        self.cells = cells
        self.boxes = boxes
        self.driver = {}
        self.loads = {}
        self.alias = {}
        for name, direction in netlist.ports.items():
            for bit in netlist.port_bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
                self.driver[target] = ("assign", source)
                self.loads.setdefault(source, []).append(("assign", target))
        for instance in netlist.instances.values():
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                for pin_bit, bit in self.pin_bits(instance, pin, bits):
                    if self.direction(instance.master, pin) == "output":
                        self.driver[bit] = (instance.name, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append((instance.name, pin_bit))

    @staticmethod
    def pin_bits(instance, pin, bits):
        if len(bits) == 1:
            return [(pin, bits[0])]
        return [(f"{pin}[{len(bits) - 1 - i}]", bit) for i, bit in enumerate(bits)]

    def direction(self, master, pin):
        if master in self.cells:
            return self.cells[master]["pins"].get(pin, "input")
        if master in self.boxes:
            return self.boxes[master].get(pin, "input")
        raise KeyError(f"no Liberty or black box for {master}")

    def combinational(self, name):
        if name in ("port", "assign"):
            return False
        master = self.netlist.instances[name].master
        return master in self.cells and not self.cells[master]["sequential"]

    def instance_inputs(self, name):
        return self.instance_inputs_of(self.netlist.instances[name])

    def instance_inputs_of(self, instance):
        return {pin: bits[0] for pin, bits in instance.pins.items()
                if bits and self.direction(instance.master, pin) != "output"}

    def pin_net(self, name, pin_bit):
        instance = self.netlist.instances[name]
        pin, _, index = pin_bit.partition("[")
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if index:
            return bits[len(bits) - 1 - int(index[:-1])]
        return bits[0]

    def set_pin_net(self, name, pin_bit, net):
        instance = self.netlist.instances[name]
        pin, _, index = pin_bit.partition("[")
        if index:
            instance.pins[pin][len(instance.pins[pin]) - 1 - int(index[:-1])] = net
        else:
            instance.pins[pin] = [net] if net is not None else None

    def boundary_key(self, bit):
        kind, pin_bit = self.driver.get(bit, (None, None))
        if kind is None:
            if bit.startswith("1'b"):
                return ("const", bit[-1])
            return ("undriven", bit)
        if kind == "port":
            return ("port", bit)
        return ("pin", kind, pin_bit)

    def order(self):
        """Combinational instances with every driver before its loads."""
        pending = {}
        ready = []
        users = {}
        for name, instance in self.netlist.instances.items():
            if not self.combinational(name):
                continue
            count = 0
            for bit in self.instance_inputs(name).values():
                source = self.resolve(bit)
                kind = self.driver.get(source, (None,))[0]
                if kind is not None and kind != "port" and self.combinational(kind):
                    count += 1
                    users.setdefault(kind, []).append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(ordered) != len(pending):
            raise RuntimeError(f"{self.netlist.name}: combinational loop")
        return ordered

    def resolve(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit


# Random simulation of both netlists over the same boundary values

# Values of a boundary net, seeded by its name so both netlists agree
# A quarter of the patterns is sparse and a quarter dense, so that wide AND
# and OR terms such as address decodes are exercised both ways.
def key_values(key):
    seed = int.from_bytes(hashlib.blake2b(repr(key).encode(), digest_size=8).digest(), "little")
    generator = np.random.default_rng(seed)
    words = generator.integers(0, 2 ** 64, size=(3, WORDS), dtype=np.uint64)
    values = words[0].copy()
    quarter = WORDS // 4
    values[quarter:2 * quarter] &= words[1][quarter:2 * quarter] & words[2][quarter:2 * quarter]
    values[2 * quarter:3 * quarter] |= words[1][2 * quarter:3 * quarter] | words[2][2 * quarter:3 * quarter]
    return values


def simulate(graph):
    ones = np.full(WORDS, np.uint64(2 ** 64 - 1))
    values = {}
    cache = {}

    def value(bit):
        bit = graph.resolve(bit)
        if bit in values:
            return values[bit]
        key = graph.boundary_key(bit)
        if key[0] == "const":
            result = ones if key[1] == "1" else ~ones
        else:
            if key not in cache:
                cache[key] = key_values(key)
            result = cache[key]
        values[bit] = result
        return result

    for name in graph.order():
        instance = graph.netlist.instances[name]
        cell = graph.cells[instance.master]
        inputs = {pin: value(bit) for pin, bit in graph.instance_inputs(name).items()}
        for pin, tree in cell["trees"].items():
            bits = instance.pins.get(pin)
            if bits:
                values[bits[0]] = evaluate(tree, inputs, ones)
    value.values = values
    value.ones = ones
    return value


def popcount(words):
    return int(np.unpackbits(words.view(np.uint8)).sum())


# Equivalence of two nets by SAT on their cones

class Prover:
    def __init__(self, revised, base):
        self.graphs = (revised, base)
        self.cache = {}
        self.proved = 0
        self.refuted = 0
        self.unknown = 0

    def cone_clauses(self, graph, bit, variables, clauses, done, counter):
        stack = [graph.resolve(bit)]
        while stack:
            bit = stack[-1]
            if bit in done:
                stack.pop()
                continue
            kind = graph.driver.get(bit, (None,))[0]
            if kind is None or kind == "port" or not graph.combinational(kind):
                key = graph.boundary_key(bit)
                if key[0] == "const":
                    variable = counter[0] = counter[0] + 1
                    clauses.append([variable] if key[1] == "1" else [-variable])
                else:
                    if key not in variables:
                        counter[0] += 1
                        variables[key] = counter[0]
                    variable = variables[key]
                done[bit] = variable
                stack.pop()
                continue
            inputs = {pin: graph.resolve(b) for pin, b in graph.instance_inputs(kind).items()}
            missing = [b for b in inputs.values() if b not in done]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            instance = graph.netlist.instances[kind]
            tree = graph.cells[instance.master]["trees"][graph.driver[bit][1]]
            done[bit] = self.encode(tree, {p: done[b] for p, b in inputs.items()}, clauses, counter)

    @staticmethod
    def encode(tree, inputs, clauses, counter):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            counter[0] += 1
            clauses.append([counter[0]] if tree[1] else [-counter[0]])
            return counter[0]
        if kind == "not":
            return -Prover.encode(tree[1], inputs, clauses, counter)
        left = Prover.encode(tree[1], inputs, clauses, counter)
        right = Prover.encode(tree[2], inputs, clauses, counter)
        counter[0] += 1
        out = counter[0]
        if kind == "and":
            clauses += [[-out, left], [-out, right], [out, -left, -right]]
        elif kind == "or":
            clauses += [[out, -left], [out, -right], [-out, left, right]]
        else:
            clauses += [[-out, left, right], [-out, -left, -right], [out, -left, right], [out, left, -right]]
        return out

    def differing(self, pairs, batch=256):
        """Pairs of nets not proved equal, found by bisection of batched miters."""
        result = []
        self.unproved = []
        started = time.time()
        work = [pairs[i:i + batch] for i in range(0, len(pairs), batch)]
        while work:
            group = work.pop()
            if time.time() - started > PROOF_BUDGET:
                self.unproved.extend(group)
                continue
            verdict = self.solve(group)
            if verdict == "unsat":
                continue
            if verdict == "unknown" and len(group) <= 8:
                self.unproved.extend(group)
                continue
            if len(group) == 1:
                result.extend(group)
                continue
            half = len(group) // 2
            work += [group[:half], group[half:]]
        return result

    def solve(self, pairs):
        variables = {}
        clauses = []
        counter = [0]
        revised_done = {}
        base_done = {}
        outputs = []
        for revised_bit, base_bit in pairs:
            self.cone_clauses(self.graphs[0], revised_bit, variables, clauses, revised_done, counter)
            self.cone_clauses(self.graphs[1], base_bit, variables, clauses, base_done, counter)
            left = revised_done[self.graphs[0].resolve(revised_bit)]
            right = base_done[self.graphs[1].resolve(base_bit)]
            counter[0] += 1
            out = counter[0]
            clauses += [[-out, left, right], [-out, -left, -right], [out, -left, right], [out, left, -right]]
            outputs.append(out)
        clauses.append(outputs)
        return self.run(counter[0], clauses)

    @staticmethod
    def run(variables, clauses):
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
            handle.write(f"p cnf {variables} {len(clauses)}\n")
            handle.write("".join(" ".join(map(str, c)) + " 0\n" for c in clauses))
            cnf = handle.name
        try:
            result = subprocess.run(["z3", f"-T:{SAT_TIMEOUT}", "-dimacs", cnf],
                                    capture_output=True, text=True).stdout.split()
        finally:
            os.unlink(cnf)
        return {"UNSATISFIABLE": "unsat", "SATISFIABLE": "sat"}.get(result[1] if len(result) > 1 else "", "unknown")

    def count(self, verdict):
        if verdict == "unsat":
            self.proved += 1
        elif verdict == "sat":
            self.refuted += 1
        else:
            self.unknown += 1

    def equal(self, revised_bit, base_bit, inverted=False):
        """True where the two nets are proved equal (or complementary)."""
        key = (revised_bit, base_bit, inverted)
        if key in self.cache:
            return self.cache[key]
        variables = {}
        clauses = []
        counter = [0]
        revised_done = {}
        base_done = {}
        self.cone_clauses(self.graphs[0], revised_bit, variables, clauses, revised_done, counter)
        self.cone_clauses(self.graphs[1], base_bit, variables, clauses, base_done, counter)
        left = revised_done[self.graphs[0].resolve(revised_bit)]
        right = base_done[self.graphs[1].resolve(base_bit)]
        if inverted:
            right = -right
        clauses += [[left, right], [-left, -right]]
        verdict = self.run(counter[0], clauses)
        self.count(verdict)
        self.cache[key] = verdict == "unsat"
        return self.cache[key]

    def equal_gate(self, revised_bit, operation, old, other):
        """True where the revised net is proved to be one gate of two base nets."""
        variables = {}
        clauses = []
        counter = [0]
        revised_done = {}
        base_done = {}
        self.cone_clauses(self.graphs[0], revised_bit, variables, clauses, revised_done, counter)
        for bit in (old, other):
            self.cone_clauses(self.graphs[1], bit, variables, clauses, base_done, counter)
        left = revised_done[self.graphs[0].resolve(revised_bit)]
        inputs = {"A": base_done[self.graphs[1].resolve(old)], "B": base_done[self.graphs[1].resolve(other)]}
        right = self.encode(GATES[operation], inputs, clauses, counter)
        clauses += [[left, right], [-left, -right]]
        verdict = self.run(counter[0], clauses)
        self.count(verdict)
        return verdict == "unsat"


# Patch construction

class Patch:
    def __init__(self, args, cells, boxes):
        self.args = args
        self.cells = cells
        self.prefix = args.prefix
        log(f"reading {args.base}")
        self.base_netlist, _ = read_netlist(args.base, args.top)
        log(f"reading {args.revised}")
        self.revised_netlist, _ = read_netlist(args.revised, args.top)
        self.base = Graph(self.base_netlist, cells, boxes)
        self.original = {name: {pin: list(bits) if bits else bits for pin, bits in instance.pins.items()}
                         for name, instance in self.base_netlist.instances.items()}
        self.revised = Graph(self.revised_netlist, cells, boxes)
        self.prover = Prover(self.revised, self.base)
        self.removed_cells = []
        self.added_nets = []
        self.added_cells = []
        self.connects = []
        self.disconnects = []
        self.clocks = []
        self.scans = []
        self.removed_nets = []
        self.realized = {}
        self.copied = {}
        self.new_flops = {}
        self.net_count = 0
        self.cell_count = 0

    # Names of new objects
    def new_net(self):
        self.net_count += 1
        name = f"{self.prefix}n{self.net_count}"
        self.added_nets.append(name)
        self.base_netlist.wires.append(name)
        return name

    def new_cell(self, master, name=None):
        if name is None:
            self.cell_count += 1
            name = f"{self.prefix}g{self.cell_count}"
        self.added_cells.append((name, master))
        self.base_netlist.instances[name] = Instance(name, master, {})
        return name

    def connect(self, instance, pin, net):
        self.connects.append((instance, pin, net))

    def run(self):
        started = time.time()
        log("simulating both netlists")
        self.base_value = simulate(self.base)
        self.revised_value = simulate(self.revised)
        self.index_base()
        log(f"simulated in {time.time() - started:.1f} s")

        changed, new = self.compare_sinks()
        log(f"{len(changed)} sinks changed, {len(new)} new registers")
        for name in new:
            self.add_flop(name)
        self.touched = set()
        suspects = self.suspect_sinks()
        log(f"{len(suspects)} sinks read revised nets that the base lacks")
        if changed:
            self.rectify(changed)
            changed, _ = self.compare_sinks(quiet=True)
        hidden = self.hidden_differences(suspects, changed)
        log(f"{len(hidden)} more sinks differ by proof alone")
        changed = changed + hidden
        log(f"{len(changed)} sinks left for their own cones")
        hooks = []
        for instance, pin_bit in changed:
            revised_bit = self.revised.pin_net(instance, pin_bit) if instance != "port" else pin_bit
            net = self.realize(revised_bit)
            hooks.append((instance, pin_bit, net))
        for revised_name, base_name in self.new_flops.items():
            net = self.realize(self.revised.pin_net(revised_name, "D"))
            self.attach(base_name, "D", net)
        self.rehook(hooks)
        self.sweep()
        if self.args.drop_connection >= 0:
            self.drop(self.args.drop_connection)

    def drop(self, index):
        """Leave out one connection: a re-hooked input keeps its old net, a new input stays open."""
        added = {name for name, _ in self.added_cells}

        def is_input(connection):
            instance = self.base_netlist.instances.get(connection[0])
            return instance is not None and self.base.direction(instance.master, connection[1]) == "input"

        rehooked = [c for c in self.connects if c[0] not in added and is_input(c)
                    and self.original_net(c[0], c[1]) in self.base.driver]
        if rehooked:
            instance, pin, net = rehooked[index]
            self.base.set_pin_net(instance, pin, self.original_net(instance, pin))
            log(f"dropping the re-hook of {plain_name(instance)} {pin} to {net}")
        else:
            instance, pin, net = [c for c in self.connects if c[0] in added and is_input(c)][index]
            self.base_netlist.instances[instance].pins[pin] = None
            log(f"dropping the connection of {plain_name(instance)} {pin} to {net}")
        self.connects.remove((instance, pin, net))

    def original_net(self, instance, pin_bit):
        pin, _, index = pin_bit.partition("[")
        bits = self.original.get(instance, {}).get(pin)
        if not bits:
            return None
        return bits[len(bits) - 1 - int(index[:-1])] if index else bits[0]

    def index_base(self):
        self.clock_nets = self.clock_network(self.base)
        self.table = {}
        driven = [b for b in self.base.driver if b not in self.clock_nets]
        for bit in driven:
            kind = self.base.driver[bit][0]
            if kind == "assign":
                continue
            signature = self.base_value(bit).tobytes()
            self.table.setdefault(signature, []).append(bit)

    def clock_network(self, graph):
        nets = set()
        stack = []
        for name, instance in graph.netlist.instances.items():
            master = self.cells.get(instance.master)
            if master and master["sequential"] and "CLK" in instance.pins and instance.pins["CLK"]:
                stack.append(instance.pins["CLK"][0])
        while stack:
            bit = graph.resolve(stack.pop())
            if bit in nets:
                continue
            nets.add(bit)
            kind = graph.driver.get(bit, (None,))[0]
            if kind and kind not in ("port", "assign") and graph.combinational(kind):
                stack.extend(graph.instance_inputs(kind).values())
            elif kind and kind not in ("port", "assign"):
                clock = graph.netlist.instances[kind].pins.get("CLK")
                if clock:
                    stack.append(clock[0])
        return nets

    def sinks(self, graph):
        result = {}
        for name, instance in graph.netlist.instances.items():
            if graph.combinational(name):
                continue
            for pin, bits in instance.pins.items():
                if not bits or pin == "CLK" or graph.direction(instance.master, pin) == "output":
                    continue
                for pin_bit, bit in graph.pin_bits(instance, pin, bits):
                    result[(name, pin_bit)] = bit
        for name, direction in graph.netlist.ports.items():
            if direction == "output":
                for bit in graph.netlist.port_bits(name):
                    result[("port", bit)] = bit
        return result

    def compare_sinks(self, quiet=False):
        base_sinks = self.sinks(self.base)
        revised_sinks = self.sinks(self.revised)
        self.base_sinks = base_sinks
        self.revised_sinks = revised_sinks
        changed = []
        new = []
        for (name, pin_bit), bit in revised_sinks.items():
            if name in self.new_flops:
                continue
            if name != "port" and name not in self.base_netlist.instances:
                if name not in new:
                    new.append(name)
                continue
            if (name, pin_bit) not in base_sinks:
                if name == "port" and pin_bit.startswith("scan_out"):
                    continue
                raise RuntimeError(f"sink {name} {pin_bit} is missing in the base netlist")
            if name == "port" and pin_bit.startswith("scan_out"):
                continue
            base_bit = base_sinks[(name, pin_bit)]
            if self.revised_value(bit).tobytes() != self.base_value(base_bit).tobytes():
                changed.append((name, pin_bit))
        gone = sorted({n for n, _ in base_sinks if n != "port" and n not in self.revised_netlist.instances
                       and not self.base.combinational(n)
                       and self.base_netlist.instances[n].master in self.cells
                       and not self.base_netlist.instances[n].master.startswith(("TIE",))})
        if gone and not quiet:
            log(f"{len(gone)} registers of the base are missing in the revised netlist: {', '.join(gone[:5])}")
        return changed, new

    # Sinks whose revised cone holds a net without a base match or a new register
    def suspect_sinks(self):
        clean = {}

        def is_clean(bit):
            stack = [self.revised.resolve(bit)]
            while stack:
                bit = stack[-1]
                if bit in clean:
                    stack.pop()
                    continue
                key = self.revised.boundary_key(bit)
                kind = self.revised.driver.get(bit, (None,))[0]
                if kind in (None, "port", "assign") or not self.revised.combinational(kind):
                    clean[bit] = not (key[0] == "pin" and key[1] in self.new_flops)
                    stack.pop()
                    continue
                inputs = [self.revised.resolve(b) for b in self.revised.instance_inputs(kind).values()]
                missing = [b for b in inputs if b not in clean]
                if missing:
                    stack.extend(missing)
                    continue
                stack.pop()
                clean[bit] = all(clean[b] for b in inputs) and self.revised_value(bit).tobytes() in self.table
            return clean[self.revised.resolve(bit)]

        return [sink for sink, bit in self.sinks(self.revised).items()
                if sink[0] not in self.new_flops and not (sink[0] == "port" and sink[1].startswith("scan_out"))
                and not is_clean(bit)]

    def hidden_differences(self, suspects, changed):
        known = set(changed)
        base_sinks = self.sinks(self.base)
        revised_sinks = self.sinks(self.revised)
        pairs = {}
        for sink in suspects:
            if sink in known or sink not in base_sinks:
                continue
            pairs[(revised_sinks[sink], base_sinks[sink])] = sink
        failing = self.prover.differing(list(pairs))
        if self.prover.unproved:
            log(f"{len(self.prover.unproved)} of {len(pairs)} suspect sinks left unproved within the budget; "
                "signatures agree on them")
        return [pairs[pair] for pair in failing]

    # Points of change: base nets that, given a revised function, mend many sinks at once
    def rectify(self, changed):
        self.revised_table = set()
        for bit in self.revised.driver:
            self.revised_table.add(self.revised_value(bit).tobytes())
        self.topological = {name: i for i, name in enumerate(self.base.order())}
        named = self.named_points()
        log(f"{len(named)} nets keep their names in both netlists")
        rounds = 0
        while changed and rounds < 50:
            rounds += 1
            started = time.time()

            # Mend named nets first, upstream first
            # Each is known to need its revised function, so it is taken on
            # its own proof, even where other changes still mask its sinks.
            best = self.mend_named(named)
            if best is not None:
                place, operation, other, signature = best
                result = self.trial(place, signature, set(changed))
                mends = "an unknown number" if result is None else result[0]
                log(f"round {rounds}: {len(changed)} sinks differ; named net {plain_name(place)} becomes {operation} "
                    f"of itself and {plain_name(other)}, proved, which mends {mends} ({time.time() - started:.0f} s)")
                self.substitute(place, signature=signature,
                                build=lambda old: self.build_gate(operation, old, other))
                changed, _ = self.compare_sinks(quiet=True)
                continue

            best = self.resubstitute(changed)
            if best is not None:
                rank, place, operation, other, signature = best
                log(f"round {rounds}: {len(changed)} sinks differ; {plain_name(place)} becomes {operation} of "
                    f"itself and {plain_name(other)}, which mends {rank[0]} ({time.time() - started:.0f} s)")
                self.substitute(place, signature=signature,
                                build=lambda old: self.build_gate(operation, old, other))
            else:
                best = self.best_substitution(changed)
                if best is None:
                    break
                score, fixed, revised_bit, base_bit = best
                log(f"round {rounds}: {len(changed)} sinks differ; {plain_name(base_bit)} takes revised net "
                    f"{plain_name(revised_bit)}, which mends {fixed} ({time.time() - started:.0f} s)")
                self.substitute(base_bit, revised_bit)
            changed, _ = self.compare_sinks(quiet=True)

    # Inner nets of the same name in both netlists, each driven by logic
    def named_points(self):
        ports = {bit for graph in (self.base, self.revised) for name in graph.netlist.ports
                 for bit in graph.netlist.port_bits(name)}
        points = []
        for bit, (kind, _) in self.base.driver.items():
            if GENERATED.fullmatch(plain_name(bit)) or bit in self.clock_nets or bit in ports:
                continue
            if kind in ("port", "assign") or not self.base.combinational(kind):
                continue
            revised_kind = self.revised.driver.get(self.revised.resolve(bit), (None,))[0]
            if revised_kind in (None, "port", "assign") or not self.revised.combinational(revised_kind):
                continue
            points.append((self.topological.get(kind, 0), bit))
        self.named_tried = set()
        return [bit for _, bit in sorted(points)]

    def mend_named(self, named):
        for place in named:
            if place in self.named_tried or place not in self.base.driver:
                continue
            revised_bit = self.revised.resolve(place)
            target = self.revised_value(revised_bit)
            if np.array_equal(self.base_value(place), target):
                continue
            self.named_tried.add(place)
            choice = self.fit(place, revised_bit, target)
            if choice is not None:
                return (place,) + choice
            log(f"named net {plain_name(place)} differs and no single gate on it is proved")
        return None

    # One gate that gives a net the revised function, tried cheapest first
    def fit(self, place, revised_bit, target, tries=3):
        fan_out = self.fanout_nets(place)
        pool = sorted({bit for nets in self.table.values() for bit in nets
                       if bit in self.base.driver and bit not in fan_out and bit not in self.clock_nets},
                      key=self.preference)
        if not pool:
            return None
        pool_values = np.stack([self.base_value(bit) for bit in pool])
        old = self.base_value(place)[None, :]
        ones = self.base_value.ones
        for operation in sorted(GATES, key=GATE_COSTS.get):
            signatures = evaluate(GATES[operation], {"A": old, "B": pool_values}, ones)
            hits = np.nonzero(np.all(signatures == target, axis=1))[0]
            for index in hits[:tries]:
                other = pool[int(index)]
                if self.prover.equal_gate(revised_bit, operation, place, other):
                    return operation, other, signatures[index]
        return None

    def matched(self, bit):
        signature = self.revised_value(bit)
        return signature.tobytes() in self.table or (~signature).tobytes() in self.table

    def reach(self, graph, sinks):
        """Bit masks of the given sinks that each net of their cones reaches."""
        masks = {}
        for index, bit in enumerate(sinks):
            flag = 1 << index
            stack = [graph.resolve(bit)]
            seen = set()
            while stack:
                bit = stack.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                masks[bit] = masks.get(bit, 0) | flag
                kind = graph.driver.get(bit, (None,))[0]
                if kind not in (None, "port", "assign") and graph.combinational(kind):
                    stack.extend(graph.resolve(b) for b in graph.instance_inputs(kind).values())
        return masks

    def best_substitution(self, changed):
        changed = [c for c in changed if c in self.revised_sinks and c in self.base_sinks]
        revised_reach = self.reach(self.revised, [self.revised_sinks[c] for c in changed])
        base_reach = self.reach(self.base, [self.base_sinks[c] for c in changed])

        # Revised nets that no base net computes
        unmatched = []
        for bit in revised_reach:
            kind = self.revised.driver.get(bit, (None,))[0]
            if kind in (None, "port", "assign") or not self.revised.combinational(kind):
                continue
            if not self.matched(bit):
                unmatched.append(bit)
        if not unmatched:
            return None
        unmatched_values = np.stack([self.revised_value(b) for b in unmatched])

        # Base nets that no revised net computes, where their inputs all have one
        def old_only(bit):
            signature = self.base_value(bit)
            return (signature.tobytes() not in self.revised_table
                    and (~signature).tobytes() not in self.revised_table)

        places = []
        for bit in base_reach:
            kind = self.base.driver.get(bit, (None,))[0]
            if kind in (None, "port", "assign") or not self.base.combinational(kind) or bit in self.clock_nets:
                continue
            if not old_only(bit):
                continue
            inputs = [self.base.resolve(b) for b in self.base.instance_inputs(kind).values()]
            if any(b in base_reach and old_only(b) and self.base.driver.get(b, (None,))[0] not in
                   (None, "port", "assign") and self.base.combinational(self.base.driver[b][0]) for b in inputs):
                continue
            places.append(bit)
        log(f"{len(unmatched)} revised nets without a match, {len(places)} base nets where the change starts")
        changed_set = set(changed)
        best = None
        tried = 0
        for base_bit in places:
            mask = base_reach[base_bit]
            distance = np.unpackbits((unmatched_values ^ self.base_value(base_bit)).view(np.uint8), axis=1).sum(axis=1)
            scored = []
            for index, revised_bit in enumerate(unmatched):
                other = revised_reach[revised_bit]
                common = bin(mask & other).count("1")
                if common:
                    scored.append((-common / bin(mask | other).count("1"), int(distance[index]), revised_bit))
            scored.sort()
            for _, _, revised_bit in scored[:8]:
                tried += 1
                result = self.trial(base_bit, self.revised_value(revised_bit), changed_set)
                if result is None:
                    continue
                fixed, gained, broken = result
                if broken or gained <= 0:
                    continue
                rank = (fixed, gained, -self.preference(base_bit)[0])
                if best is None or rank > best[0]:
                    best = (rank, fixed, revised_bit, base_bit)
        log(f"tried {tried} substitutions")
        if best is None:
            return None
        return best[0], best[1], best[2], best[3]

    def propagate(self, base_bit, signature, limit=0):
        """New values in the fan-out of a base net, and the sinks they reach."""
        values = self.base_value.values
        ones = self.base_value.ones
        changed = {base_bit: signature}
        reached = set()
        heap = []
        queued = set()

        def push_loads(bit):
            for name, pin in self.base.loads.get(bit, []):
                if name == "port":
                    reached.add(("port", pin))
                elif name == "assign":
                    reached.add(("port", pin))
                elif self.base.combinational(name):
                    if name not in queued:
                        queued.add(name)
                        heapq.heappush(heap, (self.topological.get(name, 0), name))
                else:
                    reached.add((name, pin))

        push_loads(base_bit)
        evaluated = 0
        while heap:
            _, name = heapq.heappop(heap)
            evaluated += 1
            if limit and evaluated > limit:
                return None, None
            instance = self.base_netlist.instances[name]
            cell = self.cells[instance.master]
            inputs = {pin: changed.get(b, values.get(b)) for pin, b in self.base.instance_inputs(name).items()}
            if any(v is None for v in inputs.values()):
                inputs = {pin: changed.get(b) if b in changed else self.base_value(b)
                          for pin, b in self.base.instance_inputs(name).items()}
            for pin, tree in cell["trees"].items():
                bits = instance.pins.get(pin)
                if not bits:
                    continue
                result = evaluate(tree, inputs, ones)
                if not np.array_equal(result, values.get(bits[0])):
                    changed[bits[0]] = result
                    push_loads(bits[0])
        return changed, reached

    def trial(self, base_bit, signature, changed_set):
        changed, reached = self.propagate(base_bit, signature, limit=5000)
        if changed is None:
            return None
        fixed = broken = gained = 0
        for sink in reached:
            if sink not in self.revised_sinks or sink not in self.base_sinks:
                continue
            if sink[0] == "port" and sink[1].startswith("scan_out"):
                continue
            base_bit = self.base.resolve(self.base_sinks[sink])
            value = changed.get(base_bit, self.base_value(base_bit))
            target = self.revised_value(self.revised_sinks[sink])
            equal = np.array_equal(value, target)
            if sink in changed_set:
                fixed += equal
                gained += popcount(self.base_value(base_bit) ^ target) - popcount(value ^ target)
            elif not equal:
                broken += 1
        return fixed, gained, broken

    def substitute(self, base_bit, revised_bit=None, signature=None, build=None):
        values = self.base_value.values
        if revised_bit is not None:
            signature = self.revised_value(revised_bit)
            build = lambda old: self.realize(revised_bit)
        new_values, _ = self.propagate(base_bit, signature)
        fan_out = set(new_values) | self.fanout_nets(base_bit)

        # Hand the old function to a new net and keep the fan-out out of reach
        old = self.new_net()
        driver = self.base.driver.pop(base_bit)
        self.base.set_pin_net(driver[0], driver[1], old)
        self.base.driver[old] = driver
        self.connect(driver[0], driver[1], old)
        values[old] = values[base_bit]
        self.table.setdefault(values[old].tobytes(), []).append(old)
        for bit in fan_out:
            if bit not in values:
                continue
            entry = self.table.get(values[bit].tobytes(), [])
            if bit in entry:
                entry.remove(bit)
        self.realized = {k: v for k, v in self.realized.items() if v not in fan_out}
        self.prover.cache.clear()

        # Drive the net from the revised logic
        net = build(old)
        if net in self.added_nets and self.base.driver.get(net, ("port",))[0] in self.base_netlist.instances:
            name, pin = self.base.driver.pop(net)
            self.base.set_pin_net(name, pin, base_bit)
            self.base.driver[base_bit] = (name, pin)
            self.connects = [(i, p, base_bit if n == net else n) for i, p, n in self.connects]
            self.added_nets.remove(net)
            self.base_netlist.wires.remove(net)
            for load in self.base.loads.pop(net, []):
                self.base.set_pin_net(load[0], load[1], base_bit)
                self.base.loads.setdefault(base_bit, []).append(load)
            self.realized = {k: (base_bit if v == net else v) for k, v in self.realized.items()}
        else:
            for load in list(self.base.loads.get(base_bit, [])):
                if load[0] in ("port", "assign"):
                    raise RuntimeError(f"cannot move the port load of {base_bit}")
                self.base.set_pin_net(load[0], load[1], net)
                self.base.loads.setdefault(net, []).append(load)
                self.connect(load[0], load[1], net)
            self.base.loads[base_bit] = []
            self.touched.add(base_bit)
        self.touched.add(old)

        # Take up the new values of the fan-out
        for bit in fan_out:
            value = new_values.get(bit, values.get(bit))
            if value is None or bit == base_bit and base_bit not in self.base.driver:
                continue
            values[bit] = value
            self.table.setdefault(value.tobytes(), []).append(bit)
        if revised_bit is not None:
            self.realized[self.revised.resolve(revised_bit)] = base_bit if base_bit in self.base.driver else net
        self.prover.cache.clear()

    def fanout_nets(self, bit):
        nets = set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if bit in nets:
                continue
            nets.add(bit)
            for name, _ in self.base.loads.get(bit, []):
                if name in ("port", "assign") or not self.base.combinational(name):
                    continue
                instance = self.base_netlist.instances[name]
                for pin, bits in instance.pins.items():
                    if bits and self.base.direction(instance.master, pin) == "output":
                        stack.append(bits[0])
        return nets

    # Resubstitution: one gate on a base net, from its old value and one other net
    def resubstitute(self, changed):
        changed = [c for c in changed if c in self.revised_sinks and c in self.base_sinks]
        base_reach = self.reach(self.base, [self.base_sinks[c] for c in changed])
        ones = self.base_value.ones
        zeros = ~ones
        places = []
        for bit, mask in base_reach.items():
            kind = self.base.driver.get(bit, (None,))[0]
            if kind in (None, "port", "assign") or not self.base.combinational(kind) or bit in self.clock_nets:
                continue
            places.append((-bin(mask).count("1"), self.preference(bit), bit))
        places = [bit for _, _, bit in sorted(places)[:150]]
        pool = [b for b in base_reach if b not in self.clock_nets and self.base.driver.get(b, (None,))[0] is not None]
        pool_values = np.stack([self.base_value(b) for b in pool])
        changed_set = set(changed)
        best = None
        for place in places:
            outcome = []
            for forced in (zeros, ones):
                new_values, reached = self.propagate(place, forced, limit=20000)
                if new_values is None:
                    break
                agree = ones.copy()
                for sink in reached:
                    if sink not in self.revised_sinks or sink not in self.base_sinks:
                        continue
                    if sink[0] == "port" and sink[1].startswith("scan_out"):
                        continue
                    bit = self.base.resolve(self.base_sinks[sink])
                    value = new_values.get(bit, self.base_value(bit))
                    agree &= ~(value ^ self.revised_value(self.revised_sinks[sink]))
                outcome.append(agree)
            if len(outcome) < 2:
                continue
            need_one = outcome[1] & ~outcome[0]
            need_zero = outcome[0] & ~outcome[1]
            if not need_one.any() and not need_zero.any():
                continue
            old = self.base_value(place)
            if not (need_one & ~old).any() and not (need_zero & old).any():
                continue
            fan_out = self.fanout_nets(place)
            allowed = np.array([b not in fan_out for b in pool])
            choice = self.cheapest(old, need_one, need_zero, pool_values, allowed)
            if choice is None:
                continue
            cost, operation, index, signature = choice
            result = self.trial(place, signature, changed_set)
            if result is None:
                continue
            fixed, gained, broken = result
            if broken or gained <= 0:
                continue
            rank = (fixed, gained, -cost)
            if best is None or rank > best[0]:
                best = (rank, place, operation, pool[index], signature)
        return best

    def cheapest(self, old, need_one, need_zero, pool, allowed):
        def empty(matrix):
            return ~np.any(matrix, axis=1) & allowed

        options = [
            (0, "same", empty(need_one & ~pool) & empty(need_zero & pool)),
            (1, "not", empty(need_one & pool) & empty(need_zero & ~pool)),
        ]
        if not (need_one & ~old).any():
            options.append((1, "and", empty(need_one & ~pool) & empty(need_zero & old & pool)))
            options.append((2, "and_not", empty(need_one & pool) & empty(need_zero & old & ~pool)))
        if not (need_zero & old).any():
            options.append((1, "or", empty(need_zero & pool) & empty(need_one & ~old & ~pool)))
            options.append((2, "or_not", empty(need_zero & ~pool) & empty(need_one & ~old & pool)))
        options.append((1, "xor", empty(need_one & ~(old ^ pool)) & empty(need_zero & (old ^ pool))))
        options.sort(key=lambda o: o[0])
        for cost, operation, fits in options:
            hits = np.nonzero(fits)[0]
            if len(hits):
                index = int(hits[0])
                other = pool[index]
                signature = {"same": other, "not": ~other, "and": old & other, "and_not": old & ~other,
                             "or": old | other, "or_not": old | ~other, "xor": old ^ other}[operation]
                return cost, operation, index, signature
        return None

    def build_gate(self, operation, old, other):
        if operation == "same":
            return other
        masters = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R", "xor": "XOR2x2_ASAP7_75t_R"}
        if operation == "not":
            return self.add_gate("INVx1_ASAP7_75t_R", {"A": other}, "Y")
        if operation.endswith("_not"):
            other = self.add_gate("INVx1_ASAP7_75t_R", {"A": other}, "Y")
            operation = operation[:-4]
        return self.add_gate(masters[operation], {"A": old, "B": other}, "Y")

    # New registers
    # A new register keeps its synthesized name rather than the ECO prefix,
    # because the equivalence check and the register checks pair by name.
    def add_flop(self, revised_name):
        instance = self.revised_netlist.instances[revised_name]
        name = self.new_cell(instance.master, revised_name)
        self.new_flops[revised_name] = name
        source = self.clock_source(self.revised, instance.pins["CLK"][0])
        leaf = self.clock_leaf(revised_name, source)
        self.base_netlist.instances[name].pins["CLK"] = [leaf]
        self.clocks.append((name, "CLK", plain_name(source[0]), source[1]))
        self.scans.append(name)
        for pin, bits in instance.pins.items():
            if bits and self.cells[instance.master]["pins"].get(pin) == "output":
                net = self.new_net()
                self.base.set_pin_net(name, pin, net)
                self.base.driver[net] = (name, pin)
                self.connect(name, pin, net)
        return name

    def clock_source(self, graph, bit):
        while True:
            bit = graph.resolve(bit)
            kind, pin = graph.driver.get(bit, (None, None))
            if kind == "port":
                return ("", bit)
            if kind is None:
                raise RuntimeError(f"clock net {bit} has no driver")
            if graph.combinational(kind):
                inputs = list(graph.instance_inputs(kind).values())
                bit = inputs[0]
                continue
            return (kind, pin)

    def clock_leaf(self, revised_name, source):
        best = None
        for name, instance in self.base_netlist.instances.items():
            clock = instance.pins.get("CLK")
            master = self.cells.get(instance.master)
            if not clock or not master or not master["sequential"] or name in self.new_flops.values():
                continue
            if not clock[0] or self.clock_source(self.base, clock[0]) != source:
                continue
            shared = len(os.path.commonprefix([plain_name(name), plain_name(revised_name)]))
            if best is None or shared > best[0]:
                best = (shared, clock[0])
        if best is None:
            raise RuntimeError(f"no clock net of {source} for {revised_name}")
        return best[1]

    # Nets of the base that compute a revised net, added where none does
    def realize(self, bit):
        bit = self.revised.resolve(bit)
        if bit in self.realized:
            return self.realized[bit]
        net = self.find(bit)
        if net is None:
            net = self.copy(bit)
        net = self.past_lone_buffer(net)
        self.realized[bit] = net
        return net

    # Take a value behind the buffer that is its net's only load
    # Such a buffer is a port buffer or one that repair put at a long
    # net's driver. A new load on the net before it would leave a port
    # unbuffered or hang a long wire on a weak driver, a partition's pin
    # for one, and break sign-off's electrical limits.
    def past_lone_buffer(self, net):
        loads = [load for load in self.base.loads.get(net, []) if load[0] not in ("port", "assign")]
        if len(loads) != 1 or loads[0][0] not in self.base_netlist.instances:
            return net
        cell = self.cells.get(self.base_netlist.instances[loads[0][0]].master, {})
        if not cell.get("buffer"):
            return net
        buffered = self.base.pin_net(loads[0][0], next(iter(cell["trees"])))
        return net if buffered is None else buffered

    def find(self, bit, inverted=False):
        key = self.revised.boundary_key(bit)
        if key[0] == "pin" and key[1] in self.new_flops:
            return None if inverted else self.base.pin_net(self.new_flops[key[1]], key[2])
        if key[0] == "pin" and key[1] in self.base_netlist.instances and not inverted:
            net = self.base.pin_net(key[1], key[2])
            if net is not None and not self.base.combinational(key[1]):
                return net
        if key[0] == "port" and not inverted:
            return bit
        signature = self.revised_value(bit)
        if inverted:
            signature = ~signature
        candidates = self.table.get(signature.tobytes(), [])
        candidates = sorted(candidates, key=self.preference)
        for candidate in candidates[:3]:
            if self.prover.equal(bit, candidate, inverted):
                return candidate
        return None

    def preference(self, bit):
        kind = self.base.driver[bit][0]
        if kind == "port":
            return (0, bit)
        master = self.cells.get(self.base_netlist.instances[kind].master, {})
        buffered = master.get("buffer", False)
        return (1 + buffered, len(self.base.loads.get(bit, [])), bit)

    def copy(self, bit):
        kind, pin = self.revised.driver.get(bit, (None, None))
        if kind is None or kind == "port" or not self.revised.combinational(kind):
            raise RuntimeError(f"revised net {bit} ({kind}) has no counterpart in the base")
        instance = self.revised_netlist.instances[kind]
        cell = self.cells[instance.master]
        inputs = self.revised.instance_inputs(kind)
        if cell["buffer"]:
            return self.realize(next(iter(inputs.values())))
        if not cell["inverter"]:
            inverse = self.find(bit, inverted=True)
            if inverse is not None and not all(self.cheap(b) for b in inputs.values()):
                return self.add_gate("INVx1_ASAP7_75t_R", {"A": inverse}, "Y")
        if kind in self.copied:
            return self.base.pin_net(self.copied[kind], pin)
        connections = {p: self.realize(b) for p, b in inputs.items()}
        name = self.new_cell(instance.master)
        self.copied[kind] = name
        for input_pin, net in connections.items():
            self.attach(name, input_pin, net)
        result = None
        for output_pin in cell["trees"]:
            revised_out = instance.pins.get(output_pin)
            if not revised_out:
                continue
            net = self.new_net()
            self.base.set_pin_net(name, output_pin, net)
            self.base.driver[net] = (name, output_pin)
            self.connect(name, output_pin, net)
            self.realized.setdefault(self.revised.resolve(revised_out[0]), net)
            if output_pin == pin:
                result = net
        return result

    def cheap(self, bit):
        bit = self.revised.resolve(bit)
        key = self.revised.boundary_key(bit)
        if bit in self.realized or key[0] == "port":
            return True
        if key[0] == "pin" and not self.revised.combinational(key[1]):
            return True
        return self.revised_value(bit).tobytes() in self.table

    def add_gate(self, master, inputs, output):
        name = self.new_cell(master)
        for pin, net in inputs.items():
            self.attach(name, pin, net)
        net = self.new_net()
        self.base.set_pin_net(name, output, net)
        self.base.driver[net] = (name, output)
        self.connect(name, output, net)
        return net

    def attach(self, name, pin, net):
        self.base.set_pin_net(name, pin, net)
        self.base.loads.setdefault(net, []).append((name, pin))
        self.connect(name, pin, net)

    # Re-hook the changed sinks ahead of any buffers that serve them alone
    def rehook(self, hooks):
        for index, (instance, pin_bit, net) in enumerate(hooks):
            if instance == "port":
                kind = self.base.driver.get(self.base.resolve(pin_bit), (None,))[0]
                if kind in (None, "port", "assign") or not self.cells[self.base_netlist.instances[kind].master]["buffer"]:
                    raise RuntimeError(f"output {pin_bit} changed and has no output buffer to re-hook")
                instance, pin_bit = kind, self.cells[self.base_netlist.instances[kind].master]["inputs"][0]
            old = self.base.pin_net(instance, pin_bit)
            while True:
                kind = self.base.driver.get(old, (None,))[0]
                if kind in (None, "port", "assign") or not self.base.combinational(kind):
                    break
                master = self.cells[self.base_netlist.instances[kind].master]
                if not master["buffer"] or len(self.base.loads.get(old, [])) != 1:
                    break
                instance, pin_bit = kind, master["inputs"][0]
                old = self.base.pin_net(instance, pin_bit)
            self.connect(instance, pin_bit, net)
            self.base.set_pin_net(instance, pin_bit, net)
            self.base.loads[old].remove((instance, pin_bit))
            self.base.loads.setdefault(net, []).append((instance, pin_bit))
            self.touched.add(old)

    def sweep(self):
        stack = list(self.touched)
        while stack:
            net = stack.pop()
            if self.base.loads.get(net):
                continue
            kind = self.base.driver.get(net, (None,))[0]
            if kind in (None, "port", "assign") or not self.base.combinational(kind):
                continue
            instance = self.base_netlist.instances[kind]
            outputs = [bits[0] for pin, bits in instance.pins.items()
                       if bits and self.base.direction(instance.master, pin) == "output"]
            if any(self.base.loads.get(b) for b in outputs):
                continue
            self.removed_cells.append(kind)
            del self.base_netlist.instances[kind]
            for bit in outputs:
                del self.base.driver[bit]
                self.removed_nets.append(bit)
            for pin, bit in self.base.instance_inputs_of(instance).items():
                self.base.loads[bit].remove((kind, pin))
                stack.append(bit)
        gone = set(self.removed_nets)
        for net in list(self.touched):
            if net not in gone and not self.base.loads.get(net) and net not in self.base.driver:
                self.removed_nets.append(net)
        self.removed_nets = [n for n in dict.fromkeys(self.removed_nets)
                             if not self.base.loads.get(n) and n not in self.base.driver
                             and not re.match(r"[A-Za-z_]\w*\[\d+\]$", n)]
        removed = set(self.removed_nets)
        self.base_netlist.wires = [w for w in self.base_netlist.wires if w not in removed]

    # Edit list for the physical stage
    def write_edits(self, path):
        removed = set(self.removed_cells)
        dropped = {n for n in self.removed_nets if n in set(self.added_nets)}
        gone_cells = {n for n, _ in self.added_cells if n in removed}
        self.removed_cells = [n for n in self.removed_cells if n not in gone_cells]
        self.added_cells = [(n, m) for n, m in self.added_cells if n not in gone_cells]
        self.added_nets = [n for n in self.added_nets if n not in dropped]
        self.removed_nets = [n for n in self.removed_nets if n not in dropped]
        self.connects = [(i, p, n) for i, p, n in self.connects
                         if i not in removed and n not in dropped]
        lines = [f"eco_remove_cell {{{plain_name(n)}}}" for n in self.removed_cells]
        lines += [f"eco_add_net {{{n}}}" for n in self.added_nets]
        lines += [f"eco_add_cell {{{plain_name(n)}}} {{{m}}}" for n, m in self.added_cells]
        lines += [f"eco_connect {{{plain_name(i)}}} {{{p}}} {{{plain_name(n)}}}" for i, p, n in self.connects]
        lines += [f"eco_disconnect {{{plain_name(i)}}} {{{p}}}" for i, p in self.disconnects]
        lines += [f"eco_clock {{{plain_name(i)}}} {{{p}}} {{{s}}} {{{sp}}}" for i, p, s, sp in self.clocks]
        lines += [f"eco_scan {{{plain_name(n)}}}" for n in self.scans]
        lines += [f"eco_remove_net {{{plain_name(n)}}}" for n in self.removed_nets]
        summary = (f"eco: {len(self.added_cells)} cells added, {len(self.removed_cells)} removed, "
                   f"{len(self.added_nets)} nets")
        lines.append(f"# {summary}")
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(summary, flush=True)


def read_boxes(paths):
    boxes = {}
    for path in paths:
        _, modules = read_netlist(path)
        for name, module in modules.items():
            boxes[name] = dict(module.ports)
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch of a routed netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", required=True, help="routed netlist of the base revision")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the revised RTL")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--boxes", action="append", default=[], help="Verilog modules of black boxes")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--drop-connection", type=int, default=-1,
                        help="leave out this re-hook of a changed sink, to see the check fail")
    args = parser.parse_args()

    faulthandler.register(signal.SIGUSR1)
    started = time.time()
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    finish_cells(cells)
    log(f"{len(cells)} cells from {len(args.liberty)} Liberty files")
    patch = Patch(args, cells, read_boxes(args.boxes))
    patch.run()
    log(f"proofs of reused nets: {patch.prover.proved} proved, {patch.prover.refuted} refuted, "
        f"{patch.prover.unknown} undecided")
    patch.write_edits(args.edits)
    os.makedirs(os.path.dirname(os.path.abspath(args.patched)), exist_ok=True)
    write_netlist(patch.base_netlist, args.patched, f"// {args.top} with the functional patch {args.prefix.rstrip('_')}")
    log(f"wrote {args.edits} and {args.patched} in {time.time() - started:.1f} s")


if __name__ == "__main__":
    sys.exit(main())
