#!/usr/bin/env python3
"""Physical completion check"""

import argparse
import math
import re
import sys
from collections import defaultdict

FILL = re.compile(r"sg13g2_fill_\d+$")
DECAP = re.compile(r"sg13g2_decap_\d+$")
OTHER_PHYSICAL = re.compile(r"sg13g2_(antenna\w*|tap\w*)$")
FLOP = re.compile(r"sg13g2_s?df\w+$")
SPARE = re.compile(r"spare_(\d+)_\d+$")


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
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(path):
    units = None
    rows = []
    components = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"check physical: no units in {path}")
    units = float(match.group(1))
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, _ = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(count_y), int(step_x) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"check physical: no components in {path}")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
        elif entry.strip():
            sys.exit(f"check physical: unplaced or unread component: {entry.strip()[:80]}")
    return rows, components


def read_congestion(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"check physical: no congestion report: {error}")
    areas = []
    for entry in re.split(r"^violation type: ", text, flags=re.M)[1:]:
        match = re.search(r"^(\w+) congestion\n.*capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                          r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry, re.S)
        if not match:
            sys.exit(f"check physical: unread congestion entry in {path}: {entry.strip()[:80]}")
        direction, capacity, usage, excess, x0, y0, x1, y1 = match.groups()
        areas.append((direction, int(excess), (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
    if not areas and text.strip():
        sys.exit(f"check physical: nothing read from the congestion report {path}")
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", required=True, help="global router's congestion report after repair")
    parser.add_argument("--decap-share", type=float, default=0.60)
    parser.add_argument("--spare-share", type=float, default=0.01)
    parser.add_argument("--spare-radius", type=float, default=150.0)
    parser.add_argument("--max-utilization", type=float, default=0.60)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    rows, components = read_def(args.def_file)
    print(f"check physical: {len(components)} instances and {len(rows)} rows in {args.def_file}")
    if not rows or not components:
        sys.exit("check physical: FAIL, nothing to check")
    misses = []

    # Count row sites by what covers them
    site_width = rows[0][3]
    row_sites = sum(row[2] for row in rows)
    occupied = 0
    decap_sites = 0
    fill_sites = 0
    cell_area = 0.0
    macro_area = 0.0
    logic = 0
    flops = []
    groups = defaultdict(list)
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"check physical: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("RM_IHPSG13"):
            macro_area += width * height
            continue
        sites = round(width / site_width)
        if FILL.match(master):
            fill_sites += sites
            continue
        if DECAP.match(master):
            decap_sites += sites
            continue
        occupied += sites
        cell_area += width * height
        if OTHER_PHYSICAL.match(master):
            continue
        logic += 1
        spare = SPARE.match(name)
        if spare:
            groups[spare.group(1)].append((x + width / 2, y + height / 2))
        if FLOP.match(master) and not spare:
            flops.append((name, x + width / 2, y + height / 2))

    # Decap in the empty sites
    empty = row_sites - occupied
    share = decap_sites / empty if empty else 0.0
    line = f"decap: {decap_sites} of {empty} empty row sites ({100 * share:.1f}%, at least {100 * args.decap_share:.0f}%), {fill_sites} sites of plain fill"
    if fill_sites + decap_sites < empty:
        line += f", {empty - fill_sites - decap_sites} sites unfilled"
    print(("PASS " if share >= args.decap_share else "MISS ") + line)
    if share < args.decap_share:
        misses.append("decap")

    # Spare groups against the logic instances
    spares = sum(len(cells) for cells in groups.values())
    needed = math.ceil(args.spare_share * logic)
    line = f"spare cells: {spares} in {len(groups)} groups for {logic} logic instances (at least {needed})"
    print(("PASS " if spares >= needed and groups else "MISS ") + line)
    if spares < needed or not groups:
        misses.append("spare cells")

    # Every flop near a group's centre
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells)) for cells in groups.values()]
    far = []
    worst = 0.0
    for name, x, y in flops:
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        worst = max(worst, distance)
        if distance > args.spare_radius:
            far.append((distance, name))
    line = f"spare reach: {len(flops)} flops, farthest {worst:.1f} um from a group centre (at most {args.spare_radius:.0f} um)"
    print(("PASS " if not far and flops else "MISS ") + line)
    for distance, name in sorted(far, reverse=True)[:10]:
        print(f"     {name} at {distance:.1f} um")
    if far or not flops:
        misses.append("spare reach")

    # Utilization of the core
    xs = [row[0] for row in rows]
    ys = [row[1] for row in rows]
    row_height = min((b - a for a, b in zip(sorted(set(ys)), sorted(set(ys))[1:])), default=0.0)
    core_area = (max(x + count * site_width for x, _, count, _ in rows) - min(xs)) * (max(ys) + row_height - min(ys))
    utilization = (cell_area + macro_area) / core_area
    line = f"utilization: cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 over a core of {core_area:.0f} um2, {100 * utilization:.1f}% (at most {100 * args.max_utilization:.0f}%)"
    print(("PASS " if utilization <= args.max_utilization else "MISS ") + line)
    if utilization > args.max_utilization:
        misses.append("utilization")

    # Global routing overflow handed to detailed routing
    areas = read_congestion(args.congestion)
    tracks = sum(excess for _, excess, _, _ in areas)
    line = f"route_overflow: {len(areas)} congested areas, {tracks} tracks over capacity in {args.congestion}"
    print(("PASS " if not areas else "MISS ") + line)
    for direction, excess, x, y in sorted(areas, key=lambda area: -area[1])[:5]:
        print(f"     {direction.lower()} {excess} over at ({x:.0f}, {y:.0f}) um")
    if areas:
        misses.append("route_overflow")

    if misses:
        print(f"check physical: FAIL ({', '.join(misses)})")
        sys.exit(1)
    print("check physical: PASS")


if __name__ == "__main__":
    main()
