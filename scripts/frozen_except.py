#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# frozen_except.py    Frozen-check exceptions of a functional ECO
# ---------------------------------------------------------------------------

import argparse
import re
import sys

REASONS = {
    "new_register": "new mask register, a sink added to a clk leaf",
    "swept": "gate of a replaced cone, swept",
    "resized": "start cell resized in place by repair",
    "moved": "start cell moved",
    "new_sink": "used spare flop, a new sink on a plain clk leaf",
    "new_status_register": "new status register, a sink added to a clk leaf",
}

# Lines of a change list that need no exception: a start gate left without
# loads keeps its place and its cell
KEPT = {"unloaded"}


def read_changes(path):
    entries = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            kind, name = line.split(None, 1)
            if kind in KEPT:
                continue
            if kind not in REASONS:
                sys.exit(f"frozen_except: unknown line in {path}: {line.strip()}")
            entries.append((kind, name.split()[0].replace("\\", "")))
    return entries


def block(entries, spare_pattern):
    lines = ["except = ["]
    for kind in REASONS:
        names = [name for entry_kind, name in entries if entry_kind == kind]
        if not names:
            continue
        lines.append(f"  # {REASONS[kind]} ({len(names)})")
        lines.extend(f'  "{name}",' for name in names)
    if spare_pattern:
        lines.append("  # spare flops, clock tied low, on no clock tree")
        lines.append(f'  "{spare_pattern}",')
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", help="changes.txt of the ECO")
    parser.add_argument("--config", help="configuration whose [frozen] except list must equal the changes")
    parser.add_argument("--spares", default="spare_*_flop", help="pattern of the unused spare flops; empty for none")
    args = parser.parse_args()

    expected = block(read_changes(args.changes), args.spares)
    if not args.config:
        print(expected)
        return
    text = open(args.config).read()
    match = re.search(r"^except = \[\n.*?^\]", text, re.M | re.S)
    if match is None:
        sys.exit(f"frozen_except: no except list in {args.config}")
    if match.group(0) != expected:
        print(expected)
        sys.exit(f"frozen_except: the except list of {args.config} differs from {args.changes} (expected list above)")
    print(f"frozen except: {args.config} lists every change of {args.changes}")


if __name__ == "__main__":
    main()
