#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_cones.py    Changed register cones between two synthesized netlists
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import json
import re
import sys

sys.setrecursionlimit(200000)

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------


def read_liberty(paths):
    """Pin directions of every cell, and whether the cell holds state."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        bus = None
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match:
                    cell = {"pins": {}, "state": False}
                    cells[match.group(1)] = cell
                    pin = None
                    bus = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match:
                    if match.group(1) == "bus":
                        bus = match.group(2)
                        pin = bus
                    elif bus is not None and match.group(2).startswith(bus + "["):
                        cell["pins"][match.group(2)] = cell["pins"].get(bus, "input")
                        continue
                    else:
                        pin = match.group(2)
                        bus = None
                    continue
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and pin is not None and pin not in cell["pins"]:
                    cell["pins"][pin] = match.group(1)
                    continue
                if re.match(r'(ff|latch|statetable|ff_bank|latch_bank|memory)\s*\(', text) or \
                   text.startswith("clock_gating_integrated_cell"):
                    cell["state"] = True
    return cells


def function(master):
    """A cell's master without its drive strength."""
    return re.sub(r"_\d+$", "", master)


def pin_direction(cell, pin):
    return cell["pins"].get(pin, cell["pins"].get(pin.split("[")[0]))


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

IDENTIFIER = r'(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)'
INSTANCE = re.compile(r'^\s*(\w+)\s+(' + IDENTIFIER + r')\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
ASSIGN = re.compile(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', re.M)
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(' + IDENTIFIER + r')\s*;', re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        name = clean(name)
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    aliases = {}
    for left, right in ASSIGN.findall(body):
        aliases[clean(left)] = clean(right)
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                bits = [bit for bit in re.split(r",", net.strip("{} \n")) if bit.strip()]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = clean(bit)
            elif net:
                pins[pin] = clean(net)
        instances[clean(name)] = {"master": master, "pins": pins}
    return ports, aliases, instances


class Design:
    def __init__(self, path, cells):
        self.ports, self.aliases, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, instance in self.instances.items():
            cell = cells.get(instance["master"])
            if cell is None:
                sys.exit(f"eco_cones: no Liberty cell {instance['master']} for {name}")
            for pin, net in instance["pins"].items():
                direction = cell["pins"].get(pin, cell["pins"].get(pin.split("[")[0]))
                if direction is None:
                    sys.exit(f"eco_cones: {instance['master']} has no pin {pin} ({name})")
                net = self.resolve(net)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def is_state(self, name):
        return self.cells[self.instances[name]["master"]]["state"]

    def leaf(self, net):
        """The net's origin where a cone stops, or None inside a cone."""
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
        if self.is_state(name):
            return ("register", name, pin)
        return None

    def signature(self, net):
        """Structural hash of the cone that drives a net."""
        net = self.resolve(net)
        if net in self.memo:
            return self.memo[net]
        origin = self.leaf(net)
        if origin is not None:
            text = "|".join(origin)
        else:
            name, pin = self.driver[net]
            instance = self.instances[name]
            cell = self.cells[instance["master"]]
            if function(instance["master"]) == "sg13g2_buf":
                digest = self.signature(instance["pins"]["A"])
                self.memo[net] = digest
                return digest
            inputs = [f"{p}={self.signature(n)}" for p, n in sorted(instance["pins"].items())
                      if pin_direction(cell, p) == "input"]
            text = f"{function(instance['master'])}.{pin}(" + ",".join(inputs) + ")"
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = digest
        return digest

    def cone(self, net, gates, leaves, reuse):
        """Gates of a net's cone, and its leaves. A net whose logic the start
        netlist already has is a leaf, by that netlist's net name."""
        net = self.resolve(net)
        origin = self.leaf(net)
        if origin is not None:
            leaves[net] = list(origin)
            return
        start = reuse.get(self.signature(net))
        if start is not None:
            leaves[net] = start
            return
        name, _ = self.driver[net]
        if name in gates:
            return
        gates[name] = self.instances[name]
        cell = self.cells[self.instances[name]["master"]]
        for pin, load_net in self.instances[name]["pins"].items():
            if pin_direction(cell, pin) == "input":
                self.cone(load_net, gates, leaves, reuse)


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the start layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="patterns of the registers whose next state the change touches")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", required=True, help="patch as Tcl lists for the layout's ECO")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Design(args.old, cells)
    new = Design(args.new, cells)

    # Registers that the change names, and registers that only the new
    # netlist has. A full synthesis restructures logic all over, so the
    # registers to copy are named, and the equivalence check of the ECO's
    # netlist with the new one proves that no other register changed.
    changed = []
    added = []
    for name, instance in sorted(new.instances.items()):
        if not new.is_state(name):
            continue
        if name not in old.instances:
            added.append(name)
            continue
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers):
            continue
        if function(old.instances[name]["master"]) != function(instance["master"]):
            sys.exit(f"eco_cones: {name} is {old.instances[name]['master']} in the old netlist and {instance['master']} in the new")
        changed.append((name, "D"))
    for pattern in args.registers:
        if not any(fnmatch.fnmatchcase(name, pattern) for name, _ in changed) and \
           not any(fnmatch.fnmatchcase(name, pattern) for name in added):
            sys.exit(f"eco_cones: no register of both netlists matches {pattern}")
    removed = sorted(name for name in old.instances if old.is_state(name) and name not in new.instances)

    # Registers and ports of the start netlist by the structure of the net
    # they drive. Combinational logic of the start netlist is not reused: a
    # copy elsewhere on the die, or a weak gate that would take far loads,
    # is worse than a new cone that repair can size.
    reuse = {}
    for net, (name, pin) in sorted(old.driver.items()):
        origin = old.leaf(net)
        if origin is not None:
            reuse.setdefault(old.signature(net), list(origin))

    # Cones of the changed and new registers' inputs
    gates = {}
    leaves = {}
    targets = []
    for name, pin in changed:
        net = new.resolve(new.instances[name]["pins"][pin])
        new.cone(net, gates, leaves, reuse)
        targets.append({"instance": name, "pin": pin, "net": net})
    for name in added:
        new.cone(new.instances[name]["pins"]["D"], gates, leaves, reuse)
    for name in added:
        if name in gates:
            del gates[name]

    # Every leaf must exist in the start netlist by the same origin
    for net, origin in leaves.items():
        if origin[0] == "register" and origin[1] not in old.instances and origin[1] not in added:
            sys.exit(f"eco_cones: leaf {net} comes from {origin[1]}, which neither netlist's start has")
        if origin[0] == "undriven":
            sys.exit(f"eco_cones: leaf {net} has no driver in the new netlist")

    patch = {
        "old": args.old,
        "new": args.new,
        "changed_inputs": targets,
        "added_registers": [{"instance": name, "master": new.instances[name]["master"],
                             "pins": {p: new.resolve(n) for p, n in new.instances[name]["pins"].items()}}
                            for name in added],
        "removed_registers": removed,
        "gates": {name: {"master": gate["master"],
                         "pins": {p: new.resolve(n) for p, n in gate["pins"].items()}}
                  for name, gate in sorted(gates.items())},
        "leaves": leaves,
    }
    # Registers of the start netlist on the same clock and reset nets as
    # each new register, whose leaves in the layout can take it
    templates = {}
    for name in added:
        pins = new.instances[name]["pins"]
        wanted = {}
        for pin in ("CLK", "RESET_B"):
            wanted[pin] = new.signature(pins[pin])
        matches = []

        for other, instance in old.instances.items():
            if not old.is_state(other) or "CLK" not in instance["pins"] or "RESET_B" not in instance["pins"]:
                continue
            if all(old.signature(instance["pins"][pin]) == wanted[pin] for pin in wanted):
                matches.append(other)
        if not matches:
            sys.exit(f"eco_cones: no register of the start netlist shares the clock and reset of {name}")
        templates[name] = sorted(matches)
    patch["templates"] = templates

    with open(args.out, "w") as stream:
        json.dump(patch, stream, indent=1, sort_keys=True)

    def braced(items):
        return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"

    with open(args.tcl, "w") as stream:
        stream.write("# Functional patch for the layout's ECO, written by scripts/eco_cones.py\n")
        stream.write("set eco_gates {\n")
        for name, gate in sorted(patch["gates"].items()):
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(gate["pins"].items()))
            stream.write(f"  {{{{{name}}} {gate['master']} {{{pins}}}}}\n")
        stream.write("}\nset eco_leaves {\n")
        for net, origin in sorted(leaves.items()):
            stream.write(f"  {{{{{net}}} {braced(origin)}}}\n")
        stream.write("}\nset eco_changed {\n")
        for target in targets:
            stream.write(f"  {{{{{target['instance']}}} {target['pin']} {{{target['net']}}}}}\n")
        stream.write("}\nset eco_added {\n")
        for entry in patch["added_registers"]:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(entry["pins"].items()))
            stream.write(f"  {{{{{entry['instance']}}} {entry['master']} {{{pins}}} {braced(templates[entry['instance']])}}}\n")
        stream.write("}\n")
    print(f"eco cones: {len(changed)} changed register inputs on "
          f"{len(set(name for name, _ in changed))} registers, {len(added)} new registers, "
          f"{len(removed)} removed registers, {len(gates)} gates, {len(leaves)} leaves")
    for name, pin in changed:
        print(f"eco cones: changed {name}/{pin}")
    for name in added:
        print(f"eco cones: new {name}")
    for name in removed:
        print(f"eco cones: removed {name}")


if __name__ == "__main__":
    main()
