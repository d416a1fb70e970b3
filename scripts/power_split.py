#!/usr/bin/env python3
"""Power split by cell group"""

import argparse
import csv
import re
import sys

GROUPS = ("macros", "clock tree", "registers", "repair buffers", "other buffers", "logic", "fill, decap, ties")


def group_of(name, cell):
    if cell.startswith("RM_IHPSG13_"):
        return "macros"
    if name.startswith(("clkbuf", "clkload")) or re.match(r"sg13g2_(slgcp|lgcp)_", cell):
        return "clock tree"
    if re.match(r"sg13g2_s?dfrbpq?_", cell) or re.match(r"sg13g2_dl[hl]", cell):
        return "registers"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        if re.match(r"(rebuffer|fanout|load_slew|max_cap|hold)\d", name):
            return "repair buffers"
        return "other buffers"
    if re.match(r"sg13g2_(fill|decap|tie|antenna)", cell):
        return "fill, decap, ties"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="per-instance power table of the sign-off's power check")
    args = parser.parse_args()

    # Add up each group
    totals = {group: 0.0 for group in GROUPS}
    counts = {group: 0 for group in GROUPS}
    rows = 0
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            group = group_of(row["instance"].replace("\\", ""), row["cell"])
            totals[group] += float(row["total_w"])
            counts[group] += 1
            rows += 1
    if rows == 0:
        print(f"power split: no instances in {args.instances}")
        sys.exit(1)

    # Print the table
    total = sum(totals.values())
    print(f"{'group':20s} {'cells':>8s} {'mW':>9s} {'share':>7s}")
    for group in GROUPS:
        print(f"{group:20s} {counts[group]:8d} {1e3 * totals[group]:9.3f} {100 * totals[group] / total:6.1f}%")
    print(f"{'total':20s} {rows:8d} {1e3 * total:9.3f}")


if __name__ == "__main__":
    main()
