#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_groups.py    Power of a sign-off run by group of instances
# ---------------------------------------------------------------------------
"""Sums the sign-off command's power of each instance (power/instances.tsv of
its run folder) by group, and compares the sum with the run's total.

Groups: the clock network as the run lists it in power/clocks.log (lines
'GROUP clock', split into leaf buffers, other tree buffers, clock gates and
the rest), registers ('GROUP sequential'), hold cells (instances named hold*),
macros (RM_IHPSG13_*), reset and scan-enable trees, and all other logic.
Fails on a missing file, an unparsed line or a sum more than 0.1% off the
run's figure."""

import argparse
import csv
import json
import sys
from collections import defaultdict


def fail(text):
    print(f"POWER GROUPS FAIL: {text}")
    sys.exit(1)


def group_of(name, cell, sequential, clock):
    if cell.startswith("RM_IHPSG13_"):
        return "macros"
    if name in sequential:
        return "registers"
    if name in clock:
        if cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            return "clock gates"
        if "clkbuf_leaf" in name:
            return "clock leaf buffers"
        if name.startswith("clkbuf"):
            return "clock tree buffers"
        return "clock other (balance, taps, late read, edge)"
    if name.startswith("hold"):
        return "hold cells"
    if "reset" in name:
        return "reset trees"
    if name.startswith(("scan_enable", "scan_out")):
        return "scan enable tree"
    if cell.startswith(("sg13g2_fill", "sg13g2_antenna", "sg13g2_decap")):
        return "fill and antenna"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder, such as build/signoff/spol_recover")
    parser.add_argument("--csv", help="file for the table")
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.run}/report.json"))
        total = report["figures"]["power_mw"]
        groups_text = open(f"{args.run}/power/clocks.log").read().splitlines()
        rows = list(csv.DictReader(open(f"{args.run}/power/instances.tsv"), delimiter="\t"))
    except (OSError, KeyError, ValueError) as error:
        fail(str(error))

    sequential, clock = set(), set()
    for line in groups_text:
        if line.startswith("GROUP sequential "):
            sequential.add(line.split(" ", 2)[2].strip())
        elif line.startswith("GROUP clock "):
            clock.add(line.split(" ", 2)[2].strip())
    if not sequential or not clock:
        fail("no GROUP lines in power/clocks.log")

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in rows:
        try:
            values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
        except (KeyError, TypeError, ValueError):
            fail(f"unparsed line {row}")
        entry = sums[group_of(row["instance"], row["cell"], sequential, clock)]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value * 1e3

    added = sum(entry[1] + entry[2] + entry[3] for entry in sums.values())
    lines = [f"{'group':46s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}"]
    for name, entry in sorted(sums.items(), key=lambda item: -(item[1][1] + item[1][2] + item[1][3])):
        lines.append(f"{name:46s} {entry[0]:7d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:8.4f} {entry[1] + entry[2] + entry[3]:9.3f}")
    clock_total = sum(sum(entry[1:]) for name, entry in sums.items() if name.startswith("clock"))
    lines.append(f"{'clock network (the four clock groups)':46s} {'':7s} {'':9s} {'':9s} {'':8s} {clock_total:9.3f}")
    lines.append(f"{'sum of instances':46s} {'':7s} {'':9s} {'':9s} {'':8s} {added:9.3f}")
    lines.append(f"{'run total (power_mw)':46s} {'':7s} {'':9s} {'':9s} {'':8s} {total:9.3f}")
    print("\n".join(lines))
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("group,cells,internal_mw,switching_mw,leakage_mw,total_mw\n")
            for name, entry in sums.items():
                out.write(f"{name},{entry[0]},{entry[1]:.4f},{entry[2]:.4f},{entry[3]:.5f},{sum(entry[1:]):.4f}\n")
    if abs(added - total) > 1e-3 * total:
        fail(f"instances sum to {added:.3f} mW against the run's {total:.3f} mW")
    print("POWER GROUPS PASS")


if __name__ == "__main__":
    main()
