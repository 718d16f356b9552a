#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# macro_reset.py    Asynchronous resets behind the SRAM write pins
# ---------------------------------------------------------------------------

import argparse
import re
import sys
import time
from collections import defaultdict

MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PINS = ("A_ADDR", "A_DIN", "A_BM")

ZERO = "1'b0"
ONE = "1'b1"
FLOATING = "1'bx"


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    """Liberty function to a nested tuple. Precedence from low to high is
    or, and (also by juxtaposition), xor, then the two negations."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise CheckError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        token = peek()
        if token is None:
            raise CheckError(f"function '{text}' ends early")
        if token == "!":
            take()
            node = ("not", unary())
        elif token == "(":
            take()
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", take())
        else:
            raise CheckError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if index != len(tokens):
        raise CheckError(f"cannot read function '{text}'")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Function:
    """A function as a truth table over the pins it names."""

    def __init__(self, text):
        self.text = text
        tree = parse_function(text)
        self.pins = variables(tree)
        if len(self.pins) > 12:
            raise CheckError(f"function '{text}' has {len(self.pins)} inputs")
        self.table = 0
        for row in range(1 << len(self.pins)):
            values = {pin: (row >> bit) & 1 for bit, pin in enumerate(self.pins)}
            if evaluate(tree, values):
                self.table |= 1 << row
        self.cache = {}

    def rows(self, known):
        free = [bit for bit, value in enumerate(known) if value is None]
        base = sum(1 << bit for bit, value in enumerate(known) if value == 1)
        return free, base

    def value(self, known):
        """The output for the known inputs, or None if a free input matters."""
        free, base = self.rows(known)
        seen = set()
        for combination in range(1 << len(free)):
            row = base
            for position, bit in enumerate(free):
                if (combination >> position) & 1:
                    row |= 1 << bit
            seen.add((self.table >> row) & 1)
            if len(seen) > 1:
                return None
        return seen.pop()

    def sensitive(self, known):
        """The free inputs that can turn the output, the others held."""
        key = tuple(known)
        if key in self.cache:
            return self.cache[key]
        free, base = self.rows(known)
        result = []
        for bit in free:
            others = [other for other in free if other != bit]
            for combination in range(1 << len(others)):
                row = base
                for position, other in enumerate(others):
                    if (combination >> position) & 1:
                        row |= 1 << other
                if (self.table >> row) & 1 != (self.table >> (row | 1 << bit)) & 1:
                    result.append(bit)
                    break
        self.cache[key] = result
        return result


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty_groups(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"unbalanced braces in Liberty {path}")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else None
        if following == ":":
            value = []
            position += 2
            while position < count and tokens[position] not in (";", "}") and \
                    not (position + 1 < count and tokens[position + 1] in (":", "(") and value):
                value.append(tokens[position].strip('"'))
                position += 1
            stack[-1].attributes[token] = " ".join(value)
        elif following == "(":
            depth = 0
            arguments = []
            current = ""
            position += 2
            while position < count:
                part = tokens[position]
                if part == "(":
                    depth += 1
                elif part == ")":
                    if depth == 0:
                        break
                    depth -= 1
                if part == "," and depth == 0:
                    arguments.append(current)
                    current = ""
                else:
                    current += part.strip('"')
                position += 1
            if current:
                arguments.append(current)
            position += 1
            if position < count and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
        else:
            raise CheckError(f"cannot read Liberty {path} near '{token}'")
    if len(stack) != 1:
        raise CheckError(f"unbalanced braces in Liberty {path}")
    return root


class Cell:
    """Pin directions and the role of one Liberty cell."""

    def __init__(self, group, ranges):
        self.name = group.names[0]
        self.directions = {}
        self.functions = {}
        self.three_state = set()
        self.buses = {}
        self.storage = None
        self.state_names = ()
        self.clear = None
        self.preset = None

        # Pins and buses
        for pin in group.find("pin"):
            for name in pin.names:
                self.add_pin(name, pin)
        for bus in group.find("bus"):
            name = bus.names[0]
            self.directions[name] = bus.attributes.get("direction", "")
            self.buses[name] = ranges.get(bus.attributes.get("bus_type"), (None, None))
            for pin in bus.find("pin"):
                for member in pin.names:
                    if "[" in member:
                        continue
                    self.add_pin(member, pin)

        # Role
        registers = group.find("ff") + group.find("latch")
        if group.find("ff_bank") or group.find("latch_bank"):
            self.storage = "bank"
        elif registers:
            register = registers[0]
            self.storage = "flop" if register.kind == "ff" else "latch"
            self.state_names = tuple(register.names)
            if "clear" in register.attributes:
                self.clear = Function(register.attributes["clear"])
            if "preset" in register.attributes:
                self.preset = Function(register.attributes["preset"])
        elif "clock_gating_integrated_cell" in group.attributes:
            self.storage = "clock gate"
        elif group.find("memory"):
            self.storage = "memory"
        elif group.find("statetable"):
            self.storage = "statetable"

    def add_pin(self, name, pin):
        direction = pin.attributes.get("direction")
        if direction:
            self.directions[name] = direction
        if "function" in pin.attributes:
            self.functions[name] = pin.attributes["function"]
        if "three_state" in pin.attributes:
            self.three_state.add(name)

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(pin.split("[")[0])

    def bus_bits(self, pin, width):
        """Bit numbers of a bus from the left of its connection."""
        first, last = self.buses[pin]
        if first is None:
            first, last = width - 1, 0
        step = -1 if first >= last else 1
        bits = list(range(first, last + step, step))
        if len(bits) != width:
            raise CheckError(f"{self.name}/{pin} has {len(bits)} bits in Liberty, {width} in the netlist")
        return bits


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = read_liberty_groups(path)
        libraries = root.find("library")
        if not libraries:
            raise CheckError(f"no library group in Liberty {path}")
        for library in libraries:
            ranges = {}
            for bus_type in library.find("type"):
                try:
                    ranges[bus_type.names[0]] = (int(bus_type.attributes["bit_from"]),
                                                 int(bus_type.attributes["bit_to"]))
                except (KeyError, ValueError):
                    continue
            for group in library.find("cell"):
                cells[group.names[0]] = Cell(group, ranges)
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/ | \(\*.*?\*\)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<integer>\d+)
  | (?P<mark>[()\[\]{}:;,.=\#])
""", re.S | re.X)

def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    match_at = NETLIST_TOKEN.match
    while position < length:
        match = match_at(text, position)
        if match is None or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"cannot read netlist {path} at line {line}: '{text[position:position + 30]}'")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("word", match.group(kind)[1:], position))
        elif kind is not None:
            tokens.append((kind if kind != "mark" else match.group(kind), match.group(kind), position))
        position = match.end()
    return tokens


def constant_bits(text):
    """A based number as bit nets, most significant first."""
    text = text.replace(" ", "").replace("_", "")
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].lower()
    if not size:
        raise CheckError(f"unsized constant {text}")
    width = int(size)
    if base == 10:
        if any(digit in "xz?" for digit in digits):
            return [FLOATING] * width
        value = int(digits)
        return [ONE if (value >> bit) & 1 else ZERO for bit in reversed(range(width))]
    step = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([FLOATING] * step)
        else:
            value = int(digit, base)
            bits.extend([ONE if (value >> bit) & 1 else ZERO for bit in reversed(range(step))])
    if len(bits) < width:
        fill = bits[0] if bits and bits[0] == FLOATING else ZERO
        bits = [fill] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error.strerror}")
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0
        self.ranges = {}
        self.ports = {}
        self.assigns = []
        self.instances = {}
        self.read_module()

    # Token access

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "", -1)

    def take(self, kind=None):
        token = self.peek()
        if kind is not None and token[0] != kind:
            self.fail(f"expected '{kind}'")
        self.index += 1
        return token

    def fail(self, message):
        token = self.peek()
        raise CheckError(f"cannot read netlist {self.path} near '{token[1]}': {message}")

    # Statements

    def read_module(self):
        modules = [token for token in self.tokens if token[0] == "word" and token[1] == "module"]
        if len(modules) != 1:
            raise CheckError(f"netlist {self.path} holds {len(modules)} modules, not one flat module")
        while self.peek()[1] != "module":
            self.take()
        self.take()
        self.name = self.take("word")[1]
        if self.peek()[0] == "#":
            self.fail("parameters on the top module")
        if self.peek()[0] == "(":
            self.take()
            while self.peek()[0] != ")":
                token = self.peek()
                if token[0] == "word" and token[1] in ("input", "output", "inout"):
                    self.read_declaration(header=True)
                else:
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[0] == "end":
                self.fail("no endmodule")
            if token[0] != "word":
                self.fail("expected a statement")
            word = token[1]
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.read_declaration()
            elif word == "assign":
                self.read_assign()
            else:
                self.read_instance()
        if self.peek()[0] != "end":
            self.fail("text after endmodule")

    def read_range(self):
        self.take("[")
        high = int(self.take("integer")[1])
        self.take(":")
        low = int(self.take("integer")[1])
        self.take("]")
        return high, low

    def read_declaration(self, header=False):
        kind = self.take()[1]
        if self.peek()[0] == "word" and self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bounds = self.read_range() if self.peek()[0] == "[" else None
        while True:
            name = self.take("word")[1]
            if bounds:
                self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            elif kind in ("supply0", "supply1"):
                value = ZERO if kind == "supply0" else ONE
                for bit in self.expand_name(name):
                    self.assigns.append((bit, value))
            if self.peek()[0] == ",":
                self.take()
                if header and self.peek()[0] == "word" and self.peek()[1] in ("input", "output", "inout"):
                    return
                continue
            break
        if not header:
            self.take(";")

    def expand_name(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read_expression(self):
        """Bit nets of an expression, most significant first."""
        token = self.peek()
        if token[0] == "{":
            self.take()
            if self.peek()[0] == "integer" and self.peek(1)[0] == "{":
                count = int(self.take()[1])
                self.take("{")
                bits = []
                while True:
                    bits.extend(self.read_expression())
                    if self.peek()[0] != ",":
                        break
                    self.take()
                self.take("}")
                self.take("}")
                return bits * count
            bits = []
            while True:
                bits.extend(self.read_expression())
                if self.peek()[0] != ",":
                    break
                self.take()
            self.take("}")
            return bits
        if token[0] == "number":
            self.take()
            try:
                return constant_bits(token[1])
            except (KeyError, ValueError):
                self.fail("cannot read constant")
        if token[0] == "word":
            self.take()
            name = token[1]
            if self.peek()[0] != "[":
                return self.expand_name(name)
            self.take("[")
            high = int(self.take("integer")[1])
            if self.peek()[0] == ":":
                self.take()
                low = int(self.take("integer")[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        self.fail("expected a net")

    def read_assign(self):
        self.take()
        while True:
            left = self.read_expression()
            self.take("=")
            right = self.read_expression()
            if len(left) != len(right):
                self.fail(f"assign of {len(right)} bits to {len(left)} bits")
            self.assigns.extend(zip(left, right))
            if self.peek()[0] != ",":
                break
            self.take()
        self.take(";")

    def read_instance(self):
        master = self.take("word")[1]
        if self.peek()[0] == "#":
            self.fail(f"parameters on instance of {master}")
        name = self.take("word")[1]
        if self.peek()[0] == "[":
            self.fail(f"instance array {name}")
        self.take("(")
        connections = {}
        while self.peek()[0] != ")":
            if self.peek()[0] != ".":
                self.fail(f"connection by position on {name}")
            self.take(".")
            pin = self.take("word")[1]
            self.take("(")
            bits = [] if self.peek()[0] == ")" else self.read_expression()
            self.take(")")
            connections[pin] = bits
            if self.peek()[0] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} twice")
        self.instances[name] = (master, connections)


# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}

        # Aliases from assign statements
        for left, right in netlist.assigns:
            self.join(left, right)

        # Pins by bit, and the drivers of each net
        self.pins = {}
        self.drivers = defaultdict(list)
        missing = set()
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                if any(connections.values()):
                    missing.add(master)
                continue
            pins = {}
            for pin, bits in connections.items():
                if cell.direction(pin) is None:
                    raise CheckError(f"{master} has no pin {pin} in Liberty (instance {name})")
                if not bits:
                    continue
                if pin not in cell.buses:
                    if len(bits) > 1:
                        raise CheckError(f"{name}/{pin} has {len(bits)} bits on a one-bit pin")
                    pins[pin] = self.find(bits[0])
                    continue
                for bit, net in zip(cell.bus_bits(pin, len(bits)), bits):
                    pins[f"{pin}[{bit}]"] = self.find(net)
            self.pins[name] = pins
            for pin, net in pins.items():
                if cell.direction(pin) == "output":
                    self.drivers[net].append(("cell", name, pin))
        if missing:
            raise CheckError("no Liberty cell for " + ", ".join(sorted(missing)) +
                             " (macros need their own Liberty files)")
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.expand_name(port):
                    self.drivers[self.find(bit)].append(("input", bit, None))

        self.held = {}
        self.values = {}

    def find(self, net):
        parent = self.parent
        root = net
        while root in parent:
            root = parent[root]
        while net in parent and parent[net] != root:
            parent[net], net = root, parent[net]
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left == right:
            return
        if left in (ZERO, ONE, FLOATING):
            left, right = right, left
        if left in (ZERO, ONE, FLOATING) and right in (ZERO, ONE, FLOATING):
            raise CheckError(f"assign joins the constants {left} and {right}")
        self.parent[left] = right

    def master(self, name):
        return self.netlist.instances[name][0]

    def cell(self, name):
        return self.cells[self.master(name)]

    def driver(self, net):
        """The one driver of a net, or a CheckError."""
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            names = ", ".join(f"{kind} {name}" + (f"/{pin}" if pin else "") for kind, name, pin in drivers)
            raise CheckError(f"net {net} has {len(drivers)} drivers: {names}")
        if not drivers:
            raise CheckError(f"net {net} has no driver")
        return drivers[0]

    # Constants

    def state_value(self, name, pin):
        """Value of an output of a held register."""
        cell = self.cell(name)
        function = cell.functions.get(pin)
        if function is None:
            raise CheckError(f"{cell.name}/{pin} of held {name} has no Liberty function")
        function = Function(function)
        held = self.held[name]
        states = {}
        if cell.state_names:
            states[cell.state_names[0]] = held
        if len(cell.state_names) > 1:
            states[cell.state_names[1]] = 1 - held
        if any(pin not in states for pin in function.pins):
            return None
        return function.value([states[pin] for pin in function.pins])

    def value(self, net):
        """0 or 1 where the net is constant, else None. Computed from the
        driver's function as far as the inputs that matter are constant.
        A net on a loop counts as not constant, which can only widen the
        trace."""
        if net in (ZERO, ONE):
            return 0 if net == ZERO else 1
        if net in self.values:
            return self.values[net]
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, pending = self.step(current)
            if pending:
                open_nets.add(current)
                for other in pending:
                    if other in open_nets:
                        self.values[other] = None
                    else:
                        stack.append(other)
                continue
            self.values[current] = result
            open_nets.discard(current)
            stack.pop()
        return self.values[net]

    def known(self, net):
        if net in (ZERO, ONE):
            return 0 if net == ZERO else 1, True
        if net in self.values:
            return self.values[net], True
        return None, False

    def step(self, net):
        """A net's value from what is known so far, or the nets to do first."""
        if net == FLOATING:
            return None, []
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None, []
        kind, name, pin = drivers[0]
        if kind == "input":
            return None, []
        cell = self.cell(name)
        if name in self.held:
            return self.state_value(name, pin), []
        if cell.storage is not None or pin not in cell.functions or pin in cell.three_state:
            return None, []
        function = self.function(cell, pin)
        pins = self.pins[name]
        values = []
        pending = []
        for input_pin in function.pins:
            input_net = pins.get(input_pin, FLOATING)
            value, done = self.known(input_net)
            values.append(value)
            if not done:
                pending.append(input_net)
        result = function.value(values)
        if result is not None or not pending:
            return result, []
        return None, pending

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in FUNCTIONS:
            FUNCTIONS[key] = Function(cell.functions[pin])
        return FUNCTIONS[key]

    def expression_state(self, name, function):
        """never, always or signal for a clear or preset expression."""
        pins = self.pins[name]
        values = [self.value(pins.get(pin, FLOATING)) for pin in function.pins]
        result = function.value(values)
        if result is None:
            return "signal", [(pin, pins.get(pin, FLOATING)) for pin, value in zip(function.pins, values)
                              if value is None]
        return ("always" if result else "never"), []

    def asynchronous(self, name):
        """Clear and preset of a register that a reset can assert."""
        cell = self.cell(name)
        found = []
        for role, function in (("clear", cell.clear), ("preset", cell.preset)):
            if function is None:
                continue
            state, nets = self.expression_state(name, function)
            found.append((role, function, state, nets))
        return found


FUNCTIONS = {}


# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------

def pattern(text):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in text))


def apply_holds(design, holds):
    lines = []
    for text in holds:
        if "=" not in text:
            raise CheckError(f"hold '{text}' is not pattern=value")
        name_pattern, value = text.rsplit("=", 1)
        if value not in ("0", "1"):
            raise CheckError(f"hold '{text}' has value {value}, not 0 or 1")
        matcher = pattern(name_pattern)
        matched = [name for name in design.pins if matcher.fullmatch(name)]
        if not matched:
            raise CheckError(f"hold pattern '{name_pattern}' matches no instance")
        for name in sorted(matched):
            cell = design.cell(name)
            if cell.storage not in ("flop", "latch"):
                raise CheckError(f"held instance {name} ({cell.name}) is not a register")
            design.held[name] = int(value)
    design.values.clear()

    # A reset may only drive a held register to its held value
    for name in sorted(design.held):
        held = design.held[name]
        cell = design.cell(name)
        wanted = "clear" if held == 0 else "preset"
        against = "preset" if held == 0 else "clear"
        states = {role: (function, state, nets) for role, function, state, nets in design.asynchronous(name)}
        if against in states and states[against][1] != "never":
            function, state, nets = states[against]
            where = ", ".join(f"{pin} on {net}" for pin, net in nets) or "a constant"
            raise CheckError(f"held register {name} ({cell.name}) at {held} has a {against} "
                             f"({function.text}, {where}) that a reset can assert")
        if wanted in states and states[wanted][1] == "signal":
            function, state, nets = states[wanted]
            where = ", ".join(f"{pin} on {net}" for pin, net in nets)
            reason = f"{wanted} {function.text} ({where}) gives {held}, the held value"
        elif wanted in states and states[wanted][1] == "always":
            reason = f"{wanted} {states[wanted][0].text} is asserted by constants"
        else:
            reason = "no asynchronous clear or set in use, so a reset cannot change it"
        lines.append(f"hold    {name}  {cell.name}  at {held}: {reason}")
    return lines


# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------

def trace(design, net):
    """Start points of the logic that a net is sensitive to."""
    starts = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == FLOATING:
            raise CheckError(f"a traced net is tied to x or z ({net})")
        value = design.value(current)
        if value is not None:
            starts.add(("constant", str(value)))
            continue
        kind, name, pin = design.driver(current)
        if kind == "input":
            starts.add(("input", name))
            continue
        cell = design.cell(name)
        if cell.storage in ("flop", "latch"):
            starts.add(("register", name))
            continue
        if cell.storage == "memory":
            starts.add(("memory", name))
            continue
        if cell.storage == "clock gate":
            starts.add(("clock gate", name))
            continue
        if cell.storage is not None:
            raise CheckError(f"{name} ({cell.name}) holds state of a kind the check cannot classify")
        if pin in cell.three_state:
            raise CheckError(f"{name}/{pin} ({cell.name}) is a three-state output")
        if pin not in cell.functions:
            raise CheckError(f"{cell.name}/{pin} has no Liberty function ({name}, driving {current})")
        function = design.function(cell, pin)
        pins = design.pins[name]
        inputs = [pins.get(input_pin) for input_pin in function.pins]
        for input_pin, input_net in zip(function.pins, inputs):
            if input_net is None:
                raise CheckError(f"{name}/{input_pin} ({cell.name}) is not connected")
        # An input that cannot turn the output under the constants, such as
        # the arm of a mux that the held run state deselects, is not followed
        known = [design.value(input_net) for input_net in inputs]
        for bit in function.sensitive(known):
            stack.append(inputs[bit])
    return starts


def bit_ranges(bits):
    bits = sorted(bits)
    parts = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        parts.append(str(start) if start == previous else f"{start}-{previous}")
        if bit is not None:
            start = previous = bit
    return ",".join(parts)


def pin_list(pins):
    groups = defaultdict(list)
    for macro, pin in pins:
        bus, _, bit = pin.partition("[")
        groups[(macro, bus)].append(int(bit.rstrip("]")) if bit else None)
    parts = []
    for (macro, bus), bits in sorted(groups.items()):
        numbered = [bit for bit in bits if bit is not None]
        parts.append(f"{macro}/{bus}" + (f"[{bit_ranges(numbered)}]" if numbered else ""))
    return " ".join(parts)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def check(arguments):
    started = time.time()
    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    design = Design(netlist, cells)
    print(f"netlist {arguments.netlist}: module {netlist.name}, {len(netlist.instances)} instances")
    print(f"liberty {len(cells)} cells from {len(arguments.liberty)} files")

    # Macro pins
    macros = sorted(name for name, (master, _) in netlist.instances.items() if master == arguments.master)
    if not macros:
        raise CheckError(f"no instance of {arguments.master} in {arguments.netlist}")
    targets = []
    for macro in macros:
        counts = []
        for bus in arguments.pins:
            bits = [pin for pin in design.pins[macro] if pin == bus or pin.startswith(bus + "[")]
            if not bits:
                raise CheckError(f"{macro} has nothing on pin {bus}")
            counts.append(f"{bus} {len(bits)}")
            for pin in sorted(bits, key=lambda text: (len(text), text)):
                targets.append((macro, pin, design.pins[macro][pin]))
        print(f"macro   {macro}  {', '.join(counts)}")

    # Holds
    for line in apply_holds(design, arguments.hold):
        print(line)

    # Trace
    reached = defaultdict(list)
    cones = {}
    for macro, pin, net in targets:
        if net not in cones:
            try:
                cones[net] = trace(design, net)
            except CheckError as error:
                raise CheckError(f"{error}, behind {macro}/{pin}")
        for start in cones[net]:
            reached[start].append((macro, pin))

    registers = sorted(name for kind, name in reached if kind == "register")
    offenders = []
    for name in registers:
        active = [(role, function, nets) for role, function, state, nets in design.asynchronous(name)
                  if state == "signal"]
        if active:
            offenders.append((name, active))
        elif arguments.list:
            print(f"start   register {name}  {design.master(name)}  {len(reached[('register', name)])} pins")
    for kind in ("memory", "clock gate", "input", "constant"):
        names = sorted(name for start_kind, name in reached if start_kind == kind)
        if names:
            pins = set(pin for name in names for pin in reached[(kind, name)])
            shown = ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
            print(f"start   {len(names)} {kind} start points ({shown}) on {len(pins)} pins")

    for name, active in offenders:
        cell = design.cell(name)
        parts = []
        for role, function, nets in active:
            parts.append(f"{role} {function.text} on " + ", ".join(f"{pin}={net}" for pin, net in nets))
        print(f"ASYNC   {name}  {cell.name}  {'; '.join(parts)}  reaches {pin_list(reached[('register', name)])}")

    print(f"time    {time.time() - started:.1f} s")
    traced = f"{count(len(targets), 'pin')} of {count(len(macros), 'macro')}"
    if offenders:
        print(f"MACRO RESET FAIL: {len(offenders)} of {count(len(registers), 'register')} reached from {traced} "
              f"have an asynchronous clear or set")
        return 1
    print(f"MACRO RESET PASS: {traced} traced to {count(len(registers), 'register')}, "
          f"none with an asynchronous clear or set")
    return 0


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def main():
    parser = argparse.ArgumentParser(description="Find registers with an asynchronous clear or set "
                                                 "behind the address, data and mask pins of SRAM macros.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append",
                        help="standard cells, and the macros' own Liberty files")
    parser.add_argument("--master", default=MASTER)
    parser.add_argument("--pins", nargs="+", default=list(PINS))
    parser.add_argument("--hold", action="append", default=[], metavar="INSTANCE=VALUE",
                        help="registers at a fixed value, * and ? as wildcards (u_ctrl.state[*=0)")
    parser.add_argument("--list", action="store_true", help="print every register reached")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"MACRO RESET FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
