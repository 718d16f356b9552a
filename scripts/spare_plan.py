#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_plan.py    Anchor points of the spare cell groups
# ---------------------------------------------------------------------------

import argparse
import re
import sys

import numpy

ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0")


def read_rows(path):
    units = None
    rows = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = ROW.match(line)
            if match:
                rows.append(tuple(int(value) for value in match.groups()))
            if line.startswith("COMPONENTS"):
                break
    if units is None or not rows:
        sys.exit(f"spare_plan: no units or rows in {path}")
    return units, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="start layout")
    parser.add_argument("output", help="Tcl list of anchors in um")
    parser.add_argument("--reach", type=float, default=200.0, help="largest distance from a site to a group in um")
    parser.add_argument("--margin", type=float, default=40.0, help="room for the group's own extent in um")
    parser.add_argument("--step", type=float, default=4.0, help="sampling of the rows in um")
    args = parser.parse_args()

    units, rows = read_rows(args.def_file)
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

    # Diamond lattice over the core, each anchor moved to the nearest row point
    radius = args.reach - args.margin
    x_low, y_low = points.min(axis=0)
    x_high, y_high = points.max(axis=0)
    anchors = []
    for j, y in enumerate(numpy.arange(y_low + radius / 2, y_high + radius, radius)):
        offset = 0.0 if j % 2 == 0 else radius
        for x in numpy.arange(x_low + radius / 2 + offset - radius, x_high + radius, 2 * radius):
            distance = numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y)
            nearest = int(numpy.argmin(distance))
            if distance[nearest] <= radius:
                anchors.append(points[nearest])
    anchors = numpy.unique(numpy.array(anchors), axis=0)

    # Further anchors at the worst covered point until every point is reached
    def coverage(anchor_set):
        best = numpy.full(points.shape[0], numpy.inf)
        for anchor in anchor_set:
            best = numpy.minimum(best, numpy.abs(points[:, 0] - anchor[0]) + numpy.abs(points[:, 1] - anchor[1]))
        return best

    best = coverage(anchors)
    while best.max() > radius:
        worst = int(numpy.argmax(best))
        anchors = numpy.vstack([anchors, points[worst]])
        best = numpy.minimum(best, numpy.abs(points[:, 0] - points[worst][0]) + numpy.abs(points[:, 1] - points[worst][1]))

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
