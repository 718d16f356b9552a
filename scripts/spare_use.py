#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_use.py    Spare cells taken by a metal-only ECO
# ---------------------------------------------------------------------------

import argparse
import json
import os
import sys
from collections import Counter, defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_reach  # noqa: E402

# Point (x, y) of a cell turned by a DEF orientation, before it is moved
# back onto the placement origin
TURN = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def plain(name):
    return name.replace("\\", "").strip()


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_cells(paths):
    """Size and signal pins (direction, centre in um) of every macro."""
    cells = {}
    for path in paths:
        name = cell = pin_name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if cell is None:
                    if head == "MACRO" and len(words) == 2:
                        name, cell = words[1], {"size": (0.0, 0.0), "pins": {}}
                        cells[name] = cell
                elif pin is not None:
                    if head == "DIRECTION":
                        pin["direction"] = words[1]
                    elif head == "USE":
                        pin["use"] = words[1]
                    elif head in ("RECT", "POLYGON"):
                        numbers = [float(word) for word in words[1:] if word != ";"]
                        pin["x"].extend(numbers[0::2])
                        pin["y"].extend(numbers[1::2])
                    elif words[:2] == ["END", pin_name]:
                        if pin["use"] not in ("POWER", "GROUND") and pin["x"]:
                            centre = ((min(pin["x"]) + max(pin["x"])) / 2, (min(pin["y"]) + max(pin["y"])) / 2)
                            cell["pins"][pin_name] = (pin["direction"], centre)
                        pin_name = pin = None
                elif head == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif head == "PIN":
                    pin_name, pin = words[1], {"direction": "INPUT", "use": "SIGNAL", "x": [], "y": []}
                elif words[:2] == ["END", name]:
                    name = cell = None
    return cells


def is_tie(cell):
    directions = [direction for direction, _ in cell["pins"].values()]
    return directions == ["OUTPUT"]


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

class Layout:
    """Rows, components, ports and net connections of a DEF."""

    def __init__(self, path, cells):
        self.cells = cells
        self.units = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = defaultdict(list)
        self.pin_net = {}
        self.read(path)

    def read(self, path):
        section = None
        words = []
        net = None
        with open(path) as deffile:
            for line in deffile:
                stripped = line.strip()
                if not stripped:
                    continue

                # A net's connections come ahead of its first option, and
                # its wiring follows on lines of their own
                if section == "NETS":
                    if stripped.startswith("- "):
                        tokens = stripped.split()
                        net = tokens[1]
                        self.nets.setdefault(net, [])
                        net = net if self.connect_tokens(net, tokens[2:]) else None
                    elif net is not None:
                        net = net if self.connect_tokens(net, stripped.split()) else None
                    elif stripped.startswith("END NETS"):
                        break
                    continue
                head = stripped.split(None, 1)[0]
                if section is None:
                    if head == "UNITS":
                        self.units = float(stripped.split()[3])
                    elif head == "ROW":
                        self.rows.append(stripped.split())
                    elif head in ("COMPONENTS", "PINS", "NETS"):
                        section = head
                    continue
                if head == "END" and stripped.split()[1:2] == [section]:
                    section = None
                    continue
                words.extend(stripped.split())
                if words[-1] == ";":
                    if section == "COMPONENTS":
                        self.add_component(words)
                    elif section == "PINS":
                        self.add_port(words)
                    words = []
        if self.units is None:
            raise SystemExit(f"spare_use: no UNITS line in {path}")

    def connect_tokens(self, net, tokens):
        """Take ( instance pin ) pairs; return False at the net's first option."""
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(" and index + 3 < len(tokens):
                instance, pin = tokens[index + 1], tokens[index + 2]
                key = (None, pin) if instance == "PIN" else (plain(instance), pin)
                self.nets[net].append(key)
                self.pin_net[key] = net
                index += 4
            elif token.startswith("+") or token == ";":
                return False
            else:
                index += 1
        return True

    def add_component(self, words):
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.components[plain(words[1])] = (words[2], place)

    def add_port(self, words):
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
        self.ports[words[1]] = (direction, place)

    # -----------------------------------------------------------------------
    # Connections
    # -----------------------------------------------------------------------

    def master(self, instance):
        master = self.components[instance][0]
        if master not in self.cells:
            raise SystemExit(f"spare_use: cell {master} of {instance} is in no LEF given")
        return master

    def drives(self, key):
        instance, pin = key
        if instance is None:
            return self.ports.get(pin, ("INOUT", None))[0] == "INPUT"
        return self.cells[self.master(instance)]["pins"].get(pin, ("INPUT", None))[0] == "OUTPUT"

    def drivers(self, net):
        return tuple(sorted((key for key in self.nets.get(net, ()) if self.drives(key)), key=str))

    def loads(self, net, instance):
        return frozenset(key for key in self.nets.get(net, ()) if key[0] != instance and not self.drives(key))

    def signal_pins(self, instance):
        return self.cells[self.master(instance)]["pins"]

    def connections(self, instance):
        """Driver of each input and loads of each output, by pin."""
        result = {}
        for pin, (direction, _) in sorted(self.signal_pins(instance).items()):
            net = self.pin_net.get((instance, pin))
            if direction == "OUTPUT":
                result[pin] = ("loads", self.loads(net, instance) if net else frozenset())
            else:
                result[pin] = ("driver", self.drivers(net) if net else None)
        return result

    def tie_driven(self, net):
        return any(key[0] is not None and is_tie(self.cells[self.master(key[0])]) for key in self.drivers(net))

    def move(self, instance, pin, net):
        """Move one pin of the loaded copy onto another net."""
        key = (instance, pin)
        old = self.pin_net.get(key)
        if old is not None:
            self.nets[old].remove(key)
        self.nets[net].append(key)
        self.pin_net[key] = net

    # -----------------------------------------------------------------------
    # Places
    # -----------------------------------------------------------------------

    def placed(self, instance, point):
        """Point of an instance's own frame (um) on the die (um)."""
        _, place = self.components[instance]
        if place is None:
            return None
        _, x, y, orient = place
        width, height = self.cells[self.master(instance)]["size"]
        turn = TURN[orient]
        corners = (turn(0.0, 0.0), turn(width, height))
        px, py = turn(*point)
        return (x / self.units + px - min(corner[0] for corner in corners),
                y / self.units + py - min(corner[1] for corner in corners))

    def centre(self, instance):
        width, height = self.cells[self.master(instance)]["size"]
        return self.placed(instance, (width / 2, height / 2))

    def pin_point(self, key):
        instance, pin = key
        if instance is None:
            return self.ports.get(pin, (None, None))[1]
        pins = self.signal_pins(instance)
        return self.placed(instance, pins[pin][1]) if pin in pins else self.centre(instance)


def manhattan(a, b):
    if a is None or b is None:
        return float("nan")
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ---------------------------------------------------------------------------
# Damaged copies
# ---------------------------------------------------------------------------

def corrupt(kind, start, eco, taken):
    """Rewire the loaded ECO copy, so that the check is seen to fail."""
    if kind == "keep_tie":
        for spare in taken:
            for pin, (direction, _) in sorted(start.signal_pins(spare).items()):
                net = start.pin_net.get((spare, pin))
                if direction != "OUTPUT" and net and start.tie_driven(net):
                    if net not in eco.nets:
                        for key in start.drivers(net):
                            eco.move(key[0], key[1], net)
                    eco.move(spare, pin, net)
                    print(f"note  corrupt copy       {spare} {pin} back on its tie net {net}")
                    return
        print("ERROR: no taken spare had a tied input at start, so the copy with a kept tie cannot be made")
        sys.exit(2)

    if kind == "change_spare":
        listed = set(taken)
        for spare in sorted(name for name in eco.components if spare_reach.SPARE_NAME.match(name)):
            if spare in listed or is_tie(eco.cells[eco.master(spare)]):
                continue
            pin = next(pin for pin, (direction, _) in sorted(eco.signal_pins(spare).items()) if direction != "OUTPUT")
            eco.move(spare, pin, "corrupt_open")
            print(f"note  corrupt copy       {spare} {pin}, not listed as taken, moved to a net of its own")
            return
        print("ERROR: no untaken spare with an input, so the copy with one changed cannot be made")
        sys.exit(2)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def read_list(path, start, eco, problems):
    """Taken spares and unloaded gates of the ECO's list, by plain name."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"SPARE USE FAIL: the list of taken spares cannot be read ({error})")

    # Names escaped as the database writes them (u_ctrl.status\[8\]) are
    # no valid JSON, so a list that fails is read again with each
    # backslash kept as part of the name
    try:
        listing = json.loads(text)
    except ValueError:
        try:
            listing = json.loads(text.replace("\\", "\\\\"))
        except ValueError as error:
            raise SystemExit(f"SPARE USE FAIL: {path} is no valid list of taken spares ({error})")
        print(f"note  {path} holds bare backslashes, read as part of the names")

    taken = {}
    for entry in listing.get("taken", []):
        spare = plain(entry.get("spare", ""))
        if spare in taken:
            problems.append(f"{spare} is listed twice as taken")
        elif not spare_reach.SPARE_NAME.match(spare):
            problems.append(f"{spare} is listed as taken but is no spare cell")
        elif spare not in start.components or spare not in eco.components:
            problems.append(f"{spare} is listed as taken but is missing from a layout")
        elif eco.components[spare][0] != entry.get("master"):
            problems.append(f"{spare} is listed as {entry.get('master')} but is {eco.components[spare][0]}")
        else:
            taken[spare] = entry
    unloaded = [plain(name) for name in listing.get("unloaded", [])]
    return taken, unloaded


def compare_components(start, eco, problems):
    """A metal-only ECO adds, removes, moves and resizes no cell."""
    added = sorted(set(eco.components) - set(start.components))
    removed = sorted(set(start.components) - set(eco.components))
    changed = sorted(name for name in set(start.components) & set(eco.components)
                     if start.components[name] != eco.components[name])
    for label, names in (("added", added), ("removed", removed), ("moved or resized", changed)):
        if names:
            problems.append(f"{len(names)} cells {label}, first {names[0]}")
    return not (added or removed or changed)


def tie_loads_kept(start, eco, tie, taken):
    """An untaken tie may lose only the pins of taken spares."""
    output = next(pin for pin, (direction, _) in start.signal_pins(tie).items() if direction == "OUTPUT")
    before = start.connections(tie)[output][1]
    after = eco.connections(tie)[output][1]
    return after <= before and all(key[0] in taken for key in before - after)


def check_spares(start, eco, taken, problems):
    spares = sorted(name for name in eco.components if spare_reach.SPARE_NAME.match(name) and name in start.components)
    for spare in spares:
        before, after = start.connections(spare), eco.connections(spare)
        if spare in taken:
            if before == after:
                problems.append(f"taken spare {spare} keeps the connections it had at start")
            for pin, (kind, value) in after.items():
                net = eco.pin_net.get((spare, pin))
                if kind == "driver" and value is None:
                    problems.append(f"taken spare {spare} leaves input {pin} unconnected")
                elif kind == "driver" and eco.tie_driven(net):
                    problems.append(f"taken spare {spare} keeps input {pin} on tie net {net}")
                elif kind == "loads" and not value:
                    problems.append(f"taken spare {spare} output {pin} drives no load")
        elif is_tie(eco.cells[eco.master(spare)]):
            if not tie_loads_kept(start, eco, spare, taken):
                problems.append(f"tie {spare}, not listed as taken, gained loads or lost those of an untaken spare")
        elif before != after:
            changed = ", ".join(pin for pin in after if after[pin] != before.get(pin))
            problems.append(f"spare {spare}, not listed as taken, changed on {changed}")
    return spares


def check_unloaded(start, eco, unloaded, problems, notes):
    for gate, times in sorted(Counter(unloaded).items()):
        if gate not in eco.components or gate not in start.components:
            problems.append(f"unloaded gate {gate} is missing from a layout")
            continue
        loaded = {pin: len(value) for pin, (kind, value) in eco.connections(gate).items() if kind == "loads" and value}
        if loaded:
            problems.append(f"unloaded gate {gate} still drives {sum(loaded.values())} loads "
                            f"from {len(loaded)} outputs, first {min(loaded)}")
        if eco.components[gate] != start.components[gate]:
            problems.append(f"unloaded gate {gate} is not placed as at start")
        if not any(value for kind, value in start.connections(gate).values() if kind == "loads"):
            notes.append(f"unloaded gate {gate} had no load at start either")
        if times > 1:
            notes.append(f"unloaded gate {gate} is listed {times} times")


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def distances(eco, spare, entry):
    ideal = entry.get("ideal_um")
    ideal = manhattan(eco.centre(spare), tuple(ideal)) if ideal and len(ideal) == 2 else float("nan")
    farthest_load = farthest_driver = 0.0
    for pin, (kind, value) in eco.connections(spare).items():
        own = eco.pin_point((spare, pin))
        if kind == "loads":
            for key in value:
                farthest_load = max(farthest_load, manhattan(own, eco.pin_point(key)))
        elif value:
            for key in value:
                farthest_driver = max(farthest_driver, manhattan(own, eco.pin_point(key)))
    return ideal, farthest_load, farthest_driver


def reach_after(eco, taken, sites):
    """Largest distance from a row site to the nearest untaken spare of each
    master, and to the nearest wholly untaken group."""
    points = defaultdict(dict)
    groups = defaultdict(dict)
    broken = set()
    for name, (master, place) in eco.components.items():
        match = spare_reach.SPARE_NAME.match(name)
        if not match or place is None:
            continue
        group, member = match.groups()
        if name in taken:
            broken.add(group)
            continue
        points[master][name] = np.array([eco.centre(name)])
        groups[group][member] = eco.centre(name)
    whole = {group: np.array(list(members.values())) for group, members in groups.items()
             if group not in broken and set(members) == set(spare_reach.MEMBERS)}

    results = []
    for master in sorted(set(spare_reach.MEMBERS.values())):
        if not points[master]:
            results.append((master, 0, None))
            continue
        worst, _ = spare_reach.reach(eco.rows, eco.units, sites, points[master])
        results.append((master, len(points[master]), worst))
    worst, _ = spare_reach.reach(eco.rows, eco.units, sites, whole) if whole else (None, 0)
    results.append(("whole groups", len(whole), worst))
    return results


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cells taken by a metal-only ECO, against its start layout.")
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("spares", help="the ECO's list of taken spares and unloaded gates (JSON)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the site and every cell")
    parser.add_argument("--corrupt", choices=("keep_tie", "change_spare"),
                        help="put a taken spare's input back on its tie, or move an input of an unlisted "
                             "spare, in the loaded copy, so that the check is seen to fail")
    args = parser.parse_args()

    cells = read_cells(args.lef)
    sites, _ = spare_reach.read_lef(args.lef)
    start = Layout(args.start_def, cells)
    eco = Layout(args.eco_def, cells)
    problems = []
    notes = []
    taken, unloaded = read_list(args.spares, start, eco, problems)
    if args.corrupt:
        corrupt(args.corrupt, start, eco, list(taken))

    print(f"start             {args.start_def}")
    print(f"layout            {args.eco_def}")
    if compare_components(start, eco, problems):
        print(f"components        {len(eco.components)} in both, none added, removed, moved or resized")
    spares = check_spares(start, eco, taken, problems)
    check_unloaded(start, eco, unloaded, problems, notes)
    groups = {spare_reach.SPARE_NAME.match(spare).group(1) for spare in taken}
    print(f"spare cells       {len(spares)}, {len(taken)} taken in {len(groups)} groups")
    print(f"unloaded gates    {len(set(unloaded))}")
    for note in notes[:20]:
        print(f"note  {note}")
    if len(notes) > 20:
        print(f"note  {len(notes) - 20} more notes on the unloaded gates")
    if not taken:
        problems.append(f"{args.spares} lists no taken spare")

    # Taken spares
    print()
    print(f"{'spare':<20}  {'master':<16}  {'gate':<38}  {'ideal um':>8}  {'load um':>8}  {'driver um':>9}")
    for spare, entry in taken.items():
        ideal, load, driver = distances(eco, spare, entry)
        print(f"{spare:<20}  {entry['master']:<16}  {entry.get('gate', '-'):<38}  {ideal:>8.1f}  {load:>8.1f}  {driver:>9.1f}")

    # Reach of what is left
    print()
    print(f"{'reach after the ECO':<20}  {'untaken':>7}  largest distance from a row site")
    results = reach_after(eco, taken, sites)
    for master, count, worst in results:
        if worst is None:
            print(f"{master:<20}  {count:>7}  none left")
            continue
        distance, (x, y), nearest = worst
        print(f"{master:<20}  {count:>7}  {distance:.1f} um at ({x:.2f}, {y:.2f}) um, nearest {nearest}")
    print()

    if problems:
        for problem in problems[:40]:
            print(f"ERROR: {problem}")
        if len(problems) > 40:
            print(f"ERROR: {len(problems) - 40} more problems")
        print(f"SPARE USE FAIL: {len(problems)} problems, first: {problems[0]}")
        return 1
    _, whole, worst = results[-1]
    reach = f"whole groups within {worst[0]:.1f} um of every site" if worst else "no whole group left"
    print(f"SPARE USE PASS: {len(taken)} taken in {len(groups)} groups, {len(set(unloaded))} start gates "
          f"left unloaded, {whole} {reach}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
