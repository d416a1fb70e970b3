#!/usr/bin/env python3
"""Cells by class at each stage, and the repair's buffers by the unit that drives their tree"""

import argparse
import collections
import math
import re
import sys
from pathlib import Path

REPAIR = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|split)\d")
CLASSES = (
    ("repair buffers", lambda name, master: REPAIR.match(name)),
    ("hold buffers", lambda name, master: re.match(r"^hold\d", name)),
    ("clock tree", lambda name, master: re.match(r"^(clkbuf|clkload)", name)),
    ("port buffers", lambda name, master: re.match(r"^(input|output)\d", name)),
    ("scan enable tree", lambda name, master: name.startswith("scan_en_tree_")),
    ("tie cells", lambda name, master: master in ("sg13g2_tiehi", "sg13g2_tielo") and not name.startswith("spare_")),
    ("spare cells", lambda name, master: name.startswith("spare_")),
    ("antenna and pin buffers", lambda name, master: re.match(r"^(ANTENNA|eco_pin)", name)),
    ("observation folds", lambda name, master: name.startswith("observe_branch_")),
    ("synthesized cells", lambda name, master: True),
)


def read_census(path):
    cells = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["instance", "master", "driver", "loads"]:
            sys.exit(f"census: {path} has no census header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"census: {path} has an unreadable line: {line.strip()}")
            name, master, driver, loads = fields[0].replace("\\", ""), fields[1], fields[2].replace("\\", ""), int(fields[3])
            cells[name] = (master, driver, loads)
    if not cells:
        sys.exit(f"census: {path} holds no cells")
    return cells


def class_of(name, master):
    for label, test in CLASSES:
        if test(name, master):
            return label
    return "synthesized cells"


def unit_of(name):
    if name.lower().startswith("port:"):
        return "port " + name[5:].split("[")[0]
    match = re.match(r"(g_lane\[\d+\]\.u_agu|g_bank\[\d\]\.u_bank|u_[a-z_]+)", name)
    if not match:
        return "top-level gates"
    unit = re.sub(r"g_lane\[\d+\]\.u_agu", "lane address generators", match.group(1))
    return re.sub(r"g_bank\[\d\]\.u_bank", "banks", unit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stages", nargs="+", required=True, help="census tables in flow order")
    args = parser.parse_args()

    # Count the classes at each stage, macros left out
    stages = [(Path(path).stem, read_census(path)) for path in args.stages]
    labels = [label for label, _ in CLASSES]
    print("cells by class (standard cells, without fill and decap)")
    print(f"{'class':26s}" + "".join(f"{stage:>11s}" for stage, _ in stages))
    counts = []
    for stage, cells in stages:
        count = collections.Counter(class_of(name, master) for name, (master, _, _) in cells.items() if not master.startswith("RM_"))
        counts.append(count)
    for label in labels:
        print(f"{label:26s}" + "".join(f"{count[label]:11d}" for count in counts))
    print(f"{'total':26s}" + "".join(f"{sum(count.values()):11d}" for count in counts))

    # Walk each clock tree cell and clock gate back to its clock port
    print()
    print("clock tree cells and clock gates (copies included) by the clock port at the root of their tree")
    print(f"{'clock':26s}" + "".join(f"{stage:>11s}" for stage, _ in stages))
    by_clock = []
    for stage, cells in stages:
        count = collections.Counter()
        for name, (master, driver, _) in cells.items():
            kind = "gates" if "lgcp" in master else "tree cells" if class_of(name, master) == "clock tree" else None
            if kind is None:
                continue
            seen = 0
            while not driver.lower().startswith("port:") and driver in cells and seen < 1000:
                driver = cells[driver][1]
                seen += 1
            if not driver.lower().startswith("port:"):
                sys.exit(f"census: {stage}: the clock of {name} cannot be traced (stops at {driver})")
            count[(driver[5:], kind)] += 1
        by_clock.append(count)
    for key in sorted(set().union(*by_clock)):
        label = f"{key[0]} {key[1]}"
        print(f"{label:26s}" + "".join(f"{count[key]:11d}" for count in by_clock))

    # Walk each repair buffer of the last stage back to its first other driver
    stage, cells = stages[-1]
    repair = [name for name in cells if REPAIR.match(name)]

    def root(name):
        seen = 0
        while REPAIR.match(name) and name in cells and seen < 1000:
            name = cells[name][1]
            seen += 1
        return name

    trees = collections.defaultdict(list)
    for name in repair:
        trees[root(name)].append(name)
    loads_on = collections.Counter()
    for name in repair:
        loads_on[cells[name][1]] += 1
    units = collections.defaultdict(lambda: [0, 0, 0])
    for top, members in trees.items():
        sinks = sum(cells[name][2] - loads_on[name] for name in members)
        if top in cells:
            sinks += cells[top][2] - loads_on[top]
        minimum = math.ceil((sinks - 8) / 7) if sinks > 8 else 0
        key = "constants" if top in cells and cells[top][0] in ("sg13g2_tiehi", "sg13g2_tielo") else unit_of(top)
        units[key][0] += len(members)
        units[key][1] += sinks
        units[key][2] += minimum
    print()
    print(f"repair buffers of {stage} by the unit that drives their tree, with the loads they serve")
    print(f"and the buffers that a tree within the fanout limit of 8 would need")
    print(f"{'root':26s}{'buffers':>9s}{'loads':>9s}{'fanout tree':>13s}")
    for key, (count, sinks, minimum) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{key:26s}{count:9d}{sinks:9d}{minimum:13d}")
    print(f"{'total':26s}{len(repair):9d}{sum(u[1] for u in units.values()):9d}{sum(u[2] for u in units.values()):13d}")

    # Count the chains, buffers with one load that drive another repair buffer
    single = sum(1 for name in repair if cells[name][2] == 1 and loads_on[name] == 1)
    print(f"\nrepair buffers whose one load is another repair buffer: {single}")


if __name__ == "__main__":
    main()
