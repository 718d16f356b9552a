#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# frozen_bad.py    Must-fail copy for the frozen check of an ECO
# ---------------------------------------------------------------------------

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+(\S+)\s+(sg13g2_\S+)\s+.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration of the ECO layout")
    parser.add_argument("def_file", help="final DEF of the ECO layout")
    parser.add_argument("out_dir", help="folder of the copy and its configuration")
    parser.add_argument("--site", type=int, default=480, help="site width in DEF units")
    args = parser.parse_args()

    config = open(args.config).read()
    listed = set(re.findall(r'^\s*"([^"]+)",', config, re.M))

    # The first placed gate of the synthesized netlist that the exceptions do
    # not name moves one site to the east
    moved = None
    lines = []
    with open(args.def_file) as stream:
        for line in stream:
            match = COMPONENT.match(line.rstrip("\n"))
            if moved is None and match and match.group(2).startswith("_") and "SOURCE DIST" not in line \
               and match.group(2) not in listed:
                moved = match.group(2)
                line = f"{match.group(1)}{int(match.group(4)) + args.site}{match.group(5)}\n"
            lines.append(line)
    if moved is None:
        sys.exit(f"frozen_bad: no placed start cell to move in {args.def_file}")
    with open(f"{args.out_dir}/spol.def", "w") as stream:
        stream.writelines(lines)

    copy = re.sub(r'^def   = .*$', f'def   = "{args.out_dir}/spol.def"', config, count=1, flags=re.M)
    with open(f"{args.out_dir}/frozen_bad.toml", "w") as stream:
        stream.write(copy)
    print(f"frozen bad: {moved} moved by one site in {args.out_dir}/spol.def")


if __name__ == "__main__":
    main()
