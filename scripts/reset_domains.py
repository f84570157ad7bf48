#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from itertools import product

# Crossings that the design means to make, by destination and source register bus
ALLOWED = [
    ("u_ring.u_config_sync.u_core_reset_seen_sync.first_stage",
     "u_core_reset_ring_sync.second_stage",
     "The ring's copy of the core reset is sampled as data by a single-bit synchronizer, whose "
     "second stage resolves a first stage that meets the reset's edge."),
]

# A register without a reset holds data that registers cleared by its clock's own reset
# qualify, so it is judged as one of them.
OWN_RESETS = {"clk_core": "rst_core_n", "clk_ring": "rst_ring_n"}

FUNCTION_MODE = ("test_mode=0", "scan_en=0")


class CheckError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r"""
      (?P<space>(?:\s|\\\n)+)
    | (?P<comment>/\*.*?\*/|//[^\n]*)
    | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
    | (?P<punct>[{}();:,])
    | (?P<word>[^\s{}();:,"]+)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unreadable Liberty text")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "string":
            value = value[1:-1].replace("\\\n", "")
        yield kind, value


def read_liberty(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read(), path))
    root = Group("root", [])
    stack = [root]
    index = 0

    def take():
        nonlocal index
        token = tokens[index] if index < len(tokens) else (None, None)
        index += 1
        return token

    while index < len(tokens):
        kind, value = take()
        if value == "}" and kind == "punct":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            continue
        if value == ";" and kind == "punct":
            continue
        name = value
        kind, value = take()
        if value == ":":
            # A simple attribute holds one value, and some files leave out its semicolon.
            kind, value = take()
            if kind not in ("word", "string"):
                raise CheckError(f"{path}: attribute {name} without a value")
            stack[-1].attrs[name] = value
        elif value == "(":
            args, depth, current = [], 0, []
            while True:
                kind, value = take()
                if kind is None:
                    raise CheckError(f"{path}: unclosed parenthesis after {name}")
                if kind == "punct" and value == ")" and depth == 0:
                    break
                if kind == "punct" and value == "(":
                    depth += 1
                if kind == "punct" and value == ")":
                    depth -= 1
                if kind == "punct" and value == "," and depth == 0:
                    args.append("".join(current))
                    current = []
                else:
                    current.append(value)
            if current:
                args.append("".join(current))
            kind, value = take()
            if value == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
            elif value != ";":
                index -= 1
        else:
            raise CheckError(f"{path}: unexpected '{value}' after {name}")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


# Liberty functions: ' and ! negate, ^ is exclusive or, * & and juxtaposition are and, + | are or.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def compile_function(text):
    tokens = []
    for name, constant, other in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif other.strip():
            tokens.append(("op", other))
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def parse_or():
        nonlocal position
        terms = [parse_and()]
        while peek()[1] in ("+", "|"):
            position += 1
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        nonlocal position
        factors = [parse_xor()]
        while True:
            kind, value = peek()
            if value in ("*", "&"):
                position += 1
                factors.append(parse_xor())
            elif kind in ("name", "const") or value in ("(", "!"):
                factors.append(parse_xor())
            else:
                break
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor():
        nonlocal position
        factors = [parse_not()]
        while peek()[1] == "^":
            position += 1
            factors.append(parse_not())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def parse_not():
        nonlocal position
        if peek()[1] == "!":
            position += 1
            return "(1 ^ " + parse_not() + ")"
        result = parse_primary()
        while peek()[1] == "'":
            position += 1
            result = "(1 ^ " + result + ")"
        return result

    def parse_primary():
        nonlocal position
        kind, value = peek()
        position += 1
        if kind == "name":
            if value not in names:
                names.append(value)
            return f"v[{value!r}]"
        if kind == "const":
            return value
        if value == "(":
            inner = parse_or()
            if peek()[1] != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
            position += 1
            return inner
        raise CheckError(f"unreadable Liberty function '{text}'")

    code = parse_or()
    if position != len(tokens):
        raise CheckError(f"unreadable Liberty function '{text}'")
    return names, eval("lambda v: " + code)


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None                           # comb, register, gate, memory or passive
        self.inputs = set()
        self.outputs = set()
        self.pins = set()
        self.functions = {}                        # output pin: (names, function)
        self.clock = None                          # register: clocked_on or enable
        self.data = None                           # register: next_state or data_in
        self.asynchronous = []                     # register: clear and preset
        self.gate_clock = None
        self.gate_enables = []


def cell_from_group(group, path):
    cell = Cell(group.args[0])
    directions = {}
    pins = {}
    for pin_group in group.children("pin") + group.children("bus"):
        direction = pin_group.attrs.get("direction", "")
        for name in pin_group.args:
            directions[name] = direction
            pins[name] = pin_group
    cell.inputs = {name for name, direction in directions.items() if direction == "input"}
    cell.outputs = {name for name, direction in directions.items() if direction == "output"}
    cell.pins = set(directions)
    storage = group.children("ff") + group.children("latch")

    if group.children("memory") or cell.name.startswith("RM_IHPSG13_"):
        cell.kind = "memory"
    elif "clock_gating_integrated_cell" in group.attrs:
        cell.kind = "gate"
        for name in cell.inputs:
            attrs = pins[name].attrs
            if attrs.get("clock_gate_clock_pin") == "true":
                cell.gate_clock = name
            elif attrs.get("clock_gate_enable_pin") == "true" or attrs.get("clock_gate_test_pin") == "true":
                cell.gate_enables.append(name)
        if cell.gate_clock is None:
            raise CheckError(f"{path}: clock gate {cell.name} has no clock pin")
    elif storage:
        if len(storage) != 1:
            raise CheckError(f"{path}: {cell.name} holds more than one register")
        register = storage[0]
        cell.kind = "register"
        if register.kind == "ff":
            cell.clock = compile_function(register.attrs["clocked_on"])
            cell.data = compile_function(register.attrs["next_state"])
        else:
            cell.clock = compile_function(register.attrs["enable"])
            cell.data = compile_function(register.attrs["data_in"])
        cell.asynchronous = [compile_function(register.attrs[key])
                             for key in ("clear", "preset") if key in register.attrs]
    elif not cell.outputs:
        cell.kind = "passive"
    else:
        cell.kind = "comb"
        for name in cell.outputs:
            attrs = pins[name].attrs
            if "function" not in attrs or "three_state" in attrs:
                cell.kind = None
                break
            cell.functions[name] = compile_function(attrs["function"])
    return cell


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in read_liberty(path).children("library"):
            for group in library.children("cell"):
                cells[group.args[0]] = cell_from_group(group, path)
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


# NETLIST
VERILOG_TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>/\*.*?\*/|//[^\n]*)
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<punct>[()\[\]{},;.:=#])
""", re.S | re.X)


def verilog_tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unparsed text '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, (value[1:] if kind == "escaped" else value), line
        line += value.count("\n")
        position = match.end()


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
    else:
        size, rest = text.split("'")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest.lstrip("sS")[0].lower()]
        digits = rest.lstrip("sS")[1:].replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise CheckError(f"unknown bits in constant {text}")
        value = int(digits, base)
        width = int(size) if size else 32
    return [("const", (value >> bit) & 1) for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}                            # name: direction
        self.vectors = {}                          # name: list of indices, msb first
        self.instances = []                        # (name, cell type, {pin: [net]}, line)
        self.assigns = []                          # (target net, source net)
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            tokens = list(verilog_tokens(handle.read(), path))
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            kind, value, line = self.take()
            if value == "module":
                modules += 1
                if modules > 1:
                    raise CheckError(f"{path}:{line}: more than one module, the check reads a flat netlist")
                self.take()
                if self.peek()[1] == "#":
                    raise CheckError(f"{path}:{line}: unparsed module parameters")
                while self.peek()[1] != ";":
                    if self.take()[1] in ("input", "output", "inout"):
                        raise CheckError(f"{path}:{line}: unparsed port declarations in the module header")
                self.take(";")
            elif value == "endmodule":
                continue
            elif value in ("input", "output", "inout", "wire"):
                self.declaration(value, line)
            elif value == "assign":
                self.assignment(line)
            elif kind in ("name", "escaped"):
                self.instance(value, line)
            else:
                raise CheckError(f"{path}:{line}: unparsed statement at '{value}'")
        if modules == 0:
            raise CheckError(f"{path}: no module")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}:{token[2]}: unparsed, '{expected}' expected before '{token[1]}'")
        self.position += 1
        return token

    def declaration(self, keyword, line):
        indices = None
        if self.peek()[1] in ("reg", "wire", "logic"):
            self.take()
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            indices = list(range(msb, lsb + step, step))
        while True:
            kind, name, line = self.take()
            if kind not in ("name", "escaped"):
                raise CheckError(f"{self.path}:{line}: unparsed declaration at '{name}'")
            if indices is not None:
                self.vectors[name] = indices
            if keyword != "wire":
                self.ports[name] = keyword
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"{self.path}:{line}: unparsed declaration at '{separator}'")

    def expression(self):
        kind, value, line = self.take()
        if value == "{":
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.path}:{line}: unparsed connection at '{value}'")
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [(value, index) for index in range(msb, lsb + step, step)]
        if value in self.vectors:
            return [(value, index) for index in self.vectors[value]]
        return [value]

    def assignment(self, line):
        targets = self.expression()
        self.take("=")
        sources = self.expression()
        self.take(";")
        if len(targets) != len(sources):
            raise CheckError(f"{self.path}:{line}: assignment of {len(sources)} bits to {len(targets)}")
        self.assigns.extend(zip(targets, sources))

    def instance(self, cell_type, line):
        if self.peek()[1] == "#":
            raise CheckError(f"{self.path}:{line}: unparsed parameters of a {cell_type}")
        kind, name, _ = self.take()
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.path}:{line}: unparsed instance of {cell_type}")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
            elif self.peek()[1] != ")":
                raise CheckError(f"{self.path}:{self.peek()[2]}: unparsed connection of {name} at '{self.peek()[1]}'")
        self.take(")")
        self.take(";")
        self.instances.append((name, cell_type, pins, line))


# DESIGN GRAPH
def net_name(net):
    return f"{net[0]}[{net[1]}]" if isinstance(net, tuple) else net


def bus_name(register):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", register))


def bit_name(register):
    return re.sub(r"\$.*$", "", register)


class Design:
    def __init__(self, netlist, cells, ties):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}                          # net: (instance index, pin) or ("port", name)
        self.constants = {}
        self.sensitive_cache = {}
        self.instances = []
        for name, cell_type, pins, line in netlist.instances:
            cell = cells.get(cell_type)
            if cell is None or cell.kind is None:
                reason = "not in the Liberty files" if cell is None else "of unknown behaviour"
                raise CheckError(f"{netlist.path}:{line}: cell {cell_type} of {name} is {reason}")
            self.instances.append((name, cell, pins))
        for port, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                for net in netlist.vectors.get(port, [None]):
                    self.drive(port if net is None else (port, net), ("port", port))
        for index, (name, cell, pins) in enumerate(self.instances):
            for pin, nets in pins.items():
                if pin not in cell.pins:
                    raise CheckError(f"{netlist.path}: {name} has no pin {pin} in {cell.name}")
                if pin in cell.outputs:
                    for net in nets:
                        if isinstance(net, tuple) and net[0] == "const":
                            raise CheckError(f"{netlist.path}: output {name}/{pin} is tied to a constant")
                        self.drive(net, (index, pin))
                elif cell.kind != "memory" and len(nets) > 1:
                    raise CheckError(f"{netlist.path}: {len(nets)} nets on {name}/{pin}")
        for target, source in netlist.assigns:
            self.drive(target, ("assign", source))
        for tie in ties:
            port, value = tie.split("=")
            if port not in netlist.ports:
                raise CheckError(f"no port {port} to hold at {value}")
            for net in netlist.vectors.get(port, [None]):
                self.constants[port if net is None else (port, net)] = int(value)
        self.propagate()

    def drive(self, net, driver):
        if net in self.drivers:
            raise CheckError(f"{self.netlist.path}: net {net_name(net)} has more than one driver")
        self.drivers[net] = driver

    def value(self, net):
        if isinstance(net, tuple) and net[0] == "const":
            return net[1]
        return self.constants.get(net)

    def input_net(self, index, pin):
        name, cell, pins = self.instances[index]
        nets = pins.get(pin, [])
        if len(nets) != 1:
            raise CheckError(f"{self.netlist.path}: input {name}/{pin} is not connected")
        return nets[0]

    def known_inputs(self, index, names):
        _, cell, pins = self.instances[index]
        known = {}
        for pin in names:
            nets = pins.get(pin, [])
            if len(nets) == 1 and self.value(nets[0]) is not None:
                known[pin] = self.value(nets[0])
        return known

    def sensitivity(self, function, known):
        # Inputs on which the function still depends with the known inputs held, or its
        # constant value.
        names, evaluate = function
        free = [name for name in names if name not in known]
        results = {}
        for values in product((0, 1), repeat=len(free)):
            assignment = dict(known)
            assignment.update(zip(free, values))
            results[values] = evaluate(assignment)
        if len(set(results.values())) == 1:
            return [], next(iter(results.values()))
        sensitive = []
        for position, name in enumerate(free):
            for values, result in results.items():
                if values[position] == 0:
                    flipped = values[:position] + (1,) + values[position + 1:]
                    if results[flipped] != result:
                        sensitive.append(name)
                        break
        return sensitive, None

    def propagate(self):
        loads = defaultdict(list)
        for index, (_, cell, pins) in enumerate(self.instances):
            if cell.kind == "comb":
                for pin in cell.inputs:
                    for net in pins.get(pin, []):
                        loads[net].append(index)
        assigned = dict(self.netlist.assigns)
        for target, source in self.netlist.assigns:
            loads[source].append(("assign", target))
        pending = list(self.constants) + [index for index, (_, cell, _) in enumerate(self.instances)
                                          if cell.kind == "comb"]
        pending += [("assign", target) for target, _ in self.netlist.assigns]
        while pending:
            item = pending.pop()
            if not isinstance(item, int):
                if isinstance(item, tuple) and item[0] == "assign":
                    source = assigned[item[1]]
                    if self.value(source) is not None and item[1] not in self.constants:
                        self.constants[item[1]] = self.value(source)
                        pending.extend(loads[item[1]])
                else:
                    pending.extend(loads[item])
                continue
            _, cell, pins = self.instances[item]
            for pin, function in cell.functions.items():
                outputs = pins.get(pin, [])
                if not outputs or outputs[0] in self.constants:
                    continue
                _, value = self.sensitivity(function, self.known_inputs(item, function[0]))
                if value is not None:
                    self.constants[outputs[0]] = value
                    pending.extend(loads[outputs[0]])

    def sensitive_pins(self, index, function):
        known = self.known_inputs(index, function[0])
        key = (id(function), tuple(sorted(known.items())))
        if key not in self.sensitive_cache:
            self.sensitive_cache[key] = self.sensitivity(function, known)[0]
        return self.sensitive_cache[key]


def cone(start, step, memo):
    # Leaves reached backwards from a net, with the value of every net on the way kept in memo.
    stack = [(start, False)]
    active = set()
    while stack:
        net, expanded = stack.pop()
        if net in memo:
            continue
        leaves, through = step(net)
        if expanded:
            result = set(leaves)
            for child in through:
                result |= memo[child]
            memo[net] = frozenset(result)
            active.discard(net)
            continue
        if net in active:
            raise CheckError(f"combinational loop through net {net_name(net)}")
        active.add(net)
        stack.append((net, True))
        for child in through:
            if child not in memo:
                if child in active:
                    raise CheckError(f"combinational loop through net {net_name(child)}")
                stack.append((child, False))
    return memo[start]


class Domains:
    def __init__(self, design):
        self.design = design
        self.registers = [index for index, (_, cell, _) in enumerate(design.instances) if cell.kind == "register"]
        self.data_memo = {}
        self.reset_memo = {}
        self.clock_memo = {}
        self.reset_sets = {}
        self.errors = []

    def driver(self, net):
        if self.design.value(net) is not None:
            return ("const", None)
        if net not in self.design.drivers:
            return ("undriven", None)
        driver = self.design.drivers[net]
        if driver[0] == "port":
            return driver
        if driver[0] == "assign":
            return ("assign", driver[1])
        index, pin = driver
        return (self.design.instances[index][1].kind, (index, pin))

    def comb_inputs(self, index, pin):
        function = self.design.instances[index][1].functions[pin]
        return [self.design.input_net(index, name) for name in self.design.sensitive_pins(index, function)]

    def data_step(self, net):
        kind, where = self.driver(net)
        if kind == "const":
            return (), ()
        if kind == "assign":
            return (), (where,)
        if kind == "comb":
            return (), self.comb_inputs(*where)
        if kind == "register":
            return (("register", where[0]),), ()
        if kind == "gate":
            cell = self.design.instances[where[0]][1]
            pins = [cell.gate_clock] + cell.gate_enables
            return (), [self.design.input_net(where[0], pin) for pin in pins
                        if self.design.value(self.design.input_net(where[0], pin)) is None]
        if kind == "port":
            return (), ()
        if kind == "memory":
            return (), ()
        return (("undriven", net),), ()

    def clock_step(self, net):
        kind, where = self.driver(net)
        if kind == "assign":
            return (), (where,)
        if kind == "comb":
            return (), self.comb_inputs(*where)
        if kind == "gate":
            cell = self.design.instances[where[0]][1]
            return (("gate", where[0]),), (self.design.input_net(where[0], cell.gate_clock),)
        if kind == "port":
            return (("port", where),), ()
        if kind in ("register", "memory"):
            return ((kind, where[0]),), ()
        return ((kind, net),), ()

    def reset_step(self, net):
        kind, where = self.driver(net)
        if kind == "const":
            return (), ()
        if kind == "assign":
            return (), (where,)
        if kind == "comb":
            return (), self.comb_inputs(*where)
        if kind == "port":
            return (("port", where),), ()
        if kind in ("register", "memory", "gate"):
            return ((kind, where[0]),), ()
        return (("undriven", net),), ()

    def pin_nets(self, index, function):
        return [self.design.input_net(index, name) for name in self.design.sensitive_pins(index, function)]

    def reset_set(self, index, path=()):
        if index in self.reset_sets:
            return self.reset_sets[index]
        if index in path:
            raise CheckError(f"register {self.name(index)} takes its reset from its own output")
        _, cell, _ = self.design.instances[index]
        resets = set()
        for function in cell.asynchronous:
            for net in self.pin_nets(index, function):
                for kind, where in cone(net, self.reset_step, self.reset_memo):
                    if kind == "port":
                        resets.add(where)
                    elif kind == "register":
                        source = self.design.instances[where][1]
                        if any(self.pin_nets(where, clear) for clear in source.asynchronous):
                            resets |= self.reset_set(where, path + (index,))
                        else:
                            # A register without an asynchronous reset that drives one is a
                            # reset of its own.
                            resets.add(bus_name(self.name(where)))
                    else:
                        self.errors.append(f"reset of {self.name(index)} comes from a {kind} "
                                           f"({self.describe(kind, where)})")
        self.reset_sets[index] = frozenset(resets)
        return self.reset_sets[index]

    def clock(self, index):
        _, cell, _ = self.design.instances[index]
        leaves = set()
        for net in self.pin_nets(index, cell.clock):
            leaves |= cone(net, self.clock_step, self.clock_memo)
        ports = sorted(where for kind, where in leaves if kind == "port")
        gates = [where for kind, where in leaves if kind == "gate"]
        others = [(kind, where) for kind, where in leaves if kind not in ("port", "gate")]
        if len(ports) != 1 or others:
            found = ", ".join(ports + [f"a {kind} ({self.describe(kind, where)})" for kind, where in others])
            found = found or "its clock pin is held or open"
            self.errors.append(f"no single clock port reaches {self.name(index)}: {found}")
            return None, gates
        return ports[0], gates

    def loads(self, index, gates):
        _, cell, _ = self.design.instances[index]
        nets = self.pin_nets(index, cell.data)
        for gate in gates:
            gate_cell = self.design.instances[gate][1]
            for pin in gate_cell.gate_enables:
                net = self.design.input_net(gate, pin)
                if self.design.value(net) is None:
                    nets.append(net)
        sources = set()
        for net in nets:
            for kind, where in cone(net, self.data_step, self.data_memo):
                if kind == "register":
                    sources.add(where)
                else:
                    self.errors.append(f"data of {self.name(index)} reaches an undriven net {net_name(where)}")
        return sources

    def name(self, index):
        return self.design.instances[index][0]

    def describe(self, kind, where):
        if kind in ("register", "memory", "gate"):
            return self.name(where)
        return net_name(where) if where is not None else "constant"


# REPORT
def reset_label(resets):
    return " ".join(sorted(resets)) if resets else "none"


def check(netlist_path, liberty_paths, ties):
    cells = read_cells(liberty_paths)
    netlist = Netlist(netlist_path)
    design = Design(netlist, cells, ties)
    domains = Domains(design)
    if not domains.registers:
        raise CheckError(f"{netlist_path}: no registers")

    clocks = {}
    gates = {}
    for index in domains.registers:
        clocks[index], gates[index] = domains.clock(index)
        domains.reset_set(index)

    counts = defaultdict(lambda: defaultdict(int))
    for index in domains.registers:
        counts[clocks[index] or "no clock"][reset_label(domains.reset_sets[index])] += 1

    errors = []
    for clock, reset in OWN_RESETS.items():
        if reset not in netlist.ports:
            errors.append(f"own reset {reset} of {clock} is not a port of the netlist")
    judged = {}
    unreset = defaultdict(int)
    for index in domains.registers:
        judged[index] = domains.reset_sets[index]
        if not judged[index] and clocks[index] is not None:
            if clocks[index] not in OWN_RESETS:
                errors.append(f"no own reset for clock {clocks[index]}, which {domains.name(index)} takes without a reset")
                continue
            judged[index] = frozenset([OWN_RESETS[clocks[index]]])
            unreset[clocks[index]] += 1

    crossings = defaultdict(lambda: (set(), set()))
    pairs = 0
    for index in domains.registers:
        if clocks[index] is None:
            continue
        own = judged[index]
        for source in domains.loads(index, gates[index]):
            if clocks[source] != clocks[index]:
                continue
            pairs += 1
            extra = domains.reset_sets[source] - own
            if extra:
                key = (bus_name(domains.name(index)), bus_name(domains.name(source)), reset_label(extra))
                crossings[key][0].add(bit_name(domains.name(index)))
                crossings[key][1].add(bit_name(domains.name(source)))

    buses = {bus_name(domains.name(index)) for index in domains.registers}
    errors = list(dict.fromkeys(domains.errors + errors))
    allowed = {}
    for destination, source, reason in ALLOWED:
        missing = [name for name in (destination, source) if name not in buses]
        if missing:
            errors.append(f"allowed crossing names {' and '.join(missing)}, which the netlist does not hold")
            continue
        keys = [key for key in crossings if key[:2] == (destination, source)]
        if not keys:
            errors.append(f"allowed crossing {destination} <- {source} is no longer a crossing")
        for key in keys:
            allowed[key] = reason

    print(f"reset-domains: {netlist_path}, {len(domains.registers)} registers, held {', '.join(ties)}")
    print()
    print(f"{'clock':<10} {'resets':<24} {'registers':>9}")
    for clock in sorted(counts):
        for label in sorted(counts[clock]):
            print(f"{clock:<10} {label:<24} {counts[clock][label]:>9}")
    print()
    for clock in sorted(unreset):
        print(f"{unreset[clock]} registers of {clock} without a reset are judged as cleared by {OWN_RESETS[clock]}")
    print()

    def bits(count):
        return f"[{count} bit{'s' if count != 1 else ''}]"

    def line(key):
        destinations, sources = crossings[key]
        return f"`{key[0]}` {bits(len(destinations))} <- `{key[1]}` {bits(len(sources))} over {key[2]}"

    for key in sorted(allowed):
        print(f"allowed: {line(key)}")
        print(f"  {allowed[key]}")
    violations = sorted(key for key in crossings if key not in allowed)
    for key in violations:
        print(f"crossing: {line(key)}")
    for error in errors:
        print(f"error: {error}")
    if violations or errors:
        print()

    def count(number, noun):
        return f"{number} {noun}{'s' if number != 1 else ''}"

    summary = (f"{count(len(domains.registers), 'register')} in "
               f"{count(len([clock for clock in counts if clock != 'no clock']), 'clock domain')}, "
               f"{count(pairs, 'load')} within a domain")
    if violations or errors:
        bits = len(set().union(*(crossings[key][0] for key in violations)))
        print(f"reset-domains: FAIL, {count(len(violations), 'crossing group')} into "
              f"{count(bits, 'register bit')}, {count(len(errors), 'error')}, {summary}")
        return False
    print(f"reset-domains: PASS, {summary}, {count(len(allowed), 'allowed crossing group')} and no other")
    return True


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossings of a synthesized netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell in the netlist")
    parser.add_argument("--tie", nargs="*", default=list(FUNCTION_MODE), help="ports held, as port=value")
    options = parser.parse_args()
    try:
        passed = check(options.netlist, options.liberty, options.tie)
    except (CheckError, OSError) as error:
        print(f"reset-domains: FAIL, {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
