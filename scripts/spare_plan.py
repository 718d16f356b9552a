#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_plan.py    Anchor points of the spare cell groups
# ---------------------------------------------------------------------------

import argparse
import re
import sys

import numpy

ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0")


MACRO = re.compile(r"^\s*-\s+\S+\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


CELL = re.compile(r"^\s*-\s+\S+\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_layout(path, sizes):
    units = None
    rows = []
    macros = []
    cells = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = ROW.match(line)
            if match:
                rows.append(tuple(int(value) for value in match.groups()))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = MACRO.match(line)
                if match and match.group(1).startswith("RM_") and match.group(1) in sizes:
                    width, height = sizes[match.group(1)]
                    if match.group(4) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(2)) / units, int(match.group(3)) / units
                    macros.append((x, y, x + width, y + height))
                    continue
                match = CELL.match(line)
                if match and match.group(1) in sizes and "_fill_" not in match.group(1):
                    width, height = sizes[match.group(1)]
                    cells.append((int(match.group(2)) / units + width / 2, int(match.group(3)) / units + height / 2,
                                  width * height))
    if units is None or not rows:
        sys.exit(f"spare_plan: no units or rows in {path}")
    return units, rows, macros, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="start layout")
    parser.add_argument("output", help="Tcl list of anchors in um")
    parser.add_argument("--reach", type=float, default=200.0, help="largest distance from a site to a group in um")
    parser.add_argument("--margin", type=float, default=40.0, help="room for the group's own extent in um")
    parser.add_argument("--step", type=float, default=4.0, help="sampling of the rows in um")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--window", type=float, default=30.0, help="side of the square that must have room, in um")
    parser.add_argument("--room", type=float, default=300.0,
                        help="free row area that an anchor's window must hold, in um2")
    parser.add_argument("--keepout", type=float, default=50.0,
                        help="distance from a macro inside which no anchor stands, in um; the halo's rows take no cells")
    args = parser.parse_args()

    units, rows, macros, cells = read_layout(args.def_file, read_sizes(args.lef))
    if not cells:
        sys.exit(f"spare_plan: no standard cells of {' '.join(args.lef)} in {args.def_file}")
    if not macros:
        sys.exit(f"spare_plan: no macros of {' '.join(args.lef)} in {args.def_file}")
    row_height = 3.78

    # Sample points along every row, at the row's middle
    points = []
    for x, y, count, step in rows:
        x0 = x / units
        x1 = (x + count * step) / units
        samples = numpy.arange(x0, x1, args.step)
        if samples.size == 0 or samples[-1] < x1 - args.step / 2:
            samples = numpy.append(samples, x1 - 0.24)
        points.append(numpy.column_stack([samples, numpy.full(samples.size, y / units + row_height / 2)]))
    points = numpy.concatenate(points)

    # Anchors stand on row points outside the macros' halos; every row point
    # must be reached
    free = numpy.ones(points.shape[0], dtype=bool)
    for x0, y0, x1, y1 in macros:
        free &= ~((points[:, 0] > x0 - args.keepout) & (points[:, 0] < x1 + args.keepout) &
                  (points[:, 1] > y0 - args.keepout) & (points[:, 1] < y1 + args.keepout))

    # Free row area in a window round each point, so that a group is not
    # legalized far from a crowded anchor
    bin_size = 2.0
    x_bins = numpy.floor(points[:, 0] / bin_size).astype(int)
    y_bins = numpy.floor(points[:, 1] / bin_size).astype(int)
    shape = (x_bins.max() + 2, y_bins.max() + 2)
    row_area = numpy.zeros(shape)
    numpy.add.at(row_area, (x_bins, y_bins), args.step * row_height)
    used = numpy.zeros(shape)
    cell_array = numpy.array(cells)
    cx = numpy.clip(numpy.floor(cell_array[:, 0] / bin_size).astype(int), 0, shape[0] - 1)
    cy = numpy.clip(numpy.floor(cell_array[:, 1] / bin_size).astype(int), 0, shape[1] - 1)
    numpy.add.at(used, (cx, cy), cell_array[:, 2])
    room = numpy.pad((row_area - used).cumsum(axis=0).cumsum(axis=1), ((1, 0), (1, 0)))
    half = int(args.window / bin_size / 2)
    x0 = numpy.clip(x_bins - half, 0, shape[0])
    x1 = numpy.clip(x_bins + half + 1, 0, shape[0])
    y0 = numpy.clip(y_bins - half, 0, shape[1])
    y1 = numpy.clip(y_bins + half + 1, 0, shape[1])
    window_room = room[x1, y1] - room[x0, y1] - room[x1, y0] + room[x0, y0]
    free &= window_room >= args.room
    candidates = points[free]
    print(f"spare plan: {len(candidates)} of {len(points)} row points have {args.room:.0f} um2 free "
          f"within {args.window:.0f} um and stand outside the macros' keepout")

    # Diamond lattice over the core, each anchor moved to the nearest free row point
    radius = args.reach - args.margin
    x_low, y_low = points.min(axis=0)
    x_high, y_high = points.max(axis=0)
    anchors = []
    for j, y in enumerate(numpy.arange(y_low + radius / 2, y_high + radius, radius)):
        offset = 0.0 if j % 2 == 0 else radius
        for x in numpy.arange(x_low + radius / 2 + offset - radius, x_high + radius, 2 * radius):
            distance = numpy.abs(candidates[:, 0] - x) + numpy.abs(candidates[:, 1] - y)
            nearest = int(numpy.argmin(distance))
            if distance[nearest] <= radius:
                anchors.append(candidates[nearest])
    anchors = numpy.unique(numpy.array(anchors), axis=0)

    def coverage(anchor_set):
        best = numpy.full(points.shape[0], numpy.inf)
        for anchor in anchor_set:
            best = numpy.minimum(best, numpy.abs(points[:, 0] - anchor[0]) + numpy.abs(points[:, 1] - anchor[1]))
        return best

    # Further anchors at the free point nearest the worst covered point
    best = coverage(anchors)
    while best.max() > radius:
        worst = points[int(numpy.argmax(best))]
        nearest = candidates[int(numpy.argmin(numpy.abs(candidates[:, 0] - worst[0]) +
                                              numpy.abs(candidates[:, 1] - worst[1])))]
        if any(numpy.array_equal(nearest, anchor) for anchor in anchors):
            sys.exit(f"spare_plan: the row point at ({worst[0]:.1f}, {worst[1]:.1f}) um cannot be reached "
                     f"within {radius:.0f} um from outside the macros' keepout")
        anchors = numpy.vstack([anchors, nearest])
        best = numpy.minimum(best, numpy.abs(points[:, 0] - nearest[0]) + numpy.abs(points[:, 1] - nearest[1]))

    # Anchors that no point needs are dropped, the last added first
    keep = list(range(len(anchors)))
    for index in reversed(range(len(anchors))):
        trial = [k for k in keep if k != index]
        if coverage(anchors[trial]).max() <= radius:
            keep = trial
    anchors = anchors[keep]

    with open(args.output, "w") as stream:
        stream.write("# Spare group anchors in um, written by scripts/spare_plan.py\n")
        stream.write("set spare_anchors {\n")
        for x, y in sorted(anchors.tolist(), key=lambda point: (point[1], point[0])):
            stream.write(f"  {{{x:.2f} {y:.2f}}}\n")
        stream.write("}\n")
    print(f"spare plan: {len(anchors)} groups, largest planned distance {coverage(anchors).max():.1f} um "
          f"of {radius:.0f} um ({args.reach:.0f} um less {args.margin:.0f} um for the group)")


if __name__ == "__main__":
    main()
