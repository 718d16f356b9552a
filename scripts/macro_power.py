#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# macro_power.py    SRAM power from access rates and Liberty
# ---------------------------------------------------------------------------

import argparse
import collections
import functools
import os
import re
import sys

LINE = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
MACRO = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
GROUP = re.compile(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]+)"\s*;'
                   r'\s*rise_power\s*\("?\w+"?\)\s*\{\s*values\s*\(\s*"?([-\d.eE+]+)"?\s*\)\s*;\s*\}'
                   r'\s*fall_power\s*\("?\w+"?\)\s*\{\s*values\s*\(\s*"?([-\d.eE+]+)"?\s*\)\s*;\s*\}')


def fail(message):
    sys.exit(f"macro_power: {message}")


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


@functools.lru_cache(maxsize=None)
def access_energy(library, port):
    if not os.path.isfile(library):
        fail(f"missing Liberty file {library}")
    with open(library) as handle:
        text = re.sub(r"\s+", " ", handle.read())
    energy = {}
    for when, rise, fall in GROUP.findall(text):
        terms = tuple(sorted(term.strip() for term in when.split("&")))
        energy[terms] = float(rise) + float(fall)
    write = tuple(sorted((f"{port}_MEN", f"{port}_WEN", f"!{port}_REN")))
    read = tuple(sorted((f"{port}_MEN", f"!{port}_WEN", f"{port}_REN")))
    if write not in energy or read not in energy:
        fail(f"{library}: no read or write energy on {port}_CLK")
    return energy[read], energy[write]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="activity.tcl of the power check")
    parser.add_argument("netlist", help="layout netlist (Verilog), for the macro masters")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--busy", type=float, help="busy share of the window, for the sustained figure")
    parser.add_argument("--instances", help="instances.tsv of the power check, shown alongside")
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--differ", type=float, metavar="PERCENT",
                        help="list the macros whose check figure is more than PERCENT off the access rates")
    parser.add_argument("--window", nargs=2, metavar=("FROM", "TO"),
                        help="figures or times in ns that the activity must have been counted between")
    options = parser.parse_args()
    if options.period <= 0:
        fail("clock period must be positive")
    if options.busy is not None and not 0 < options.busy <= 1:
        fail("busy share must lie in (0, 1]")
    if options.differ is not None and not options.instances:
        fail("--differ needs the check's figures (--instances)")

    activity = read_activity(options.activity)
    if options.window:
        start, end = read_window(options.activity, options.window)
        print(f"window {start:.1f} to {end:.1f} ns, {end - start:.1f} ns, {(end - start) / options.period:.0f} cycles")
        print()
    with open(options.netlist) as handle:
        macros = sorted((name.lstrip("\\"), master) for master, name in MACRO.findall(handle.read()))
    if not macros:
        fail(f"{options.netlist}: no SRAM macros found")
    checked = {}
    if options.instances:
        with open(options.instances) as handle:
            for line in handle:
                fields = line.split("\t")
                if fields[1].startswith("RM_"):
                    checked[fields[0]] = float(fields[5])

    # Access rates
    # Both wrappers (spol_sram_1p, spol_sram_2p) raise REN only together with MEN,
    # and a MEN cycle without REN is a write, so reads are P(REN) and writes are
    # P(MEN) - P(REN) on each port, whatever WEN is tied to.
    print(f"{'macro':<58} {'master':<32} {'reads':>6} {'writes':>6} {'mW':>7}"
          + (f" {'sustained':>9}" if options.busy else "") + (f" {'check':>7}" if checked else ""))
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    differing = []
    for name, master in macros:
        library = f"{options.pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{master}_typ_1p20V_25C.lib"
        ports = ["A", "B"] if "_2P_" in master else ["A"]
        reads = writes = watts = sustained = 0.0
        for port in ports:
            probability = {}
            for pin in ("CLK", "MEN", "WEN", "REN"):
                key = f"{name}.{port}_{pin}"
                if key not in activity:
                    fail(f"no activity for macro pin {key}")
                probability[pin] = activity[key][1]
            read_rate = probability["REN"]
            write_rate = probability["MEN"] - probability["REN"]
            if write_rate < -1e-6:
                fail(f"{name} port {port}: REN high without MEN, the wrapper does not allow that")
            write_rate = max(write_rate, 0.0)
            read_energy, write_energy = access_energy(library, port)
            port_watts = (read_rate * read_energy + write_rate * write_energy) * 1e-12 / (options.period * 1e-9)
            reads += read_rate
            writes += write_rate
            watts += port_watts
            if options.busy:
                # Each port at most one access per cycle when every cycle is busy
                scale = min(1.0, (read_rate + write_rate) / options.busy) / max(read_rate + write_rate, 1e-12)
                sustained += port_watts * scale
        line = f"{name:<58} {master:<32} {reads:6.4f} {writes:6.4f} {watts * 1e3:7.3f}"
        if options.busy:
            line += f" {sustained * 1e3:9.3f}"
        if checked:
            if name not in checked:
                fail(f"{name} is missing from {options.instances}")
            line += f" {checked[name] * 1e3:7.3f}"
            offset = 100 * (checked[name] - watts) / watts if watts > 0 else float("inf")
            if options.differ is not None and abs(offset) > options.differ:
                differing.append((name, offset))
        print(line)
        for key in (master, "total"):
            totals[key][0] += 1
            totals[key][1] += watts
            totals[key][2] += sustained
            totals[key][3] += checked.get(name, 0.0)

    # Totals by master
    print()
    for key, (count, watts, sustained, check) in sorted(totals.items(), key=lambda item: item[0] == "total"):
        line = f"{key:<32} {count:3d} macros {watts * 1e3:8.3f} mW"
        if options.busy:
            line += f"   sustained {sustained * 1e3:8.3f} mW"
        if checked:
            line += f"   check {check * 1e3:8.3f} mW"
        print(line)

    # Macros off their access rates
    if options.differ is not None:
        print()
        print(f"check more than {options.differ:g}% off the access rates: {len(differing)} of {len(macros)} macros")
        for name, offset in differing:
            print(f"  {name:<56} {offset:+7.1f}%")


if __name__ == "__main__":
    main()
