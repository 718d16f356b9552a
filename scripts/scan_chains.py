#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py    Trace the scan chains of a stitched netlist
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(text):
    """Return the top groups of a Liberty file, each as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            word = token
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                attributes[word] = value
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif position < len(tokens) and tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(word, arguments))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
        return (kind, name, attributes, children)

    return group("root", [])[3]


def strip_function(function):
    return function.replace(" ", "").replace("(", "").replace(")", "")


def cell_roles(liberty_files):
    """Classify the cells that a scan path may pass through."""
    roles = {}
    for path in liberty_files:
        with open(path) as handle:
            library = liberty_groups(handle.read())
        for library_group in library:
            for cell in library_group[3]:
                if cell[0] != "cell":
                    continue
                roles[cell[1][0]] = classify(cell)
    return roles


def classify(cell):
    pins = {}
    storage = None
    gating = "clock_gating_integrated_cell" in cell[2]
    for child in cell[3]:
        if child[0] == "pin":
            for name in child[1]:
                pins[name] = child[2]
        elif child[0] in ("ff", "latch"):
            storage = child
    inputs = [name for name, values in pins.items() if values.get("direction") == "input"]
    outputs = [name for name, values in pins.items() if values.get("direction") == "output"]

    role = classify_function(inputs, outputs, pins, storage, gating)
    role["inputs"] = inputs
    role["outputs"] = outputs
    return role


def classify_function(inputs, outputs, pins, storage, gating):
    if gating:
        clock = [name for name in inputs if pins[name].get("clock") == "true"]
        return {"kind": "gate", "clock": clock[0] if clock else None}

    if storage is not None:
        state, state_inverted = storage[1][0], storage[1][1] if len(storage[1]) > 1 else None
        polarity = {}
        for name in outputs:
            function = strip_function(pins[name].get("function", ""))
            if function == state:
                polarity[name] = 0
            elif function in (state_inverted, "!" + state, state + "'"):
                polarity[name] = 1
        if storage[0] == "ff":
            scan = "SCD" in inputs and "SCE" in inputs
            return {"kind": "scan" if scan else "flop", "polarity": polarity, "clock": storage[2].get("clocked_on")}
        data = strip_function(storage[2].get("data_in", ""))
        return {"kind": "latch", "polarity": polarity, "input": data}

    if not inputs and len(outputs) == 1:
        function = strip_function(pins[outputs[0]].get("function", ""))
        if function in ("0", "1"):
            return {"kind": "tie", "value": int(function)}

    if len(inputs) == 1 and len(outputs) == 1:
        function = strip_function(pins[outputs[0]].get("function", ""))
        if function == inputs[0]:
            return {"kind": "pass", "input": inputs[0], "polarity": {outputs[0]: 0}}
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return {"kind": "pass", "input": inputs[0], "polarity": {outputs[0]: 1}}
    return {"kind": "other"}


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=]")


def bit_name(tokens, position):
    """Read one single-bit net reference; return (name, next position)."""
    token = tokens[position]

    # An escaped bus name ends at a space, so its bit select follows as
    # tokens of its own (\u_ctrl.rfi_mask [1])
    if tokens[position + 1:position + 2] == ["["] and tokens[position + 3:position + 4] == ["]"]:
        return f"{token}[{tokens[position + 2]}]", position + 4
    return token, position + 1


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.read_module(VERILOG_TOKEN.findall(text), top)

    def read_module(self, tokens, top):
        position = 0
        while position < len(tokens):
            if tokens[position] == "module" and tokens[position + 1] == top:
                break
            position += 1
        else:
            raise SystemExit(f"scan_chains: module {top} not found")
        while tokens[position] != ";":
            position += 1
        position += 1

        while tokens[position] != "endmodule":
            statement = []
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout"):
                self.read_ports(statement)
            elif head in ("wire", "tri", "supply0", "supply1", "reg"):
                continue
            elif head == "assign":
                left, after = bit_name(statement, 1)
                right, _ = bit_name(statement, after + 1)
                self.aliases.append((left, right))
            else:
                self.read_instance(statement)

    def read_ports(self, statement):
        direction = statement[0]
        position = 1
        width = None
        if statement[position] == "[":
            msb, lsb = int(statement[position + 1]), int(statement[position + 3])
            width = range(min(msb, lsb), max(msb, lsb) + 1)
            position += 5
        for token in statement[position:]:
            if token == ",":
                continue
            if width is None:
                self.ports[token] = direction
            else:
                for index in width:
                    self.ports[f"{token}[{index}]"] = direction

    def read_instance(self, statement):
        master, name = statement[0], statement[1]
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                position += 3
                if statement[position] == ")":
                    position += 1
                    continue
                if statement[position] == "{" or re.match(r"\d", statement[position]):
                    depth = 0
                    while not (statement[position] == ")" and depth == 0):
                        depth += {"{": 1, "}": -1}.get(statement[position], 0)
                        position += 1
                    position += 1
                    continue
                net, position = bit_name(statement, position)
                if statement[position] == ")":
                    pins[pin] = net
                position += 1
            else:
                position += 1
        self.instances[name] = (master, pins)


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

class Tracer:
    def __init__(self, netlist, roles):
        self.netlist = netlist
        self.roles = roles

        # Joined nets: an assign or a port on a net makes one electrical node
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)

        self.drivers = defaultdict(list)
        self.loads = defaultdict(int)
        self.unknown_masters = set()
        for name, (master, pins) in netlist.instances.items():
            role = roles.get(master)
            if role is None:
                self.unknown_masters.add(master)
                for net in pins.values():
                    self.loads[self.find(net)] += 1
                continue
            for pin, net in pins.items():
                if pin in role["outputs"]:
                    self.drivers[self.find(net)].append((name, pin))
                else:
                    self.loads[self.find(net)] += 1
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[self.find(port)].append((None, port))
            else:
                self.loads[self.find(port)] += 1

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def driver(self, net):
        drivers = self.drivers.get(self.find(net), [])
        if len(drivers) != 1:
            return (None, None), f"net {net} has {len(drivers)} drivers"
        return drivers[0], None

    def tie_value(self, net):
        """Return 0 or 1 for a net driven by a tie cell, else None."""
        (instance, _), problem = self.driver(net) if net else ((None, None), "no net")
        if problem or instance is None:
            return None
        role = self.roles[self.netlist.instances[instance][0]]
        return role["value"] if role["kind"] == "tie" else None

    def tied_low(self, net):
        return self.tie_value(net) == 0

    def spare_state(self, name):
        """Return "unused" for a spare flop as laid, "used" for a taken one, None for any other flop.

        A spare flop is laid with every input tied low and its output
        unloaded. Once any input reaches logic or the output has a load, it
        is a functional flop and belongs on a chain.
        """
        if not name.lstrip("\\").startswith("spare_"):
            return None
        master, pins = self.netlist.instances[name]
        role = self.roles[master]
        tied = all(self.tied_low(pins[pin]) for pin in role["inputs"] if pin in pins)
        unloaded = all(pins.get(pin) is None or self.loads[self.find(pins[pin])] == 0 for pin in role["outputs"])
        return "unused" if tied and unloaded else "used"

    def spare_faults(self, name):
        """Clock, scan and reset pins that a used spare flop leaves tied or open.

        A reset tied high is that of a flop without reset, which the start
        netlist has too. Tied low, it holds the flop in reset.
        """
        master, pins = self.netlist.instances[name]
        role = self.roles[master]
        clock = (role.get("clock") or "CLK").lstrip("!")
        faults = []
        for pin in (clock, "SCE", "SCD", "RESET_B"):
            if pin not in role["inputs"]:
                continue
            if pin not in pins:
                faults.append(f"used spare flop {name} leaves {pin} unconnected")
            elif self.tie_value(pins[pin]) == 0 or (pin != "RESET_B" and self.tie_value(pins[pin]) == 1):
                faults.append(f"used spare flop {name} keeps {pin} tied {'high' if self.tie_value(pins[pin]) else 'low'}")
        return faults

    def clock_root(self, name):
        """Follow a flop's clock back through buffers and clock gates to a port."""
        master, pins = self.netlist.instances[name]
        net = pins.get((self.roles[master].get("clock") or "CLK").lstrip("!"))
        inverted = 0
        for _ in range(1000):
            if net is None:
                return "unconnected"
            (instance, pin), problem = self.driver(net)
            if problem:
                return "undriven" if "0 drivers" in problem else "several drivers"
            if instance is None:
                return pin + (" inverted" if inverted else "")
            master, pins = self.netlist.instances[instance]
            role = self.roles[master]
            if role["kind"] == "gate":
                net = pins.get(role["clock"])
            elif role["kind"] == "pass":
                inverted ^= role["polarity"][pin]
                net = pins.get(role["input"])
            else:
                return f"{master} {instance}"
        return "too deep"

    def trace(self, chain):
        """Walk from scan_out[chain] back to a scan input; return the chain record."""
        record = {"chain": chain, "flops": [], "lockups": 0, "cells": 0, "inverted": 0, "problems": []}
        net = f"scan_out[{chain}]"
        seen = set()
        while True:
            (instance, pin), problem = self.driver(net)
            if problem:
                record["problems"].append(problem)
                return record
            if instance is None:
                if pin != f"scan_in[{chain}]":
                    record["problems"].append(f"starts at {pin}, not scan_in[{chain}]")
                return record
            if instance in seen:
                record["problems"].append(f"loop through {instance}")
                return record
            seen.add(instance)
            master, pins = self.netlist.instances[instance]
            role = self.roles[master]
            if role["kind"] == "scan":
                record["flops"].append(instance)
                record["inverted"] ^= role["polarity"].get(pin, 0)
                net = pins.get("SCD")
            elif role["kind"] == "latch":
                record["lockups"] += 1
                record["inverted"] ^= role["polarity"].get(pin, 0)
                net = pins.get(role["input"])
            elif role["kind"] == "pass":
                record["cells"] += 1
                record["inverted"] ^= role["polarity"][pin]
                net = pins.get(role["input"])
            else:
                record["problems"].append(f"passes through {master} {instance} ({role['kind']})")
                return record
            if net is None:
                record["problems"].append(f"{instance} has no scan input net")
                return record


# ---------------------------------------------------------------------------
# Damaged copies
# ---------------------------------------------------------------------------

def corrupt(netlist, tracer, records, kind):
    """Rewire the loaded netlist, so that the check is seen to fail."""
    instances = netlist.instances
    if kind == "unstitch_spare":
        return unstitch_spare(netlist, tracer, records)
    clocks = defaultdict(list)
    for record in records:
        if record["flops"] and not record["problems"]:
            clocks[tracer.clock_root(record["flops"][0])].append(record)
    chains = max(clocks.values(), key=len)
    chains.sort(key=lambda record: len(record["flops"]))

    # The victim leaves the middle of a chain, the longest when unstitched so
    # that the balance holds, and its successor takes the victim's scan source
    donor = chains[-1] if kind == "unstitch" else chains[0]
    source = donor["flops"]
    middle = len(source) // 2
    victim, successor = source[middle], source[middle - 1]
    instances[successor][1]["SCD"] = instances[victim][1]["SCD"]

    if kind == "unstitch":
        tie = next(master for master, role in tracer.roles.items() if role["kind"] == "tie" and role["value"] == 0)
        instances["corrupt_tie"] = (tie, {tracer.roles[tie]["outputs"][0]: "corrupt_low"})
        instances[victim][1]["SCD"] = "corrupt_low"
        print(f"note  corrupt copy       {victim} off chain {donor['chain']}, its SCD tied low")
    elif kind == "move_flop":
        target = chains[-1]["flops"]
        middle = len(target) // 2
        follower = target[middle - 1]
        output = next(pin for pin in tracer.roles[instances[victim][0]]["outputs"] if pin in instances[victim][1])
        instances[victim][1]["SCD"] = instances[follower][1]["SCD"]
        instances[follower][1]["SCD"] = instances[victim][1][output]
        print(f"note  corrupt copy       {victim} moved from chain {donor['chain']} to chain {chains[-1]['chain']}")


def unstitch_spare(netlist, tracer, records):
    """Take a used spare flop off its chain: its successor takes the spare's
    scan source, and the spare's SCD goes back to a tie, as laid."""
    instances = netlist.instances
    found = [(record, position) for record in records for position, flop in enumerate(record["flops"])
             if tracer.spare_state(flop) == "used"]
    if not found:
        print("ERROR: no used spare flop on a chain, so the copy without one cannot be made")
        sys.exit(2)

    # Chains are traced from scan_out, so the successor comes one place
    # earlier. A spare that ends its chain has none, and the net that it
    # drove toward scan_out is joined to its scan source instead.
    record, position = max(found, key=lambda item: item[1] > 0)
    victim = record["flops"][position]
    if position > 0:
        instances[record["flops"][position - 1]][1]["SCD"] = instances[victim][1]["SCD"]
    else:
        pins = instances[victim][1]
        output = next(pin for pin in tracer.roles[instances[victim][0]]["outputs"] if pin in pins)
        netlist.aliases.append((pins[output], pins["SCD"]))
        pins[output] = "corrupt_open"
    tie = next(master for master, role in tracer.roles.items() if role["kind"] == "tie" and role["value"] == 0)
    instances["corrupt_tie"] = (tie, {tracer.roles[tie]["outputs"][0]: "corrupt_low"})
    instances[victim][1]["SCD"] = "corrupt_low"
    print(f"note  corrupt copy       used spare flop {victim} off chain {record['chain']}, its SCD tied low")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--top", default="spol")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lengths", required=True, help="output: chain, length and inversion a line")
    parser.add_argument("--order", help="output: the flops of each chain from scan_in to scan_out")
    parser.add_argument("--balance", type=int, default=1,
                        help="largest difference in flops between chains of one clock")
    parser.add_argument("--corrupt", choices=("unstitch", "move_flop", "unstitch_spare"),
                        help="take one flop off its chain, move it to another chain of its clock, "
                             "or take a used spare flop off its chain, in the loaded copy, "
                             "so that the check is seen to fail")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    roles = cell_roles(arguments.liberty)
    tracer = Tracer(netlist, roles)
    if arguments.corrupt:
        corrupt(netlist, tracer, [tracer.trace(chain) for chain in range(arguments.chains)], arguments.corrupt)
        tracer = Tracer(netlist, roles)

    problems = []
    if tracer.unknown_masters:
        for master in sorted(tracer.unknown_masters):
            if not master.startswith("RM_IHPSG13_"):
                problems.append(f"cell {master} is in no Liberty file given")

    flops = {name for name, (master, _) in netlist.instances.items()
             if tracer.roles.get(master, {}).get("kind") in ("scan", "flop")}
    plain = sorted(name for name in flops if tracer.roles[netlist.instances[name][0]]["kind"] == "flop")
    for name in plain[:20]:
        problems.append(f"flop {name} has no scan input")
    if len(plain) > 20:
        problems.append(f"{len(plain) - 20} more flops have no scan input")

    # Unused spare flops stand apart, used ones are functional flops
    states = {name: tracer.spare_state(name) for name in flops - set(plain)}
    spares = {name for name, state in states.items() if state == "unused"}
    used = {name for name, state in states.items() if state == "used"}
    for name in sorted(used):
        problems.extend(tracer.spare_faults(name))

    records = [tracer.trace(chain) for chain in range(arguments.chains)]

    # Every scan flop in exactly one chain, and one clock a chain
    owner = {}
    for record in records:
        for flop in record["flops"]:
            if flop in owner:
                problems.append(f"flop {flop} is in chains {owner[flop]} and {record['chain']}")
            owner[flop] = record["chain"]
        if not record["flops"] and not record["problems"]:
            record["problems"].append("holds no flop")
        roots = sorted({tracer.clock_root(flop) for flop in record["flops"]})
        record["clocks"] = roots
        if len(roots) > 1:
            record["problems"].append("mixes clocks " + ", ".join(roots))
        for problem in record["problems"]:
            problems.append(f"chain {record['chain']}: {problem}")
    for flop in sorted(spares & set(owner)):
        problems.append(f"spare flop {flop} is on chain {owner[flop]}")
    orphans = sorted(flops - set(owner) - set(plain) - spares)
    for name in orphans[:20]:
        problems.append(f"{'used spare' if name in used else 'scan'} flop {name} is on no chain")
    if len(orphans) > 20:
        problems.append(f"{len(orphans) - 20} more scan flops are on no chain")

    print(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  {'lockups':>7}  {'buffers':>7}  clock")
    for record in records:
        clocks = ", ".join(record["clocks"]) or "-"
        print(f"{record['chain']:>5}  {len(record['flops']):>6}  {record['inverted']:>8}  "
              f"{record['lockups']:>7}  {record['cells']:>7}  {clocks}")
    print(f"scan flops {len(flops) - len(plain)}, on chains {len(owner)}, spare flops {len(spares)}, "
          f"used spare flops {len(used)}")

    # Chains of one clock within the balance of each other
    by_clock = defaultdict(list)
    for record in records:
        if len(record["clocks"]) == 1:
            by_clock[record["clocks"][0]].append(len(record["flops"]))
    for clock, lengths in sorted(by_clock.items(), key=lambda item: -len(item[1])):
        spread = max(lengths) - min(lengths)
        sizes = f"{min(lengths)} to {max(lengths)}" if spread else f"{min(lengths)}"
        print(f"clock {clock}: {len(lengths)} {'chains' if len(lengths) > 1 else 'chain'} of {sizes} flops, "
              f"spread {spread} against at most {arguments.balance}")
        if spread > arguments.balance:
            problems.append(f"chains on {clock} differ by {spread} flops, against at most {arguments.balance}")

    with open(arguments.lengths, "w") as handle:
        for record in records:
            handle.write(f"{record['chain']} {len(record['flops'])} {record['inverted']}\n")
    if arguments.order:
        with open(arguments.order, "w") as handle:
            for record in records:
                for position, flop in enumerate(reversed(record["flops"])):
                    handle.write(f"{record['chain']} {position} {flop}\n")

    if problems:
        for problem in problems:
            print(f"ERROR: {problem}")
        print(f"SCAN CHAINS FAIL: {len(problems)} problems")
        return 1
    print(f"SCAN CHAINS PASS: {arguments.chains} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
