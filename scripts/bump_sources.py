#!/usr/bin/env python3
# ============================================================================
# bump_sources.py  Supply feed points under the unit's bump pads
# ============================================================================
"""Prints sign-off's [power] sources: the points where each bump pad lies on an
M9 strap of its own net.

The bumps stand on a 50 um checkerboard from (25, 25) um, VDD where column
plus row is even. A 20 um pad touches each strap of its net that it covers
along the whole stretch, so each such strap gets a point at both ends of that
stretch and every POINT_STEP_UM between them. A pad that covers no strap of its net is an
error."""

import argparse
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

PITCH_UM = 50.0
FIRST_UM = 25.0
PAD_UM = 20.0
POINT_STEP_UM = 2.0
LAYER = "M9"


def strap_boxes(block, net_name):
    """(x0, y0, x1, y1) in um of the net's special wires on the bump layer."""
    scale = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    boxes = []
    if net is None:
        return boxes
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            boxes.append((box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="database with the power grid")
    parser.add_argument("--out", help="file for the table, else standard output")
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            sys.exit(subprocess.run(command).returncode)
        except FileNotFoundError:
            sys.exit("bump_sources: openroad is not installed")
    if not os.path.isfile(args.odb):
        sys.exit(f"bump_sources: {args.odb} does not exist")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / scale, die.dy() / scale
    straps = {net: strap_boxes(block, net) for net in ("VDD", "VSS")}

    sources = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    missing = []
    column = 0
    x = FIRST_UM
    while x + PAD_UM / 2 <= width:
        row = 0
        y = FIRST_UM
        while y + PAD_UM / 2 <= height:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [box for box in straps[net]
                     if box[0] < x + PAD_UM / 2 and box[2] > x - PAD_UM / 2
                     and box[1] < y + PAD_UM / 2 and box[3] > y - PAD_UM / 2]
            if under:
                bumps[net] += 1
                # Points along each strap of the net where the pad covers it
                for box in sorted(under):
                    low = max(y - PAD_UM / 2, box[1])
                    high = min(y + PAD_UM / 2, box[3])
                    steps = max(1, int(-(-(high - low) // POINT_STEP_UM)))
                    for step in range(steps + 1):
                        point_y = low + (high - low) * step / steps
                        sources[net].append((round((box[0] + box[2]) / 2, 3), round(point_y, 3)))
            else:
                missing.append((net, x, y))
            row += 1
            y += PITCH_UM
        column += 1
        x += PITCH_UM

    if missing:
        for net, x, y in missing:
            print(f"bump_sources: the {net} pad at ({x}, {y}) covers no {net} strap on {LAYER}", file=sys.stderr)
        sys.exit(1)
    lines = [f"# {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps on a {width:.2f} x {height:.2f} um die, "
             f"{len(sources['VDD'])} and {len(sources['VSS'])} points",
             "[power]"]
    for net in ("VDD", "VSS"):
        points = [f'["{LAYER}", {x}, {y}]' for x, y in sources[net]]
        rows = [", ".join(points[first:first + 4]) for first in range(0, len(points), 4)]
        lines.append(f"sources.{net} = [\n    " + ",\n    ".join(rows) + "\n]")
    if args.out:
        with open(args.out, "w") as table:
            table.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))


if __name__ == "__main__":
    main()
