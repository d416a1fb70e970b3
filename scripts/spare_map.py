#!/usr/bin/env python3
"""Spare-cell map from the final DEF"""

import argparse
import csv
import re
import sys
from collections import defaultdict

# The tie cell that holds a group's inputs low is listed with the group.
# Tie cells that repair added later carry a third number and are left out.
SPARE = re.compile(r"spare_(\d+)_(\d+|tie)$")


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
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"no units or components in {args.def_file}")
    scale = float(units.group(1))

    # Find the spare cells and their centres
    groups = defaultdict(list)
    for match in re.finditer(r"^\s*-\s+(spare_\S+)\s+(\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        spare = SPARE.match(name)
        if not spare:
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
        kind = "tie" if spare.group(2) == "tie" else "cell"
        groups[int(spare.group(1))].append((kind, name, master, x, y))
    if not groups:
        fail(f"no spare cells in {args.def_file}")

    # Write each group's cells, tie and centre
    # The centre is the mean of the cells' centres, the point from which
    # the flops' distance is measured.
    cells = 0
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
            cells += len(logic)
    print(f"spare map: {cells} spare cells in {len(groups)} groups written to {args.output}")


if __name__ == "__main__":
    main()
