#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_gate_activity.py    Clock gate open share and flops behind each
# ---------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

GATE_CELL = "sg13g2_slgcp"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
LINE = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
INSTANCE = re.compile(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"clock_gate_activity: {message}")


# Window of the counted run
# The power check runs the workload with the window's bounds on its command
# line (run.log.cmd beside activity.tcl) and prints the figures in run.log,
# so a bound may be a figure's name or a time in ns.
def read_window(activity_path, bounds):
    folder = os.path.dirname(os.path.abspath(activity_path))
    try:
        with open(os.path.join(folder, "run.log.cmd")) as handle:
            command = handle.read()
        with open(os.path.join(folder, "run.log")) as handle:
            log = handle.read()
    except OSError as error:
        fail(f"no run beside {activity_path}: {error}")
    counted = []
    for key in ("so_from_ns", "so_to_ns"):
        match = re.search(rf"\+{key}=(\S+)", command)
        if not match:
            fail(f"{activity_path} was counted over the whole run, not a window")
        counted.append(float(match.group(1)))
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE\s+(\w+)\s+(\S+)\s*$", log, re.M)}
    asked = []
    for bound in bounds:
        try:
            asked.append(float(bound))
        except ValueError:
            if bound not in figures:
                fail(f"the workload run prints no figure {bound}")
            asked.append(figures[bound])
    for bound, want, got in zip(bounds, asked, counted):
        if abs(want - got) > 1e-3:
            fail(f"window bound {bound} is {want:.1f} ns, but the activity was counted from {counted[0]:.1f} to {counted[1]:.1f} ns")
    return counted


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = LINE.match(line)
            if not match:
                fail(f"{path}:{number}: cannot parse activity line")
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[pin] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: activity values are not numbers")
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        instances[plain(name)] = (cell, pins)
    if not instances:
        fail(f"{path}: no cell instances found")
    return instances


def lookup(activity, pin):
    if pin not in activity:
        fail(f"no activity for pin {pin}")
    return activity[pin]


# Clock tree walk
# Buffers and inverters are passed through, the walk stops at a gate output
# or at a net without a driving cell, which must then be a port.
def clock_source(net, drivers, instances, ports):
    seen = set()
    while net in drivers:
        if net in seen:
            fail(f"clock net loop at {net}")
        seen.add(net)
        name = drivers[net]
        cell, pins = instances[name]
        if cell.startswith(GATE_CELL):
            return "gate", name
        if re.match(r"sg13g2_(buf|inv|dlygate)", cell) and "A" in pins:
            net = pins["A"]
            continue
        return "other", f"{cell} {name}"
    if net in ports:
        return "port", net
    return "undriven", net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="activity.tcl of the power check")
    parser.add_argument("netlist", help="layout netlist (Verilog)")
    parser.add_argument("--instances", help="instances.tsv, to add register power behind each gate")
    parser.add_argument("--window", nargs=2, metavar=("FROM", "TO"),
                        help="figures or times in ns that the activity must have been counted between")
    options = parser.parse_args()

    activity = read_activity(options.activity)
    if options.window:
        start, end = read_window(options.activity, options.window)
        print(f"window {start:.1f} to {end:.1f} ns, {end - start:.1f} ns")
        print()
    instances = read_netlist(options.netlist)
    with open(options.netlist) as handle:
        ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", handle.read(), re.M))

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    # Flops by clock source
    gates = sorted(name for name, (cell, _) in instances.items() if cell.startswith(GATE_CELL))
    if not gates:
        fail("netlist holds no clock gate cells")
    behind = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell.startswith(GATE_CELL) or cell.startswith("RM_") or "CLK" not in pins or "Q" not in pins:
            continue
        kind, source = clock_source(pins["CLK"], drivers, instances, ports)
        if kind in ("other", "undriven"):
            fail(f"flop {name} clock traces to {kind} {source}")
        behind[(kind, source)].append(name)

    power = {}
    if options.instances:
        with open(options.instances) as handle:
            next(handle)
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                power[fields[0]] = float(fields[5])
        missing = [flop for flops in behind.values() for flop in flops if flop not in power]
        if missing:
            fail(f"{len(missing)} flops missing from {options.instances}, first {missing[0]}")

    # Gate table
    print(f"{'gate':<58} {'root':<11} {'open':>7} {'flops':>6} {'flop clk open':>13} {'reg mW':>8}")
    rows = []
    for gate in gates:
        clock = lookup(activity, f"{gate}.CLK")[0]
        gated = lookup(activity, f"{gate}.GCLK")[0]
        if clock <= 0:
            fail(f"gate {gate} has no clock toggles")
        root = clock_source(instances[gate][1]["CLK"], drivers, instances, ports)[1]
        flops = behind.get(("gate", gate), [])
        sink = [lookup(activity, f"{flop}.CLK")[0] / clock for flop in flops]
        watts = sum(power.get(flop, 0.0) for flop in flops)
        rows.append((gate, root, gated / clock, flops, sink, watts))
        mean = sum(sink) / len(sink) if sink else float("nan")
        print(f"{gate:<58} {root:<11} {gated / clock:7.4f} {len(flops):6d} {mean:13.4f} {watts * 1e3:8.3f}")

    # Ungated flops
    print()
    free = 0
    for (kind, source), flops in sorted(behind.items()):
        if kind != "port":
            continue
        free += len(flops)
        watts = sum(power.get(flop, 0.0) for flop in flops)
        print(f"ungated on {source:<12} {len(flops):6d} flops {watts * 1e3:8.3f} mW")

    # Summary
    gated = sum(len(row[3]) for row in rows)
    total = gated + free
    weighted = sum(row[2] * len(row[3]) for row in rows)
    print()
    print(f"{'clock gates':<34} {len(rows):8d}")
    print(f"{'gates driving no flop':<34} {sum(1 for row in rows if not row[3]):8d}")
    print(f"{'flops behind gates':<34} {gated:8d}")
    print(f"{'flops on ungated clock':<34} {free:8d}")
    print(f"{'mean open share, gated flops':<34} {weighted / gated if gated else float('nan'):8.4f}")
    print(f"{'clocked share, all flops':<34} {(weighted + free) / total:8.4f}")
    if power:
        print(f"{'register power, gated':<34} {sum(row[5] for row in rows) * 1e3:8.3f} mW")


if __name__ == "__main__":
    main()
