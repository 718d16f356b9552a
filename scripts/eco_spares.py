#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_spares.py    Changed register cones mapped onto spare masters
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import itertools
import json
import re
import subprocess
import sys

import numpy

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_cones import clean, read_netlist  # noqa: E402

sys.setrecursionlimit(200000)

# Spare masters by primitive
SPARE_MASTERS = {
    "NAND2": "sg13g2_nand2_1",
    "NOR2": "sg13g2_nor2_1",
    "INV": "sg13g2_inv_1",
    "MUX2": "sg13g2_mux2_1",
    "BUF": "sg13g2_buf_1",
}

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------


def read_liberty(paths):
    """Pins of every cell with direction and function, and whether it holds state."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match:
                    cell = {"pins": {}, "functions": {}, "state": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and pin is not None and pin not in cell["pins"]:
                    cell["pins"][pin] = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]+)"', text)
                if match and pin is not None:
                    cell["functions"][pin] = match.group(1)
                    continue
                if re.match(r'(ff|latch|statetable|ff_bank|latch_bank|memory)\s*\(', text) or \
                   text.startswith("clock_gating_integrated_cell"):
                    cell["state"] = True
    return cells


# Boolean expressions of Liberty functions as nested tuples:
# ("var", name), ("const", value), ("not", e), ("and", e, e), ("or", e, e), ("xor", e, e)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()&*+|^]|\s+|[01]", text)
    tokens = [token for token in tokens if not token.isspace()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while True:
            token = peek()
            if token in ("&", "*"):
                take()
                node = ("and", node, primary())
            elif token is not None and (token == "!" or token == "(" or re.match(r"[A-Za-z_01]", token)):
                node = ("and", node, primary())
            else:
                return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    node = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables(child, found)
    return found


# ---------------------------------------------------------------------------
# Netlists with structural signatures
# ---------------------------------------------------------------------------


class Design:
    """A netlist whose nets carry a hash of the logic that drives them. Buffers
    and delay cells pass their input's hash, inverter pairs cancel, and
    inputs that can be swapped without changing a cell's function are
    sorted, so that sizing, buffering and pin swaps of the layout keep the
    synthesized netlist's hashes."""

    def __init__(self, path, cells):
        self.ports, self.aliases, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, instance in self.instances.items():
            cell = cells.get(instance["master"])
            if cell is None:
                sys.exit(f"eco_spares: no Liberty cell {instance['master']} for {name}")
            for pin, net in instance["pins"].items():
                direction = cell["pins"].get(pin, cell["pins"].get(pin.split("[")[0]))
                if direction is None:
                    sys.exit(f"eco_spares: {instance['master']} has no pin {pin} ({name})")
                net = self.resolve(net)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}
        self.shapes = {}

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def leaf(self, net):
        net = self.resolve(net)
        if net in ("1'h0", "1'b0", "0"):
            return ("const", "0")
        if net in ("1'h1", "1'b1", "1"):
            return ("const", "1")
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        master = self.instances[name]["master"]
        cell = self.cells[master]
        if cell["state"] or pin not in cell["functions"]:
            return ("register", name, pin)
        if master.startswith("sg13g2_tielo"):
            return ("const", "0")
        if master.startswith("sg13g2_tiehi"):
            return ("const", "1")
        return None

    def shape(self, master, pin):
        """Truth table and swappable pin groups of one output."""
        key = (master, pin)
        if key not in self.shapes:
            node = parse_function(self.cells[master]["functions"][pin])
            names = sorted(variables(node))
            table = []
            for bits in itertools.product((0, 1), repeat=len(names)):
                table.append(evaluate(node, dict(zip(names, bits))))
            groups = []
            for name in names:
                for group in groups:
                    other = group[0]
                    swapped = []
                    for bits in itertools.product((0, 1), repeat=len(names)):
                        values = dict(zip(names, bits))
                        values[name], values[other] = values[other], values[name]
                        swapped.append(evaluate(node, values))
                    if swapped == table:
                        group.append(name)
                        break
                else:
                    groups.append([name])
            self.shapes[key] = ("".join(map(str, table)), groups, node)
        return self.shapes[key]

    def signature(self, net):
        net = self.resolve(net)
        if net in self.memo:
            return self.memo[net]
        origin = self.leaf(net)
        if origin is not None:
            digest = hashlib.sha1("|".join(origin).encode()).hexdigest()
            self.memo[net] = digest
            return digest
        name, pin = self.driver[net]
        instance = self.instances[name]
        table, groups, _ = self.shape(instance["master"], pin)
        if len(groups) == 1 and len(groups[0]) == 1:
            source = self.signature(instance["pins"][groups[0][0]])
            if table == "01":
                self.memo[net] = source
                return source
            if table == "10":
                digest = self.invert(source)
                self.memo[net] = digest
                return digest
        parts = []
        for group in groups:
            parts.append(",".join(sorted(self.signature(instance["pins"][p]) for p in group)))
        digest = hashlib.sha1((table + "(" + ";".join(parts) + ")").encode()).hexdigest()
        self.memo[net] = digest
        return digest

    def invert(self, digest):
        # Double inversion cancels: remember both directions
        if ("inverse", digest) in self.memo:
            return self.memo[("inverse", digest)]
        inverse = hashlib.sha1(("10(" + digest + ")").encode()).hexdigest()
        self.memo[("inverse", digest)] = inverse
        self.memo[("inverse", inverse)] = digest
        return inverse


# ---------------------------------------------------------------------------
# Functional matching
# ---------------------------------------------------------------------------


class Functional:
    """Nets of the new cones that equal a start net, or its complement, as
    functions of the shared leaves. Candidates come from random simulation
    of both regions with the same leaf values and the same leaf support, and
    each match is proved with the SMT solver before it is used."""

    WORDS = 1024

    def __init__(self, old, new, new_roots, old_roots):
        self.old = old
        self.new = new
        self.old_gates = self.region(old, old_roots)
        self.new_gates = self.region(new, new_roots)
        self.leaf_values = {}
        self.values = {}
        self.support = {}
        self.smt = {}
        self.names = {}
        index = {}
        for net in self.old_gates:
            key = self.key(old, net)
            if key is not None:
                index.setdefault(key, []).append(net)
        self.index = index
        self.matches = {}
        self.proofs = 0
        self.refuted = 0
        self.injected = 0
        self.stage = 0.6

    def region(self, design, roots):
        order = []
        seen = set()
        stack = [(design.resolve(root), False) for root in roots]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen or design.leaf(net) is not None:
                continue
            seen.add(net)
            stack.append((net, True))
            name, pin = design.driver[net]
            instance = design.instances[name]
            for input_pin in variables(design.shape(instance["master"], pin)[2]):
                stack.append((design.resolve(instance["pins"][input_pin]), False))
        return order

    def leaf_value(self, origin):
        key = "|".join(origin)
        if origin[0] == "const":
            return numpy.full(self.WORDS, 0 if origin[1] == "0" else ~numpy.uint64(0), dtype=numpy.uint64)
        if key not in self.leaf_values:
            seed = int(hashlib.sha1(key.encode()).hexdigest()[:8], 16)
            generator = numpy.random.default_rng(seed)
            self.leaf_values[key] = generator.integers(0, 2**64, self.WORDS, dtype=numpy.uint64, endpoint=False)
        return self.leaf_values[key]

    def value(self, design, net):
        net = design.resolve(net)
        slot = (id(design), net)
        if slot in self.values:
            return self.values[slot]
        origin = design.leaf(net)
        if origin is not None:
            result = self.leaf_value(origin)
            support = frozenset() if origin[0] == "const" else frozenset(["|".join(origin)])
        else:
            name, pin = design.driver[net]
            instance = design.instances[name]
            node = design.shape(instance["master"], pin)[2]
            inputs = {}
            support = frozenset()
            for input_pin in variables(node):
                inputs[input_pin] = self.value(design, instance["pins"][input_pin])
                support = support | self.support[(id(design), design.resolve(instance["pins"][input_pin]))]
            result = self.evaluate(node, inputs)
        self.values[slot] = result
        self.support[slot] = support
        return result

    def evaluate(self, node, inputs):
        kind = node[0]
        if kind == "var":
            return inputs[node[1]]
        if kind == "const":
            return numpy.full(self.WORDS, 0 if node[1] == 0 else ~numpy.uint64(0), dtype=numpy.uint64)
        if kind == "not":
            return ~self.evaluate(node[1], inputs)
        left = self.evaluate(node[1], inputs)
        right = self.evaluate(node[2], inputs)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def key(self, design, net):
        values = self.value(design, net)
        support = self.support[(id(design), design.resolve(net))]
        if not support:
            return None
        digest = hashlib.sha1(values.tobytes()).hexdigest()
        return (hash(support), digest)

    def inverse_key(self, design, net):
        values = ~self.value(design, net)
        support = self.support[(id(design), design.resolve(net))]
        return (hash(support), hashlib.sha1(values.tobytes()).hexdigest())

    # SMT-LIB text of a net's cone
    def term(self, design, net, prefix, lines, declared):
        net = design.resolve(net)
        slot = (prefix, net)
        if slot in self.names:
            return self.names[slot]
        origin = design.leaf(net)
        if origin is not None:
            if origin[0] == "const":
                return "true" if origin[1] == "1" else "false"
            key = "|".join(origin)
            if key not in declared:
                declared[key] = f"l{len(declared)}"
                lines.append(f"(declare-const {declared[key]} Bool)")
            self.names[slot] = declared[key]
            return declared[key]
        name, pin = design.driver[net]
        instance = design.instances[name]
        node = design.shape(instance["master"], pin)[2]
        inputs = {p: self.term(design, instance["pins"][p], prefix, lines, declared) for p in variables(node)}
        label = f"{prefix}{len(self.names)}"
        lines.append(f"(define-fun {label} () Bool {self.expression(node, inputs)})")
        self.names[slot] = label
        return label

    def expression(self, node, inputs):
        kind = node[0]
        if kind == "var":
            return inputs[node[1]]
        if kind == "const":
            return "true" if node[1] else "false"
        if kind == "not":
            return f"(not {self.expression(node[1], inputs)})"
        operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
        return f"({operator} {self.expression(node[1], inputs)} {self.expression(node[2], inputs)})"

    def prove_relation(self, new_net, old_terms, relation):
        """Proves new_net == relation, a formula over the old nets' terms
        named {0}, {1}, ..., with the new flops as leaves."""
        self.names = {}
        lines = ["(set-logic QF_UF)"]
        declared = {}
        new_term = self.term(self.new, new_net, "n", lines, declared)
        names = []
        for design, net in old_terms:
            names.append(self.term(design, net, "o" if design is self.old else "n", lines, declared))
        lines.append(f"(assert (not (= {new_term} {relation.format(*names)})))")
        lines.append("(check-sat)")
        answer = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(lines), capture_output=True, text=True)
        verdict = answer.stdout.strip()
        if verdict not in ("sat", "unsat"):
            sys.exit(f"eco_spares: the solver gave no answer for {new_net}: {verdict} {answer.stderr}")
        self.proofs += 1
        if verdict == "sat":
            self.refuted += 1
        return verdict == "unsat"

    def distinguish(self, new_net, old_net, count):
        """Leaf values under which the new and the start next state differ,
        from the solver with different seeds, written into the simulation's
        first words so that rare selects are exercised."""
        patterns = []
        for seed in range(count):
            self.names = {}
            lines = ["(set-option :produce-models true)", f"(set-option :smt.random_seed {seed})",
                     f"(set-option :sat.random_seed {seed})", "(set-option :smt.phase_selection 5)",
                     "(set-logic QF_UF)"]
            declared = {}
            new_term = self.term(self.new, new_net, "n", lines, declared)
            old_term = self.term(self.old, old_net, "o", lines, declared)
            lines.append(f"(assert (not (= {new_term} {old_term})))")
            lines.append("(check-sat)")
            if declared:
                lines.append("(get-value (" + " ".join(declared.values()) + "))")
            answer = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(lines), capture_output=True, text=True)
            output = answer.stdout.split("\n", 1)
            if output[0].strip() == "unsat":
                return 0
            if output[0].strip() != "sat":
                sys.exit(f"eco_spares: the solver gave no answer for {new_net}: {answer.stdout} {answer.stderr}")
            values = dict(re.findall(r"\((l\d+) (true|false)\)", output[1]))
            pattern = {key: values.get(label) == "true" for key, label in declared.items()}
            if pattern not in patterns:
                patterns.append(pattern)
        for pattern in patterns:
            position = self.injected
            self.injected += 1
            word, bit = divmod(position, 64)
            if word >= self.WORDS:
                sys.exit("eco_spares: too many injected patterns")
            for key, value in pattern.items():
                origin = tuple(key.split("|"))
                array = self.leaf_value(origin)
                mask = numpy.uint64(1) << numpy.uint64(bit)
                array[word] = (array[word] | mask) if value else (array[word] & ~mask)
        self.values = {}
        self.support = {}
        index = {}
        for net in self.old_gates:
            key = self.key(self.old, net)
            if key is not None:
                index.setdefault(key, []).append(net)
        self.index = index
        self.matches = {}
        return len(patterns)

    # Patches inside the start cone, at a net whose remaining path to the
    # register leaves room for two more gates
    def cone_value(self, root, forced_pins, forced_value, order):
        """Next state of the start cone with the given load pins of one net
        forced to a value."""
        local = {}
        for net in order:
            name, pin = self.old.driver[net]
            instance = self.old.instances[name]
            node = self.old.shape(instance["master"], pin)[2]
            inputs = {}
            for input_pin in variables(node):
                source = self.old.resolve(instance["pins"][input_pin])
                if (name, input_pin) in forced_pins:
                    inputs[input_pin] = forced_value
                elif source in local:
                    inputs[input_pin] = local[source]
                else:
                    inputs[input_pin] = self.value(self.old, source)
            local[net] = self.evaluate(node, inputs)
        return local[root] if root in local else self.value(self.old, root)

    def exclusive(self, register, root, order):
        """Nets of a register's cone whose every load lies in the cone and
        leads to this register alone."""
        inside = {root}
        for net in reversed(order):
            if net == root:
                continue
            loads = self.old.loads.get(net, [])
            if loads and all((name == register and pin == "D") or
                             (name in self.old.instances and not self.old.cells[self.old.instances[name]["master"]]["state"]
                              and self.output_of(name) in inside) for name, pin in loads):
                inside.add(net)
        return inside

    def output_of(self, name):
        for pin, net in self.old.instances[name]["pins"].items():
            if self.old.driver.get(self.old.resolve(net)) == (name, pin):
                return self.old.resolve(net)
        return None

    def resubstitute_inside(self, register, new_net, old_net, flops, timing, margin):
        order = self.region(self.old, [old_net])
        inside = self.exclusive(register, old_net, order)
        leaves = set()
        for net in order:
            name, pin = self.old.driver[net]
            instance = self.old.instances[name]
            for input_pin in variables(self.old.shape(instance["master"], pin)[2]):
                source = self.old.resolve(instance["pins"][input_pin])
                if self.old.leaf(source) is not None and self.old.leaf(source)[0] != "const":
                    leaves.add(source)
        new_values = self.value(self.new, new_net)
        names = self.old_gates + sorted(self.old_leaves())
        table = numpy.stack([self.value(self.old, net) for net in names])
        found = []
        for m in list(order) + sorted(leaves):
            forced = set()
            for name, pin in self.old.loads.get(m, []):
                if name == register and pin == "D":
                    forced.add((name, pin))
                elif name in self.old.instances and not self.old.cells[self.old.instances[name]["master"]]["state"] \
                        and self.output_of(name) in inside:
                    forced.add((name, pin))
            if not forced or m not in timing:
                continue
            ones = numpy.full(self.WORDS, ~numpy.uint64(0), dtype=numpy.uint64)
            zeros = numpy.zeros(self.WORDS, dtype=numpy.uint64)
            high = self.cone_value(old_net, forced, ones, order)
            low = self.cone_value(old_net, forced, zeros, order)
            m_values = self.value(self.old, m)
            observable = high ^ low
            if ((~observable & (new_values ^ low)) != 0).any():
                continue
            for form in ("or", "and"):
                if form == "or":
                    if ((observable & m_values & (new_values ^ high)) != 0).any():
                        continue
                    care = observable & ~m_values
                else:
                    if ((observable & ~m_values & (new_values ^ low)) != 0).any():
                        continue
                    care = observable & m_values
                need_one = care & ~(new_values ^ high)
                need_zero = care & (new_values ^ high)
                if not need_one.any() and form == "or":
                    continue
                if not need_zero.any() and form == "and":
                    continue
                options = [(None, table)]
                for flop, flop_values in flops.items():
                    options.append((flop, table & flop_values))
                for flop, values in options:
                    for inverted in (False, True):
                        candidate = ~values if inverted else values
                        fits = ((candidate & need_zero) == 0).all(axis=1) & ((~candidate & need_one) == 0).all(axis=1)
                        for index in numpy.nonzero(fits)[0][:8]:
                            x = names[index]
                            if x not in timing:
                                continue
                            m_slack, m_arrival = timing[m]
                            required = m_slack + m_arrival
                            t_arrival = timing[x][1] + (self.stage if flop else 0.0) + (self.stage if flop and inverted else 0.0)
                            slack = min(m_slack - 2 * self.stage, required - t_arrival - self.stage)
                            found.append((slack, m, sorted(forced), form, x, inverted, flop))
        # The best-placed candidates are proved in turn; simulation alone
        # can pass one that a rare select refutes
        found.sort(key=lambda item: -item[0])
        best = found[0] if found else None
        tried = 0
        for candidate in found:
            slack, m, forced, form, x, inverted, flop = candidate
            if slack < margin or tried >= 16:
                break
            tried += 1
            if flop:
                t_text = "(not (and {1} {2}))" if inverted else "(and {1} {2})"
            else:
                t_text = "(not {1})" if inverted else "{1}"
            terms = [(self.old, m), (self.old, x)] + ([(self.new, flop)] if flop else [])
            replacement = f"({form} {{0}} {t_text})"
            if self.prove_inside(register, new_net, old_net, set(map(tuple, forced)), terms, replacement):
                return candidate, candidate
        return None, best

    def prove_inside(self, register, new_net, old_net, forced, terms, replacement):
        """Proves the new next state equal to the start cone with the forced
        load pins taking the replacement formula."""
        self.names = {}
        lines = ["(set-logic QF_UF)"]
        declared = {}
        new_term = self.term(self.new, new_net, "n", lines, declared)
        names = [self.term(design, net, "o" if design is self.old else "n", lines, declared) for design, net in terms]
        lines.append(f"(define-fun patched () Bool {replacement.format(*names)})")
        patched = {}

        def patched_term(net):
            net = self.old.resolve(net)
            if net in patched:
                return patched[net]
            origin = self.old.leaf(net)
            if origin is not None:
                return self.term(self.old, net, "o", lines, declared)
            name, pin = self.old.driver[net]
            instance = self.old.instances[name]
            node = self.old.shape(instance["master"], pin)[2]
            inputs = {}
            for input_pin in variables(node):
                if (name, input_pin) in forced:
                    inputs[input_pin] = "patched"
                else:
                    inputs[input_pin] = patched_term(instance["pins"][input_pin])
            label = f"p{len(patched)}"
            lines.append(f"(define-fun {label} () Bool {self.expression(node, inputs)})")
            patched[net] = label
            return label

        if (register, "D") in forced:
            root = "patched"
        else:
            root = patched_term(old_net)
        lines.append(f"(assert (not (= {new_term} {root})))")
        lines.append("(check-sat)")
        answer = subprocess.run(["z3", "-in", "-T:120"], input="\n".join(lines), capture_output=True, text=True)
        verdict = answer.stdout.strip()
        if verdict not in ("sat", "unsat"):
            sys.exit(f"eco_spares: the solver gave no answer for {new_net}: {verdict} {answer.stderr}")
        self.proofs += 1
        if verdict == "sat":
            self.refuted += 1
        return verdict == "unsat"

    def resubstitute(self, new_net, old_net, flops):
        """A small patch of the start register's next state that gives the
        new one: old | X, old & X, or old | (flop & X), with X a start net of
        the region in either polarity. Returns (form, nets, inverted, flop)."""
        new_values = self.value(self.new, new_net)
        old_values = self.value(self.old, old_net)
        gained = new_values & ~old_values
        lost = old_values & ~new_values
        candidates = []
        for net in self.old_gates + sorted(self.old_leaves()):
            values = self.value(self.old, net)
            for inverted in (False, True):
                x = ~values if inverted else values
                if not lost.any():
                    if ((gained & ~x) == 0).all() and ((x & ~new_values) == 0).all():
                        candidates.append(("or", net, inverted, None))
                    for flop, flop_values in flops.items():
                        term = x & flop_values
                        if ((gained & ~term) == 0).all() and ((term & ~new_values) == 0).all() and gained.any():
                            candidates.append(("or_flop", net, inverted, flop))
                if not gained.any():
                    if ((lost & x) == 0).all() and ((new_values & ~x) == 0).all():
                        candidates.append(("and", net, inverted, None))
        # Proper tries first: a plain net, then the true polarity
        candidates.sort(key=lambda item: (item[3] is not None, item[2], item[0]))
        for form, net, inverted, flop in candidates[:12]:
            x = "(not {1})" if inverted else "{1}"
            if form == "or":
                relation = "(or {0} " + x + ")"
                terms = [(self.old, old_net), (self.old, net)]
            elif form == "and":
                relation = "(and {0} " + x + ")"
                terms = [(self.old, old_net), (self.old, net)]
            else:
                relation = "(or {0} (and " + x + " {2}))"
                terms = [(self.old, old_net), (self.old, net), (self.new, flop)]
            if self.prove_relation(new_net, terms, relation):
                same = [other for other in self.old_gates + sorted(self.old_leaves())
                        if other == net or (self.old.leaf(other) is None and
                                            self.old.signature(other) == self.old.signature(net))]
                return form, sorted(set(same)), inverted, flop
        return None

    def old_leaves(self):
        leaves = set()
        for net in self.old_gates:
            name, pin = self.old.driver[net]
            instance = self.old.instances[name]
            for input_pin in variables(self.old.shape(instance["master"], pin)[2]):
                source = self.old.resolve(instance["pins"][input_pin])
                origin = self.old.leaf(source)
                if origin is not None and origin[0] != "const":
                    leaves.add(source)
        return leaves

    def prove(self, new_net, old_net, inverted):
        self.names = {}
        lines = ["(set-logic QF_UF)"]
        declared = {}
        new_term = self.term(self.new, new_net, "n", lines, declared)
        old_term = self.term(self.old, old_net, "o", lines, declared)
        target = f"(not {old_term})" if inverted else old_term
        lines.append(f"(assert (not (= {new_term} {target})))")
        lines.append("(check-sat)")
        answer = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(lines), capture_output=True, text=True)
        verdict = answer.stdout.strip()
        if verdict not in ("sat", "unsat"):
            sys.exit(f"eco_spares: the solver gave no answer for {new_net} against {old_net}: {verdict} {answer.stderr}")
        self.proofs += 1
        return verdict == "unsat"

    def match(self, net):
        """Start nets equal to a new net, and whether they are its complement."""
        net = self.new.resolve(net)
        if net in self.matches:
            return self.matches[net]
        result = None
        if self.new.leaf(net) is None:
            for inverted, key in ((False, self.key(self.new, net)), (True, self.inverse_key(self.new, net))):
                if key is None:
                    continue
                for candidate in self.index.get(key, [])[:4]:
                    if self.prove(net, candidate, inverted):
                        same = [other for other in self.index[key] if self.old.signature(other) == self.old.signature(candidate)]
                        result = (sorted(same), inverted)
                        break
                    self.refuted += 1
                if result:
                    break
        self.matches[net] = result
        return result


# ---------------------------------------------------------------------------
# Mapping onto spare primitives
# ---------------------------------------------------------------------------


class Mapper:
    """Builds NAND2, NOR2, INV, MUX2 and BUF gates for the gates of the
    difference. Signals are ("start", [nets]), ("gate", id), ("flop", name)
    or ("const", value)."""

    def __init__(self, old, new):
        self.old = old
        self.new = new
        self.gates = []
        self.index = {}
        self.reuse = {}
        for net in old.driver:
            instance = old.driver[net][0]
            if instance.startswith("spare_"):
                continue
            if old.leaf(net) is not None and old.leaf(net)[0] == "const":
                continue
            self.reuse.setdefault(old.signature(net), []).append(net)
        for port, direction in old.ports.items():
            if direction == "input":
                self.reuse.setdefault(old.signature(port), []).append(port)
        self.signal_of = {}
        self.functional = None
        self.new_flops = set()
        self.unmatched = {}

    def gate(self, kind, inputs):
        key = (kind, tuple(json.dumps(inputs[pin], sort_keys=True) for pin in sorted(inputs)))
        if kind in ("NAND2", "NOR2"):
            key = (kind, tuple(sorted(key[1])))
        if key in self.index:
            return ("gate", self.index[key])
        if kind == "INV":
            source = inputs["A"]
            if source[0] == "gate" and self.gates[source[1]]["kind"] == "INV":
                return self.gates[source[1]]["inputs"]["A"]
        identifier = len(self.gates)
        self.gates.append({"kind": kind, "inputs": inputs})
        self.index[key] = identifier
        return ("gate", identifier)

    def available(self, signature):
        """Start nets of a signature, or None."""
        nets = self.reuse.get(signature)
        return ("start", sorted(nets)) if nets else None

    def net(self, net, invert=False):
        """Signal of a new-netlist net, inverted if asked."""
        net = self.new.resolve(net)
        signature = self.new.signature(net)
        found = self.available(self.new.invert(signature) if invert else signature)
        if found:
            return found
        if self.functional is not None:
            match = self.functional.match(net)
            if match is not None:
                nets, inverted = match
                if inverted == invert:
                    return ("start", nets)
                return self.gate("INV", {"A": ("start", nets)})
        origin = self.new.leaf(net)
        if origin is not None and origin[0] == "const":
            return ("const", int(origin[1]) ^ int(invert))
        if invert:
            return self.gate("INV", {"A": self.net(net)})
        if origin is not None and origin[0] == "register" and origin[1] in self.new_flops:
            return ("flop", origin[1])
        if origin is not None:
            sys.exit(f"eco_spares: leaf {origin} of the new netlist has no start net")
        if net not in self.signal_of:
            name, pin = self.new.driver[net]
            self.unmatched[name] = self.new.instances[name]["master"]
            self.signal_of[net] = self.cell(self.new.instances[name], pin)
        return self.signal_of[net]

    def leaf_cost(self, pins, variable, invert):
        net = self.new.resolve(pins[variable])
        signature = self.new.signature(net)
        wanted = self.new.invert(signature) if invert else signature
        return 0 if self.available(wanted) else int(invert)

    def cost(self, node, pins, invert):
        kind = node[0]
        if kind == "var":
            return self.leaf_cost(pins, node[1], invert)
        if kind == "const":
            return 0
        if kind == "not":
            return self.cost(node[1], pins, not invert)
        left, right = node[1], node[2]
        if kind == "xor":
            return 1 + self.cost(left, pins, False) + self.cost(right, pins, False) + self.cost(right, pins, True)
        inputs_inverted = not invert
        direct = 1 + self.cost(left, pins, inputs_inverted) + self.cost(right, pins, inputs_inverted)
        through = 2 + self.cost(left, pins, not inputs_inverted) + self.cost(right, pins, not inputs_inverted)
        return min(direct, through)

    def build(self, node, pins, invert):
        kind = node[0]
        if kind == "var":
            return self.net(pins[node[1]], invert)
        if kind == "const":
            return ("const", node[1] ^ int(invert))
        if kind == "not":
            return self.build(node[1], pins, not invert)
        left, right = node[1], node[2]
        if kind == "xor":
            select = self.build(left, pins, False)
            plain = self.build(right, pins, False)
            flipped = self.build(right, pins, True)
            zero, one = (flipped, plain) if invert else (plain, flipped)
            return self.gate("MUX2", {"S": select, "A0": zero, "A1": one})

        # true inputs into NAND (and) or NOR (or) give the inverted output,
        # inverted inputs into the other give the true output
        true_gate = "NAND2" if kind == "and" else "NOR2"
        inverted_gate = "NOR2" if kind == "and" else "NAND2"
        inputs_inverted = not invert
        direct = 1 + self.cost(left, pins, inputs_inverted) + self.cost(right, pins, inputs_inverted)
        through = 2 + self.cost(left, pins, not inputs_inverted) + self.cost(right, pins, not inputs_inverted)
        if invert:
            if direct <= through:
                return self.gate(true_gate, {"A": self.build(left, pins, False), "B": self.build(right, pins, False)})
            core = self.gate(inverted_gate, {"A": self.build(left, pins, True), "B": self.build(right, pins, True)})
        else:
            if direct <= through:
                return self.gate(inverted_gate, {"A": self.build(left, pins, True), "B": self.build(right, pins, True)})
            core = self.gate(true_gate, {"A": self.build(left, pins, False), "B": self.build(right, pins, False)})
        return self.gate("INV", {"A": core})

    def cell(self, instance, pin):
        """Spare gates of one gate of the new netlist, true output."""
        master = instance["master"]
        pins = instance["pins"]
        if master.startswith("sg13g2_mux2_"):
            return self.gate("MUX2", {"S": self.net(pins["S"]), "A0": self.net(pins["A0"]),
                                      "A1": self.net(pins["A1"])})
        if master.startswith("sg13g2_mux4_"):
            low = self.gate("MUX2", {"S": self.net(pins["S0"]), "A0": self.net(pins["A0"]),
                                     "A1": self.net(pins["A1"])})
            high = self.gate("MUX2", {"S": self.net(pins["S0"]), "A0": self.net(pins["A2"]),
                                      "A1": self.net(pins["A3"])})
            return self.gate("MUX2", {"S": self.net(pins["S1"]), "A0": low, "A1": high})
        _, _, node = self.new.shape(master, pin)
        return self.build(node, pins, False)


# ---------------------------------------------------------------------------
# Difference
# ---------------------------------------------------------------------------


def tcl_value(value):
    """A JSON value as a Tcl word: dicts and lists as braced lists."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(str(key))} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if value is None:
        return "{}"
    text = str(value)
    if text and re.fullmatch(r"[A-Za-z0-9_.$:\-]+", text):
        return text
    if re.search(r"[{}\\]", text):
        sys.exit(f"eco_spares: {text} cannot stand in a Tcl list")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the start layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="patterns of the registers whose next state changes, new ones included")
    parser.add_argument("--region", nargs="+", required=True,
                        help="patterns of the start registers whose cones hold the nets that may be reused")
    parser.add_argument("--out", required=True, help="difference as JSON")
    parser.add_argument("--timing", help="setup slack and arrival of the start nets, for patches inside the cones")
    parser.add_argument("--margin", type=float, default=0.3,
                        help="estimated slack in ns that a patch inside a cone must leave")
    parser.add_argument("--stage", type=float, default=0.6,
                        help="delay in ns taken for one spare gate with its wire, in the estimate of a patch's slack")
    parser.add_argument("--tcl", required=True, help="difference as a Tcl dictionary for the layout's ECO")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Design(args.old, cells)
    new = Design(args.new, cells)

    registers = sorted(name for name, instance in new.instances.items()
                       if cells[instance["master"]]["state"] and
                       any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers))
    if not registers:
        sys.exit("eco_spares: no register of the new netlist matches --registers")
    for pattern in args.registers:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            sys.exit(f"eco_spares: pattern {pattern} matches no register")

    mapper = Mapper(old, new)
    mapper.new_flops = {name for name in registers if name not in old.instances}
    changed = []
    flops = []
    for name in registers:
        instance = new.instances[name]
        data_pin = "D"
        if data_pin not in instance["pins"]:
            sys.exit(f"eco_spares: register {name} has no D pin")
        if name in mapper.new_flops:
            reset = instance["pins"].get("RESET_B")
            flops.append({"name": name, "master": instance["master"],
                          "reset": mapper.net(reset) if reset else None})
            continue
        old_net = old.resolve(old.instances[name]["pins"]["D"])
        if old.signature(old_net) == new.signature(instance["pins"][data_pin]):
            print(f"eco_spares: {name} keeps its next state")
            continue
        changed.append({"name": name, "pin": data_pin, "old_net": old_net})

    # Inputs of each register, mapped after every register is known
    old_roots = [old.instances[name]["pins"]["D"] for name, instance in old.instances.items()
                 if cells[instance["master"]]["state"] and "D" in instance["pins"]
                 and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.region)]
    new_roots = [new.instances[entry["name"]]["pins"]["D"] for entry in changed + flops]
    mapper.functional = Functional(old, new, new_roots, old_roots)
    mapper.functional.stage = args.stage
    print(f"eco_spares: functional matching over {len(mapper.functional.old_gates)} start nets "
          f"and {len(mapper.functional.new_gates)} new nets")
    # A changed register first tries a patch on its start next state, with
    # one start net or one new register and one start net
    functional = mapper.functional
    flop_values = {}
    for entry in changed:
        new_net = new.resolve(new.instances[entry["name"]]["pins"]["D"])
        found = functional.distinguish(new_net, entry["old_net"], 48)
        print(f"eco_spares: {entry['name']}: {found} patterns where the next states differ")
    for entry in flops:
        q_net = new.resolve(new.instances[entry["name"]]["pins"]["Q"])
        flop_values[q_net] = functional.value(new, q_net)
    timing = {}
    if args.timing:
        with open(args.timing) as stream:
            for line in stream:
                if line.startswith("#"):
                    continue
                name, slack, arrival = line.rstrip("\n").split("\t")
                timing[name] = (float(slack), float(arrival))
    for entry in changed:
        new_net = new.resolve(new.instances[entry["name"]]["pins"]["D"])
        found, best = functional.resubstitute_inside(entry["name"], new_net, entry["old_net"], flop_values, timing,
                                                     args.margin) if timing else (None, None)
        if found is not None:
            slack, m, forced, form, x, inverted, flop = found
            x_signal = ("start", [x])
            if flop and inverted and form == "and":
                # m & !(flop & x) = !(NAND(m, NAND(flop, x)))
                term = mapper.gate("NAND2", {"A": ("flop", new.driver[flop][0]), "B": x_signal})
                entry["signal"] = mapper.gate("INV", {"A": mapper.gate("NAND2", {"A": ("start", [m]), "B": term})})
            else:
                if flop and inverted:
                    not_t = mapper.gate("INV", {"A": mapper.gate("NAND2", {"A": ("flop", new.driver[flop][0]), "B": x_signal})})
                elif flop:
                    not_t = mapper.gate("NAND2", {"A": ("flop", new.driver[flop][0]), "B": x_signal})
                else:
                    not_t = x_signal if inverted else mapper.gate("INV", {"A": x_signal})
                inverse_m = mapper.gate("INV", {"A": ("start", [m])})
                entry["signal"] = mapper.gate("NAND2" if form == "or" else "NOR2", {"A": inverse_m, "B": not_t})
            entry["rewire"] = [list(pin) for pin in forced]
            entry["patch"] = {"form": form, "at": m, "nets": [x], "inverted": inverted,
                              "flop": new.driver[flop][0] if flop else None, "slack_estimate": round(slack, 3)}
            term = f"{x} & {new.driver[flop][0]}" if flop else x
            print(f"eco_spares: {entry['name']} patched at {m} ({len(forced)} loads, {timing[m][0]:.3f} ns slack): "
                  f"{form} {'!' if inverted else ''}({term})"
                  + f", estimated slack {slack:.3f} ns")
            continue
        if best is not None:
            print(f"eco_spares: {entry['name']}: no point inside the cone was proved; the best, {best[1]}, "
                  f"would leave {best[0]:.3f} ns")
        found = functional.resubstitute(new_net, entry["old_net"], flop_values)
        if found is None:
            print(f"eco_spares: {entry['name']} takes its whole changed cone")
            entry["signal"] = mapper.net(new_net)
            continue
        form, nets, inverted, flop = found
        start = ("start", [entry["old_net"]])
        x = ("start", nets)
        if form == "or":
            term = x if inverted else mapper.gate("INV", {"A": x})
            entry["signal"] = mapper.gate("NAND2", {"A": mapper.gate("INV", {"A": start}), "B": term})
        elif form == "and":
            term = mapper.gate("INV", {"A": x}) if not inverted else x
            entry["signal"] = mapper.gate("NOR2", {"A": mapper.gate("INV", {"A": start}), "B": term})
        else:
            term = mapper.gate("INV", {"A": x}) if inverted else x
            flop_signal = ("flop", new.driver[flop][0])
            entry["signal"] = mapper.gate("NAND2", {"A": mapper.gate("INV", {"A": start}),
                                                    "B": mapper.gate("NAND2", {"A": flop_signal, "B": term})})
        entry["patch"] = {"form": form, "nets": nets, "inverted": inverted,
                          "flop": new.driver[flop][0] if flop else None}
        print(f"eco_spares: {entry['name']} = start next state {form} {'!' if inverted else ''}{nets[0]}"
              + (f" & {new.driver[flop][0]}" if flop else ""))
    for entry in flops:
        instance = new.instances[entry["name"]]
        entry["signal"] = mapper.net(instance["pins"]["D"])

    # Gates that no register reaches, left behind where a cheaper
    # polarity was found later, are dropped and the rest numbered again
    used = set()
    stack = [entry["signal"] for entry in changed + flops]
    while stack:
        signal = stack.pop()
        if signal[0] == "gate" and signal[1] not in used:
            used.add(signal[1])
            stack.extend(mapper.gates[signal[1]]["inputs"].values())
    number = {old: new for new, old in enumerate(sorted(used))}

    def renumber(signal):
        return ("gate", number[signal[1]]) if signal[0] == "gate" else signal

    mapper.gates = [{"kind": mapper.gates[old]["kind"],
                     "inputs": {pin: renumber(signal) for pin, signal in mapper.gates[old]["inputs"].items()}}
                    for old in sorted(used)]
    for entry in changed + flops:
        entry["signal"] = renumber(entry["signal"])

    # Gates of the difference by primitive
    counts = {}
    for gate in mapper.gates:
        counts[gate["kind"]] = counts.get(gate["kind"], 0) + 1
    taps = sorted({net for gate in mapper.gates for signal in gate["inputs"].values()
                   if signal[0] == "start" for net in signal[1][:1]} |
                  {entry["signal"][1][0] for entry in changed + flops if entry["signal"][0] == "start"})

    result = {
        "registers": changed,
        "flops": flops,
        "gates": [{"id": index, "kind": gate["kind"], "master": SPARE_MASTERS[gate["kind"]], "inputs": gate["inputs"]}
                  for index, gate in enumerate(mapper.gates)],
        "new_gates": mapper.unmatched,
        "counts": counts,
    }
    with open(args.out, "w") as stream:
        json.dump(result, stream, indent=1)
    with open(args.tcl, "w") as stream:
        stream.write("# Written by scripts/eco_spares.py\n")
        stream.write("set difference " + tcl_value({key: result[key] for key in ("registers", "flops", "gates")}) + "\n")

    print(f"eco_spares: {len(changed)} changed registers, {len(flops)} new registers")
    print(f"eco_spares: {len(mapper.unmatched)} gates of the new netlist have no start net, "
          + ", ".join(f"{kind} {master}" for kind, master in sorted(mapper.unmatched.items())))
    print("eco_spares: spare gates " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
          + f", {len(mapper.gates)} in all")
    print(f"eco_spares: {len(taps)} start nets tapped")
    print(f"eco_spares: {mapper.functional.proofs} matches tried with the solver, {mapper.functional.refuted} refuted")


if __name__ == "__main__":
    main()
