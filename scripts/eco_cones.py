#!/usr/bin/env python3
"""Functional ECO cones"""

import argparse
import functools
import gzip
import re
import sys
from collections import defaultdict


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^)"]*)"?\s*\)'
    r'|\b(direction|function|next_state|clocked_on|clear|preset|data_in|enable'
    r'|clock_gating_integrated_cell|bit_from|bit_to)\s*:\s*"?([^";]*)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.sequential = None
        self.clock_gate = False
        self.statetable = False

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        cell = None
        pin = None
        group = None
        for match in LIBERTY_TOKEN.finditer(text):
            kind, argument, key, value = match.groups()
            if kind == "cell":
                cell = cells.setdefault(argument.strip(), Cell(argument.strip()))
                pin = None
                group = None
            elif cell is None:
                continue
            elif kind in ("pin", "bus"):
                pin = argument.strip()
                group = None
            elif kind in ("ff", "latch"):
                variables = [part.strip() for part in argument.split(",")]
                group = {"kind": kind, "variables": variables}
                cell.sequential = group
                pin = None
            elif kind == "statetable":
                cell.statetable = True
                pin = None
                group = None
            elif key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif key == "direction" and pin is not None:
                cell.direction[pin] = value.strip()
            elif key == "function" and pin is not None:
                cell.function[pin] = value.strip()
            elif key in ("next_state", "clocked_on", "clear", "preset", "data_in", "enable") \
                    and group is not None:
                group[key] = value.strip()
    print(f"eco_cones: {len(cells)} library cells from {len(paths)} Liberty files")
    return cells


# Boolean functions as truth tables over bit masks

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    """Parse a Liberty function into a nested tuple."""
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == ("op", "^"):
            take()
            left = ("xor", left, parse_and())
        return left

    def starts_operand(token):
        return token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))

    def parse_and():
        left = parse_unary()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                left = ("and", left, parse_unary())
            elif starts_operand(token):
                left = ("and", left, parse_unary())
            else:
                return left

    def parse_unary():
        token = take()
        if token == ("op", "!"):
            result = ("not", parse_unary())
        elif token == ("op", "("):
            result = parse_or()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function {text!r}")
        elif token[0] == "name":
            result = ("var", token[1])
        elif token[0] == "const":
            result = ("const", token[1])
        else:
            raise ValueError(f"cannot parse function {text!r}")
        while peek() == ("op", "'"):
            take()
            result = ("not", result)
        return result

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing text in function {text!r}")
    return tree


@functools.lru_cache(maxsize=None)
def variable_mask(index, count):
    """Truth table of input index among count inputs."""
    width = 1 << index
    mask = ((1 << width) - 1) << width
    period = 2 * width
    while period < (1 << count):
        mask |= mask << period
        period *= 2
    return mask


def truth_table(tree, variables, values=None):
    """Truth table of a tree over the variables, others fixed by values."""
    count = len(variables)
    full = (1 << (1 << count)) - 1
    masks = {name: variable_mask(index, count) for index, name in enumerate(variables)}
    for name, value in (values or {}).items():
        masks[name] = full if value else 0

    def evaluate(node):
        kind = node[0]
        if kind == "var":
            if node[1] not in masks:
                raise ValueError(f"function names unknown pin {node[1]}")
            return masks[node[1]]
        if kind == "const":
            return full if node[1] else 0
        if kind == "not":
            return full & ~evaluate(node[1])
        left = evaluate(node[1])
        right = evaluate(node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return evaluate(tree)


# Verilog netlists

VERILOG_TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(.))",
    re.S)


def verilog_tokens(text):
    for comment, escaped, name, sized, number, symbol in VERILOG_TOKEN.findall(text):
        if comment:
            continue
        if escaped:
            yield escaped[1:]
        elif name:
            yield name
        elif sized:
            yield sized
        elif number:
            yield number
        elif symbol.strip():
            yield symbol


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def read_verilog(path):
    with open(path) as handle:
        tokens = list(verilog_tokens(handle.read()))
    modules = {}
    position = 0

    def expect(symbol):
        nonlocal position
        if tokens[position] != symbol:
            context = " ".join(tokens[max(0, position - 8):position + 8])
            raise ValueError(f"{path}: expected {symbol!r} near: {context}")
        position += 1

    def parse_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        high = int(tokens[position + 1])
        low = int(tokens[position + 3])
        expect("[")
        position += 1
        expect(":")
        position += 1
        expect("]")
        return (high, low)

    def parse_expression():
        """An expression as a list of bits, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits.extend(parse_expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            width_text, value_text = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value_text[0].lower()]
            value = int(value_text[1:].replace("_", ""), base)
            width = int(width_text)
            return [("const", value >> bit & 1) for bit in range(width - 1, -1, -1)]
        position += 1
        if tokens[position] == "[":
            index = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if index >= low else 1
                return [("net", token, bit) for bit in range(index, low + step, step)]
            position += 3
            return [("net", token, index)]
        return [("net", token, None)]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        if tokens[position] == "(":
            while tokens[position] != ")":
                position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = parse_range()
                while True:
                    name = tokens[position]
                    position += 1
                    if token != "wire":
                        module.ports.append(name)
                        module.direction[name] = token
                    if width is not None:
                        module.width[name] = width
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif token == "assign":
                position += 1
                left = parse_expression()
                expect("=")
                right = parse_expression()
                expect(";")
                module.assigns.append((left, right))
            else:
                master = token
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                position += 1
                                break
                name = tokens[position]
                position += 1
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits = parse_expression()
                    expect(")")
                    connections[pin] = bits
                position += 1
                expect(";")
                module.instances.append((master, name, connections))
        position += 1
    return modules


def bit_name(base, index):
    return base if index is None else f"{base}[{index}]"


class Netlist:
    """A flat netlist: instances with pin-to-net maps and the ports."""

    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.port_direction = {}
        self.aliases = {}

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def flatten(modules, top, cells):
    netlist = Netlist()
    module = modules[top]
    for port in module.ports:
        for bit in port_bits(module, port):
            netlist.port_direction[bit] = module.direction[port]
    expand(modules, module, "", {}, netlist, cells)
    for name, pins in netlist.pins.items():
        for pin, net in pins.items():
            pins[pin] = netlist.resolve(net)
    return netlist


def port_bits(module, port):
    if port in module.width:
        high, low = module.width[port]
        step = -1 if high >= low else 1
        return [bit_name(port, index) for index in range(high, low + step, step)]
    return [port]


def expand(modules, module, prefix, port_map, netlist, cells):
    def net_of(bit):
        if bit[0] == "const":
            return f"<const{bit[1]}>"
        name = bit_name(bit[1], bit[2])
        if name in port_map:
            return port_map[name]
        if bit[2] is None and bit[1] in module.width:
            raise ValueError(f"whole bus {bit[1]} used as a bit in {module.name}")
        return prefix + name

    for left, right in module.assigns:
        if len(left) != len(right):
            raise ValueError(f"assign of unequal widths in {module.name}")
        for target, source in zip(left, right):
            netlist.aliases[net_of(target)] = net_of(source)

    for master, name, connections in module.instances:
        if master in modules:
            child = modules[master]
            child_map = {}
            for port, bits in connections.items():
                names = port_bits(child, port)
                if len(bits) != len(names):
                    raise ValueError(f"{prefix}{name}.{port}: {len(bits)} bits for {len(names)}")
                for port_bit, bit in zip(names, bits):
                    child_map[port_bit] = net_of(bit)
            expand(modules, child, f"{prefix}{name}/", child_map, netlist, cells)
            continue
        pins = {}
        cell = cells.get(master)
        for pin, bits in connections.items():
            if len(bits) == 1 and (cell is None or pin in cell.direction):
                pins[pin] = net_of(bits[0])
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_of(bit)
        netlist.masters[prefix + name] = master
        netlist.pins[prefix + name] = pins


# Structural signatures

class Signatures:
    """Interned structural nodes shared by both netlists.

    A literal is a pair (node, inverted). Every cell function is taken apart
    into AND and XOR nodes over literals. Nested ANDs of true literals and
    nested XORs are flattened and their inputs sorted, so that a tree that
    timing repair rebalanced or merged into wider gates keeps its node.
    """

    def __init__(self):
        self.nodes = {}
        self.keys = []
        self.const = self.node(("const",))

    def node(self, key):
        number = self.nodes.get(key)
        if number is None:
            number = len(self.keys)
            self.nodes[key] = number
            self.keys.append(key)
        return number

    def intern(self, result):
        key, literal = result
        if key is None:
            return literal
        return (self.node(key), literal)

    def and_key(self, literals, key_of=None):
        """Key of the AND of literals, or no key and the literal it reduces to."""
        key_of = key_of or self.keys.__getitem__
        leaves = set()
        for node, inverted in literals:
            if node == self.const:
                if not inverted:
                    return None, (self.const, False)
                continue
            key = key_of(node)
            if not inverted and key[0] == "and":
                leaves.update(key[1])
            else:
                leaves.add((node, inverted))
        for node, inverted in leaves:
            if (node, not inverted) in leaves:
                return None, (self.const, False)
        if not leaves:
            return None, (self.const, True)
        if len(leaves) == 1:
            return None, next(iter(leaves))
        return ("and", tuple(sorted(leaves))), False

    def xor_key(self, literals, key_of=None):
        """Key of the XOR of literals, or no key and the literal it reduces to."""
        key_of = key_of or self.keys.__getitem__
        odd = set()
        phase = False
        for node, inverted in literals:
            phase ^= inverted
            if node == self.const:
                continue
            key = key_of(node)
            parts = key[1] if key[0] == "xor" else (node,)
            for part in parts:
                odd ^= {part}
        if not odd:
            return None, (self.const, phase)
        if len(odd) == 1:
            return None, (next(iter(odd)), phase)
        return ("xor", tuple(sorted(odd))), phase

    def function(self, tree, literal_of):
        """Literal of a parsed Liberty function over pin literals."""
        kind = tree[0]
        if kind == "var":
            return literal_of(tree[1])
        if kind == "const":
            return (self.const, bool(tree[1]))
        if kind == "not":
            node, inverted = self.function(tree[1], literal_of)
            return (node, not inverted)
        left = self.function(tree[1], literal_of)
        right = self.function(tree[2], literal_of)
        if kind == "and":
            return self.intern(self.and_key([left, right]))
        if kind == "or":
            node, inverted = self.intern(self.and_key([(left[0], not left[1]), (right[0], not right[1])]))
            return (node, not inverted)
        return self.intern(self.xor_key([left, right]))


def depends(table, index, count):
    for row in range(1 << count):
        if not row >> index & 1:
            if (table >> row & 1) != (table >> (row | 1 << index) & 1):
                return True
    return False


class Library:
    """What the comparison needs of each master."""

    def __init__(self, cells, scan_pins):
        self.cells = cells
        self.scan_pins = scan_pins
        self.tables = {}

    def cell(self, master):
        cell = self.cells.get(master)
        if cell is None:
            raise KeyError(f"no Liberty cell {master}")
        return cell

    def kind(self, master):
        cell = self.cells.get(master)
        if cell is None or not cell.direction:
            return "physical"
        if cell.clock_gate or cell.statetable:
            return "clock_gate"
        if cell.sequential is not None:
            return "register"
        outputs = cell.outputs()
        if outputs and all(pin in cell.function for pin in outputs):
            return "logic"
        return "macro"

    def output_function(self, master, pin):
        """Input pins and parsed function of an output pin."""
        key = (master, pin)
        if key not in self.tables:
            tree = parse_function(self.cell(master).function[pin])
            self.tables[key] = (sorted(variables_of(tree)), tree)
        return self.tables[key]

    def register_pins(self, master):
        """Data, clock and asynchronous pins of a register, with their functions.

        Scan pins are held at 0. d_table is the next state over the data pins.
        """
        cell = self.cell(master)
        group = cell.sequential
        scan = {pin for pin in self.scan_pins if pin in cell.direction}
        next_state = parse_function(group.get("next_state", group.get("data_in", "")))
        clock = parse_function(group.get("clocked_on", group.get("enable", "")))
        data = sorted(variables_of(next_state) - scan)
        functions = {"next": next_state, "clock": clock}
        for key in ("clear", "preset"):
            if key in group:
                functions[key] = parse_function(group[key])
        return {
            "data": data,
            "d_table": truth_table(next_state, data, {pin: 0 for pin in scan}),
            "clock_pins": sorted(variables_of(clock)),
            "functions": functions,
            "scan": scan,
        }

    def output_sense(self, master, pin):
        """True where the output pin carries the inverse of the first state variable."""
        cell = self.cell(master)
        variables = cell.sequential["variables"]
        tree = parse_function(cell.function[pin])
        table = truth_table(tree, [variables[0]], {variables[1]: 0} if len(variables) > 1 else None)
        if len(variables) > 1 and not depends(table, 0, 1):
            table = truth_table(tree, [variables[1]])
            return table == 0b10
        return table == 0b01


def variables_of(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables_of(child) for child in tree[1:]))


class Design:
    """Literals of every net of one netlist, and its endpoints."""

    def __init__(self, netlist, library, signatures, ignored_ports):
        self.netlist = netlist
        self.library = library
        self.signatures = signatures
        self.ignored_ports = ignored_ports
        self.driver = {}
        self.loads = defaultdict(list)
        self.literal = {}
        self.depth = {}
        self.kinds = {}
        for name, master in netlist.masters.items():
            kind = library.kind(master)
            self.kinds[name] = kind
            if kind == "physical":
                if netlist.pins[name]:
                    raise ValueError(f"{name}: master {master} has no Liberty cell but connections")
                continue
            cell = library.cell(master)
            for pin, net in netlist.pins[name].items():
                direction = cell.direction.get(pin.split("[")[0], cell.direction.get(pin))
                if direction is None:
                    raise ValueError(f"{name}: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.port_direction.items():
            net = netlist.resolve(port)
            if direction == "input":
                self.driver[net] = ("<port>", port)
            else:
                self.loads[net].append(("<port>", port))

    def net_literal(self, net):
        """Literal of a net, computed without recursion."""
        if net in self.literal:
            return self.literal[net]
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.literal:
                stack.pop()
                continue
            needed = self.inputs_needed(current)
            missing = [other for other in needed if other not in self.literal]
            if missing:
                if current in active:
                    raise ValueError(f"combinational loop through {current}")
                active.add(current)
                stack.extend(missing)
                continue
            self.literal[current], self.depth[current] = self.evaluate(current)
            active.discard(current)
            stack.pop()
        return self.literal[net]

    def inputs_needed(self, net):
        driver = self.driver.get(net)
        if driver is None or driver[0] == "<port>":
            return []
        name, pin = driver
        if self.kinds[name] != "logic":
            return []
        inputs, _ = self.library.output_function(self.netlist.masters[name], pin)
        pins = self.netlist.pins[name]
        return [pins[input_pin] for input_pin in inputs if input_pin in pins]

    def evaluate(self, net):
        signatures = self.signatures
        if net.startswith("<const"):
            return (signatures.const, net == "<const1>"), 0
        driver = self.driver.get(net)
        if driver is None:
            return (signatures.node(("floating", net)), False), 0
        name, pin = driver
        if name == "<port>":
            return (signatures.node(("port", pin)), False), 0
        kind = self.kinds[name]
        master = self.netlist.masters[name]
        if kind == "register":
            inverted = self.library.output_sense(master, pin)
            return (signatures.node(("register", name)), inverted), 0
        if kind == "clock_gate":
            return (signatures.node(("clock_gate", name, pin)), False), 0
        if kind == "macro":
            return (signatures.node(("macro", name, pin)), False), 0
        inputs, tree = self.library.output_function(master, pin)
        pins = self.netlist.pins[name]
        for input_pin in inputs:
            if input_pin not in pins:
                raise ValueError(f"{name}/{input_pin} is unconnected")
        literal = signatures.function(tree, lambda input_pin: self.literal[pins[input_pin]])
        depth = 0
        if len(inputs) == 1 and literal[0] == self.literal[pins[inputs[0]]][0]:
            depth = self.depth[pins[inputs[0]]] + 1
        return literal, depth

    def endpoints(self):
        """Endpoint signatures: register next states, clock and macro pins, outputs."""
        result = {}
        constant = (self.signatures.const, False)
        for name, master in self.netlist.masters.items():
            kind = self.kinds[name]
            pins = self.netlist.pins[name]
            if kind == "register":
                register = self.library.register_pins(master)
                scan = register["scan"]

                def literal_of(pin, name=name, scan=scan):
                    return constant if pin in scan else self.pin_literal(name, pin)

                for key, tree in register["functions"].items():
                    result[(name, key)] = self.signatures.function(tree, literal_of)
            elif kind in ("clock_gate", "macro"):
                cell = self.library.cell(master)
                for pin in pins:
                    if cell.direction.get(pin.split("[")[0], cell.direction.get(pin)) == "input":
                        result[(name, pin)] = self.pin_literal(name, pin)
        for port, direction in self.netlist.port_direction.items():
            if direction == "output" and not any(re.fullmatch(p, port) for p in self.ignored_ports):
                result[("<port>", port)] = self.net_literal(self.netlist.resolve(port))
        return result

    def pin_literal(self, name, pin):
        net = self.netlist.pins[name].get(pin)
        if net is None:
            return (self.signatures.node(("floating", f"{name}/{pin}")), False)
        return self.net_literal(net)


# Edit list

class EditList:
    def __init__(self, old, new, library, options):
        self.old = old
        self.new = new
        self.library = library
        self.options = options
        self.signatures = old.signatures
        self.cells = []
        self.nets = []
        self.connections = []
        self.rewires = []
        self.ports = []
        self.available = {}
        self.new_by_literal = defaultdict(list)
        self.created_cell_of = {}
        self.ties = 0
        self.inverters = 0
        self.registers = []
        self.clock_hookups = []
        self.scan_hookups = []

        for net, literal in old.literal.items():
            self.offer_old(net, literal)
        for net in new.driver:
            literal = new.net_literal(net)
            self.new_by_literal[literal].append(net)

    def offer_old(self, net, literal):
        if net.startswith("<const") or literal[0] == self.signatures.const:
            return
        key = self.signatures.keys[literal[0]][0]
        if key == "floating":
            return
        has_port = any(load[0] == "<port>" for load in self.old.loads[net]) \
            or self.old.driver.get(net, ("",))[0] == "<port>"
        rank = (has_port, self.old.depth.get(net, 0))
        best = self.available.get(literal)
        if best is None or (best[0] == "old" and rank < best[2]):
            self.available[literal] = ("old", net, rank)

    def new_net(self):
        name = f"{self.options.prefix}net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def net_for(self, literal):
        """A net carrying the literal, reusing frozen logic wherever it matches."""
        found = self.available.get(literal)
        if found is not None:
            return found[1]
        node, inverted = literal
        if node == self.signatures.const:
            return self.tie(inverted)
        source = self.build(literal)
        if source is None:
            opposite = (node, not inverted)
            source = self.available.get(opposite)
            if source is None:
                source_net = self.build(opposite)
                if source_net is None:
                    raise ValueError(f"no net of the patched netlist gives {self.describe(literal)}")
            else:
                source_net = source[1]
            net = self.new_net()
            self.add_cell(self.options.inverter, {"A": source_net, "Y": net}, "inverter")
            self.inverters += 1
            self.available[literal] = ("new", net, (False, 0))
            return net
        return source

    def build(self, literal):
        """Copy the driver of a patched net that carries the literal."""
        candidates = self.new_by_literal.get(literal, [])
        candidates = sorted(candidates, key=lambda net: self.new.depth.get(net, 0))
        for net in candidates:
            name, pin = self.new.driver[net]
            if name == "<port>" or self.new.depth.get(net, 0) > 0:
                continue
            self.copy_instance(name)
            found = self.available.get(literal)
            if found is not None:
                return found[1]
        return None

    def copy_instance(self, name):
        if name in self.created_cell_of:
            return
        master = self.new.netlist.masters[name]
        kind = self.new.kinds[name]
        if kind not in ("logic", "register"):
            raise ValueError(f"the patch needs a new {kind} {name} ({master}), which the stage cannot add")
        self.created_cell_of[name] = None
        pins = self.new.netlist.pins[name]
        cell = self.library.cell(master)
        connections = {}
        outputs = [pin for pin in pins if cell.direction.get(pin) == "output"]
        for pin in outputs:
            net = self.new_net()
            connections[pin] = net
            literal = self.new.net_literal(pins[pin])
            if literal not in self.available:
                self.available[literal] = ("new", net, (False, 0))
        if kind == "register":
            self.add_register(name, master, connections)
            return
        for pin in sorted(cell.inputs()):
            if pin in pins:
                connections[pin] = self.net_for(self.new.net_literal(pins[pin]))
        cell_name = self.add_cell(master, connections, name)
        self.created_cell_of[name] = cell_name

    def add_cell(self, master, connections, origin):
        name = f"{self.options.prefix}{len(self.cells)}"
        self.cells.append((name, master, connections, origin))
        return name

    def tie(self, high):
        net = self.new_net()
        master = self.options.tie_high if high else self.options.tie_low
        pin = "H" if high else "L"
        self.add_cell(master, {pin: net}, "tie")
        self.ties += 1
        return net

    def add_register(self, name, master, connections):
        """A new register, as its scan twin where one exists."""
        scan_master = scan_twin(master, self.library)
        self.registers.append((name, scan_master or master, connections))
        self.created_cell_of[name] = name

    def finish_registers(self):
        """Data and clock pins of the new registers, once all are declared."""
        index = 0
        while index < len(self.registers):
            name, master, connections = self.registers[index]
            index += 1
            new_master = self.new.netlist.masters[name]
            literal = self.new.endpoints_of(name)
            self.connect_register(name, master, connections, literal, new_master)

    def connect_register(self, name, master, connections, endpoints, new_master):
        register = self.library.register_pins(master)
        pin, literal = data_literal(name, master, register, endpoints[(name, "next")])
        connections[pin] = self.net_for(literal)
        new_pins = self.new.netlist.pins[name]
        for key in ("clear", "preset"):
            for async_pin in variables_of(register["functions"].get(key, ("const", 0))):
                if async_pin in new_pins:
                    connections[async_pin] = self.net_for(self.new.net_literal(new_pins[async_pin]))
        clock = endpoints[(name, "clock")]
        self.clock_hookups.append((name, register["clock_pins"][0], self.clock_peers(name, clock)))
        if master != new_master:
            self.scan_hookups.append(name)

    def clock_peers(self, name, clock):
        peers = [other for other, literal in self.old_clocks.items() if literal == clock]
        if not peers:
            raise ValueError(f"{name}: no frozen register shares its clock {self.describe(clock)}")
        module = name.split(".")[0]
        near = [other for other in peers if other.split(".")[0] == module]
        return sorted(near or peers)[:self.options.peers]

    def describe(self, literal):
        key = self.signatures.keys[literal[0]]
        text = " ".join(str(part) for part in key if not isinstance(part, int))[:80]
        return ("not " if literal[1] else "") + text


def data_literal(name, master, register, wanted):
    """D pin of a register and the literal it needs for the wanted next state."""
    data = register["data"]
    if len(data) != 1 or register["d_table"] not in (0b01, 0b10):
        raise ValueError(f"{name}: the next state of {master} is not its D pin")
    return data[0], (wanted[0], wanted[1] ^ (register["d_table"] == 0b01))


def scan_twin(master, library):
    match = re.fullmatch(r"DFF(H|L)Q(N?)x(\d)_ASAP7_75t_(R|L|SL)", master)
    if not match:
        return None
    edge, _, drive, vt = match.groups()
    twin = f"SDF{edge}x{drive}_ASAP7_75t_{vt}"
    return twin if twin in library.cells else None


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_./:\-]+", text):
        return text
    if "{" in text or "}" in text or text.endswith("\\"):
        raise ValueError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="routed netlist of the frozen layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--placeholders", nargs=2, metavar=("FROZEN_OUT", "PATCHED_OUT"),
                        help="write copies of both netlists in which every register has a partner, and stop")
    parser.add_argument("--points", help="compare points that the equivalence check found different or undecided")
    parser.add_argument("--edits", help="Tcl edit list to write")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--placeholder-cell", default="DFFHQNx1_ASAP7_75t_R")
    parser.add_argument("--placeholder-clock", default="core_clk")
    parser.add_argument("--scan-pins", nargs="*", default=["SE", "SI"])
    parser.add_argument("--ignore-ports", nargs="*", default=[r"scan_out\[\d+\]"])
    parser.add_argument("--peers", type=int, default=400)
    parser.add_argument("--expect-unchanged", action="store_true",
                        help="fail unless the two netlists match endpoint for endpoint")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    library = Library(cells, options.scan_pins)
    signatures = Signatures()

    # Read and flatten both netlists
    old_netlist = flatten(read_verilog(options.frozen), options.top, cells)
    print(f"eco_cones: frozen netlist {len(old_netlist.masters)} instances")
    new_netlist = flatten(read_verilog(options.patched), options.top, cells)
    print(f"eco_cones: patched netlist {len(new_netlist.masters)} instances")
    old = Design(old_netlist, library, signatures, options.ignore_ports)
    new = Design(new_netlist, library, signatures, options.ignore_ports)
    sequential = ("register", "clock_gate", "macro")
    old_names = {name for name, kind in old.kinds.items() if kind in sequential}
    new_names = {name for name, kind in new.kinds.items() if kind in sequential}
    added = sorted(new_names - old_names)
    removed = sorted(old_names - new_names)
    print(f"eco_cones: {len(added)} registers or blocks added, {len(removed)} removed")
    if options.placeholders:
        write_placeholders(options, added, removed)
        return 0

    # Compare the endpoints by structure
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    print(f"eco_cones: endpoints {len(old_endpoints)} frozen, {len(new_endpoints)} patched")
    differing = sorted(key for key in new_endpoints if key in old_endpoints
                       and new_endpoints[key] != old_endpoints[key])

    # Keep those the equivalence check found different or could not decide
    # Synthesis of the patched RTL rebuilds logic far from the change, and timing
    # repair rebuilt the frozen logic, so most endpoints that differ in structure
    # are equal in function.
    if options.points:
        flagged = read_points(options.points)
        changed = [key for key in differing if point_name(key) in flagged]
        unexplained = sorted(flagged - {point_name(key) for key in differing}
                             - {point_name((name, "")) for name in added + removed})
        if unexplained:
            print(f"eco_cones: FAIL {len(unexplained)} points found different match no endpoint that "
                  f"differs in structure, such as {unexplained[0]}")
            return 1
    else:
        changed = differing
    print(f"eco_cones: {len(differing)} endpoints differ in structure, {len(changed)} of them in function")
    for key in changed[:50]:
        print(f"    changed {key[0]} {key[1]}")
    for name in added[:50]:
        print(f"    added   {name} ({new_netlist.masters[name]})")
    for name in removed[:50]:
        print(f"    removed {name} ({old_netlist.masters[name]})")
    if options.expect_unchanged:
        if changed or added or removed:
            print("eco_cones: FAIL the netlists differ")
            return 1
        print("eco_cones: PASS every endpoint matches")
        return 0
    if not options.edits:
        return 0
    for design in (old, new):
        for net in list(design.driver):
            design.net_literal(net)
    return write_edits(options, old, new, library, old_endpoints, new_endpoints, changed, added, removed)


def point_name(key):
    """Name of an endpoint as the equivalence check flattens it."""
    name, pin = key
    return (pin if name == "<port>" else name).replace("/", ".")


def read_points(path):
    flagged = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2 or words[0] not in ("differ", "undecided"):
                raise ValueError(f"{path}: cannot read line {line.strip()!r}")
            flagged.add(words[1].rsplit(":", 1)[0])
    print(f"eco_cones: {len(flagged)} registers, blocks or ports with a point found different or undecided")
    return flagged


def write_placeholders(options, added, removed):
    """Copies of both netlists with a register of no function for each one the other lacks.

    Hierarchy separators in escaped names become dots, as the equivalence
    check writes the names of the synthesized netlist's kept modules.
    """
    for source, target, missing in ((options.frozen, options.placeholders[0], added),
                                    (options.patched, options.placeholders[1], removed)):
        with open(source) as handle:
            text = handle.read()
        text = re.sub(r"\\\S+", lambda match: match.group(0).replace("/", "."), text)
        end = text.rindex("endmodule")
        lines = [f" {options.placeholder_cell} \\{name.replace('/', '.')} "
                 f"(.CLK({options.placeholder_clock}), .D(1'b0));" for name in missing]
        with open(target, "w") as handle:
            handle.write(text[:end] + "\n".join(lines) + "\n" + text[end:])
        print(f"eco_cones: wrote {target} with {len(missing)} placeholder registers")


def write_edits(options, old, new, library, old_endpoints, new_endpoints, changed, added, removed):
    edits = EditList(old, new, library, options)
    edits.old_clocks = {key[0]: literal for key, literal in old_endpoints.items()
                        if key[1] == "clock" and key[0] != "<port>"}
    new.endpoints_of = lambda name: {key: value for key, value in new_endpoints.items() if key[0] == name}

    # Declare the new registers first, so that cones can reach them
    for name in added:
        if new.kinds[name] != "register":
            raise ValueError(f"the patch adds {new.kinds[name]} {name}, which the stage cannot add")
        edits.copy_instance(name)

    # Drive the changed endpoints from the patched cones
    for name, key in changed:
        wanted = new_endpoints[(name, key)]
        if name == "<port>":
            edits.ports.append((key, edits.net_for(wanted)))
            continue
        master = old.netlist.masters[name]
        kind = old.kinds[name]
        if kind == "register":
            register = library.register_pins(master)
            if key == "next":
                pin, literal = data_literal(name, master, register, wanted)
                edits.rewires.append((name, pin, edits.net_for(literal)))
            elif key == "clock":
                edits.clock_hookups.append((name, register["clock_pins"][0], edits.clock_peers(name, wanted)))
            else:
                for pin in sorted(variables_of(register["functions"][key])):
                    edits.rewires.append((name, pin, edits.net_for(new.pin_literal(name, pin))))
        elif kind == "clock_gate" and key == "CLK":
            raise ValueError(f"{name}: a changed clock gate input clock is not supported")
        else:
            edits.rewires.append((name, key, edits.net_for(wanted)))
    edits.finish_registers()

    # Sweep the frozen cells that no kept endpoint reaches any more
    rewired = {(name, pin) for name, pin, _ in edits.rewires}
    rewired |= {(name, pin) for name, pin, _ in edits.clock_hookups}
    removed_set = set(removed)
    used = set()
    for name, pins in old.netlist.pins.items():
        if name in removed_set or old.kinds[name] in ("logic", "physical"):
            continue
        for pin, net in pins.items():
            if (name, pin) not in rewired and old.driver.get(net, (None,))[0] != name:
                used.add(net)
    for port, direction in old.netlist.port_direction.items():
        if direction == "output" and port not in {key for key, _ in edits.ports}:
            used.add(old.netlist.resolve(port))
    for cell_name, master, connections, origin in edits.cells:
        used.update(net for pin, net in connections.items() if library.cell(master).direction.get(pin) == "input")
    for name, master, connections in edits.registers:
        used.update(connections.values())
    for name, pin, net in edits.rewires:
        used.add(net)
    for key, net in edits.ports:
        used.add(net)
    live = logic_cone(old, library, used)

    # Keep a register that the patched netlist lacks while kept logic still reads it
    # Synthesis of the patched RTL can drop a register far from the change that
    # the frozen netlist has, such as one whose data input is tied; its readers are
    # not rebuilt, so removing it would leave their nets undriven.
    def reads(name, nets):
        cell = library.cell(old.netlist.masters[name])
        return any(net in nets for pin, net in old.netlist.pins[name].items()
                   if cell.direction.get(pin) == "input" and pin not in options.scan_pins)
    kept_removed = []
    for name in removed:
        cell = library.cell(old.netlist.masters[name])
        outputs = {net for pin, net in old.netlist.pins[name].items() if cell.direction.get(pin) == "output"}
        readers = [other for other in live if reads(other, outputs)]
        readers += [other for other, kind in old.kinds.items()
                    if kind not in ("logic", "physical") and other not in removed_set and reads(other, outputs)]
        if readers:
            kept_removed.append(name)
            print(f"eco_cones: kept {name}, which the patched netlist lacks, for its {len(readers)} kept readers "
                  f"such as {sorted(readers)[0]}")
    removed = [name for name in removed if name not in kept_removed]
    edits.kept_registers = kept_removed
    released = [old.netlist.pins[name][pin] for name, pin in rewired
                if name in old.netlist.pins and pin in old.netlist.pins[name]]
    for name in removed:
        released.extend(old.netlist.pins[name].values())
    for port, _ in edits.ports:
        released.append(old.netlist.resolve(port))
    cone = logic_cone(old, library, released)
    dead = sorted(cone - live) + sorted(removed)

    write_tcl(options, edits, dead, removed, changed, added)
    write_report(options, edits, dead, removed, changed, added)
    print(f"eco_cones: {len(edits.cells)} new cells ({edits.inverters} inverters, {edits.ties} ties), "
          f"{len(edits.registers)} new registers, {len(edits.rewires)} pins rewired, "
          f"{len(dead)} frozen cells to remove")
    return 0


def logic_cone(design, library, nets):
    """Logic cells in the fan-in of the nets, up to registers, blocks and ports."""
    cone = set()
    stack = [net for net in nets if net in design.driver]
    while stack:
        net = stack.pop()
        name, pin = design.driver.get(net, ("<port>", None))
        if name == "<port>" or name in cone or design.kinds[name] != "logic":
            continue
        cone.add(name)
        cell = library.cell(design.netlist.masters[name])
        for input_pin in cell.inputs():
            input_net = design.netlist.pins[name].get(input_pin)
            if input_net is not None:
                stack.append(input_net)
    return cone


def write_tcl(options, edits, dead, removed, changed, added):
    lines = [f"# ECO edit list, written by scripts/eco_cones.py from {options.frozen} and {options.patched}",
             ""]
    lines.append("set eco_nets {")
    for name in edits.nets:
        lines.append(f"    {tcl_word(name)}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name, master, connections, origin in edits.cells:
        pins = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"    {{{tcl_word(name)} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name, master, connections in edits.registers:
        pins = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"    {{{tcl_word(name)} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_rewires {")
    for name, pin, net in edits.rewires:
        lines.append(f"    {{{tcl_word(name)} {tcl_word(pin)} {tcl_word(net)}}}")
    lines.append("}")
    lines.append("set eco_port_rewires {")
    for port, net in edits.ports:
        lines.append(f"    {{{tcl_word(port)} {tcl_word(net)}}}")
    lines.append("}")
    lines.append("set eco_clock_hookups {")
    for name, pin, peers in edits.clock_hookups:
        lines.append(f"    {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(peer) for peer in peers)}}}}}")
    lines.append("}")
    lines.append("set eco_scan_registers {")
    for name in edits.scan_hookups:
        lines.append(f"    {tcl_word(name)}")
    lines.append("}")
    lines.append("set eco_removed_registers {")
    for name in removed:
        lines.append(f"    {tcl_word(name)}")
    lines.append("}")
    lines.append("set eco_dead_cells {")
    for name in dead:
        if name not in removed:
            lines.append(f"    {tcl_word(name)}")
    lines.append("}")
    with open(options.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_cones: wrote {options.edits}")


def write_report(options, edits, dead, removed, changed, added):
    if not options.report:
        return
    with open(options.report, "w") as handle:
        handle.write(f"frozen   {options.frozen}\npatched  {options.patched}\n\n")
        handle.write(f"endpoints changed   {len(changed)}\n")
        for name, key in changed:
            handle.write(f"    {name} {key}\n")
        handle.write(f"registers added     {len(added)}\n")
        for name in added:
            handle.write(f"    {name}\n")
        handle.write(f"registers removed   {len(removed)}\n")
        for name in removed:
            handle.write(f"    {name}\n")
        kept = getattr(edits, "kept_registers", [])
        handle.write(f"registers kept      {len(kept)} (absent from the patched netlist, read by kept logic)\n")
        for name in kept:
            handle.write(f"    {name}\n")
        handle.write(f"cells created       {len(edits.cells)}\n")
        for name, master, connections, origin in edits.cells:
            handle.write(f"    {name} {master} from {origin}\n")
        handle.write(f"frozen cells removed {len(dead)}\n")
        for name in dead:
            handle.write(f"    {name}\n")
    print(f"eco_cones: wrote {options.report}")


if __name__ == "__main__":
    sys.exit(main())
