#!/usr/bin/env python3
"""Finds the logic that a functional change adds to a routed layout and maps it onto the layout's spare cells."""

import argparse
import hashlib
import itertools
import re
import sys

SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")


def unescape(name):
    return name.replace("\\", "")


# Liberty functions

class Function:
    """A Liberty function, compiled for bit-parallel simulation and kept as a truth table."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()]", text)
        self.position = 0
        self.names = []
        code = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"unparsed Liberty function '{text}'")
        self.evaluate = eval(f"lambda v, M: {code}")
        self.table = self.truth_table()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("|", "+", ")"):
            if self.peek() in ("&", "*"):
                self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return f"(M ^ {self.parse_unary()})"
        token = self.take()
        if token == "(":
            code = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"unbalanced Liberty function '{self.text}'")
        elif token in ("0", "1"):
            code = "0" if token == "0" else "M"
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected '{token}' in Liberty function '{self.text}'")
        else:
            if token not in self.names:
                self.names.append(token)
            code = f"v[{self.names.index(token)}]"
        while self.peek() == "'":
            self.take()
            code = f"(M ^ {code})"
        return code

    def truth_table(self):
        count = len(self.names)
        size = 1 << count
        mask = (1 << size) - 1
        columns = []
        for index in range(count):
            column = 0
            for row in range(size):
                if row >> index & 1:
                    column |= 1 << row
            columns.append(column)
        return self.evaluate(columns, mask)

    def three_valued(self, values):
        """Output of the table for inputs 0, 1 or None (unknown); None if the known inputs leave it open."""
        free = [index for index, value in enumerate(values) if value is None]
        base = sum(1 << index for index, value in enumerate(values) if value == 1)
        seen = set()
        for fill in range(1 << len(free)):
            row = base
            for bit, index in enumerate(free):
                if fill >> bit & 1:
                    row |= 1 << index
            seen.add(self.table >> row & 1)
            if len(seen) == 2:
                return None
        return seen.pop()

    def rows_for(self, value, values):
        """Input rows that give the output value and agree with the known inputs."""
        for row in range(1 << len(self.names)):
            if (self.table >> row & 1) != value:
                continue
            if all(known is None or (row >> index & 1) == known for index, known in enumerate(values)):
                yield row


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.sequential = False
        self.max_capacitance = {}

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin]
        return self.pins.get(re.sub(r"\[\d+\]$", "", pin))


def read_liberty(paths):
    """Pins, directions, functions and the next state of registers, from Liberty's cell groups."""
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|test_cell)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function|next_state|max_capacitance)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        with open(path) as stream:
            for line in stream:
                opens = line.count("{")
                opened = group.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    parent = stack[-1][0] if stack else None
                    if kind == "bus":
                        name = re.sub(r"\[.*$", "", name)
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif parent == "cell" and kind in ("pin", "bus"):
                        cell.pins.setdefault(name, None)
                    elif parent == "cell" and kind in ("ff", "latch", "statetable"):
                        cell.sequential = True
                        if kind != "statetable":
                            cell.state = [part.strip().strip('"') for part in name.split(",")]
                    stack.append((kind, name))
                    opens -= 1
                elif cell is not None and len(stack) >= 2 and stack[-2][0] == "cell":
                    kind, name = stack[-1]
                    found = attribute.match(line)
                    if found:
                        key, value = found.groups()
                        if kind in ("pin", "bus") and key == "direction":
                            cell.pins[name] = value.strip()
                        elif kind == "pin" and key == "function":
                            cell.functions[name] = Function(value.strip())
                        elif kind == "pin" and key == "max_capacitance":
                            cell.max_capacitance[name] = float(value)
                        elif kind == "ff" and key == "next_state":
                            cell.next_state = Function(value.strip())
                stack.extend([("", "")] * opens)
                for _ in range(line.count("}")):
                    if stack and stack.pop()[0] == "cell":
                        cell = None
    return cells


# Netlists

class Netlist:
    """Cells with their pins' nets, ports, and for a layout the cells' places."""

    def __init__(self, source):
        self.source = source
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.port_nets = {}
        self.places = {}
        self.held = set()
        self.wire = {}

    def connect(self, instance, pin, net):
        self.cells[instance][1][pin] = net


LAYER_STACK = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]


def held_wiring(routing, held):
    """Whether a net's DEF wiring has a wire or a via on a held layer. A via is
    written after a point on its lower metal."""
    for statement in re.split(r"\b(?:ROUTED|NEW)\s+", routing)[1:]:
        words = re.sub(r"\([^)]*\)", " ( ) ", statement).split()
        if not words:
            continue
        layer = words[0]
        if layer in held:
            return True
        via = [word for word in words[1:] if re.match(r"[A-Za-z_]", word) and word not in ("RECT", "MASK", "VIRTUAL")]
        if via and layer in LAYER_STACK:
            index = LAYER_STACK.index(layer)
            if index + 1 < len(LAYER_STACK) and LAYER_STACK[index + 1] in held:
                return True
    return False


def wire_length(routing):
    """Length of a net's DEF wiring in database units, from its segments."""
    total = 0
    for statement in re.split(r"\b(?:ROUTED|NEW)\s+", routing)[1:]:
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", statement.split(" RECT ")[0])
        last = None
        for x, y in points:
            if last is not None:
                here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                total += abs(here[0] - last[0]) + abs(here[1] - last[1])
                last = here
            elif x != "*" and y != "*":
                last = (int(x), int(y))
    return total


def read_def(path, held=()):
    """Components, places and net connections of a DEF, and the nets whose
    wiring reaches a held layer; wiring is otherwise skipped."""
    netlist = Netlist(path)
    units = 1000
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif re.match(r"(COMPONENTS|PINS|NETS) \d+", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(part.strip() for part in statement)
            statement = []
            if section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+)(.*)", text)
                name = unescape(found.group(1))
                netlist.cells[name] = (found.group(2), {})
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", found.group(3))
                if place:
                    netlist.places[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
            elif section == "PINS":
                found = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", text)
                direction = re.search(r"\+ DIRECTION (\w+)", found.group(3))
                if "+ SPECIAL" in found.group(3) or direction is None:
                    continue
                port = unescape(found.group(1))
                (netlist.inputs if direction.group(1) == "INPUT" else netlist.outputs).add(port)
                netlist.port_nets[port] = unescape(found.group(2))
            elif section == "NETS":
                head, _, routing = text.partition(" + ")
                found = re.match(r"\s*- (\S+)(.*)", head)
                net = unescape(found.group(1))
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2)):
                    if instance != "PIN":
                        netlist.connect(unescape(instance), unescape(pin), net)
                if held and held_wiring(routing, held):
                    netlist.held.add(net)
                netlist.wire[net] = wire_length(routing) / units
    return netlist


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]", text)


def read_verilog(path):
    """A flat structural netlist: ports, and cells with named connections."""
    netlist = Netlist(path)
    tokens = verilog_tokens(open(path).read())
    position = 0

    def name_at(index):
        token = tokens[index]
        return token[1:] if token.startswith("\\") else token

    def expression(index):
        """Nets of one connection, most significant first, and the index after it."""
        if tokens[index] == "{":
            nets = []
            index += 1
            while tokens[index] != "}":
                part, index = expression(index)
                nets.extend(part)
                if tokens[index] == ",":
                    index += 1
            return nets, index + 1
        if tokens[index] == ")":
            return [], index
        if re.match(r"\d+'", tokens[index]):
            value = tokens[index]
            bits = bin(int(value.split("'")[1][1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value.split("'")[1][0]]))[2:]
            width = int(value.split("'")[0])
            return [f"1'b{bit}" for bit in bits.zfill(width)[-width:]], index + 1
        name = name_at(index)
        index += 1
        if index < len(tokens) and tokens[index] == "[" and not tokens[index - 1].startswith("\\"):
            bit = tokens[index + 1]
            if tokens[index + 2] == ":":
                high, low = int(bit), int(tokens[index + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)], index + 5
            return [f"{name}[{bit}]"], index + 3
        return [name], index

    widths = {}
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_at(position)
                    widths[name] = width
                    if token in ("input", "output"):
                        bits = [name] if width is None else [
                            f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
                        for bit in bits:
                            (netlist.inputs if token == "input" else netlist.outputs).add(bit)
                            netlist.port_nets[bit] = bit
                position += 1
            position += 1
        elif token in ("module", "endmodule"):
            while token == "module" and tokens[position] != ";":
                position += 1
            position += 1
        elif token == "assign":
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            for target, value in zip(left, right):
                netlist.cells[f"assign:{target}"] = ("=", {"A": value, "X": target})
            position += 1
        else:
            master = token
            instance = name_at(position + 1)
            position += 2
            if tokens[position] != "(":
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after {master} {instance}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    nets, position = expression(position + 3)
                    position += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for offset, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                else:
                    position += 1
            position += 2
            netlist.cells[instance] = (master, pins)
    return netlist


# Simulation

class Graph:
    """Drivers and loads of a netlist's nets, with bit-parallel values of them.

    Ports, register states, latches and macro outputs are sources, each with
    its own random bits, so that two netlists with the same register and port
    names see the same values."""

    def __init__(self, netlist, cells, holds, patterns):
        self.netlist = netlist
        self.cells = cells
        self.holds = holds
        self.patterns = patterns
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.unknown = set()
        for instance, (master, pins) in netlist.cells.items():
            cell = cells.get(master)
            if master == "=":
                self.driver[pins["X"]] = (instance, "X")
                self.loads.setdefault(pins["A"], []).append((instance, "A"))
                continue
            if cell is None:
                if pins:
                    self.unknown.add(master)
                continue
            if cell.next_state is not None:
                self.registers[instance] = cell
            for pin, net in pins.items():
                direction = cell.direction(pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
        for port in netlist.inputs:
            self.driver[netlist.port_nets[port]] = ("", port)
        self.values = {}

    def master(self, instance):
        master = self.netlist.cells[instance][0]
        return self.cells.get(master)

    def kind(self, net):
        """'port', 'source', 'gate', 'constant' or 'undriven'."""
        if net in ("1'b0", "1'b1"):
            return "constant"
        driver = self.driver.get(net)
        if driver is None:
            return "undriven"
        instance, pin = driver
        if instance == "":
            return "port"
        if self.netlist.cells[instance][0] == "=":
            return "gate"
        cell = self.master(instance)
        function = cell.functions.get(pin)
        if function is None or cell.sequential:
            return "source"
        return "gate"

    def gate_inputs(self, net):
        """Function and input nets of the gate that drives a net."""
        instance, pin = self.driver[net]
        master, pins = self.netlist.cells[instance]
        if master == "=":
            return BUFFER, [pins["A"]]
        function = self.master(instance).functions[pin]
        return function, [pins.get(name) for name in function.names]

    def source(self, net):
        instance, pin = self.driver[net]
        if instance == "":
            if pin in self.holds:
                return self.patterns.mask if self.holds[pin] else 0
            return self.patterns.bits(pin)
        cell = self.master(instance)
        function = cell.functions.get(pin)
        if cell.sequential and cell.state and function is not None and set(function.names) <= set(cell.state):
            state = self.patterns.bits(instance)
            values = {cell.state[0]: state, cell.state[-1]: self.patterns.mask ^ state}
            return function.evaluate([values[name] for name in function.names], self.patterns.mask)
        return self.patterns.bits(f"{instance}/{pin}")

    def value(self, net):
        if net in self.values:
            return self.values[net]
        mask = self.patterns.mask
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            kind = self.kind(current) if current is not None else "undriven"
            if kind == "constant":
                self.values[current] = mask if current == "1'b1" else 0
            elif kind == "undriven":
                self.values[current] = 0
            elif kind in ("port", "source"):
                self.values[current] = self.source(current)
            else:
                function, inputs = self.gate_inputs(current)
                missing = [name for name in inputs if name is not None and name not in self.values]
                if missing:
                    if len(stack) > 200000:
                        raise RuntimeError(f"{self.netlist.source}: combinational loop through {current}")
                    stack.extend(missing)
                    continue
                self.values[current] = function.evaluate(
                    [self.values[name] if name is not None else 0 for name in inputs], mask)
            stack.pop()
        return self.values[net]

    def next_state(self, instance):
        """Next state of a register, its own state standing for the state variable."""
        cell = self.registers[instance]
        pins = self.netlist.cells[instance][1]
        state = self.patterns.bits(instance)
        values = []
        for name in cell.next_state.names:
            if cell.state and name == cell.state[0]:
                values.append(state)
            elif cell.state and name == cell.state[-1]:
                values.append(self.patterns.mask ^ state)
            else:
                values.append(self.value(pins.get(name)))
        return cell.next_state.evaluate(values, self.patterns.mask)


BUFFER = Function("A")


class Patterns:
    """Random bits of every source: a common random part, then patterns that
    justification has forced for rare values, with random bits elsewhere."""

    def __init__(self, width, seed):
        self.width = width
        self.seed = seed
        self.forced = []
        self.ones = {}
        self.zeros = {}
        self.mask = (1 << width) - 1

    def random(self, key, width, salt=""):
        digest = b""
        counter = 0
        while len(digest) * 8 < width:
            digest += hashlib.blake2b(f"{self.seed}{salt}/{counter}/{key}".encode(), digest_size=64).digest()
            counter += 1
        return int.from_bytes(digest, "little") & ((1 << width) - 1)

    def add(self, assignment):
        bit = 1 << len(self.forced)
        for key, value in assignment.items():
            table = self.ones if value else self.zeros
            table[key] = table.get(key, 0) | bit
        self.forced.append(assignment)
        self.mask = (1 << (self.width + len(self.forced))) - 1

    def bits(self, key):
        value = self.random(key, self.width)
        if not self.forced:
            return value
        extra = self.random(key, len(self.forced), "+")
        extra = (extra | self.ones.get(key, 0)) & ~self.zeros.get(key, 0)
        return value | extra << self.width


# Justification
# Random values rarely reach a decoded register write, so every net that
# random patterns leave nearly constant is driven to its rare value by a
# search over its input cone, and the sources it needs become patterns of
# their own.

class Justifier:
    def __init__(self, graph):
        self.graph = graph

    def source_key(self, net):
        """Pattern key of a source net, and whether the net inverts it."""
        graph = self.graph
        instance, pin = graph.driver[net]
        if instance == "":
            return (None, False) if pin in graph.holds else (pin, False)
        cell = graph.master(instance)
        function = cell.functions.get(pin)
        if cell.sequential and cell.state and function is not None and len(function.names) == 1 \
                and function.names[0] in cell.state:
            at_zero = function.evaluate([0 if function.names[0] == cell.state[0] else 1], 1)
            return instance, at_zero == 1
        return f"{instance}/{pin}", False

    def cone(self, target):
        order = []
        seen = set()
        stack = [(target, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            if self.graph.kind(net) == "gate":
                for name in self.graph.gate_inputs(net)[1]:
                    if name is not None and name not in seen:
                        stack.append((name, False))
        return order

    def known(self, net, assignment, values):
        graph = self.graph
        kind = graph.kind(net)
        if kind == "constant":
            return 1 if net == "1'b1" else 0
        if kind == "undriven":
            return 0
        if kind in ("port", "source"):
            instance, pin = graph.driver[net]
            if instance == "" and pin in graph.holds:
                return graph.holds[pin]
            key, inverted = self.source_key(net)
            if key not in assignment:
                return None
            return assignment[key] ^ inverted
        function, inputs = graph.gate_inputs(net)
        return function.three_valued([values.get(name, 0) if name is not None else 0 for name in inputs])

    def run(self, target, value, limit=200):
        order = self.cone(target)
        assignment = {}
        values = {}

        def settle():
            for net in order:
                values[net] = self.known(net, assignment, values)

        decisions = []
        backtracks = 0
        settle()
        while True:
            result = values[target]
            if result == value:
                return assignment
            objective = None
            if result is None:
                objective = self.backtrace(target, value, values)
            if objective is None:
                while decisions and decisions[-1][2]:
                    del assignment[decisions.pop()[0]]
                if not decisions or backtracks >= limit:
                    return None
                decisions[-1][1] ^= 1
                decisions[-1][2] = True
                assignment[decisions[-1][0]] = decisions[-1][1]
                backtracks += 1
            else:
                key, bit = objective
                assignment[key] = bit
                decisions.append([key, bit, False])
            settle()

    def backtrace(self, net, value, values):
        graph = self.graph
        while True:
            kind = graph.kind(net)
            if kind in ("port", "source"):
                key, inverted = self.source_key(net)
                return None if key is None else (key, value ^ inverted)
            if kind != "gate":
                return None
            function, inputs = graph.gate_inputs(net)
            known = [values.get(name) if name is not None else 0 for name in inputs]
            free = [index for index, bit in enumerate(known) if bit is None]
            row = next(function.rows_for(value, known), None)
            if row is None or not free:
                return None
            net, value = inputs[free[0]], row >> free[0] & 1


def enrich(graphs, patterns, repeats, rare_count, log):
    """Adds justified patterns for the nearly constant nets of each netlist in turn."""
    for graph in graphs:
        graph.values = {}
        for net in list(graph.driver):
            graph.value(net)
        width = patterns.mask.bit_length()
        justifier = Justifier(graph)
        found = failed = 0
        for net, bits in list(graph.values.items()):
            ones = bin(bits).count("1")
            if rare_count <= ones <= width - rare_count:
                continue
            assignment = justifier.run(net, 1 if ones < rare_count else 0)
            if assignment is None:
                failed += 1
                continue
            found += 1
            for _ in range(repeats):
                patterns.add(assignment)
        log.append(f"{graph.netlist.source}: {found} nearly constant nets justified, {failed} left")
    for graph in graphs:
        graph.values = {}


# Patches
# Each form is a few spare gates whose operands are nets that the layout
# already has. A register takes the first form, in this order, that gives its
# new next state on every pattern and whose spares lie within reach.

GATES = {
    "mux2": ("sky130_fd_sc_hd__mux2_1", ["A0", "A1", "S"], "X"),
    "a21oi": ("sky130_fd_sc_hd__a21oi_1", ["A1", "A2", "B1"], "Y"),
    "o21ai": ("sky130_fd_sc_hd__o21ai_1", ["A1", "A2", "B1"], "Y"),
    "nand2": ("sky130_fd_sc_hd__nand2_1", ["A", "B"], "Y"),
    "nor2": ("sky130_fd_sc_hd__nor2_1", ["A", "B"], "Y"),
    "xor2": ("sky130_fd_sc_hd__xor2_1", ["A", "B"], "X"),
    "inv": ("sky130_fd_sc_hd__inv_2", ["A"], "Y"),
}


def gate(kind, *operands):
    master, pins, output = GATES[kind]
    return (master, dict(zip(pins, operands)), output)


def make_forms():
    """Forms of one to four spare gates, fewest gates first, a mux first among
    the single gates. Pins of the same function (A1 and A2, A and B) are
    not repeated, since every order of the operands is tried."""
    forms = [("wire", 1, [])]
    for kind in ("mux2", "a21oi", "o21ai", "nand2", "nor2", "xor2", "inv"):
        count = len(GATES[kind][1])
        forms.append((kind, count, [gate(kind, *range(count))]))
    for kind in ("a21oi", "o21ai", "nand2", "nor2", "xor2"):
        count = len(GATES[kind][1])
        forms.append((f"{kind}+inv", count, [gate(kind, *range(count)), gate("inv", -1)]))
    for kind, pins in (("mux2", [0, 1, 2]), ("a21oi", [0, 2]), ("o21ai", [0, 2]), ("nand2", [0]), ("nor2", [0]),
                       ("xor2", [0])):
        count = len(GATES[kind][1])
        for pin in pins:
            operands = [operand if operand < pin else operand - 1 for operand in range(count)]
            operands[pin] = -1
            forms.append((f"inv+{kind}", count, [gate("inv", count - 1), gate(kind, *operands)]))
    for first in ("nand2", "nor2", "xor2"):
        for second in ("nand2", "nor2", "xor2", "mux2", "a21oi", "o21ai"):
            count = len(GATES[second][1])
            for pin in range(count):
                if second in ("nand2", "nor2", "xor2") and pin:
                    continue
                if second in ("a21oi", "o21ai") and pin == 1:
                    continue
                operands = [operand if operand < pin else operand - 1 for operand in range(count)]
                operands[pin] = -1
                forms.append((f"{first}+{second}", count + 1,
                              [gate(first, count - 1, count), gate(second, *operands)]))
    forms.append(("nand2+inv+nand2", 3, [gate("nand2", 0, 1), gate("inv", 2), gate("nand2", -2, -1)]))
    forms.append(("nand2+inv+mux2", 4, [gate("nand2", 1, 2), gate("inv", -1), gate("mux2", 0, -1, 3)]))
    forms.append(("nand2+inv+a21oi+inv", 4, [gate("nand2", 1, 2), gate("inv", -1), gate("a21oi", -1, 3, 0),
                                             gate("inv", -1)]))
    return forms


FORMS = make_forms()


def form_value(cells, gates, operands, mask):
    """Output of a form; operand -k is the output of the gate k places back."""
    outputs = []
    for master, pins, output in gates:
        function = cells[master].functions[output]
        values = {}
        for pin, operand in pins.items():
            values[pin] = outputs[operand] if operand < 0 else operands[operand]
        outputs.append(function.evaluate([values[name] for name in function.names], mask))
    return outputs[-1] if outputs else operands[0]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout with its spare cells")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1, held in both netlists")
    parser.add_argument("--width", type=int, default=2048, help="random patterns")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--repeats", type=int, default=8, help="patterns for each justified net")
    parser.add_argument("--rare", type=int, default=8, help="nets with fewer ones or zeros are justified")
    parser.add_argument("--prefix", default="eco", help="prefix of new net names")
    parser.add_argument("--radius", type=float, default=160.0, help="um from a register within which spares are tried")
    parser.add_argument("--options", type=int, default=400, help="options of each register kept for the search")
    parser.add_argument("--nodes", type=int, default=50000, help="most steps of each search")
    parser.add_argument("--rounds", type=int, default=4, help="rounds of refutation and new patterns")
    parser.add_argument("--refute-limit", type=int, default=2000, help="most backtracks of each refutation")
    parser.add_argument("--held-layers", default="", help="layers whose wires are to stay, such as 'via3 met4'")
    parser.add_argument("--use", type=float, default=1.0,
                        help="use of a driver's load at the slew limit above which the patch is reported as too weak")
    parser.add_argument("--operand-sets", type=int, default=4, help="operand sets of each form that are tried")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    holds = {}
    for text in args.hold:
        port, value = text.split("=")
        holds[port] = int(value)
    old = read_def(args.def_file, set(args.held_layers.split()))
    new = read_verilog(args.netlist)
    patterns = Patterns(args.width, args.seed)
    old_graph = Graph(old, cells, holds, patterns)
    new_graph = Graph(new, cells, holds, patterns)
    lines = []
    problems = []
    for graph in (old_graph, new_graph):
        if graph.unknown:
            problems.append(f"{graph.netlist.source}: no Liberty function for {sorted(graph.unknown)}")
    log = []
    enrich([new_graph, old_graph], patterns, args.repeats, args.rare, log)
    lines.append(f"Patterns: {args.width} random and {len(patterns.forced)} justified, {patterns.mask.bit_length()} in all")
    lines.extend("  " + line for line in log)

    # Registers
    layout_registers = {name for name in old_graph.registers if not SPARE.match(name)}
    new_registers = {name for name in new_graph.registers if not SPARE.match(name)}
    common = sorted(layout_registers & new_registers)
    only_new = sorted(new_registers - layout_registers)
    only_old = sorted(layout_registers - new_registers)
    changed = [name for name in common if old_graph.next_state(name) != new_graph.next_state(name)]
    lines.append(f"Registers: {len(common)} in both netlists, {len(only_new)} only in the new one, "
                 f"{len(only_old)} only in the layout; {len(changed)} with a new next state")
    if only_new:
        problems.append(f"registers that the layout lacks: {only_new[:10]}")
    if not changed:
        problems.append("no register has a new next state")

    geometry = Geometry(old)
    load = Load(old, old_graph, cells)
    spares = find_spares(old, old_graph)
    lines.append(f"Spare cells: {len(spares)} unused in the layout")

    # Each round matches the cones and chooses the patch on the patterns so
    # far; then a search for a state in which the patch and the new cone
    # differ tries to refute it, and what it finds becomes patterns of the
    # next round.
    for round_number in range(1, args.rounds + 2):
        old_graph.values = {}
        new_graph.values = {}
        by_value = layout_values(old_graph, patterns, args.rare)
        sections, fits, cones = match_cones(cells, old, new, old_graph, new_graph, changed, by_value, geometry,
                                            args.operand_sets, problems)
        copies = {}
        for net in {net for register in ready_of(fits) for fit in fits[register] for net in fit[2]}:
            copies[net] = by_value.get(old_graph.value(net), [net])
        chooser = Chooser(old, geometry, load, spares, copies, args.radius, args.options)
        ready = ready_of(fits)
        best, score = chooser.search(fits, args.nodes)
        if not best:
            break
        refuted = refute(cells, old, new, holds, patterns, cones, best, args.refute_limit)
        lines.append(f"Round {round_number}: {len(refuted)} of {len(best)} registers' patches refuted"
                     + (f" ({', '.join(sorted(refuted))})" if refuted else ""))
        if not refuted:
            break
        if round_number > args.rounds:
            problems.append(f"patches still refuted after {args.rounds} rounds: {sorted(refuted)}")
            break
        for assignment in refuted.values():
            for _ in range(args.repeats):
                patterns.add(assignment)
    if ready and best is None:
        problems.append("too few spares of the fitting forms' cells are left")
    plan = []
    for register in ready if best else []:
        choice = best[register]
        section = sections[register]
        place = old.places[register]
        section.append(f"  form {choice.name}, worst use of a driver {choice.worst:.2f}")
        if choice.name == "wire":
            plan.append((register, "D", choice.inputs[0][0][0]))
            section.append(f"  D to {choice.inputs[0][0][0]}")
            continue
        base = register_net_name(args.prefix, register)
        outputs = []
        for position, ((master, pins, output), spare, inputs) in enumerate(zip(choice.gates, choice.spares,
                                                                               choice.inputs)):
            at = old.places[spare]
            net = base if position == len(choice.gates) - 1 else f"{base}_{position + 1}"
            section.append(f"  spare {spare} {master} at ({at[0]:.2f}, {at[1]:.2f}), "
                           f"{distance(at, place):.1f} um from the register")
            for (pin, operand), (source, length) in zip(pins.items(), inputs):
                name = outputs[operand] if operand < 0 else source
                plan.append((spare, pin, name))
                section.append(f"    {pin} {name}, about {length:.0f} um")
            plan.append((spare, output, net))
            outputs.append(net)
        section.append(f"  D {outputs[-1]}, about {distance(old.places[choice.spares[-1]], place):.0f} um")
        plan.append((register, "D", outputs[-1]))
    if best:
        worst = score[0]
        wire = sum(choice.wire - chooser.GATE_WIRE * len(choice.gates) for choice in best.values())
        lines.append(f"Spares: {sum(len(choice.spares) for choice in best.values())} cells, about {wire:.0f} um "
                     f"of new wire in all; worst use of a driver {worst:.2f} (at most {args.use:.2f})")
        if worst > args.use:
            lines.append(f"WARNING the patch of least load uses a driver to {worst:.2f}: the spares near these "
                         f"registers are too few or too far for every new wire to keep its slew")
    for register in changed:
        lines.append("")
        lines.extend(sections[register])

    # The patched layout against the new netlist
    if changed and not problems:
        mismatches = check_plan(cells, old_graph, new_graph, plan, changed)
        lines.append("")
        lines.append(f"Check: the layout with the patch gives the new next state of {len(changed) - len(mismatches)} "
                     f"of {len(changed)} registers on every pattern")
        if mismatches:
            problems.append(f"patch leaves other next states: {mismatches}")

    for problem in problems:
        lines.append(f"ERROR {problem}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.plan, "w") as stream:
        stream.write("# instance pin net; a net that the layout lacks is new\n")
        for instance, pin, net in plan:
            stream.write(f"{instance} {pin} {net}\n")
    print("\n".join(lines))
    return 1 if problems else 0


def layout_values(graph, patterns, rare):
    """Layout nets by value. A net that the patterns leave nearly constant is
    not taken: its value tells too little, and one held constant by scan_en
    would serve only in functional mode."""
    for net in list(graph.driver):
        graph.value(net)
    width = patterns.mask.bit_length()
    by_value = {}
    for net, bits in graph.values.items():
        ones = bin(bits).count("1")
        if graph.kind(net) in ("gate", "source", "port") and not is_spare_net(graph, net) \
                and rare <= ones <= width - rare:
            by_value.setdefault(bits, []).append(net)
    return by_value


def match_cones(cells, old, new, old_graph, new_graph, changed, by_value, geometry, operand_sets, problems):
    """Each changed register's cone in the new netlist, the layout nets that
    stand for its frontier, and the forms that fit."""
    sections = {}
    fits = {}
    cones = {}
    for register in changed:
        place = old.places[register]

        def cost(chosen):
            held = sum(1 for net in chosen if net in old.held)
            return held, sum(geometry.to_net(net, place) for net in chosen)

        section = [f"{register} at ({place[0]:.2f}, {place[1]:.2f})"]
        cell = new_graph.registers[register]
        start = [new.cells[register][1].get(name) for name in cell.next_state.names
                 if not cell.state or name not in cell.state]
        gates, found = walk_cone(new_graph, start, by_value)
        section.append(f"  cone in the new netlist, {len(gates)} gates up to nets the layout has:")
        for instance in gates:
            master, pins = new.cells[instance]
            section.append(f"    {instance} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
        operands = {}
        frontier = {}
        for net in found:
            match = min(by_value[new_graph.value(net)], key=lambda copy: (geometry.to_net(copy, place), copy))
            operands[match] = net
            frontier[net] = match
        cones[register] = (gates, frontier, start[0])
        old_d = old.cells[register][1].get("D")
        section.append(f"  net on D in the layout: {old_d}")
        section.append("  nets found in the layout (layout net = new netlist net):")
        for match, net in operands.items():
            how = "name" if match == net else "value"
            held = ", wired on held layers" if match in old.held else ""
            section.append(f"    {match} = {net} (by {how}{held})")
        sections[register] = section
        fits[register] = fitting_forms(cells, old_graph, new_graph.next_state(register),
                                       [old_d] + sorted(set(operands) - {old_d}), cost, operand_sets)
        if not fits[register]:
            problems.append(f"{register}: no form of spare gates gives the new next state")
            section.append("  no form of spare gates gives the new next state")
    return sections, fits, cones


def refute(cells, old, new, holds, patterns, cones, choices, limit):
    """States of the layout in which a register's patch and its new cone
    differ, found by a search on a copy of the layout to which each cone
    (on its frontier's layout nets), each patch and an exclusive-or of the two
    are added."""
    layout = Netlist(old.source)
    layout.cells = dict(old.cells)
    layout.inputs = old.inputs
    layout.port_nets = old.port_nets
    miters = {}
    for index, (register, choice) in enumerate(sorted(choices.items())):
        prefix = f"refute{index}:"
        gates, frontier, start = cones[register]

        def rename(net):
            return frontier.get(net, prefix + net)

        for instance in gates:
            master, pins = new.cells[instance]
            layout.cells[prefix + instance] = (master, {pin: rename(net) for pin, net in pins.items()})
        outputs = []
        for position, (master, pins, output) in enumerate(choice.gates):
            connections = {}
            for (pin, operand), (source, _) in zip(pins.items(), choice.inputs[position]):
                connections[pin] = outputs[operand] if operand < 0 else source
            connections[output] = f"{prefix}form{position}"
            layout.cells[f"{prefix}form{position}"] = (master, connections)
            outputs.append(f"{prefix}form{position}")
        patched = outputs[-1] if outputs else choice.inputs[0][0][0]
        miter = prefix + "miter"
        layout.cells[miter] = ("sky130_fd_sc_hd__xor2_1", {"A": rename(start), "B": patched, "X": miter})
        miters[register] = miter
    graph = Graph(layout, cells, holds, patterns)
    justifier = Justifier(graph)
    refuted = {}
    for register, miter in miters.items():
        assignment = justifier.run(miter, 1, limit)
        if assignment is not None:
            refuted[register] = assignment
    return refuted


def register_net_name(prefix, register):
    base = re.sub(r"\$.*$", "", register)
    base = base.split(".")[-1]
    return prefix + "_" + re.sub(r"[^A-Za-z0-9]+", "_", base).strip("_")


def is_spare_net(graph, net):
    instance = graph.driver[net][0]
    return bool(instance) and bool(SPARE.match(instance))


def find_spares(netlist, graph):
    """Spare cells whose inputs all stay on their group's tie net and whose outputs drive nothing."""
    spares = {}
    for instance, (master, pins) in netlist.cells.items():
        found = SPARE.match(instance)
        if not found or found.group(2) == "tie":
            continue
        cell = graph.master(instance)
        tie = f"spare_{found.group(1)}_low"
        free = True
        for pin, net in pins.items():
            direction = cell.direction(pin) if cell else None
            if direction == "input" and net != tie:
                free = False
            if direction == "output" and graph.loads.get(net):
                free = False
        if free and instance in netlist.places:
            spares[instance] = master
    return spares


def walk_cone(graph, start, by_value):
    """Gates between the given nets and the first nets on each path back whose value the layout has."""
    gates = []
    found = []
    seen = set()
    queue = [net for net in start if net is not None]
    while queue:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if graph.value(net) in by_value:
            found.append(net)
            continue
        if graph.kind(net) != "gate":
            raise RuntimeError(f"{net} of the new netlist is a source that the layout lacks")
        instance = graph.driver[net][0]
        gates.append(instance)
        queue.extend(name for name in graph.gate_inputs(net)[1] if name is not None)
    return gates, found


def fitting_forms(cells, graph, target, candidates, cost, keep):
    """For each form that gives the target, its operand sets of least cost, at
    most keep of them: those with the old D net first, then those with the
    fewest nets wired on held layers, then the nearest."""
    mask = graph.patterns.mask
    values = [graph.value(net) for net in candidates]
    fits = []
    for name, arity, gates in FORMS:
        if any(master not in cells for master, _, _ in gates):
            continue
        found = []
        for combination in itertools.product(range(len(candidates)), repeat=arity):
            if len(set(combination)) < arity:
                continue
            if form_value(cells, gates, [values[index] for index in combination], mask) != target:
                continue
            chosen = [candidates[index] for index in combination]
            found.append(((0 if candidates[0] in chosen else 1, *cost(chosen), chosen), chosen))
        for _, chosen in sorted(found)[:keep]:
            fits.append((name, gates, chosen))
    return fits


def ready_of(fits):
    return [register for register, forms in fits.items() if forms]


class Geometry:
    """Distances in the layout, from a place to the nearest cell on a net."""

    def __init__(self, netlist):
        self.places = {}
        for instance, (master, pins) in netlist.cells.items():
            at = netlist.places.get(instance)
            if at is None:
                continue
            for net in set(pins.values()):
                self.places.setdefault(net, []).append(at)
        self.cache = {}

    def to_net(self, net, place):
        key = (net, place)
        if key not in self.cache:
            self.cache[key] = min((distance(at, place) for at in self.places.get(net, [])), default=float("inf"))
        return self.cache[key]


class Load:
    """Estimated load of a net against what its driver takes at the slew limit.

    Routed nets of this layout showed about 0.2 fF a micron of wire and a
    slew of 0.5 ns at the slow corner once the driver carried about a third
    of its Liberty capacitance limit, for an a21oi_1 with 60 um of wire as
    for a buf_4 with 450 um. A use of 1 is that point; new wire runs 15% over
    its Manhattan length."""

    WIRE_FF_UM = 0.2
    PIN_FF = 2.0
    SHARE = 0.33
    DETOUR = 1.15

    def __init__(self, netlist, graph, cells):
        self.netlist = netlist
        self.graph = graph
        self.cells = cells
        self.pins = {}
        for _, pins in netlist.cells.values():
            for net in pins.values():
                self.pins[net] = self.pins.get(net, 0) + 1

    def limit(self, master, pin):
        cell = self.cells.get(master)
        capacitance = cell.max_capacitance.get(pin) if cell else None
        return capacitance * 1000.0 * self.SHARE if capacitance else None

    def use(self, net, branch):
        """Use of an existing net that gains a branch of the given length."""
        driver = self.graph.driver.get(net)
        if driver is None or driver[0] == "":
            return 0.0
        limit = self.limit(self.netlist.cells[driver[0]][0], driver[1])
        if not limit:
            return 0.0
        wire = self.netlist.wire.get(net, 0.0) + self.DETOUR * branch
        return (wire * self.WIRE_FF_UM + (self.pins.get(net, 1) + 1) * self.PIN_FF) / limit

    def use_new(self, master, pin, length):
        """Use of a new net from a spare's output to one load."""
        limit = self.limit(master, pin)
        if not limit:
            return 0.0
        return (self.DETOUR * length * self.WIRE_FF_UM + 2 * self.PIN_FF) / limit


class Choice:
    def __init__(self, name, gates, spares, inputs, worst, wire):
        self.name = name
        self.gates = gates
        self.spares = spares
        self.inputs = inputs
        self.worst = worst
        self.wire = wire


class Chooser:
    """Spares for the registers, by the load that the new wires put on their
    drivers.

    A register's options are its fitting forms, each in one spare group near
    it, an operand coming from whichever net of its value lies nearest its
    gate. Lengths are Manhattan distances between cell places. The search
    keeps the worst use of any driver lowest, then the new wire in all, a
    gate counting as GATE_WIRE um."""

    GATE_WIRE = 20.0

    def __init__(self, netlist, geometry, load, spares, copies, radius, keep):
        self.netlist = netlist
        self.geometry = geometry
        self.load = load
        self.copies = copies
        self.radius = radius
        self.keep = keep
        self.sources = {}
        self.groups = {}
        for spare, master in sorted(spares.items()):
            group = SPARE.match(spare).group(1)
            self.groups.setdefault(group, {}).setdefault(master, []).append(spare)

    def source(self, operand, place):
        """Net of the operand's value that takes a branch to the place with
        the least use, its use and the branch length."""
        key = (operand, place)
        if key not in self.sources:
            self.sources[key] = self.nearest_source(operand, place)
        return self.sources[key]

    def nearest_source(self, operand, place):
        best = None
        for net in self.copies.get(operand, [operand]):
            length = self.geometry.to_net(net, place)
            key = (self.load.use(net, length), length, net)
            if best is None or key < best:
                best = key
        return best[2], best[0], best[1]

    def build(self, name, gates, chosen, spares, place):
        inputs = []
        uses = []
        wire = 0.0
        for position, (master, pins, output) in enumerate(gates):
            at = self.netlist.places[spares[position]]
            wires = []
            for operand in pins.values():
                if operand < 0:
                    before = spares[position + operand]
                    length = distance(at, self.netlist.places[before])
                    previous = gates[position + operand]
                    uses.append(self.load.use_new(previous[0], previous[2], length))
                    wires.append((None, length))
                else:
                    net, use, length = self.source(chosen[operand], at)
                    uses.append(use)
                    wires.append((net, length))
                wire += length
            inputs.append(wires)
        length = distance(self.netlist.places[spares[-1]], place)
        uses.append(self.load.use_new(gates[-1][0], gates[-1][2], length))
        wire += length
        return Choice(name, gates, list(spares), inputs, max(uses), wire + self.GATE_WIRE * len(gates))

    def options(self, fits, place):
        found = []
        for name, gates, chosen in fits:
            if not gates:
                net, use, length = self.source(chosen[0], place)
                found.append(Choice(name, gates, [], [[(net, length)]], use, length))
                continue
            for group, masters in self.groups.items():
                first = masters.get(gates[0][0])
                if not first or distance(self.netlist.places[first[0]], place) > self.radius:
                    continue
                for spares in itertools.product(*[masters.get(master, []) for master, _, _ in gates]):
                    if len(set(spares)) == len(spares):
                        found.append(self.build(name, gates, chosen, spares, place))
        found.sort(key=lambda choice: (choice.worst, choice.wire))
        return found[:self.keep]

    def search(self, fits, limit_nodes):
        """Disjoint options of least worst use, then least wire in all: the
        least worst use that still lets every register have an option is
        found by bisection, then the least wire within it. Options in one
        group take its spares in a fixed order, so two options of a group
        clash when they name the same spare."""
        registers = [register for register, forms in fits.items() if forms]
        options = {register: self.options(fits[register], self.netlist.places[register]) for register in registers}
        if not registers or any(not options[register] for register in registers):
            return None, None
        def solve(limit, least):
            steps = [0]
            allowed = {register: [choice for choice in options[register] if choice.worst <= limit]
                       for register in registers}
            best = [None, float("inf")]

            def descend(left, used, chosen, total):
                if steps[0] >= limit_nodes or (best[0] is not None and not least):
                    return
                steps[0] += 1
                if not left:
                    if total < best[1]:
                        best[0], best[1] = dict(chosen), total
                    return
                free = {register: [choice for choice in allowed[register]
                                   if not any(spare in used for spare in choice.spares)] for register in left}
                register = min(left, key=lambda name: (len(free[name]), name))
                if not free[register]:
                    return
                for choice in sorted(free[register], key=lambda choice: choice.wire):
                    if total + choice.wire >= best[1]:
                        break
                    chosen[register] = choice
                    descend(left - {register}, used | set(choice.spares), chosen, total + choice.wire)
                    del chosen[register]

            descend(frozenset(registers), frozenset(), {}, 0.0)
            return best[0], best[1]

        limits = sorted({choice.worst for register in registers for choice in options[register]})
        low, high = 0, len(limits) - 1
        if solve(limits[high], False)[0] is None:
            return None, None
        while low < high:
            middle = (low + high) // 2
            if solve(limits[middle], False)[0] is not None:
                high = middle
            else:
                low = middle + 1
        chosen, total = solve(limits[low], True)
        return chosen, (limits[low], total)


def check_plan(cells, old_graph, new_graph, plan, changed):
    """Next states of the changed registers with the plan's gates in place."""
    mask = old_graph.patterns.mask
    pins_of = {}
    for instance, pin, net in plan:
        pins_of.setdefault(instance, {})[pin] = net
    values = {}

    def net_value(net):
        if net in values:
            return values[net]
        for instance, pins in pins_of.items():
            if instance in changed:
                continue
            master = old_graph.netlist.cells[instance][0]
            cell = cells[master]
            for pin, name in pins.items():
                if name == net and cell.direction(pin) == "output":
                    function = cell.functions[pin]
                    values[net] = function.evaluate([net_value(pins[input_pin]) for input_pin in function.names], mask)
                    return values[net]
        values[net] = old_graph.value(net)
        return values[net]

    wrong = []
    for register in changed:
        cell = old_graph.registers[register]
        pins = dict(old_graph.netlist.cells[register][1])
        pins.update(pins_of.get(register, {}))
        state = old_graph.patterns.bits(register)
        inputs = []
        for name in cell.next_state.names:
            if cell.state and name == cell.state[0]:
                inputs.append(state)
            elif cell.state and name == cell.state[-1]:
                inputs.append(mask ^ state)
            else:
                inputs.append(net_value(pins.get(name)) if pins.get(name) else 0)
        if cell.next_state.evaluate(inputs, mask) != new_graph.next_state(register):
            wrong.append(register)
    return wrong


if __name__ == "__main__":
    sys.exit(main())
