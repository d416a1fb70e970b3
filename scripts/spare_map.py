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
# Such a tie holds the spare flops' pins: its net counts as its group's tie
# net while it reaches nothing but inputs of that group's cells.
SPARE = re.compile(r"spare_(\d+)_(\d+|tie)$")
ADDED_TIE = re.compile(r"spare_(\d+)_\d+_\d+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
FLOP = re.compile(r"sg13g2_s?df\w+$")
NET_HEAD = re.compile(r"^\s*-\s+(\S+)((?:\s*\(\s*[^()\s]+\s+[^()\s]+\s*\))*)", re.M)
TERMINAL = re.compile(r"\(\s*([^()\s]+)\s+([^()\s]+)\s*\)")


def fail(message):
    sys.exit(f"spare map: {message}")


def member_order(member):
    kind, name = member[:2]
    return kind == "tie", int(name.rsplit("_", 1)[1]) if kind == "cell" else 0


def read_cells(paths):
    """Size and signal pin directions of each LEF macro"""
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = "signal"
                elif pin and len(words) >= 2 and words[0] == "DIRECTION" and pins[macro][pin] == "signal":
                    pins[macro][pin] = words[1].lower()
                elif pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[macro][pin] = "supply"
                elif pin and words == ["END", pin]:
                    pin = None
    return sizes, pins


def read_nets(text, path):
    """Terminals of each net, as instance and pin, with PIN for a port"""
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = text.find("\nEND NETS", start.end()) if start else -1
    if end < 0:
        fail(f"no nets in {path}")
    terminals = {}
    for match in NET_HEAD.finditer(text, start.end(), end):
        net = match.group(1).replace("\\", "")
        terminals[net] = [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in TERMINAL.findall(match.group(2))]
    return terminals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--groups", required=True, help="where to write each group's centre and free cells")
    parser.add_argument("--flops", required=True, help="where to write the flops that each group serves")
    parser.add_argument("--radius", type=float, default=150.0)
    args = parser.parse_args()

    sizes, cell_pins = read_cells(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"no units or components in {args.def_file}")
    scale = float(units.group(1))

    # Find the spare cells and the flops, each at its centre
    groups = defaultdict(list)
    added_ties = defaultdict(list)
    flops = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        name = name.replace("\\", "")
        spare = SPARE.match(name)
        added = ADDED_TIE.match(name)
        if added and TIE.match(master):
            added_ties[int(added.group(1))].append((name, master))
            continue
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

    # Connect each spare pin to its net
    terminals = read_nets(text, args.def_file)
    del text
    net_of = {}
    for net, ends in terminals.items():
        for end in ends:
            net_of[end] = net

    # Mark each spare cell used or free
    # A cell is used once an input leaves its group's tie net or its output
    # reaches another pin. An output net that reaches nothing else does not count.
    states = {}
    used = []
    floating = []
    for group, members in groups.items():
        ties = [member for member in members if member[0] == "tie"]
        tie_nets = {net_of.get((name, pin)) for _, name, master, _, _ in ties
                    for pin, direction in cell_pins[master].items() if direction == "output"}
        group_inputs = {(name, pin) for kind, name, master, _, _ in members if kind == "cell"
                        for pin, direction in cell_pins.get(master, {}).items() if direction == "input"}
        for name, master in added_ties[group]:
            for pin, direction in cell_pins.get(master, {}).items():
                net = net_of.get((name, pin))
                if direction == "output" and net and all(end == (name, pin) or end in group_inputs for end in terminals[net]):
                    tie_nets.add(net)
        tie_nets.discard(None)
        for kind, name, master, _, _ in members:
            if kind != "cell":
                continue
            pins = cell_pins.get(master)
            if not pins or not any(direction == "input" for direction in pins.values()):
                fail(f"no input pins for {master} in the LEF")
            reads = {pin: net_of.get((name, pin)) for pin, direction in pins.items() if direction == "input"}
            drives = {pin: net_of[(name, pin)] for pin, direction in pins.items()
                      if direction == "output" and (name, pin) in net_of
                      and any(end != (name, pin) for end in terminals[net_of[(name, pin)]])}
            if None in reads.values():
                floating.append(name)
            if not drives and all(net in tie_nets for net in reads.values()):
                states[name] = {"state": "free", "drives": "", "reads": "", "tied_pins": ""}
                continue
            used.append(name)
            states[name] = {
                "state": "used",
                "drives": " ".join(f"{pin}={net}" for pin, net in sorted(drives.items())),
                "reads": " ".join(f"{pin}={net or 'none'}" for pin, net in sorted(reads.items())),
                "tied_pins": "",
            }

    # Name the tie cells whose net holds more than their group's free inputs
    held = []
    for members in groups.values():
        free_inputs = {(name, pin) for kind, name, master, _, _ in members
                       if kind == "cell" and states[name]["state"] == "free"
                       for pin, direction in cell_pins[master].items() if direction == "input"}
        for kind, name, master, _, _ in members:
            if kind != "tie":
                continue
            outputs = {pin: net_of.get((name, pin)) for pin, direction in cell_pins.get(master, {}).items() if direction == "output"}
            if not outputs:
                fail(f"no output pin for {master} in the LEF")
            tied = sorted({end for net in outputs.values() if net for end in terminals[net]} - free_inputs
                          - {(name, pin) for pin in outputs})
            states[name] = {
                "state": "used" if tied else "free",
                "drives": " ".join(f"{pin}={net or 'none'}" for pin, net in sorted(outputs.items())),
                "reads": "",
                "tied_pins": " ".join(f"{owner}/{pin}" for owner, pin in tied),
            }
            if tied:
                held.append((name, tied))

    # Write each group's cells, tie and centre
    # The centre is the mean of the cells' centres, the point from which
    # the flops' distance is measured.
    cells = 0
    centres = {}
    summary = {}
    masters = sorted({member[2] for members in groups.values() for member in members if member[0] == "cell"})
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["group", "kind", "instance", "master", "x_um", "y_um", "state", "drives", "reads", "tied_pins"])
        for group in sorted(groups):
            members = sorted(groups[group], key=member_order)
            logic = [member for member in members if member[0] == "cell"]
            if not logic:
                fail(f"group {group} has no spare cells")
            for kind, name, master, x, y in members:
                state = states[name]
                writer.writerow([group, kind, name, master, f"{x:.3f}", f"{y:.3f}",
                                 state["state"], state["drives"], state["reads"], state["tied_pins"]])
            centre_x = sum(member[3] for member in logic) / len(logic)
            centre_y = sum(member[4] for member in logic) / len(logic)
            writer.writerow([group, "centre", f"spare_{group:02d}", "", f"{centre_x:.3f}", f"{centre_y:.3f}", "", "", "", ""])
            centres[group] = (centre_x, centre_y)
            free = [member[2] for member in logic if states[member[1]]["state"] == "free"]
            tie = [states[member[1]]["state"] for member in members if member[0] == "tie"]
            summary[group] = (len(logic), free, tie[0] if len(tie) == 1 else "none" if not tie else "several")
            cells += len(logic)
    used.sort()
    print(f"spare map: {cells} spare cells in {len(groups)} groups written to {args.output}, "
          f"{len(used)} used" + (f": {' '.join(used[:8])}" + (f" and {len(used) - 8} more" if len(used) > 8 else "") if used else ""))
    for name, tied in held:
        print(f"spare map: {name} in use, holding " + " ".join(f"{owner}/{pin}" for owner, pin in tied[:4])
              + (f" and {len(tied) - 4} more" if len(tied) > 4 else ""))
    if floating:
        print(f"spare map: inputs on no net at {' '.join(sorted(floating))}")

    # Write each group's free cells by master
    with open(args.groups, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["group", "x_um", "y_um", "cells", "free", "tie"] + masters)
        for group in sorted(summary):
            count, free, tie = summary[group]
            writer.writerow([group, f"{centres[group][0]:.3f}", f"{centres[group][1]:.3f}", count, len(free), tie]
                            + [free.count(master) for master in masters])
    print(f"spare map: {sum(len(free) for _, free, _ in summary.values())} free cells in {len(summary)} groups written to {args.groups}")

    # List every group within reach of each flop, nearest first, with its free cells
    rows = 0
    alone = []
    with open(args.flops, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["flop", "group", "distance_um", "free"])
        for name, x, y in sorted(flops):
            reach = sorted((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items())
            reach = [(distance, group) for distance, group in reach if distance <= args.radius]
            if not reach:
                alone.append(name)
            for distance, group in reach:
                writer.writerow([name, group, f"{distance:.3f}", len(summary[group][1])])
                rows += 1
    print(f"spare map: {len(flops)} flops, {rows} flop and group pairs within {args.radius:g} um written to {args.flops}")
    if alone:
        print(f"spare map: {len(alone)} flops have no group within {args.radius:g} um, among them {alone[0]}")


if __name__ == "__main__":
    main()
