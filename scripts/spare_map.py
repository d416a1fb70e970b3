#!/usr/bin/env python3
"""Spare-cell map from the final DEF"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

# The tie cell that holds a group's inputs low is listed with the group.
# Tie cells that repair added later carry a third number and are left out.
SPARE = re.compile(r"spare_(\d+)_(\d+|tie)$")
FLOP = re.compile(r"sg13g2_s?df\w+$")


def fail(message):
    sys.exit(f"spare map: {message}")


def member_order(member):
    kind, name = member[:2]
    return kind == "tie", int(name.rsplit("_", 1)[1]) if kind == "cell" else 0


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--flops", required=True, help="where to write the flops that each group serves")
    parser.add_argument("--radius", type=float, default=150.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"no units or components in {args.def_file}")
    scale = float(units.group(1))

    # Find the spare cells and the flops, each at its centre
    groups = defaultdict(list)
    flops = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        name = name.replace("\\", "")
        spare = SPARE.match(name)
        if not spare and (name.startswith("spare_") or not FLOP.match(master)):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not place:
            fail(f"{name} is not placed")
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(place.group(1)) / scale + width / 2
        y = int(place.group(2)) / scale + height / 2
        if not spare:
            flops.append((name, x, y))
            continue
        kind = "tie" if spare.group(2) == "tie" else "cell"
        groups[int(spare.group(1))].append((kind, name, master, x, y))
    if not groups:
        fail(f"no spare cells in {args.def_file}")
    if not flops:
        fail(f"no flops in {args.def_file}")

    # Write each group's cells, tie and centre
    # The centre is the mean of the cells' centres, the point from which
    # the flops' distance is measured.
    cells = 0
    centres = {}
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["group", "kind", "instance", "master", "x_um", "y_um"])
        for group in sorted(groups):
            members = sorted(groups[group], key=member_order)
            logic = [member for member in members if member[0] == "cell"]
            if not logic:
                fail(f"group {group} has no spare cells")
            for kind, name, master, x, y in members:
                writer.writerow([group, kind, name, master, f"{x:.3f}", f"{y:.3f}"])
            centre_x = sum(member[3] for member in logic) / len(logic)
            centre_y = sum(member[4] for member in logic) / len(logic)
            writer.writerow([group, "centre", f"spare_{group:02d}", "", f"{centre_x:.3f}", f"{centre_y:.3f}"])
            centres[group] = (centre_x, centre_y)
            cells += len(logic)
    print(f"spare map: {cells} spare cells in {len(groups)} groups written to {args.output}")

    # List every group within reach of each flop, nearest first
    rows = 0
    alone = []
    with open(args.flops, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["flop", "group", "distance_um"])
        for name, x, y in sorted(flops):
            reach = sorted((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items())
            reach = [(distance, group) for distance, group in reach if distance <= args.radius]
            if not reach:
                alone.append(name)
            for distance, group in reach:
                writer.writerow([name, group, f"{distance:.3f}"])
                rows += 1
    print(f"spare map: {len(flops)} flops, {rows} flop and group pairs within {args.radius:g} um written to {args.flops}")
    if alone:
        print(f"spare map: {len(alone)} flops have no group within {args.radius:g} um, among them {alone[0]}")


if __name__ == "__main__":
    main()
