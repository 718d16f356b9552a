#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_nets.py    Wiring and coupling of the reset-tree nets
# ---------------------------------------------------------------------------
"""Lists every net that reaches an asynchronous reset pin directly or through
buffers, with its driver, its wire length by layer from the DEF, and its
ground and coupling capacitance by aggressor from an extracted SPEF.

With --edges it adds the aggressors' fastest edges, as written by
scripts/reset_aggressors.tcl, and two glitch figures per net:

  charge   Cc / (Cc + Cg), charge sharing with the driver off (no holding)
  holding  sum over aggressors of Rh * Cc_i / t_i, capped at the charge
           figure (a victim held by its driver's resistance Rh against a
           ramp of t_i = slew / 0.6 on each aggressor, all switching at once)

Rh is the driver's output resistance at the fast corner, the slope of its
rise and fall delay against load in Liberty, larger of the two.
"""

import argparse
import collections
import csv
import re
import sys

RESET_PIN = "RESET_B"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z"}
SLEW_SHARE = 0.6


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def read_def(path):
    masters = {}
    nets = {}
    units = 1000.0
    section = None
    net = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = {"pins": [], "layers": collections.Counter(), "rule": None}
                    nets[words[1].replace("\\", "")] = net
                    layer = None
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    inst, pin = match.groups()
                    if not re.fullmatch(r"-?[0-9*]+", inst):
                        net["pins"].append((inst.replace("\\", ""), pin.replace("\\", "")))
                rule = re.search(r"NONDEFAULTRULE\s+(\S+)", line)
                if rule:
                    net["rule"] = rule.group(1)
                routed = re.search(r"(?:ROUTED|NEW)\s+(\S+)", line)
                if routed:
                    layer = routed.group(1)
                    last = None
                    if "RECT" in line:
                        continue
                    for match in re.finditer(r"\(\s*(-?[0-9*]+)\s+(-?[0-9*]+)(?:\s+-?[0-9]+)?\s*\)", line):
                        x, y = match.groups()
                        if last is None:
                            point = (float(x), float(y))
                        else:
                            point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                            net["layers"][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                        last = point
    return masters, nets


def driver_of(net):
    for inst, pin in net["pins"]:
        if inst == "PIN":
            return ("PIN", pin)
        if pin in OUTPUT_PINS:
            return (inst, pin)
    return None


def reset_tree(masters, nets):
    driven_by = {}
    for name, net in nets.items():
        driver = driver_of(net)
        if driver and driver[0] != "PIN":
            driven_by[driver[0]] = name
    tree = set(name for name, net in nets.items() if any(pin == RESET_PIN for inst, pin in net["pins"]))
    frontier = list(tree)
    while frontier:
        name = frontier.pop()
        driver = driver_of(nets[name])
        if not driver or driver[0] == "PIN":
            continue
        if not masters.get(driver[0], "").startswith("sg13g2_buf_"):
            continue
        for other, net in nets.items():
            if other not in tree and (driver[0], "A") in net["pins"]:
                tree.add(other)
                frontier.append(other)
                break
    return tree


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------

def read_spef(path, wanted, pin_nets):
    names = {}
    unit = 1.0
    ground = collections.Counter()
    coupling = collections.defaultdict(collections.Counter)
    current = None
    in_cap = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                pass
            elif line.startswith("*") and current is None and re.match(r"^\*[0-9]+ ", line):
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                name = line.split()[1]
                name = names.get(name, name)
                current = name if name in wanted else ""
                in_cap = False
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*RES") or line.startswith("*END"):
                in_cap = False
                if line.startswith("*END"):
                    current = ""
            elif in_cap and current:
                words = line.split()
                if len(words) == 3:
                    ground[current] += float(words[2]) * unit
                elif len(words) == 4:
                    index, node = words[2].split(":")
                    other = names.get(index, index)
                    other = pin_nets.get((other, node), other)
                    coupling[current][other] += float(words[3]) * unit
    return ground, coupling


# ---------------------------------------------------------------------------
# Liberty drive
# ---------------------------------------------------------------------------

def drive_resistance(liberty, cells):
    """kohm: slope of the output delay against load at the smallest input slew"""
    result = {}
    text = open(liberty).read()
    for cell in cells:
        start = text.find('cell ("%s")' % cell)
        if start < 0:
            start = text.find("cell (%s)" % cell)
        if start < 0:
            continue
        end = text.find("\n  cell (", start + 10)
        body = text[start:end]
        slopes = []
        for kind in ("cell_rise", "cell_fall"):
            match = re.search(kind + r"\s*\(\s*(\S+?)\s*\)\s*\{(.*?)\}", body, re.S)
            if not match:
                continue
            table = match.group(2)
            index = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]+)"', table).group(1).split(",")]
            rows = re.search(r'values\s*\((.*?)\)\s*;', table, re.S).group(1)
            first = [float(v) for v in re.findall(r'"([^"]+)"', rows)[0].split(",")]
            slopes.append((first[2] - first[1]) / (index[2] - index[1]))
        if slopes:
            result[cell] = max(slopes)
    return result


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("--liberty", help="fast corner standard-cell Liberty")
    parser.add_argument("--min-length", type=float, default=150.0)
    parser.add_argument("--nets", default="", help="comma-separated nets listed whatever their length")
    parser.add_argument("--edges", help="aggressor edges from scripts/reset_aggressors.tcl")
    parser.add_argument("--aggressors", help="write the aggressor nets here, one a line")
    parser.add_argument("--top", type=int, default=5)
    parser.add_argument("--csv")
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    tree = reset_tree(masters, nets)
    if not tree:
        sys.exit("reset nets: no net reaches a %s pin in %s" % (RESET_PIN, args.def_file))
    named = set(n for n in args.nets.split(",") if n)
    missing = named - set(nets)
    if missing:
        sys.exit("reset nets: not in the layout: %s" % ", ".join(sorted(missing)))
    chosen = sorted(n for n in tree | named if sum(nets[n]["layers"].values()) > args.min_length or n in named)
    pin_nets = {}
    for name, net in nets.items():
        for pin in net["pins"]:
            pin_nets[pin] = name
    ground, coupling = read_spef(args.spef, set(chosen), pin_nets)
    for name in chosen:
        if ground[name] == 0.0:
            sys.exit("reset nets: %s has no capacitance in %s" % (name, args.spef))

    edges = {}
    if args.edges:
        for line in open(args.edges):
            words = line.split()
            if len(words) == 3 and words[0] == "edge":
                edges[words[1]] = float(words[2])
    drivers = {}
    for name in chosen:
        driver = driver_of(nets[name])
        drivers[name] = masters.get(driver[0], "port") if driver else "none"
    resistance = drive_resistance(args.liberty, set(drivers.values())) if args.liberty else {}

    aggressor_names = set()
    rows = []
    print("%d reset-tree nets, %d longer than %.0f um" % (len(tree), len(chosen) - len(named - tree), args.min_length))
    for name in chosen:
        net = nets[name]
        length = sum(net["layers"].values())
        total_coupling = sum(coupling[name].values())
        total = ground[name] + total_coupling
        charge = total_coupling / total
        worst = coupling[name].most_common(args.top)
        aggressor_names.update(coupling[name])
        holding = None
        if edges and drivers[name] in resistance:
            rh = resistance[drivers[name]]
            missing_edges = [other for other in coupling[name] if other not in edges]
            if missing_edges:
                sys.exit("reset nets: no edge for aggressor %s of %s" % (missing_edges[0], name))
            holding = min(charge, sum(rh * cc / (edges[other] / SLEW_SHARE) for other, cc in coupling[name].items()
                                      if edges[other] > 0.0))
        layers = " ".join("%s %.0f" % (layer, value) for layer, value in sorted(net["layers"].items()) if value >= 0.5)
        print("")
        print("%s  driver %s  rule %s" % (name, drivers[name], net["rule"] or "default"))
        print("  length %.0f um: %s" % (length, layers))
        print("  capacitance %.1f fF, coupling %.3f fF to %d nets, charge %.3f%s" % (
            total, total_coupling, len(coupling[name]), charge,
            "" if holding is None else ", holding %.3f (Rh %.2f kohm)" % (holding, resistance[drivers[name]])))
        for other, cc in worst:
            edge = " edge %.3f ns" % edges[other] if other in edges else ""
            print("    %-40s %7.3f fF%s" % (other, cc, edge))
        rows.append([name, drivers[name], net["rule"] or "", "%.1f" % length, layers, "%.2f" % total,
                     "%.2f" % total_coupling, "%.3f" % charge, "" if holding is None else "%.3f" % holding])

    print("")
    for column, label in ((7, "charge"), (8, "holding")):
        ranked = [row for row in rows if row[column] != ""]
        if ranked:
            worst = max(ranked, key=lambda row: float(row[column]))
            print("worst %s figure %s on %s (%s um)" % (label, worst[column], worst[0], worst[3]))

    if args.aggressors:
        with open(args.aggressors, "w") as handle:
            handle.write("\n".join(sorted(aggressor_names)) + "\n")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["net", "driver", "rule", "length_um", "layers_um", "total_ff", "coupling_ff", "charge", "holding"])
            writer.writerows(rows)


if __name__ == "__main__":
    main()
