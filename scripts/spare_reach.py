#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_reach.py    Distance from every row site to a spare group
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

import numpy as np

# Members of a spare group NNN, instance spare_NNN_<member>
MEMBERS = {
    "nand2_0": "sg13g2_nand2_1",
    "nand2_1": "sg13g2_nand2_1",
    "nor2_0":  "sg13g2_nor2_1",
    "nor2_1":  "sg13g2_nor2_1",
    "inv_0":   "sg13g2_inv_1",
    "inv_1":   "sg13g2_inv_1",
    "mux2":    "sg13g2_mux2_1",
    "buf":     "sg13g2_buf_1",
    "flop":    "sg13g2_sdfrbpq_1",
    "tie_0":   "sg13g2_tielo",
    "tie_1":   "sg13g2_tielo",
    "tie_2":   "sg13g2_tielo",
}
SPARE_NAME = re.compile(r"spare_(\d{3})_(\w+)$")
TURNED = {"E", "W", "FE", "FW"}

# Sign pairs (sx, sy) of the Manhattan distance |dx| + |dy| = max(sx dx + sy dy)
SIGNS = ((1, 1), (1, -1), (-1, 1), (-1, -1))


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_lef(paths):
    """Return site and macro sizes in um, each as name -> (width, height)."""
    sites, macros = {}, {}
    for path in paths:
        kind = name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] in ("SITE", "MACRO") and kind is None:
                    kind, name = words[0], words[1]
                elif kind and words[:1] == ["SIZE"] and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    (sites if kind == "SITE" else macros)[name] = size
                elif kind and words[:2] == ["END", name]:
                    kind = name = None
    return sites, macros


def read_def(path):
    """Return the DEF's units, rows and spare components."""
    units = None
    rows = []
    spares = []
    statement = None
    in_components = False
    with open(path) as deffile:
        for line in deffile:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if not in_components:
                if head == "UNITS":
                    units = float(words[3])
                elif head == "ROW":
                    rows.append(words)
                elif head == "COMPONENTS":
                    in_components = True
                elif head in ("PINS", "NETS", "SPECIALNETS"):
                    break
                continue
            if head == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if head == "-":
                statement = words if words[1].startswith("spare_") else None
            elif statement is not None:
                statement.extend(words)
            if statement is not None and statement[-1] == ";":
                spares.append(statement)
                statement = None
    if units is None:
        raise SystemExit(f"spare_reach: no UNITS line in {path}")
    if not rows:
        raise SystemExit(f"spare_reach: no ROW in {path}")
    return units, rows, spares


def placed_centre(words, units, macros):
    """Centre in um of a component statement, or None when unplaced."""
    master = words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
            width, height = macros[master]
            if orient in TURNED:
                width, height = height, width
            return x / units + width / 2, y / units + height / 2
    return None


# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

def spare_groups(spares, units, macros, drop_region):
    """Return the member centres of every complete group, and the faults."""
    groups = defaultdict(dict)
    faults = []
    dropped = 0
    for words in spares:
        match = SPARE_NAME.match(words[1].replace("\\", ""))
        if not match:
            continue
        group, member = match.groups()
        if member not in MEMBERS:
            faults.append(f"{words[1]} is no member of the group convention")
            continue
        if words[2] != MEMBERS[member]:
            faults.append(f"{words[1]} is {words[2]}, not {MEMBERS[member]}")
            continue
        if words[2] not in macros:
            raise SystemExit(f"spare_reach: cell {words[2]} is in no LEF given")
        centre = placed_centre(words, units, macros)
        if centre is None:
            faults.append(f"{words[1]} is not placed")
            continue
        if drop_region:
            x0, y0, x1, y1 = drop_region
            if x0 <= centre[0] <= x1 and y0 <= centre[1] <= y1:
                dropped += 1
                continue
        groups[group][member] = centre
    if drop_region:
        print(f"note  corrupt copy       {dropped} spare cells inside {' '.join(f'{v:g}' for v in drop_region)} um dropped")

    complete = {}
    for group, members in sorted(groups.items()):
        missing = sorted(set(MEMBERS) - set(members))
        if missing:
            faults.append(f"group {group} lacks {', '.join(missing)}")
        else:
            complete[group] = np.array(list(members.values()))
    return complete, faults


# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------

def row_sites(words, units, sites):
    """Yield (y, x array) of site centres in um for each line of a DEF row."""
    site, x, y, orient = words[2], float(words[3]) / units, float(words[4]) / units, words[5]
    count_x, count_y = int(words[7]), int(words[9])
    step_x, step_y = (float(words[11]) / units, float(words[12]) / units) if words[10:11] == ["STEP"] else (0.0, 0.0)
    if site not in sites:
        raise SystemExit(f"spare_reach: site {site} is in no LEF given")
    width, height = sites[site]
    if orient in TURNED:
        width, height = height, width
    centres = x + width / 2 + step_x * np.arange(count_x)
    for line in range(count_y):
        yield y + height / 2 + step_y * line, centres


def reach(rows, units, sites, groups):
    """Largest distance from a site to its nearest group, with that site and group.

    The distance from a site to a group is the largest Manhattan distance to
    a member, max over sign pairs of sx x + sy y + c(sx, sy). Along a row y
    is fixed, so each group is a V of slope one, h + |x - apex|, and the
    nearest group follows from a prefix and a suffix minimum over the apexes.
    """
    names = sorted(groups)
    bound = np.array([[np.max(-sx * groups[name][:, 0] - sy * groups[name][:, 1]) for sx, sy in SIGNS]
                      for name in names])
    worst = (-1.0, None, None)
    site_count = 0
    for words in rows:
        for y, xs in row_sites(words, units, sites):
            site_count += len(xs)
            rising = np.maximum(y + bound[:, 0], -y + bound[:, 1])
            falling = np.maximum(y + bound[:, 2], -y + bound[:, 3])
            apex = (falling - rising) / 2
            height = (falling + rising) / 2
            order = np.argsort(apex)
            apex, height = apex[order], height[order]

            left_best = np.minimum.accumulate(height - apex)
            left_index = np.searchsorted(apex, xs, side="right") - 1
            left = np.where(left_index >= 0, xs + left_best[np.maximum(left_index, 0)], np.inf)

            right_best = np.minimum.accumulate((height + apex)[::-1])[::-1]
            right_index = np.searchsorted(apex, xs, side="left")
            inside = right_index < len(apex)
            right = np.where(inside, right_best[np.minimum(right_index, len(apex) - 1)] - xs, np.inf)

            distance = np.minimum(left, right)
            position = int(np.argmax(distance))
            if distance[position] > worst[0]:
                x = xs[position]
                nearest = names[int(np.argmin(np.max(
                    np.abs(np.stack([groups[name][:, 0] for name in names]) - x)
                    + np.abs(np.stack([groups[name][:, 1] for name in names]) - y), axis=1)))]
                worst = (float(distance[position]), (float(x), float(y)), nearest)
    return worst, site_count


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Distance from every row site to the nearest complete spare group.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the site and the cells' sizes")
    parser.add_argument("--limit", type=float, default=200.0, help="largest distance allowed, um")
    parser.add_argument("--drop-region", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="drop the spare cells inside this box (um) from the loaded copy, so that the check is seen to fail")
    args = parser.parse_args()

    sites, macros = read_lef(args.lef)
    units, rows, spares = read_def(args.def_file)
    groups, faults = spare_groups(spares, units, macros, args.drop_region)

    print(f"layout            {args.def_file}")
    print(f"spare cells       {len(spares)}")
    print(f"spare groups      {len(groups)} complete")
    for fault in faults[:20]:
        print(f"note  {fault}")
    if len(faults) > 20:
        print(f"note  {len(faults) - 20} more faults in the spare cells")

    if not groups:
        print("SPARE REACH FAIL: no complete spare group")
        return 1

    (distance, (x, y), nearest), site_count = reach(rows, units, sites, groups)
    print(f"row sites         {site_count} in {len(rows)} rows")
    print(f"largest distance  {distance:.1f} um at ({x:.2f}, {y:.2f}) um, nearest group {nearest}")
    if distance > args.limit:
        print(f"SPARE REACH FAIL: {len(groups)} groups, a site {distance:.1f} um from the nearest, "
              f"against at most {args.limit:g} um")
        return 1
    print(f"SPARE REACH PASS: {len(groups)} groups, every site within {distance:.1f} um, "
          f"against at most {args.limit:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
