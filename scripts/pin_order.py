#!/usr/bin/env python3
"""Pin order from the final DEF"""

import argparse
import csv
import re
import sys

SIDES = ("west", "north", "east", "south")

# Where each orientation takes a point of the pin's shape
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"pin order: {message}")


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"no units, die area or pins in {path}")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and holds {len(entries)}")
    for entry in entries:
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)", entry, re.S)
        if not head:
            fail(f"unread pin: {entry.strip()[:80]}")
        name = head.group(1).replace("\\", "")
        direction = head.group(2).lower()

        # Take each port's shape where it is placed
        shapes = re.findall(
            r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
            r"\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            entry,
        )
        if not shapes:
            fail(f"pin {name} has no placed shape")
        for layer, x0, y0, x1, y1, x, y, orient in shapes:
            if orient not in TURNS:
                fail(f"pin {name} has an unknown orientation {orient}")
            offset_x, offset_y = TURNS[orient]((int(x0) + int(x1)) / 2 / scale, (int(y0) + int(y1)) / 2 / scale)
            pins.append((name, direction, layer, int(x) / scale + offset_x, int(y) / scale + offset_y))
    return die, pins


def side_of(die, x, y):
    distances = {"west": x - die[0], "north": die[3] - y, "east": die[2] - x, "south": y - die[1]}
    side = min(SIDES, key=lambda name: distances[name])
    position = y - die[1] if side in ("west", "east") else x - die[0]
    return side, position


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    rows = []
    for name, direction, layer, x, y in pins:
        side, position = side_of(die, x, y)
        rows.append((SIDES.index(side), position, name, direction, side, layer))
    rows.sort()

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "direction", "side", "layer", "position_um"])
        for _, position, name, direction, side, layer in rows:
            writer.writerow([name, direction, side, layer, f"{position:.3f}"])

    # Report the count on each side
    for side in SIDES:
        count = sum(1 for row in rows if row[4] == side)
        print(f"pin order: {count} pins on the {side} side")
    print(f"pin order: {len(rows)} pins written to {args.output}")


if __name__ == "__main__":
    main()
